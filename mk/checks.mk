# PROJECT CHECKS
# The simulator's command comes from tools/tools.mk as $(call simulate,TOP,ARGUMENTS).

CHECKS_DIR := build/dcu/checks

SCAN_NETLIST ?= build/dcu/place/dcu.v
XCHECK_FILES ?= rtl/files.f
XCHECK_BENCH ?= tests/xcheck/xcheck_tb.sv
SCAN_BALANCE ?=
CLOCK_DEF ?= build/dcu/cts/dcu.def
CLOCK_SPEF_slow ?=
CLOCK_SPEF_fast ?=

need_simulator = $(if $(simulate),,$(error simulate is not set: include tools/tools.mk))

.PHONY: checks scan-sim xcheck xcheck-netlist clocks clocks-slow clocks-fast new-mutants

checks: scan-sim xcheck clocks

# A BENCH'S VERDICT
# $(call bench_verdict,LOG,PASS LINE,LINES TO PRINT), after status=$$? of the simulator: the lines that matter are
# printed, and the run passes only when the simulator exited 0 and the log holds the bench's PASS line. Anything else
# fails with the log's tail.
bench_verdict = grep -E '$(3)' $(1); \
	if [ $$status -eq 0 ] && grep -qx '$(2)' $(1); then exit 0; fi; \
	echo "--- last 20 lines of $(1)"; tail -n 20 $(1); \
	echo "FAIL: simulator exit status $$status, line '$(2)' $$(grep -qx '$(2)' $(1) && echo found || echo missing)"; \
	exit 1

# SCAN SHIFT
# The chain lengths are traced from the netlist before every run.
scan-sim:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/scan
	@rm -f $(CHECKS_DIR)/scan/scan.log
	python3 tests/scan/trace_chains.py $(SCAN_NETLIST) --plusargs $(CHECKS_DIR)/scan/chains.f \
	  $(if $(SCAN_BALANCE),--balance $(SCAN_BALANCE))
	$(call simulate,scan_tb,$(SIM_NETLIST_OPTIONS) -f tests/kit_models.f -f $(CHECKS_DIR)/scan/chains.f \
	  $(SCAN_NETLIST) tests/scan/scan_tb.sv) > $(CHECKS_DIR)/scan/scan.log 2>&1; \
	status=$$?; \
	$(call bench_verdict,$(CHECKS_DIR)/scan/scan.log,SCAN PASS,^chain|SCAN|FATAL|ERROR)

# FOUR-STATE RESET
# make xcheck runs the bench on the RTL, make xcheck-netlist on a netlist (XCHECK_NETLIST, by default the final one)
# with the kit's cell models and the simulator's netlist options.
XCHECK_NETLIST ?= build/dcu/final/dcu.v

# $(call xcheck_run,FOLDER,DESIGN FILES)
define xcheck_run
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/$(1)
	@rm -f $(CHECKS_DIR)/$(1)/xcheck.log
	$(call simulate,xcheck_tb,-f tests/kit_models.f $(2) $(XCHECK_BENCH)) \
	  > $(CHECKS_DIR)/$(1)/xcheck.log 2>&1; \
	status=$$?; \
	$(call bench_verdict,$(CHECKS_DIR)/$(1)/xcheck.log,XCHECK PASS,^ID read|checked from reset|XCHECK|FATAL|ERROR)
endef

xcheck:
	$(call xcheck_run,xcheck,-f $(XCHECK_FILES))

xcheck-netlist:
	$(call xcheck_run,xcheck-netlist,$(SIM_NETLIST_OPTIONS) $(XCHECK_NETLIST))

# CLOCK TREES AND LANE SPREADS
# One corner a session, so that no corner's latency leaks into the other, under the constraints of GRADE.
clocks: clocks-slow clocks-fast

clocks-slow clocks-fast: clocks-%:
	@mkdir -p $(CHECKS_DIR)/clocks$(GRADE_SUFFIX)
	@DESIGN=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF_$*) CORNER=$* SDC=$(FUNC_SDC) $(ROUTER) -exit -no_init -threads 4 \
	  scripts/measure_clocks.tcl > $(CHECKS_DIR)/clocks$(GRADE_SUFFIX)/$*.log 2>&1; \
	  status=$$?; \
	  grep -E "^database|^constraints|target|^  spare|^  gate|^  data|^PASS|^FAIL|^OPEN" $(CHECKS_DIR)/clocks$(GRADE_SUFFIX)/$*.log; \
	  exit $$status

