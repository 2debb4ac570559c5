# PROJECT CHECKS
# The simulator's command comes from tools/tools.mk as $(call simulate,TOP,ARGUMENTS).

CHECKS_DIR := build/dcu/checks
OPENROAD ?= openroad

SCAN_NETLIST ?= build/dcu/place/dcu.v
XCHECK_FILES ?= rtl/files.f
CLOCK_DEF ?= build/dcu/cts/dcu.def
CLOCK_SPEF_slow ?=
CLOCK_SPEF_fast ?=

need_simulator = $(if $(simulate),,$(error simulate is not set: include tools/tools.mk))

.PHONY: checks scan-sim xcheck clocks clocks-slow clocks-fast

checks: scan-sim xcheck clocks

# SCAN SHIFT
# The chain lengths are traced from the netlist before every run.
scan-sim:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/scan
	python3 tests/scan/trace_chains.py $(SCAN_NETLIST) --plusargs $(CHECKS_DIR)/scan/chains.f
	$(call simulate,scan_tb,$(SIM_NETLIST_OPTIONS) -f tests/kit_models.f -f $(CHECKS_DIR)/scan/chains.f \
	  $(SCAN_NETLIST) tests/scan/scan_tb.sv) > $(CHECKS_DIR)/scan/scan.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/scan/scan.log; exit 1; }
	@grep -E "^chain|SCAN" $(CHECKS_DIR)/scan/scan.log

# FOUR-STATE RESET
xcheck:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/xcheck
	$(call simulate,xcheck_tb,-f tests/kit_models.f -f $(XCHECK_FILES) tests/xcheck/xcheck_tb.sv) \
	  > $(CHECKS_DIR)/xcheck/xcheck.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/xcheck/xcheck.log; exit 1; }
	@grep -E "checked|XCHECK" $(CHECKS_DIR)/xcheck/xcheck.log

# CLOCK TREES AND LANE SPREADS
# One corner a session, so that no corner's latency leaks into the other.
clocks: clocks-slow clocks-fast

clocks-slow clocks-fast: clocks-%:
	@mkdir -p $(CHECKS_DIR)/clocks
	@DESIGN=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF_$*) CORNER=$* $(OPENROAD) -exit -no_init -threads 4 \
	  scripts/measure_clocks.tcl > $(CHECKS_DIR)/clocks/$*.log 2>&1; \
	  status=$$?; \
	  grep -E "^database|target|^PASS|^FAIL" $(CHECKS_DIR)/clocks/$*.log; \
	  exit $$status
