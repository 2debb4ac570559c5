# PREDICTOR PASS SCHEDULE
# make pass-schedule [SCHEDULE_TESTS="RUN ..."]
# A monitor bound into each predictor reads the pass from the pins of its memories, multipliers and clock gate, and
# prints one mature pass cycle by cycle with the run's totals. The run fails on the bench's verdict or where port A
# and port B of the coefficient memory address one word in one cycle.
SCHEDULE_DIR := $(CHECKS_DIR)/schedule
SCHEDULE_TESTS ?= overrun workload

.PHONY: pass-schedule
pass-schedule:
	$(need_simulator)
	@mkdir -p $(SCHEDULE_DIR)
	@status=0; \
	for test in $(SCHEDULE_TESTS); do \
	  log=$(SCHEDULE_DIR)/$$test.log; \
	  $(call simulate,dcu_tb,-f tests/kit_models.f -f rtl/files.f $(BENCH_FILES) scripts/pass_probe.sv \
	    +test=$$test) > $$log 2>&1; \
	  result=$$?; \
	  echo "--- $$test"; \
	  grep -E '^SCHEDULE|^BENCH|^FIGURE' $$log | sed -e 's/dcu_tb\.dut\.u_core\.//' -e 's/\.u_pass_probe\(\.print_pass\)\{0,1\}//'; \
	  if [ $$result != 0 ] || ! grep -qx 'BENCH PASS' $$log; then echo "FAIL: $$test, see $$log"; status=1; fi; \
	  if grep -E 'one word in one cycle: [1-9]' $$log; then echo "FAIL: $$test, port A and port B met on one word"; status=1; fi; \
	done; \
	exit $$status
