# ECO
# make eco ECO_CASE=CHANGE.patch [ECO_KIND=..]  a change on the layout that make builds in this checkout
# make eco-picture ECO_CASE=CHANGE.patch        the change's spare cells and changed nets, build/eco/NAME/eco.png,
#                                               or its new cells and rerouted nets with a close view in eco_cells.png
# The change is synthesized, and the patch between that netlist and the base's final netlist goes into the base's
# routed database: onto spare cells (metal) or as new cells next to their loads (all). Sign-off judges the result
# with signoff/eco.toml at 135 MHz and signoff/eco_150.toml at 150 MHz, whose defaults name the folders of the trial
# tests/cases/eco/id_bit18.patch, metal only. Each sign-off run of a change needs an --out of its own.
# Release 1.2's own change on release 1.1's layout builds from its commit.
ECO_CASE ?=
ECO_KIND ?= metal
ECO_REACH ?= 500
# Cut points of a change on all layers are found on four times the patterns, since its cones are larger and a rare
# false match is costlier there.
ECO_DETECT_BATCHES = $(if $(filter all,$(ECO_KIND)),256,64)

ECO_NAME = $(basename $(notdir $(ECO_CASE)))-$(ECO_KIND)
ECO_BASE := $(LAYOUT_DIR)
ECO_SOURCE = $(ECO_DIR)/source
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_DIR = build/eco/$(ECO_NAME)
ECO_LAYOUT = $(ECO_DIR)/dcu
ECO_FILES = $(ECO_SOURCE)/rtl/files.f
ECO_LIBERTY = $(foreach lib,$(ECO_LIBERTY_FILES),--liberty $(lib))
ECO_LIBERTY_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,1P_256x64 2P_256x32 1P_256x48 1P_64x64, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: eco eco-check
eco: eco-check $(ECO_LAYOUT)/final/dcu.gds

eco-check:
	@case "$(ECO_KIND)" in metal|all) ;; *) echo "eco: ECO_KIND is $(ECO_KIND), not metal or all"; exit 1;; esac
	@test -n "$(ECO_CASE)" -a -f "$(ECO_CASE)" || { echo "eco: ECO_CASE names no patch file"; exit 1; }

# NEW SOURCE OF THE CHANGE
# The copy's file lists name the copy, so that synthesis and sign-off read the changed files.
$(ECO_SOURCE)/design.json: $(ECO_CASE) $(RTL_LIST) $(RTL_FILES) design.json design_150.json
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb tests design.json design_150.json $(ECO_SOURCE)/
	patch -p1 --batch -d $(ECO_SOURCE) < $(ECO_CASE)
	sed -i -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#' -e 's#"tb/#"$(ECO_SOURCE)/tb/#' -e 's#"tests/#"$(ECO_SOURCE)/tests/#' \
	  $(ECO_SOURCE)/design.json $(ECO_SOURCE)/design_150.json
	sed -i -e 's#^rtl/#$(ECO_SOURCE)/rtl/#' $(ECO_SOURCE)/rtl/files.f

$(ECO_SYNTH_DIR)/dcu.v: $(ECO_SOURCE)/design.json $(SYNTH_SCRIPT) $(LAYOUT_SDC)
	mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO_SOURCE)/rtl/files.f $(LAYOUT_SDC) $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }

# CONES FOR SPEED
# A change on all layers takes its cones from a second synthesis with clk_core at ECO_SPEED_PERIOD ns, so that they
# come out built for speed: they reach the routed base through longer wires and later base arrivals than synthesis's
# estimate allows for (the counter missed setup by 1.17 ns from the cones of the grade's own period). The netlist of the
# grade's period stays the reference that sign-off and make eco-equiv compare the changed layout with.
ECO_SPEED_PERIOD := 3.0
ECO_SPEED_DIR = $(ECO_DIR)/speed
ECO_CONES = $(if $(filter all,$(ECO_KIND)),$(ECO_SPEED_DIR)/dcu.v,$(ECO_LAYOUT)/synth/dcu.v)

$(ECO_SPEED_DIR)/synth.sdc: $(LAYOUT_SDC)
	mkdir -p $(@D)
	sed 's/-period [0-9.]* \[get_ports clk_core\]/-period $(ECO_SPEED_PERIOD) [get_ports clk_core]/' $< > $@
	grep -q -- "-period $(ECO_SPEED_PERIOD) \[get_ports clk_core\]" $@

$(ECO_SPEED_DIR)/dcu.v: $(ECO_SOURCE)/design.json $(SYNTH_SCRIPT) $(ECO_SPEED_DIR)/synth.sdc
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO_SOURCE)/rtl/files.f $(ECO_SPEED_DIR)/synth.sdc $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }

# SYNTHESIS OF THE CHANGE
# Sign-off compares the changed layout with this netlist.
$(ECO_LAYOUT)/synth/dcu.v: $(ECO_SYNTH_DIR)/dcu.v
	mkdir -p $(@D)
	cp $< $@
	cp $(LAYOUT_SDC) $(@D)/dcu.sdc

