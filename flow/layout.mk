# LAYOUT STAGES
# Each stage starts from the database of the one before and writes its own
# dcu.odb and dcu.def. A stage runs again only when the content of one of its
# inputs changes: its inputs.sha256 is rewritten only then.

LAYOUT_DIR := build/dcu
SYNTH_NETLIST ?= $(LAYOUT_DIR)/synth/dcu.v
FLOW_SDC ?= constraints/func$(call grade_suffix,$(LAYOUT_GRADE)).sdc
SHIFT_SDC ?= constraints/shift$(call grade_suffix,$(LAYOUT_GRADE)).sdc
OPENROAD ?= openroad

LAYOUT_HOOKS ?=

layout_env = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_NETLIST) SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) SCAN_EN_FREE=1 \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) OPENROAD=$(OPENROAD)

hash_inputs = mkdir -p $(@D) && sha256sum $(filter-out layout_always,$^) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

run_stage = $(if $(ROUTER),,$(error ROUTER is not set: include tools/tools.mk)) \
  $(layout_env) $(ROUTER) -exit flow/$(1).tcl > $(@D)/$(1).log 2>&1 || \
  { tail -n 30 $(@D)/$(1).log; exit 1; }

.PHONY: floorplan scan pdn place picture check-floorplan layout_always
layout_always:

floorplan: $(LAYOUT_DIR)/floorplan/dcu.odb
scan: $(LAYOUT_DIR)/scan/dcu.odb
pdn: $(LAYOUT_DIR)/pdn/dcu.odb
place: $(LAYOUT_DIR)/place/dcu.odb
picture: $(LAYOUT_DIR)/place/dcu.png

# FLOORPLAN
$(LAYOUT_DIR)/floorplan/inputs.sha256: $(SYNTH_NETLIST) $(FLOW_SDC) flow/settings.tcl \
    flow/floorplan.tcl flow/macros.tcl flow/pads.tcl layout_always
	@$(hash_inputs)

$(LAYOUT_DIR)/floorplan/dcu.odb: $(LAYOUT_DIR)/floorplan/inputs.sha256
	$(call run_stage,floorplan)

# SCAN FLOPS
# The flops are swapped before the power grid is built.
$(LAYOUT_DIR)/scan/inputs.sha256: $(LAYOUT_DIR)/floorplan/dcu.odb flow/settings.tcl \
    flow/scan_swap.tcl layout_always
	@$(hash_inputs)

$(LAYOUT_DIR)/scan/dcu.odb: $(LAYOUT_DIR)/scan/inputs.sha256
	$(call run_stage,scan_swap)

# POWER GRID
$(LAYOUT_DIR)/pdn/inputs.sha256: $(LAYOUT_DIR)/scan/dcu.odb flow/settings.tcl \
    flow/pdn.tcl layout_always
	@$(hash_inputs)

$(LAYOUT_DIR)/pdn/dcu.odb: $(LAYOUT_DIR)/pdn/inputs.sha256
	$(call run_stage,pdn)

# SPARE CELLS
# Islands of spare gates, flops and ties on a lattice over the rows, fixed
# before global placement so that the placer works round them and no cell is
# moved after it. Their reach is checked once the registers are placed.
.PHONY: islands spares
islands: $(LAYOUT_DIR)/spares/dcu.odb
spares: $(LAYOUT_DIR)/spares/check.rpt

$(LAYOUT_DIR)/spares/inputs.sha256: $(LAYOUT_DIR)/pdn/dcu.odb flow/settings.tcl flow/spares.tcl layout_always
	@$(hash_inputs)

$(LAYOUT_DIR)/spares/dcu.odb: $(LAYOUT_DIR)/spares/inputs.sha256
	$(call run_stage,spares)

$(LAYOUT_DIR)/spares/dcu.def $(LAYOUT_DIR)/spares/spares.txt: $(LAYOUT_DIR)/spares/dcu.odb

# PLACEMENT AND SCAN CHAINS
$(LAYOUT_DIR)/place/inputs.sha256: $(LAYOUT_DIR)/spares/dcu.odb $(FLOW_SDC) flow/settings.tcl \
    flow/place.tcl flow/scan_stitch.tcl layout_always
	@$(hash_inputs)

$(LAYOUT_DIR)/place/dcu.odb: $(LAYOUT_DIR)/place/inputs.sha256
	$(call run_stage,place)

$(LAYOUT_DIR)/place/dcu.def $(LAYOUT_DIR)/place/dcu.v: $(LAYOUT_DIR)/place/dcu.odb

# SPARE CHECK
$(LAYOUT_DIR)/spares/check.sha256: $(LAYOUT_DIR)/place/dcu.odb $(LAYOUT_DIR)/spares/spares.txt \
    flow/settings.tcl flow/spare_check.tcl layout_always
	@$(hash_inputs)

