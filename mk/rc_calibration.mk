# WIRE ESTIMATE AGAINST SIGN-OFF
# make rc-calibration [RC_STAGE=FILE] [RC_DEF=FILE] [RC_SIGNOFF=FOLDER] [RC_SDC=FILE] [RC_RUN=NAME]
# RC_STAGE is the stage database (or DEF) whose estimates are measured, RC_DEF the routed DEF that sign-off
# extracted and RC_SIGNOFF that sign-off run's folder. The fit goes to $(RC_DIR)/rc_fit.tcl, and the estimates
# are made once with the platform's values and once with RC_CALIBRATED.
RC_STAGE ?= $(LAYOUT_DIR)/grt/dcu.odb
RC_DEF ?= $(LAYOUT_DIR)/final/dcu.def
RC_SIGNOFF ?= build/signoff/dcu
RC_SDC ?= $(FLOW_SDC)
RC_RUN ?= rc_calibration
RC_DIR ?= $(LAYOUT_DIR)/rc_calibration
RC_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
RC_CALIBRATED ?= flow/rc_estimate.tcl

# No signal wire reaches the top metals, so their values are the LEF's, scaled as Metal5's extraction is against
# its LEF values (resistance 0.85, capacitance 1.60). Per um, in kohm and pF at nominal.
RC_TOP_METAL ?= TopMetal1 1.088E-05 1.779E-04 TopMetal2 6.16E-06 1.445E-04

# Sign-off's capacitance scale by corner, as extraction_capacitance_scale in flow/settings.tcl.
RC_SCALES ?= slow=1.12 fast=0.88
RC_CORNERS := slow=$(RC_SIGNOFF)/parasitics/slow_1p08V_125C.spef fast=$(RC_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
rc_estimates = $(foreach set,$(1),$(foreach view,place grt,$(foreach corner,slow fast,\
  --estimate $(set)/$(view)/$(corner)=$(RC_DIR)/$(set)/$(view)_$(corner).spef)))

.PHONY: rc-estimates rc-calibration

# $(call rc_estimate,SET,RC FILE)
define rc_estimate
	@mkdir -p $(RC_DIR)/$(1)
	@STAGE=$(RC_STAGE) RC=$(2) SDC=$(RC_SDC) OUT=$(RC_DIR)/$(1) $(ROUTER) -no_init -exit scripts/rc_estimates.tcl \
	  > $(RC_DIR)/$(1)/estimates.log 2>&1 || { grep -E "FAIL|ERROR" $(RC_DIR)/$(1)/estimates.log; exit 1; }
	@tail -n 1 $(RC_DIR)/$(1)/estimates.log
endef

rc-estimates:
	$(call rc_estimate,platform,$(RC_PLATFORM))
	$(call rc_estimate,calibrated,$(RC_CALIBRATED))

# The fit reads sign-off alone, so rc_fit.tcl does not depend on the estimates.
rc-calibration: rc-estimates
	python3 scripts/rc_calibration.py --def $(RC_DEF) $(addprefix --signoff ,$(RC_CORNERS)) \
	  $(addprefix --scale ,$(RC_SCALES)) $(call rc_estimates,platform calibrated) --run $(RC_RUN) \
	  --top-metal "$(RC_TOP_METAL)" --out $(RC_DIR) --tcl $(RC_DIR)/rc_fit.tcl
