# POWER BY REGISTER BANK
# Load rates from the bench's workload case, slack from the slow corner in both modes, and the bank table, all on
# the sign-off outputs of the run in POWER_RUN (release 1.2 by default).
POWER_RUN ?= /var/cache/dcu-release9/build/signoff/dcu
POWER_DIR := build/power

.PHONY: power-banks power-rates power-slack

power-banks: power-rates power-slack
	python3 scripts/power_banks.py --run $(POWER_RUN) --rates $(POWER_DIR)/rates/workload.log \
	  --slack-func $(POWER_DIR)/slack_func.tsv --slack-shift $(POWER_DIR)/slack_shift.tsv \
	  --out $(POWER_DIR)/tables.rst

power-rates: $(BENCH_COPY)
	$(need_simulator)
	@mkdir -p $(POWER_DIR)/rates
	$(call simulate,dcu_tb,-f tests/kit_models.f -f rtl/files.f $(BENCH_FILES) scripts/load_rates.sv \
	  +test=workload +period_ns=7.4074) > $(POWER_DIR)/rates/workload.log 2>&1; \
	  status=$$?; \
	  $(call bench_verdict,$(POWER_DIR)/rates/workload.log,BENCH PASS,^case|BENCH|RATES .* cycles|FATAL|ERROR)

power-slack: $(POWER_DIR)/slack_func.tsv $(POWER_DIR)/slack_shift.tsv

$(POWER_DIR)/slack_%.tsv: scripts/register_slack.tcl constraints/%.sdc
	@mkdir -p $(POWER_DIR)
	NETLIST=$(POWER_RUN)/layout/final.v SPEF=$(POWER_RUN)/parasitics/slow_1p08V_125C.spef SDC=constraints/$*.sdc \
	  OUT=$@ sta -no_splash -exit scripts/register_slack.tcl > $(POWER_DIR)/slack_$*.log 2>&1
	@grep "worst slack" $(POWER_DIR)/slack_$*.log