$(LAYOUT_DIR)/spares/check.rpt: $(LAYOUT_DIR)/spares/check.sha256
	$(call run_stage,spare_check)

# PICTURES AND CHECK
# doc/floorplan.png is a copy of the placed cells, macros and pads of the final
# layout, coloured by unit, doc/layout.png of the routed chip's picture, and
# doc/fill_metal2.png of a 60 x 40 um area of the core in the GDS: Metal2 wires
# and their fill.
.PHONY: pictures-final
pictures-final: $(LAYOUT_DIR)/final/dcu.png $(LAYOUT_DIR)/final/floorplan.png $(LAYOUT_DIR)/final/fill_metal2.png

$(LAYOUT_DIR)/final/floorplan.png: $(LAYOUT_DIR)/final/dcu.def $(LAYOUT_DIR)/final/gds_inputs.json flow/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/floorplan_picture.py $< $(@D)/gds_inputs.json $@

$(LAYOUT_DIR)/place/dcu.png $(LAYOUT_DIR)/final/dcu.png: %/dcu.png: %/dcu.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ $(OPENROAD) -exit flow/picture.tcl > $(@D)/picture.log 2>&1

$(LAYOUT_DIR)/final/fill_metal2.png: $(LAYOUT_DIR)/final/dcu.gds flow/gds_zoom.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/gds_zoom.py $< $@ 10 1500 1900 1560 1940

check-floorplan: $(LAYOUT_DIR)/place/dcu.def
	DEF=$< SETTINGS=flow/settings.tcl INTERFACE=doc/interface.rst $(ROUTER) -exit flow/check_floorplan.tcl

# CLOCK TREES AND REPAIR
.PHONY: cts grt route fill final gds
cts: $(LAYOUT_DIR)/cts/dcu.odb

$(LAYOUT_DIR)/cts/inputs.sha256: $(LAYOUT_DIR)/place/dcu.odb $(LAYOUT_DIR)/spares/check.rpt $(FLOW_SDC) flow/settings.tcl \
    flow/cts.tcl flow/timing.tcl $(LAYOUT_HOOKS) layout_always
	@$(hash_inputs)

$(LAYOUT_DIR)/cts/dcu.odb: $(LAYOUT_DIR)/cts/inputs.sha256
	$(call run_stage,cts)

# GLOBAL ROUTE, REPAIR AND ANTENNAS
grt: $(LAYOUT_DIR)/grt/dcu.odb

$(LAYOUT_DIR)/grt/inputs.sha256: $(LAYOUT_DIR)/cts/dcu.odb $(FLOW_SDC) $(SHIFT_SDC) flow/settings.tcl \
    flow/grt.tcl flow/timing.tcl layout_always
	@$(hash_inputs)

$(LAYOUT_DIR)/grt/dcu.odb: $(LAYOUT_DIR)/grt/inputs.sha256
	$(call run_stage,grt)

$(LAYOUT_DIR)/grt/dcu.def: $(LAYOUT_DIR)/grt/dcu.odb

# CONGESTION MAP
# Gcell usage over the core after global route, with the macros in grey, and
# the usage of each channel between facing SRAM edges in
# congestion_channels.rpt. The stage keeps no gcell usage, so its placement is
# routed again in OpenROAD. CONGESTION_DEF and CONGESTION_DIR point the map at
# another layout's global route and keep the outputs in this build.
CONGESTION_DEF ?= $(LAYOUT_DIR)/grt/dcu.def
CONGESTION_DIR ?= $(LAYOUT_DIR)/grt

.PHONY: congestion
congestion: $(CONGESTION_DIR)/congestion.png

$(CONGESTION_DIR)/congestion.png: $(CONGESTION_DEF) flow/settings.tcl flow/congestion.tcl \
    flow/congestion_picture.py
	@mkdir -p $(@D)
	@rm -f $@
	DEF=$< OUT=$(@D) $(OPENROAD) -exit flow/congestion.tcl > $(@D)/congestion_map.log 2>&1 \
	  || { tail -n 20 $(@D)/congestion_map.log; exit 1; }
	$(PYTHON_EXE) flow/congestion_picture.py $(@D)/congestion.csv $(@D)/congestion_macros.csv $@
	@cat $(@D)/congestion_channels.rpt

# PIN UNCERTAINTY
# The class margins rest on three properties of a setup uncertainty on a clock
# pin, tested on a netlist of three flops: it replaces the clock's own, only
# the capture pin's counts, and a clock gate passes its own to the flops
# behind it.
.PHONY: margin-test
margin-test:
	@mkdir -p build
	$(ROUTER) -exit tests/timing/pin_uncertainty.tcl > build/pin_uncertainty.log 2>&1 \
	  || { tail -n 5 build/pin_uncertainty.log; exit 1; }
	@grep -E " ns$$|^report_checks|^pin uncertainty" build/pin_uncertainty.log

# DETAILED ROUTE
route: $(LAYOUT_DIR)/route/dcu.odb