# PATCH
# The new netlist's cones of the changed registers, cut where a base net has the same function, or one gate on
# the old input where that does. Its gates keep to the spare types of the base.
$(ECO_DIR)/spare_types.txt: $(ECO_BASE)/final/dcu.def
	mkdir -p $(@D)
	awk '$$1 == "-" && $$2 ~ /^spare_/ && $$3 ~ /^sg13g2_/ {print $$3}' $< | sort -u > $@
	@test -s $@ || { echo "eco: the base has no spare cells"; rm -f $@; exit 1; }

$(ECO_DIR)/patch.json: $(ECO_CONES) $(ECO_BASE)/final/dcu.v $(ECO_DIR)/spare_types.txt \
    scripts/eco_patch.py
	python3 scripts/eco_patch.py --base $(ECO_BASE)/final/dcu.v --new $(ECO_CONES) \
	  $(ECO_LIBERTY) $(if $(filter metal,$(ECO_KIND)),--cells $$(paste -sd, $(ECO_DIR)/spare_types.txt)) \
	  --detect-batches $(ECO_DETECT_BATCHES) $(if $(filter all,$(ECO_KIND)),--early) --out $@ > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; exit 1; }
	cat $(ECO_DIR)/patch.log

# The mapped patch, with the clock, reset and scan hook-up of any new register, is checked again before use.
$(ECO_DIR)/mapped.json: $(ECO_DIR)/patch.json $(ECO_BASE)/final/dcu.def scripts/eco_spares.py
ifeq ($(ECO_KIND),metal)
	python3 scripts/eco_spares.py --patch $< --def $(ECO_BASE)/final/dcu.def --range $(ECO_REACH) --out $@.new \
	  > $(ECO_DIR)/spares.log 2>&1 || { cat $(ECO_DIR)/spares.log; exit 1; }
	cat $(ECO_DIR)/spares.log
	python3 scripts/eco_patch.py --base $(ECO_BASE)/final/dcu.v --new $(ECO_CONES) \
	  $(ECO_LIBERTY) --verify $@.new > $(ECO_DIR)/verify.log 2>&1 || { cat $(ECO_DIR)/verify.log; exit 1; }
	grep -E "^check" $(ECO_DIR)/verify.log
	mv $@.new $@
else
	cp $< $@
endif

# ROUTED DATABASE
$(ECO_DIR)/patch.txt: $(ECO_DIR)/mapped.json flow/eco_lines.py
	python3 flow/eco_lines.py $< $@

ifeq ($(ECO_KIND),metal)
$(ECO_LAYOUT)/final/dcu.def: $(ECO_DIR)/patch.txt $(ECO_BASE)/final/dcu.odb flow/eco.tcl flow/settings.tcl
	mkdir -p $(@D)
	ECO_BASE=$(ECO_BASE)/final/dcu.odb ECO_PATCH=$< ECO_KIND=$(ECO_KIND) ECO_OUT=$(@D) $(layout_env) \
	  $(ROUTER) -exit flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -n 30 $(@D)/eco.log; exit 1; }
	grep -E "^eco" $(@D)/eco.log
else
# All layers: new cells in the fill next to their pins, the clock gate on the tap that make eco-tap chose, hold
# repaired on the change's nets on per-corner extraction.
$(ECO_LAYOUT)/final/dcu.def: $(ECO_DIR)/patch.txt $(ECO_DIR)/tap.txt $(ECO_LAYOUT)/synth/dcu.v $(ECO_BASE)/final/dcu.odb \
    flow/eco_all.tcl \
    flow/eco_all_edit.tcl flow/eco_all_round.tcl flow/eco_fill.tcl flow/eco_settings.tcl flow/settings.tcl \
    flow/timing.tcl flow/extract.tcl flow/extract_corners.tcl $(SHIFT_SDC)
	mkdir -p $(@D)
	ECO_BASE=$(ECO_BASE)/final/dcu.odb ECO_PATCH=$< ECO_TAP=$(ECO_DIR)/tap.txt ECO_OUT=$(@D) $(layout_env) \
	  $(ROUTER) -exit flow/eco_all.tcl > $(@D)/eco.log 2>&1 || { tail -n 30 $(@D)/eco.log; exit 1; }
	grep -E "^eco|^FAIL" $(@D)/eco.log
endif

# GDS
# A metal-only change keeps the base's density fill on every layer that its routing left as it was.
ECO_FILL_OPTIONS = $(if $(filter metal,$(ECO_KIND)),--keep-fill $(ECO_BASE)/final/dcu.gds \
  --keep-layers $(ECO_LAYOUT)/final/kept_layers.txt)

$(ECO_LAYOUT)/final/kept_layers.txt: $(ECO_LAYOUT)/final/dcu.def $(ECO_BASE)/final/dcu.def flow/eco_layers.py
	python3 flow/eco_layers.py $(ECO_BASE)/final/dcu.def $< $@

$(ECO_LAYOUT)/final/dcu.gds: $(ECO_LAYOUT)/final/dcu.def $(ECO_LAYOUT)/final/kept_layers.txt $(ECO_BASE)/final/dcu.gds \
    flow/gds.py flow/density_fill.py
	$(call build_gds,$(@D),$(ECO_FILL_OPTIONS))

