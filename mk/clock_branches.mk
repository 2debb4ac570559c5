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

# make tree-variant TREE_VARIANT=flow, platform_rc or no_read_back [TREE_FROM=FOLDER] [TREE_DIR=FOLDER]
#   [TREE_SCRIPT=FILE]
# The clock tree stage once more on a copy of the placed database in TREE_FROM, with one change just before the tree
# is built: none, the platform's wire values, or the read-back stage's registers taken off the clock. The copy of
# flow/cts.tcl keeps every line after the tree, because the tree came out different when the copy ended there.
TREE_FROM ?= $(LAYOUT_DIR)
TREE_VARIANT ?= flow
TREE_DIR ?= build/tree_$(TREE_VARIANT)
TREE_SCRIPT ?= flow/cts.tcl

.PHONY: clock-branches tree-variant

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

tree-variant:
	@mkdir -p $(TREE_DIR)/place $(TREE_DIR)/spares $(TREE_DIR)/cts
	@awk '/^# CLOCK TREES/ {print "source scripts/tree_variant.tcl"} {print}' $(TREE_SCRIPT) > $(TREE_DIR)/cts.tcl
	@grep -q "^source scripts/tree_variant.tcl" $(TREE_DIR)/cts.tcl || \
	  { echo "FAIL: no CLOCK TREES section in $(TREE_SCRIPT)"; exit 1; }
	cp $(TREE_FROM)/place/$(TOP).odb $(TREE_DIR)/place/
	cp $(TREE_FROM)/spares/spares.txt $(TREE_DIR)/spares/
	@$(layout_env) LAYOUT_DIR=$(TREE_DIR) TREE_VARIANT=$(TREE_VARIANT) $(ROUTER) -exit $(TREE_DIR)/cts.tcl \
	  > $(TREE_DIR)/cts/cts.log 2>&1 || { tail -n 3 $(TREE_DIR)/cts/cts.log; exit 1; }
	@grep -qx "tree variant $(TREE_VARIANT)" $(TREE_DIR)/cts/cts.log || \
	  { echo "FAIL: $(TREE_DIR)/cts/cts.log does not show the variant"; exit 1; }
	@grep -E "^(tree variant|read-back registers|SRAM clock target)" $(TREE_DIR)/cts/cts.log
	@$(MAKE) --no-print-directory clock-branches BRANCH_DB=$(TREE_DIR)/cts/$(TOP).odb BRANCH_DIR=$(TREE_DIR)