$(LAYOUT_DIR)/route/inputs.sha256: $(LAYOUT_DIR)/grt/dcu.odb $(FLOW_SDC) flow/settings.tcl \
    flow/route.tcl layout_always
	@$(hash_inputs)

$(LAYOUT_DIR)/route/dcu.odb: $(LAYOUT_DIR)/route/inputs.sha256
	$(call run_stage,route)

# REPAIR ON SIGN-OFF'S EXTRACTION
# Each corner is extracted in a session of its own as sign-off does, then power
# and hold are repaired on those parasitics, routed again and extracted again
# until hold is met.
.PHONY: post_route
post_route: $(LAYOUT_DIR)/post_route/dcu.odb

$(LAYOUT_DIR)/post_route/inputs.sha256: $(LAYOUT_DIR)/route/dcu.odb $(FLOW_SDC) $(SHIFT_SDC) flow/settings.tcl \
    flow/timing.tcl flow/extract.tcl flow/extract_corners.tcl flow/post_route.tcl flow/post_route_repair.tcl \
    layout_always
	@$(hash_inputs)

$(LAYOUT_DIR)/post_route/dcu.odb: $(LAYOUT_DIR)/post_route/inputs.sha256
	$(call run_stage,post_route)

# FILL CELLS
fill: $(LAYOUT_DIR)/fill/dcu.odb

$(LAYOUT_DIR)/fill/inputs.sha256: $(LAYOUT_DIR)/post_route/dcu.odb flow/settings.tcl flow/fill.tcl layout_always
	@$(hash_inputs)

$(LAYOUT_DIR)/fill/dcu.odb: $(LAYOUT_DIR)/fill/inputs.sha256
	$(call run_stage,fill)

# FINAL DEF, NETLIST AND GDS
# The kit's scripts add the seal ring round the die and then the TopMetal1 and
# TopMetal2 fill, which goes only inside a seal ring. The seal ring script
# gives its width to the y side of the ring, so the die height is passed as the
# width. The kit's Activ and GatPoly step takes far too long on a die of this
# size, and its Metal1 to Metal5 fill leaves Metal2 and the 800 um windows over
# the core short of the density rules: flow/density_fill.py does both and
# writes the densities before and after to density_fill.rpt (it fails if one
# stays outside a rule).
FILL_THREADS ?= 8
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
PYTHON_EXE ?= python3

final: $(LAYOUT_DIR)/final/dcu.gds
gds: $(LAYOUT_DIR)/final/dcu.gds

$(LAYOUT_DIR)/final/inputs.sha256: $(LAYOUT_DIR)/fill/dcu.odb $(LAYOUT_DIR)/spares/spares.txt $(FLOW_SDC) flow/settings.tcl \
    flow/final.tcl flow/timing.tcl flow/extract.tcl flow/extract_corners.tcl layout_always
	@$(hash_inputs)

$(LAYOUT_DIR)/final/dcu.def: $(LAYOUT_DIR)/final/inputs.sha256
	$(call run_stage,final)

$(LAYOUT_DIR)/final/dcu.v $(LAYOUT_DIR)/final/gds_inputs.json: $(LAYOUT_DIR)/final/dcu.def

# $(call build_gds,FOLDER,DENSITY FILL OPTIONS): FOLDER/dcu.gds from FOLDER/dcu.def and FOLDER/gds_inputs.json.
define build_gds
	@rm -f $(1)/dcu.gds
	$(PYTHON_EXE) flow/gds.py --def $(1)/dcu.def --inputs $(1)/gds_inputs.json --top dcu --out $(1)/merged.gds \
	  > $(1)/gds.log 2>&1 || { tail -n 20 $(1)/gds.log; exit 1; }
	set -- $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $(1)/dcu.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$2 -rd height=$$1 \
	  -rd input=$(1)/merged.gds -rd output=$(1)/sealed.gds >> $(1)/gds.log 2>&1 \
	  || { tail -n 20 $(1)/gds.log; exit 1; }
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(1)/topmetal.gds -rd no_activ -rd no_metal \
	  $(1)/sealed.gds >> $(1)/gds.log 2>&1 || { tail -n 20 $(1)/gds.log; exit 1; }
	$(PYTHON_EXE) flow/density_fill.py --input $(1)/topmetal.gds --output $(1)/filled.gds --top dcu \
	  --threads $(FILL_THREADS) --report $(1)/density_fill.rpt $(2) >> $(1)/gds.log 2>&1 \
	  || { tail -n 20 $(1)/gds.log; exit 1; }
	mv $(1)/filled.gds $(1)/dcu.gds
endef

$(LAYOUT_DIR)/final/dcu.gds: $(LAYOUT_DIR)/final/dcu.def $(LAYOUT_DIR)/final/gds_inputs.json flow/gds.py \
    flow/density_fill.py
	$(call build_gds,$(@D))
