# CLOCK BRANCHES
# make clock-branches [BRANCH_DB=DATABASE] [BRANCH_PARASITICS=SPEF or placement] [BRANCH_CORNER=slow or fast]
#   [BRANCH_GROUP="PATTERNS"] [BRANCH_DIR=FOLDER]
# Buffers from the clk_core pad to every sink, the branches that feed the registers of BRANCH_GROUP and the path of
# the earliest of them. A DEF is read with its SPEF, a stage database with the flow's placement estimate.
BRANCH_DB ?= $(LAYOUT_DIR)/cts/$(TOP).odb
BRANCH_PARASITICS ?= placement
BRANCH_CORNER ?= slow
BRANCH_GROUP ?= u_core.u_corr.u_shot.u_shot_[ab].rdata*
BRANCH_DIR ?= build/clock_branches

.PHONY: clock-branches

clock-branches:
	@mkdir -p $(BRANCH_DIR)
	@rm -f $(BRANCH_DIR)/branches_$(BRANCH_CORNER).txt
	@DESIGN=$(BRANCH_DB) PARASITICS=$(BRANCH_PARASITICS) CORNER=$(BRANCH_CORNER) SDC=$(FLOW_SDC) \
	  GROUP='$(BRANCH_GROUP)' OUT=$(BRANCH_DIR)/branches_$(BRANCH_CORNER).txt \
	  $(ROUTER) -exit -no_init scripts/clock_branches.tcl > $(BRANCH_DIR)/branches_$(BRANCH_CORNER).log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then cat $(BRANCH_DIR)/branches_$(BRANCH_CORNER).txt; \
	  else tail -n 3 $(BRANCH_DIR)/branches_$(BRANCH_CORNER).log; fi; \
	  exit $$status
