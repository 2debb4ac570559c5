# HAND-OFF VIEWS
# Written from the final database and GDS of this build, with sign-off's
# extracted parasitics, so `make views` expects `make signoff` (or `make final`
# and a sign-off run) first. The inputs are hashed into a stamp rather than
# named as prerequisites, so that the layout stages are never redone from here.
VIEWS_LAYOUT ?= $(BUILD)
VIEWS_DIR := $(VIEWS_LAYOUT)/views
VIEWS_CHECK_DIR := $(VIEWS_LAYOUT)/views_check
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift func_150 shift_150

# Sign-off extracts once and scales the result to each corner, and its
# extraction leaves the pads' pin metal off the port nets, as the chip was
# signed off. The final stage's own SPEF puts about 1.5 pF of pad metal on each
# port net, so it is not handed off.
VIEWS_SPEF_DIR := build/signoff/dcu/parasitics
VIEWS_INPUTS := $(VIEWS_LAYOUT)/final/dcu.odb $(VIEWS_LAYOUT)/final/dcu.gds \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_SPEF_DIR)/$(corner).spef)

view_env = VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) SCRATCH_DIR=$(VIEWS_CHECK_DIR)
run_view = $(if $(ROUTER),,$(error ROUTER is not set: include tools/tools.mk)) \
  $(view_env) $(2) $(ROUTER) -exit flow/$(1).tcl > $(VIEWS_CHECK_DIR)/$(3).log 2>&1 || \
  { tail -n 30 $(VIEWS_CHECK_DIR)/$(3).log; exit 1; }

.PHONY: views
views: $(VIEWS_DIR)/dcu.gds $(VIEWS_DIR)/dcu.v $(VIEWS_DIR)/dcu_pwr.v $(VIEWS_DIR)/dcu.lef \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/dcu_$(mode).sdc $(VIEWS_DIR)/dcu_$(mode)_source.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dcu_$(corner).lib $(VIEWS_DIR)/dcu_$(corner).spef) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/$(corner).pass) \
  $(VIEWS_CHECK_DIR)/readback.pass $(VIEWS_CHECK_DIR)/gds.pass

# INPUTS
# A parasitics file older than the final DEF belongs to an earlier layout.
$(VIEWS_CHECK_DIR)/inputs.sha256: FORCE
	@mkdir -p $(VIEWS_DIR) $(VIEWS_CHECK_DIR)
	@for file in $(VIEWS_INPUTS); do \
	  test -f $$file || { echo "views: $$file is missing, run make signoff first"; exit 1; }; \
	done
	@for spef in $(filter %.spef,$(VIEWS_INPUTS)); do \
	  test $$spef -nt $(VIEWS_LAYOUT)/final/dcu.def || { echo "views: $$spef is older than the final DEF"; exit 1; }; \
	done
	@sha256sum $(VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# COPIES
$(VIEWS_DIR)/dcu.gds: $(VIEWS_CHECK_DIR)/inputs.sha256
	cp $(VIEWS_LAYOUT)/final/dcu.gds $@

$(VIEWS_DIR)/dcu_%.spef: $(VIEWS_CHECK_DIR)/inputs.sha256
	cp $(VIEWS_SPEF_DIR)/$*.spef $@

# The written SDC has lost the comments that give each exception its reason,
# so the project's SDC goes beside it.
$(VIEWS_DIR)/dcu_%_source.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# NETLISTS AND ABSTRACT
$(VIEWS_DIR)/dcu.v $(VIEWS_DIR)/dcu_pwr.v $(VIEWS_DIR)/dcu.lef &: $(VIEWS_CHECK_DIR)/inputs.sha256 \
    flow/views.tcl flow/settings.tcl
	$(call run_view,views,,views)

# CONSTRAINTS
$(VIEWS_DIR)/dcu_%.sdc: $(VIEWS_CHECK_DIR)/inputs.sha256 constraints/%.sdc flow/views_sdc.tcl flow/settings.tcl
	$(call run_view,views_sdc,MODE=$*,sdc_$*)

# TIMING MODELS
# One corner a session, and from the function mode without driving cells.
$(VIEWS_DIR)/dcu_%.lib: $(VIEWS_DIR)/dcu_%.spef constraints/func.sdc flow/timing_model.tcl flow/settings.tcl
	$(call run_view,timing_model,CORNER=$*,lib_$*)

# READ-BACK CHECK
# At each corner the final netlist, its SPEF and the function-mode SDC are
# timed flat, and the Liberty model and abstract LEF in a wrapper. Each port's
# figures must agree within the tolerance set in flow/views_check.tcl.
$(VIEWS_CHECK_DIR)/%.pass: $(VIEWS_DIR)/dcu.v $(VIEWS_DIR)/dcu.lef $(VIEWS_DIR)/dcu_func.sdc \
    $(VIEWS_DIR)/dcu_%.lib $(VIEWS_DIR)/dcu_%.spef flow/views_check.tcl flow/settings.tcl
	@rm -f $@
	$(call run_view,views_check,STEP=flat CORNER=$* CHECK_DIR=$(VIEWS_CHECK_DIR),check_flat_$*)
	@$(view_env) STEP=model CORNER=$* CHECK_DIR=$(VIEWS_CHECK_DIR) $(ROUTER) -exit flow/views_check.tcl \
	  > $(VIEWS_CHECK_DIR)/check_model_$*.log 2>&1; \
	  status=$$?; \
	  sed -n '/^VIEWS/,$$p' $(VIEWS_CHECK_DIR)/check_model_$*.log; \
	  test $$status -eq 0 || { tail -n 5 $(VIEWS_CHECK_DIR)/check_model_$*.log; exit 1; }
	@grep -q "^VIEWS PASS $*:" $(VIEWS_CHECK_DIR)/check_model_$*.log
	touch $@

# OTHER VIEWS READ BACK
# The netlist with supplies must link with every instance of the database, each
# written SDC (function and shift at both grades) must time the plain netlist
# with no miss, and the GDS must read with one top cell on the DEF's die
# outline.
$(VIEWS_CHECK_DIR)/readback.pass: $(VIEWS_DIR)/dcu.v $(VIEWS_DIR)/dcu_pwr.v $(VIEW_MODES:%=$(VIEWS_DIR)/dcu_%.sdc) \
    $(VIEWS_DIR)/dcu_slow_1p08V_125C.spef flow/views_readback.tcl flow/settings.tcl
	@rm -f $@
	$(call run_view,views_readback,STEP=power,readback_power)
	$(foreach mode,$(VIEW_MODES),$(call run_view,views_readback,STEP=mode MODE=$(mode),readback_$(mode));)
	@grep -h "^VIEWS\|^mode" $(foreach log,power $(VIEW_MODES),$(VIEWS_CHECK_DIR)/readback_$(log).log)
	@test $$(cat $(foreach log,power $(VIEW_MODES),$(VIEWS_CHECK_DIR)/readback_$(log).log) | grep -c "^VIEWS PASS") \
	  -eq $(words power $(VIEW_MODES))
	touch $@

PYTHON_EXE ?= python3

$(VIEWS_CHECK_DIR)/gds.pass: $(VIEWS_DIR)/dcu.gds $(VIEWS_LAYOUT)/final/dcu.def flow/views_gds.py
	@rm -f $@
	$(PYTHON_EXE) flow/views_gds.py $< $(VIEWS_LAYOUT)/final/dcu.def dcu
	touch $@
