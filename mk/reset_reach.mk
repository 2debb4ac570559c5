# RESET REACH OF THE PROTECTED SRAMS
# make reset-reach [RESET_REACH_NETLIST=FILE]   the synthesized netlist by default
# rst_n is asynchronous to clk_core, so no register within k clock edges of the coefficient memories and the grid
# banks may take an asynchronous clear from it, where k is the length of the register chain that resets them. The
# full report and the violation table are written to RESET_REACH_DIR.
RESET_REACH_NETLIST ?= $(SYNTH_NETLIST)
RESET_REACH_DIR := $(CHECKS_DIR)/reset_reach
RESET_REACH_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,1P_256x64 2P_256x32 1P_256x48 1P_64x64, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
reset_reach = python3 scripts/reset_reach.py $(foreach lib,$(RESET_REACH_LIBERTY),--liberty $(lib))

.PHONY: reset-reach

# The report's lines of single violations stay in report.txt.
reset-reach: $(filter $(SYNTH_NETLIST),$(RESET_REACH_NETLIST))
	@mkdir -p $(RESET_REACH_DIR)
	@rm -f $(RESET_REACH_DIR)/report.txt $(RESET_REACH_DIR)/violations.tsv
	@$(reset_reach) --netlist $(RESET_REACH_NETLIST) --out $(RESET_REACH_DIR)/violations.tsv \
	  > $(RESET_REACH_DIR)/report.txt 2>&1; \
	status=$$?; \
	grep -vE '^    (L[0-9]+|-) ' $(RESET_REACH_DIR)/report.txt; \
	exit $$status
