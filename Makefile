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
# Release 1.2 is the RTL of this checkout as a metal-only change of release 1.1's layout (mk/base.mk, mk/eco.mk).
# From a clean checkout: the base rebuilt from its commit, the change on its spare cells, the sign-off command with
# the frozen check against the base, then the project's own checks on the changed layout with the parasitics that
# sign-off extracted, and the changed netlist's equivalence with the RTL. Every part runs even when an earlier one
# fails. make final builds the same RTL on all layers, which is not released.
SIGNOFF_OUT := build/signoff/$(TOP)
FINAL_DIR := $(BUILD)/final
RELEASE_CONFIG := signoff/eco.toml
RELEASE_LAYOUT := build/eco/release/dcu

signoff: eco-check
	$(MAKE) eco ECO_CASE=
	status=0; \
	signoff run $(RELEASE_CONFIG) -j 8 || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(RELEASE_LAYOUT)/final/$(TOP).v || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(RELEASE_LAYOUT)/final/$(TOP).v || status=1; \
	$(MAKE) eco-equiv ECO_CASE= || status=1; \
	$(MAKE) pin-list-current PIN_DEF=$(RELEASE_LAYOUT)/final/$(TOP).def || status=1; \
	$(MAKE) clocks CLOCK_DEF=$(RELEASE_LAYOUT)/final/$(TOP).def \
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

include mk/base.mk
include mk/eco.mk
