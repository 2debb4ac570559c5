# SETUP PATHS BY CLASS
# make speed-wall [SPEED_DB=FOLDER] [SPEED_SDC=FILE] [SPEED_VIEWS="place cts grt"]
# make speed-compare [SPEED_SIGNOFF=FOLDER] [SPEED_COMPARE="place grt routed"]
# SPEED_DB holds a layout's stage folders (place, cts, grt, route, post_route), SPEED_SIGNOFF a sign-off run's
# folder, and SPEED_SOURCE the checkout whose flow/ and constraints/ the grt stage ran on, which its replay needs.
# Each view must read its stage's or sign-off's worst slack. With an SDC that the stage did not run on there is no
# such figure, and SPEED_CHECK=off must be given. SPEED_GRT_SESSION=new routes a saved grt database afresh instead of
# replaying its stage, for an SDC other than the stage's. SPEED_RC times the place, cts and grt views with other wire
# values than the platform's (a file like flow/rc_estimate.tcl), with SPEED_CHECK=off.
SPEED_RC ?=
SPEED_DB ?= $(LAYOUT_DIR)
SPEED_SDC ?= $(FLOW_SDC)
SPEED_SIGNOFF ?= build/signoff/dcu
SPEED_SOURCE ?= .
SPEED_CHECK ?= on
SPEED_GRT_SESSION ?= replay
SPEED_DIR ?= $(LAYOUT_DIR)/speed
SPEED_VIEWS ?= place cts grt
SPEED_COMPARE ?= place grt routed
SPEED_NEAR ?= 1.5
SPEED_MARGIN ?=

# $(call speed_env,VIEW,STAGE FOLDER)
speed_env = SPEED_VIEW=$(1) DB_DIR=$(SPEED_DB)/$(2) SDC=$(SPEED_SDC) CHECK=$(SPEED_CHECK) \
  SOURCE_ROOT=$(SPEED_SOURCE) GRT_SESSION=$(SPEED_GRT_SESSION) OUT=$(SPEED_DIR)/$(1).tsv RC_ESTIMATE=$(SPEED_RC)

# $(call speed_run,VIEW,TOOL,VARIABLES)
define speed_run
	@mkdir -p $(SPEED_DIR)
	@rm -f $(SPEED_DIR)/$(1).tsv $(SPEED_DIR)/$(1).stages
	@$(3) $(2) -exit scripts/setup_paths.tcl > $(SPEED_DIR)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -E "^(endpoints|reference|replayed|estimated again|new scene|FAIL)" $(SPEED_DIR)/$(1).log; \
	  exit $$status
endef

.PHONY: speed-place speed-cts speed-grt speed-routed speed-signoff speed-wall speed-compare

speed-place speed-cts speed-grt: speed-%:
	$(call speed_run,$*,$(ROUTER) -no_init,$(call speed_env,$*,$*))

# The sign-off and routed views time as sign-off does, in OpenROAD. The router's delays on some nets differ from
# OpenROAD's by a few ps.
speed-signoff:
	$(call speed_run,signoff,$(OPENROAD) -no_init,SPEED_VIEW=signoff DB_DIR=$(SPEED_SIGNOFF) SDC=$(SPEED_SDC) \
	  CHECK=$(SPEED_CHECK) OUT=$(SPEED_DIR)/signoff.tsv)

$(SPEED_DIR)/route_slow.spef: $(SPEED_DB)/route/dcu.def flow/extract.tcl flow/settings.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$< EXTRACT_CORNER=slow EXTRACT_SPEF=$@ $(OPENROAD) -no_init -exit flow/extract.tcl \
	  > $(SPEED_DIR)/route_extract.log 2>&1 || { tail -n 20 $(SPEED_DIR)/route_extract.log; rm -f $@; exit 1; }

speed-routed: $(SPEED_DIR)/route_slow.spef
	$(call speed_run,routed,$(OPENROAD) -no_init,$(call speed_env,routed,route) SPEF=$(SPEED_DIR)/route_slow.spef)

speed-wall:
	python3 scripts/path_class.py wall $(foreach view,$(SPEED_VIEWS),$(SPEED_DIR)/$(view).tsv) \
	  $(if $(SPEED_MARGIN),--margin $(SPEED_MARGIN)) --out $(SPEED_DIR)/wall.txt

speed-compare:
	python3 scripts/path_class.py compare --against $(SPEED_DIR)/signoff.tsv \
	  $(foreach view,$(SPEED_COMPARE),$(SPEED_DIR)/$(view).tsv) --near $(SPEED_NEAR) --show 10 \
	  --out $(SPEED_DIR)/compare.txt
