# CONTROL REGISTERS AGAINST THE SPARE ISLANDS
# make control-reach [CONTROL_RUN=FOLDER] [CONTROL_DB=DATABASE] [CONTROL_SPEF=SPEF or empty] [CONTROL_SLACK_LOSS=NS]
# CONTROL_RUN holds the layout stages under dcu/ and sign-off's results under signoff/dcu/. An empty CONTROL_SPEF
# gives the distances alone.
CONTROL_RUN ?= build
CONTROL_DB ?= $(CONTROL_RUN)/dcu/final/dcu.odb
CONTROL_SPEF ?= $(CONTROL_RUN)/signoff/dcu$(GRADE_SUFFIX)/parasitics/slow_1p08V_125C.spef
CONTROL_SLACK_LOSS ?= 0
CONTROL_ISLANDS ?=
CONTROL_DIR ?= build/dcu/control$(GRADE_SUFFIX)

.PHONY: control-reach

control-reach:
	@mkdir -p $(CONTROL_DIR)
	@rm -f $(CONTROL_DIR)/summary.txt $(CONTROL_DIR)/registers.tsv
	@DESIGN=$(CONTROL_DB) SPEF=$(CONTROL_SPEF) SDC=$(FUNC_SDC) OUT=$(CONTROL_DIR) \
	  SLACK_LOSS=$(CONTROL_SLACK_LOSS) EXTRA_ISLANDS="$(CONTROL_ISLANDS)" \
	  $(ROUTER) -exit scripts/control_reach.tcl > $(CONTROL_DIR)/control_reach.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then cat $(CONTROL_DIR)/summary.txt; \
	  else tail -n 3 $(CONTROL_DIR)/control_reach.log; fi; \
	  exit $$status
