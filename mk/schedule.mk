# PREDICTOR PASS SCHEDULE
# make pass-schedule [SCHEDULE_TESTS="RUN ..."]
# A monitor bound into each predictor reads the pass from the pins of its memories, multipliers and clock gate, and
# prints one mature pass cycle by cycle with the run's totals. The run fails on the bench's verdict or where port A
# and port B of the coefficient memory address one word in one cycle.
SCHEDULE_DIR := $(CHECKS_DIR)/schedule
SCHEDULE_TESTS ?= overrun workload

.PHONY: pass-schedule
pass-schedule: $(BENCH_COPY)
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

# READ-BACK TIMING
# make read-timing [GRADE=135|150] [READ_TESTS="RUN ..."] [READ_BUDGET=CYCLES]
# A monitor bound into the core counts the core edges of every SPI read from the edge at which its request reaches
# the synchronizer to the edge that loads read_data, and to the SPI target's load at edge 40. A read over the
# budget, one not answered by the load, a changed read_data at the load, a run without reads or without the
# bench's PASS line fails.
READ_DIR = $(CHECKS_DIR)/read_timing$(GRADE_SUFFIX)
READ_TESTS ?= spi_access workload resets
READ_BUDGET ?= 40
READ_CLOCKS = $(if $(filter 150,$(GRADE)),+period_ns=6.6667 +rx_period_ns=11.25,+period_ns=7.4074)

.PHONY: read-timing
read-timing: $(BENCH_COPY)
	$(need_simulator)
	@mkdir -p $(READ_DIR)
	@status=0; \
	for test in $(READ_TESTS); do \
	  log=$(READ_DIR)/$$test.log; \
	  $(call simulate,dcu_tb,-f tests/kit_models.f -f rtl/files.f $(BENCH_FILES) +define+READ_BUDGET=$(READ_BUDGET) \
	    scripts/read_probe.sv +test=$$test $(READ_CLOCKS)) > $$log 2>&1; \
	  result=$$?; \
	  echo "--- $$test"; \
	  grep -E '^READ|^BENCH|^FIGURE' $$log; \
	  if [ $$result != 0 ] || ! grep -qx 'BENCH PASS' $$log || ! grep -qx 'READ PASS' $$log; then \
	    echo "FAIL: $$test, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
