TOP := dcu
BUILD := build/$(TOP)

include tools/tools.mk
-include flow/layout.mk
include mk/checks.mk
include mk/views.mk
include mk/docs.mk
include mk/power.mk

RTL_LIST := rtl/files.f
RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST) 2>/dev/null)
FUNC_SDC := constraints/func.sdc

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACE_NETLIST := $(BUILD)/place/$(TOP).v
PLACE_DEF ?= $(BUILD)/place/$(TOP).def
EQUIV_DIR := $(BUILD)/equiv

SIGNOFF_CONFIG := signoff/$(TOP).toml
EARLY_INPUT ?= $(if $(wildcard $(PLACE_DEF)),$(PLACE_DEF),$(SYNTH_NETLIST))

.DEFAULT_GOAL := synth
.PHONY: synth equiv equiv-synth equiv-final early bench ci check-tools clean model-test cases-current bench-mutants signoff FORCE

# INPUT STAMPS
# A stage's stamp holds the hashes of its inputs and is rewritten only when one of them changes, so a stage is redone
# for new content and never for a newer date alone. A missing input stops the stamp, and with it the stage.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@rm -f $@ $(SYNTH_DIR)/$(TOP).sdc
	$(SYNTH) $(SYNTH_SCRIPT) $(RTL_LIST) $(FUNC_SDC) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(SYNTH_DIR)/$(TOP).sdc
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# EQUIVALENCE
equiv: $(EQUIV_DIR)/place.pass

equiv-synth: $(EQUIV_DIR)/synth.pass

$(EQUIV_DIR)/synth.sha: $(SYNTH_NETLIST) $(RTL_LIST) $(RTL_FILES) $(EQUIV_SCRIPT) FORCE
	$(stamp)

$(EQUIV_DIR)/synth.pass: $(EQUIV_DIR)/synth.sha
	@rm -f $@
	$(EQUIV_JOB) --netlist $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages --files $(RTL_LIST) --work $(EQUIV_DIR)/synth
	touch $@

$(EQUIV_DIR)/place.sha: $(PLACE_NETLIST) $(SYNTH_NETLIST) $(RTL_LIST) $(RTL_FILES) $(EQUIV_SCRIPT) FORCE
	$(stamp)

$(EQUIV_DIR)/place.pass: $(EQUIV_DIR)/place.sha
	@rm -f $@
	$(EQUIV_JOB) --scan --netlist $(PLACE_NETLIST) --stages $(SYNTH_DIR)/stages --files $(RTL_LIST) --work $(EQUIV_DIR)/place
	touch $@

# The final netlist is the one handed off: the placed one with clock trees, repair buffers, delay, antenna and tie
# cells and lockup latches added. It is proved in function, as the placed one is.
FINAL_NETLIST := $(BUILD)/final/$(TOP).v

equiv-final: $(EQUIV_DIR)/final.pass

$(EQUIV_DIR)/final.sha: $(FINAL_NETLIST) $(SYNTH_NETLIST) $(RTL_LIST) $(RTL_FILES) $(EQUIV_SCRIPT) FORCE
	$(stamp)

$(EQUIV_DIR)/final.pass: $(EQUIV_DIR)/final.sha
	@rm -f $@
	$(EQUIV_JOB) --scan --netlist $(FINAL_NETLIST) --stages $(SYNTH_DIR)/stages --files $(RTL_LIST) --work $(EQUIV_DIR)/final
	touch $@

# SIGN-OFF
early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# MODEL
model-test:
	python3 model/test_model.py

# The committed cases must be what the generator writes now.
cases-current:
	rm -rf build/cases
	python3 model/gen_cases.py build/cases > /dev/null
	diff -r -x eco -x mutants build/cases tests/cases

# The RTL is frozen, so CI takes the benches' coverage with the mutants.
bench-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

# FULL SIGN-OFF
# From a clean checkout: every stage to GDS, the sign-off command, then the project's own checks on the final layout
# with the parasitics that sign-off extracted, and the final netlist's equivalence with the RTL. Every part runs even
# when an earlier one fails.
SIGNOFF_OUT := build/signoff/$(TOP)
FINAL_DIR := $(BUILD)/final

signoff: $(FINAL_DIR)/$(TOP).gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) equiv-final || status=1; \
	$(MAKE) pin-list-current || status=1; \
	$(MAKE) clocks CLOCK_DEF=$(FINAL_DIR)/$(TOP).def \
	  CLOCK_SPEF_slow=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  CLOCK_SPEF_fast=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci: model-test cases-current bench-mutants new-mutants xcheck synth place spares check-floorplan scan-sim equiv
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) -j 8 --out build/signoff/early

check-tools:
	@missing=0; \
	for tool in signoff $(SYNTH) $(EQUIV) $(ROUTER) $(SIM); do \
	  if command -v $$tool > /dev/null; then $$tool $(TOOL_VERSION) 2>&1 | head -n 1; \
	  else echo "missing: $$tool"; missing=1; fi; \
	done; \
	exit $$missing

clean:
	rm -rf $(BUILD) build/signoff/$(TOP) build/signoff/$(TOP).early

include mk/eco.mk
