# CLOCK TAP OF A NEW CLOCK GATE
# make eco-tap [ECO_BASE=FOLDER] [ECO_DIR=FOLDER] [TAP_NARROW=NS]   the tap, $(ECO_DIR)/tap.txt
# make eco-tap-fails                                                the check refuses the case in tests/cases/eco_tap
# A change on all layers that adds a clock gate leaves the base's clk_core tree as it is, so the gate hangs on one of
# its nets. The tap is the first net from the read stage's leaf upward at which the new flops land inside the base's
# spread of sink arrivals at both corners, with the skew grown by at most 10 ps. TAP_NARROW takes that much off both
# ends of the spread, to see the check fail on a real base. The table of each corner is made in a session of its own.
TAP_NARROW ?= 0
# The gate drives four leaf buffers (sg13g2_buf_8), each on eight of the 32 flops (the Liberty's fanout limit), as
# flow/eco_settings.tcl places them: the buffers 30 um from the gate in x and y, about 170 um of wire from the gate.
TAP_OPTIONS := --flops 8 --leaf-buffer sg13g2_buf_8 --leaf-buffers 4 --buffer-wire-um 170
TAP_THREADS ?= 2
TAP_CASES := tests/cases/eco_tap
TAP_LIBERTY_slow := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TAP_LIBERTY_fast := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# $(call tap_check,TABLE FOLDER,OUTPUT,NARROW)
tap_check = python3 scripts/clock_tap.py --slow $(1)/tap_slow.txt --fast $(1)/tap_fast.txt \
  --slow-liberty $(TAP_LIBERTY_slow) --fast-liberty $(TAP_LIBERTY_fast) --sdc $(LAYOUT_SDC) --narrow $(3) \
  $(TAP_OPTIONS) --out $(2)

.PHONY: eco-tap eco-tap-fails
eco-tap: $(ECO_DIR)/tap.txt

# CORNER TABLES
$(ECO_DIR)/tap_slow.txt $(ECO_DIR)/tap_fast.txt: $(ECO_DIR)/tap_%.txt: $(ECO_BASE)/final/dcu.odb \
    $(ECO_BASE)/final/%.spef scripts/clock_tap.tcl flow/settings.tcl $(LAYOUT_SDC)
	@mkdir -p $(@D)
	@rm -f $@
	@DESIGN=$< CORNER=$* SDC=$(LAYOUT_SDC) SPEF=$(ECO_BASE)/final/$*.spef OUT=$@ \
	  $(ROUTER) -exit -no_init -threads $(TAP_THREADS) scripts/clock_tap.tcl > $(@D)/tap_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/tap_$*.log; exit 1; }
	@grep -E "^database|^clk_core|^leaf|^wrote" $(@D)/tap_$*.log

# TAP
# The check runs every time, since it is quick and TAP_NARROW is no file, and tap.txt is rewritten only when its
# content changes. A failed check removes it, so that no change is placed on a stale tap.
$(ECO_DIR)/tap.txt: $(ECO_DIR)/tap_slow.txt $(ECO_DIR)/tap_fast.txt scripts/clock_tap.py scripts/eco_patch.py \
    flow/rc_estimate.tcl flow/settings.tcl $(LAYOUT_SDC) FORCE
	@$(call tap_check,$(@D),$@.new,$(TAP_NARROW)) || { rm -f $@ $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi


# BAD CASE
TAP_FAILS_DIR := $(CHECKS_DIR)/eco_tap_fails

eco-tap-fails:
	@mkdir -p $(TAP_FAILS_DIR)
	@rm -f $(TAP_FAILS_DIR)/tap.txt
	@$(call tap_check,$(TAP_CASES),$(TAP_FAILS_DIR)/tap.txt,0) > $(TAP_FAILS_DIR)/check.log 2>&1; \
	status=$$?; \
	grep -E "^(slow|fast) +[0-9]|^tap |^FAIL" $(TAP_FAILS_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -qx "FAIL: no tap qualifies" $(TAP_FAILS_DIR)/check.log; then \
	  echo "ECO TAP FAILS PASS: $(TAP_CASES) has no tap"; \
	else \
	  echo "FAIL: the check gave $(TAP_CASES) no 'no tap qualifies' (exit status $$status)"; exit 1; \
	fi