# HOLD: THE FLOW AGAINST SIGN-OFF
# HOLD_BUILD holds the layout stages under dcu/ and sign-off's results under signoff/dcu/. The sign-off view runs last,
# because it joins the three views into one table.
HOLD_BUILD ?= build
HOLD_DIR := build/dcu/hold

hold_env = SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) HOLD_DIR=$(HOLD_DIR) \
  GRT_DB=$(HOLD_BUILD)/dcu/grt/dcu.odb FINAL_DB=$(HOLD_BUILD)/dcu/final/dcu.odb \
  FINAL_NETLIST=$(HOLD_BUILD)/dcu/final/dcu.v \
  SIGNOFF_SPEF=$(HOLD_BUILD)/signoff/dcu/parasitics/fast_1p32V_m40C.spef \
  SIGNOFF_TIMING=$(HOLD_BUILD)/signoff/dcu/timing \
  $(if $(HOLD_MARGIN),HOLD_MARGIN=$(HOLD_MARGIN)) $(if $(SRAM_HOLD_MARGIN),SRAM_HOLD_MARGIN=$(SRAM_HOLD_MARGIN))

.PHONY: hold-compare
hold-compare:
	@mkdir -p $(HOLD_DIR)
	@rm -f $(HOLD_DIR)/*.tsv $(HOLD_DIR)/summary.txt
	@for view in grt final signoff; do \
	  $(hold_env) HOLD_VIEW=$$view $(ROUTER) -exit scripts/hold_compare.tcl > $(HOLD_DIR)/$$view.log 2>&1 || \
	    { tail -n 20 $(HOLD_DIR)/$$view.log; exit 1; }; \
	  grep -E "^worst hold" $(HOLD_DIR)/$$view.log; \
	done
	@cat $(HOLD_DIR)/summary.txt

# OWN MUTANTS
# make new-mutants [MUTANT_CASES=FOLDER] [MUTANT_TESTS="RUN ..."]
# Each patch in MUTANT_CASES is applied to its own copy of the RTL, and the bench's runs of MUTANT_TESTS must
# fail on it with the bench's FAIL line. The copy without a patch must pass them first. A patch that does not apply,
# or a run that ends without a verdict of the bench (a compile error, a crash), fails the check.
MUTANT_DIR := $(CHECKS_DIR)/mutants
MUTANT_CASES ?= tests/cases/mutants
MUTANT_PATCHES = $(sort $(wildcard $(MUTANT_CASES)/*.patch))
MUTANT_NAMES = $(basename $(notdir $(MUTANT_PATCHES)))
MUTANT_TESTS ?= overrun workload
BENCH_FILES := tb/dcu_tb_math.sv $(BENCH_COPY)

new-mutants: $(MUTANT_DIR)/unchanged/done $(MUTANT_NAMES:%=$(MUTANT_DIR)/%/done)
	@status=0; \
	for test in $(MUTANT_TESTS); do \
	  log=$(MUTANT_DIR)/unchanged/$$test.log; \
	  if [ "$$(cat $(MUTANT_DIR)/unchanged/$$test.status)" = 0 ] && grep -qx 'BENCH PASS' $$log; then \
	    echo "passes    unchanged  $$test"; \
	  else \
	    echo "FAIL: the unchanged RTL fails $$test, see $$log"; status=1; \
	  fi; \
	done; \
	for name in $(MUTANT_NAMES); do \
	  verdict=survived; \
	  for test in $(MUTANT_TESTS); do \
	    log=$(MUTANT_DIR)/$$name/$$test.log; \
	    if grep -q '^BENCH FAIL ' $$log; then \
	      verdict=caught; echo "caught    $$name  $$test: $$(grep -m 1 '^BENCH FAIL ' $$log)"; break; \
	    elif [ "$$(cat $(MUTANT_DIR)/$$name/$$test.status)" != 0 ] || ! grep -qx 'BENCH PASS' $$log; then \
	      verdict=unjudged; echo "FAIL: $$name $$test ended without the bench's verdict, see $$log"; break; \
	    fi; \
	  done; \
	  if [ $$verdict = survived ]; then echo "SURVIVED  $$name  $(MUTANT_TESTS)"; fi; \
	  if [ $$verdict != caught ]; then status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "MUTANTS PASS: $(words $(MUTANT_NAMES)) of $(words $(MUTANT_NAMES)) caught"; \
	else echo "MUTANTS FAIL"; fi; \
	exit $$status

$(MUTANT_DIR)/%/done: $(BENCH_COPY) FORCE
	$(need_simulator)
	@test -n "$(MUTANT_PATCHES)" || { echo "FAIL: no patches in $(MUTANT_CASES)"; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl $(@D)/rtl
	@sed -e 's@^rtl/@$(@D)/rtl/@' rtl/files.f > $(@D)/files.f
	$(if $(filter unchanged,$*),,patch -p1 --batch --forward --no-backup-if-mismatch -d $(@D) < $(MUTANT_CASES)/$*.patch)
	@for test in $(MUTANT_TESTS); do \
	  $(call simulate,dcu_tb,-f tests/kit_models.f -f $(@D)/files.f $(BENCH_FILES) +test=$$test) \
	    > $(@D)/$$test.log 2>&1; \
	  echo $$? > $(@D)/$$test.status; \
	done
	@touch $@

# HOLD CELLS BY CLASS
HOLD_CELLS_DB ?= build/dcu/final/dcu.odb

.PHONY: hold-cells
hold-cells:
	@mkdir -p $(CHECKS_DIR)/hold_cells
	@DESIGN=$(HOLD_CELLS_DB) OUT=$(CHECKS_DIR)/hold_cells/cells.tsv $(ROUTER) -exit scripts/hold_cells.tcl \
	  > $(CHECKS_DIR)/hold_cells/hold_cells.log 2>&1; \
	  status=$$?; \
	  sed -n '/hold cells$$/,$$p' $(CHECKS_DIR)/hold_cells/hold_cells.log; \
	  exit $$status

# BENCH PATCHES
# make bench-patches [BENCH_PATCH_TESTS="RUN ..."]
# The bench is locked, so a test that only a look inside the design can make is kept as a patch of a copy of it.
# Each NAME.patch in tests/bench_patches is applied to that copy, and NAME.mutant, a patch of the RTL, is the
# survivor it answers. The patched bench must pass its runs on the RTL and fail one with its FAIL line on the mutant.
BENCH_PATCH_DIR := $(CHECKS_DIR)/bench_patches
BENCH_PATCHES = $(sort $(wildcard tests/bench_patches/*.patch))
BENCH_PATCH_TESTS ?= workload

.PHONY: bench-patches
bench-patches: $(BENCH_COPY)
	$(need_simulator)
	@test -n "$(BENCH_PATCHES)" || { echo "FAIL: no patches in tests/bench_patches"; exit 1; }
	@status=0; \
	for bench_patch in $(BENCH_PATCHES); do \
	  name=$$(basename $$bench_patch .patch); \
	  for design in rtl mutant; do \
	    dir=$(BENCH_PATCH_DIR)/$$name/$$design; \
	    rm -rf $$dir; mkdir -p $$dir; \
	    cp -r rtl build/bench/tb $$dir/; \
	    sed -e "s@^rtl/@$$dir/rtl/@" rtl/files.f > $$dir/files.f; \
	    patch -s -p1 --batch --forward --no-backup-if-mismatch -d $$dir < $$bench_patch || { status=1; continue; }; \
	    if [ $$design = mutant ]; then \
	      patch -s -p1 --batch --forward --no-backup-if-mismatch -d $$dir < tests/bench_patches/$$name.mutant \
	        || { status=1; continue; }; \
	    fi; \
	    verdict=passes; \
	    for test in $(BENCH_PATCH_TESTS); do \
	      $(call simulate,dcu_tb,-f tests/kit_models.f -f $$dir/files.f $$dir/tb/dcu_tb_math.sv $$dir/tb/dcu_tb.sv \
	        +test=$$test) > $$dir/$$test.log 2>&1; \
	      result=$$?; \
	      if grep -q '^BENCH FAIL ' $$dir/$$test.log; then verdict="fails     $$test: $$(grep -m 1 '^BENCH FAIL ' $$dir/$$test.log)"; break; \
	      elif [ $$result != 0 ] || ! grep -qx 'BENCH PASS' $$dir/$$test.log; then verdict=unjudged; break; fi; \
	    done; \
	    echo "$$name  $$design  $$verdict"; \
	    case "$$design $$verdict" in \
	      "rtl passes"|"mutant fails"*) ;; \
	      *) status=1 ;; \
	    esac; \
	  done; \
	done; \
	if [ $$status = 0 ]; then echo "BENCH PATCHES PASS: $(words $(BENCH_PATCHES)) of $(words $(BENCH_PATCHES))"; \
	else echo "BENCH PATCHES FAIL"; fi; \
	exit $$status

# OUTPUTS FROM A DRAWN START STATE
# make reset-start [RESET_START_SEEDS="N ..."] [RESET_FALL_NS=NS]
# The chip runs in two states from a start state drawn from each seed, and every output must stay low while rst_n is
# low and, but tx_clk, for 1 us after it rises. rst_n falls RESET_FALL_NS after the draw. With RESET_FALL_NS=0 it is
# low from time 0, as in the bench, and the RTL's flops then see no reset edge.
RESET_START_DIR := $(CHECKS_DIR)/reset_start
RESET_START_SEEDS ?= $(shell seq 1 20)
RESET_FALL_NS ?= 20
RESET_START_FILES ?= rtl/files.f

.PHONY: reset-start
reset-start:
	$(need_simulator)
	@mkdir -p $(RESET_START_DIR)
	@status=0; \
	for seed in $(RESET_START_SEEDS); do \
	  log=$(RESET_START_DIR)/seed_$$seed.log; \
	  $(call simulate_drawn,reset_start_tb,-f tests/kit_models.f -f $(RESET_START_FILES) \
	    tests/reset_start/reset_start_tb.sv +reset_fall_ns=$(RESET_FALL_NS),$$seed,dcu) > $$log 2>&1; \
	  result=$$?; \
	  if [ $$result = 0 ] && grep -qx 'RESET START PASS' $$log; then echo "seed $$seed  passes"; \
	  else echo "seed $$seed  FAIL: $$(grep -m 1 -E 'output high|RESET START FAIL|ERROR' $$log)"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "RESET START PASS: $(words $(RESET_START_SEEDS)) seeds"; \
	else echo "RESET START FAIL"; fi; \
	exit $$status

# WRITES AHEAD OF A RESET
# make write-reset [WRITE_RESET_FILES=FILE LIST]
# At each grade the probe times every kind of write from edge 72 of its frame to the edge that writes it, over a
# sweep of phases against the passes and the shots, and then resets the chip just before and just after the worst
# write edge of the coefficient memory and the grid, and reads the word back.
WRITE_RESET_DIR := $(CHECKS_DIR)/write_reset
WRITE_RESET_FILES ?= rtl/files.f
WRITE_RESET_CLOCKS_135 := +period_ns=7.4074 +rx_period_ns=12.5
WRITE_RESET_CLOCKS_150 := +period_ns=6.6667 +rx_period_ns=11.25

.PHONY: write-reset write-reset-135 write-reset-150
write-reset: write-reset-135 write-reset-150

write-reset-135 write-reset-150: write-reset-%:
	$(need_simulator)
	@mkdir -p $(WRITE_RESET_DIR)
	@$(call simulate,write_reset_tb,-f tests/kit_models.f -f $(WRITE_RESET_FILES) tests/write_reset/write_reset_tb.sv \
	  $(WRITE_RESET_CLOCKS_$*)) > $(WRITE_RESET_DIR)/$*.log 2>&1; \
	status=$$?; \
	$(call bench_verdict,$(WRITE_RESET_DIR)/$*.log,WRITE RESET PASS,^WRITE RESET|FATAL|ERROR)
