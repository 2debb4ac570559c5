# RESET REACH OF THE PROTECTED SRAMS
# make reset-reach [RESET_REACH_NETLIST=FILE]   the synthesized netlist by default
# make reset-reach-fails                         the check on the small netlists in tests/cases/reset_reach
# rst_n is asynchronous to clk_core, so no register within k clock edges of the coefficient memories and the grid
# banks may take an asynchronous clear from it, where k is the length of the register chain that resets them. The
# full report and the violation table are written to RESET_REACH_DIR.
RESET_REACH_NETLIST ?= $(SYNTH_NETLIST)
RESET_REACH_DIR := $(CHECKS_DIR)/reset_reach
RESET_REACH_CASES := tests/cases/reset_reach
RESET_REACH_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,1P_256x64 2P_256x32 1P_256x48 1P_64x64, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
reset_reach = python3 scripts/reset_reach.py $(foreach lib,$(RESET_REACH_LIBERTY),--liberty $(lib))

.PHONY: reset-reach reset-reach-fails

# The report's lines of single violations stay in report.txt.
reset-reach: $(filter $(SYNTH_NETLIST),$(RESET_REACH_NETLIST))
	@mkdir -p $(RESET_REACH_DIR)
	@rm -f $(RESET_REACH_DIR)/report.txt $(RESET_REACH_DIR)/violations.tsv
	@$(reset_reach) --netlist $(RESET_REACH_NETLIST) --out $(RESET_REACH_DIR)/violations.tsv \
	  > $(RESET_REACH_DIR)/report.txt 2>&1; \
	status=$$?; \
	grep -vE '^    (L[0-9]+|-) ' $(RESET_REACH_DIR)/report.txt; \
	exit $$status

# BAD CASES
# cases.tsv gives each case its verdict: pass, fail with a violation of the kind and level given, or error (exit
# status 2) with the word given in the message. A case passes only with exactly that verdict, so that a crash never
# counts as the expected failure.
reset-reach-fails:
	@mkdir -p $(RESET_REACH_DIR)/cases
	@status=0; count=0; \
	while IFS="$$(printf '\t')" read -r name verdict kind level options; do \
	  case "$$name" in ''|\#*) continue ;; esac; \
	  count=$$((count + 1)); \
	  log=$(RESET_REACH_DIR)/cases/$$name.log; table=$(RESET_REACH_DIR)/cases/$$name.tsv; \
	  rm -f $$log $$table; \
	  $(reset_reach) --netlist $(RESET_REACH_CASES)/$$name.v --out $$table $$options > $$log 2>&1; \
	  result=$$?; \
	  last=$$(tail -n 1 $$log); \
	  case "$$verdict" in \
	    pass) [ $$result = 0 ] && [ "$$last" = "RESET REACH PASS" ] ;; \
	    fail) [ $$result = 1 ] && case "$$last" in "RESET REACH FAIL: "*) true ;; *) false ;; esac && \
	          awk -F '\t' -v kind="$$kind" -v level="$$level" '$$1 == kind && $$2 == level {found = 1} END {exit !found}' \
	            $$table ;; \
	    error) [ $$result = 2 ] && case "$$last" in "RESET REACH ERROR: "*"$$kind"*) true ;; *) false ;; esac ;; \
	    *) false ;; \
	  esac; \
	  if [ $$? = 0 ]; then echo "$$name  $$verdict as expected: $$last"; \
	  else echo "FAIL: $$name should $$verdict ($$kind $$level), exit status $$result: $$last"; status=1; fi; \
	done < $(RESET_REACH_CASES)/cases.tsv; \
	if [ $$count = 0 ]; then echo "FAIL: no cases in $(RESET_REACH_CASES)/cases.tsv"; status=1; fi; \
	if [ $$status = 0 ]; then echo "RESET REACH FAILS PASS: $$count of $$count cases"; \
	else echo "RESET REACH FAILS FAIL"; fi; \
	exit $$status