# EQUIVALENCE OF THE CHANGED LAYOUT
# The final netlist after the change against the changed RTL, in function mode.
.PHONY: eco-equiv
eco-equiv: eco-check $(ECO_LAYOUT)/final/dcu.def $(ECO_LAYOUT)/synth/dcu.v
	rm -f $(ECO_DIR)/equiv.pass
	$(EQUIV_JOB) --scan --netlist $(ECO_LAYOUT)/final/dcu.v --stages $(ECO_SYNTH_DIR)/stages \
	  --files $(ECO_FILES) --work $(ECO_DIR)/equiv
	touch $(ECO_DIR)/equiv.pass

# PICTURE
# A change on all layers is drawn from the nets that its edit rerouted, and the same run writes the close view of
# the new cells round its clock gate.
ECO_PICTURE_INPUTS = $(if $(filter all,$(ECO_KIND)),$(ECO_LAYOUT)/final/touched.txt)
ECO_PICTURE_OPTIONS = $(if $(filter all,$(ECO_KIND)),--kind all --touched $(ECO_LAYOUT)/final/touched.txt \
  --cells $(ECO_DIR)/eco_cells.png)

.PHONY: eco-picture
eco-picture: eco-check $(ECO_DIR)/eco.png

$(ECO_LAYOUT)/final/gds_inputs.json $(ECO_LAYOUT)/final/touched.txt: $(ECO_LAYOUT)/final/dcu.def

$(ECO_DIR)/eco.png: $(ECO_LAYOUT)/final/dcu.def $(ECO_BASE)/final/dcu.def $(ECO_DIR)/mapped.json \
    $(ECO_LAYOUT)/final/gds_inputs.json flow/eco_picture.py $(ECO_PICTURE_INPUTS)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/eco_picture.py $(wordlist 1,4,$^) $@ $(ECO_PICTURE_OPTIONS)

$(ECO_DIR)/eco_cells.png: $(ECO_DIR)/eco.png

# OWN TARGETS OF THE CHANGE
# make eco-targets [GRADE=135|150]: the base's ten worst setup endpoints at the slow corner keep their slack within
# 10 ps on the changed layout, and the change's own paths (into its registers, and from the count into the read stage)
# meet setup. Both layouts are timed on the flow's extraction of their final stage, which equals sign-off's.
ECO_TARGET_DIR = $(ECO_DIR)/targets$(GRADE_SUFFIX)

.PHONY: eco-targets
eco-targets: eco-check $(ECO_LAYOUT)/final/dcu.def
	@mkdir -p $(ECO_TARGET_DIR)
	@rm -f $(ECO_TARGET_DIR)/*.tsv $(ECO_TARGET_DIR)/*.rpt
	@NETLIST=$(ECO_BASE)/final/dcu.v SPEF=$(ECO_BASE)/final/slow.spef SDC=$(FUNC_SDC) OUT=$(ECO_TARGET_DIR)/base_paths.tsv \
	  COUNT=10 $(ROUTER) -exit -no_init scripts/worst_paths.tcl > $(ECO_TARGET_DIR)/base_paths.log 2>&1 \
	  || { tail -n 5 $(ECO_TARGET_DIR)/base_paths.log; exit 1; }
	@NETLIST=$(ECO_LAYOUT)/final/dcu.v SPEF=$(ECO_LAYOUT)/final/slow.spef SDC=$(FUNC_SDC) \
	  BASE_PATHS=$(ECO_TARGET_DIR)/base_paths.tsv OUT=$(ECO_TARGET_DIR)/targets.tsv \
	  $(ROUTER) -exit -no_init scripts/eco_targets.tcl > $(ECO_TARGET_DIR)/targets.log 2>&1; \
	  status=$$?; \
	  grep -E "^base endpoint|^change paths|^PASS|^FAIL" $(ECO_TARGET_DIR)/targets.log; \
	  exit $$status

# ESTIMATE
# make eco-estimate: the change's own module synthesized alone, the basis of the estimate of cells added in
# doc/plan.rst (Release 1.5, Cells added).
ECO_UNIT ?= shot_count
ECO_UNIT_SDC ?= eco/shot_count_unit.sdc

.PHONY: eco-estimate
eco-estimate: $(ECO_SOURCE)/design.json $(ECO_UNIT_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(ECO_DIR)/estimate
	printf '%s\n' $(ECO_SOURCE)/rtl/dcu_pkg.sv $(ECO_SOURCE)/rtl/dcu_clock_gate.sv $(ECO_SOURCE)/rtl/$(ECO_UNIT).sv \
	  > $(ECO_DIR)/estimate/files.f
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO_DIR)/estimate/files.f $(ECO_UNIT_SDC) $(ECO_DIR)/estimate $(ECO_UNIT) \
	  > $(ECO_DIR)/estimate/synth.log 2>&1 || { tail -n 20 $(ECO_DIR)/estimate/synth.log; exit 1; }
	sed -n '/^=== /,/Chip area/p' $(ECO_DIR)/estimate/cells.txt
