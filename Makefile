TOP := dcu
# SPEED GRADES
# One layout serves both grades. It is built in build/dcu against the 150 MHz grade's constraints, the tighter of
# the two, and make signoff judges it under each grade's configuration. GRADE (150 by default, or 135) picks the
# configuration, constraints and parasitics of the checks that judge one grade at a time (bench, early, clocks,
# control-reach, the speed views).
LAYOUT_GRADE := 150
GRADES := 150 135
GRADE ?= $(LAYOUT_GRADE)
grade_suffix = $(if $(filter 150,$(1)),_150,$(if $(filter 135,$(1)),,$(error GRADE is $(1), not 135 or 150)))
GRADE_SUFFIX := $(call grade_suffix,$(GRADE))
BUILD := build/$(TOP)
BENCH_PATCH := tests/bench/shot_count.patch
BENCH_COPY := build/bench/tb/dcu_tb.sv

include tools/tools.mk
-include flow/layout.mk
include mk/checks.mk
include mk/views.mk
include mk/docs.mk
include mk/power.mk
include mk/control.mk
include mk/speed.mk
include mk/schedule.mk
include mk/sram_reads.mk
include mk/rc_calibration.mk
include mk/clock_branches.mk

RTL_LIST := rtl/files.f
RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST) 2>/dev/null)
LAYOUT_SDC := constraints/func$(call grade_suffix,$(LAYOUT_GRADE)).sdc
FUNC_SDC := constraints/func$(GRADE_SUFFIX).sdc

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACE_NETLIST := $(BUILD)/place/$(TOP).v
PLACE_DEF ?= $(BUILD)/place/$(TOP).def
EQUIV_DIR := $(BUILD)/equiv

SIGNOFF_CONFIG := signoff/$(TOP)$(GRADE_SUFFIX).toml
EARLY_INPUT ?= $(if $(wildcard $(PLACE_DEF)),$(PLACE_DEF),$(SYNTH_NETLIST))

.DEFAULT_GOAL := final
.PHONY: synth equiv equiv-synth equiv-gates equiv-final early bench bench-150 ci check-tools clean model-test cases-current bench-mutants signoff FORCE

# INPUT STAMPS
# A stage's stamp holds the hashes of its inputs and is rewritten only when one of them changes, so a stage is redone
# for new content and never for a newer date alone. A missing input stops the stamp, and with it the stage.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: $(RTL_LIST) $(RTL_FILES) $(LAYOUT_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@rm -f $@ $(SYNTH_DIR)/$(TOP).sdc
	$(SYNTH) $(SYNTH_SCRIPT) $(RTL_LIST) $(LAYOUT_SDC) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(LAYOUT_SDC) $(SYNTH_DIR)/$(TOP).sdc
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# EQUIVALENCE
equiv: $(EQUIV_DIR)/place.pass

equiv-synth: $(EQUIV_DIR)/synth.pass

$(EQUIV_DIR)/synth.sha: $(SYNTH_NETLIST) $(RTL_LIST) $(RTL_FILES) $(EQUIV_SCRIPT) FORCE
	$(stamp)

$(EQUIV_DIR)/synth.pass: $(EQUIV_DIR)/synth.sha
	@rm -f $@
	$(EQUIV_JOB) --netlist $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages --files $(RTL_LIST) --work $(EQUIV_DIR)/synth
	touch $@

$(EQUIV_DIR)/place.sha: $(PLACE_NETLIST) $(SYNTH_NETLIST) $(RTL_LIST) $(RTL_FILES) $(EQUIV_SCRIPT) FORCE
	$(stamp)

$(EQUIV_DIR)/place.pass: $(EQUIV_DIR)/place.sha
	@rm -f $@
	$(EQUIV_JOB) --scan --netlist $(PLACE_NETLIST) --stages $(SYNTH_DIR)/stages --files $(RTL_LIST) --work $(EQUIV_DIR)/place
	touch $@

# The final netlist is the one handed off: the placed one with clock trees, repair buffers, delay, antenna and tie
# cells and lockup latches added. It is proved in function, as the placed one is.
FINAL_NETLIST := $(BUILD)/final/$(TOP).v

equiv-final: $(EQUIV_DIR)/final.pass

$(EQUIV_DIR)/final.sha: $(FINAL_NETLIST) $(SYNTH_NETLIST) $(RTL_LIST) $(RTL_FILES) $(EQUIV_SCRIPT) FORCE
	$(stamp)

$(EQUIV_DIR)/final.pass: $(EQUIV_DIR)/final.sha
	@rm -f $@
	$(EQUIV_JOB) --scan --netlist $(FINAL_NETLIST) --stages $(SYNTH_DIR)/stages --files $(RTL_LIST) --work $(EQUIV_DIR)/final
	touch $@

# GATES AGAINST RELEASE 1.2
# A proof copy of the RTL takes each gate that release 1.2 lacks as a plain enable flop on the ungated clock. Release
# 1.2's RTL is the reference and the synthesized proof copy the candidate, in function (scan_en at 0). The macros are
# boxes whose DOUT may change in any cycle, so the unit proofs take the read registers as release 1.2 has them, and
# each wrapper's gated read register is proved on its own against a macro whose DOUT changes only on a read. The shot
# buffer's stages hold their value without a valid, which reaches the SRAMs' data pins only in cycles without a write,
# and the lane settings' write stage delays a write by one cycle, so the proof copy takes both as release 1.2 has them
# and the locked bench covers them. GATE_CHANGE=GATE=EXPRESSION (or MODULE.GATE=EXPRESSION, with no blanks) gives
# gates another enable in both proof copies, to see the proof fail.
#
# The chip as one job found no relation between the registers within 15 minutes, so every changed module is proved
# on its own, from a reset released by a clock edge as after the core's synchronizers. A module changed only by its
# scan_en connections needs no proof. Any other changed file stops the target.
GATE_BASE := ea08940
GATE_DIR := $(BUILD)/equiv_gates
GATE_WRAPPERS := dcu_sram_256x48
GATE_ENABLES := $(GATE_CHANGE)
GATE_AS_RELEASE := shot_buffer.u_receive_gate shot_buffer.u_width_gate shot_buffer.u_write_gate
GATE_BYPASS := lane_settings.write_valid lane_settings.write_addr lane_settings.write_data
GATE_WIRING := dcu_core correction_path
GATE_UNITS := rx_link reg_file predictor lane_settings grid_store shot_buffer tx_compose
GATE_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist

# FILES AND CLOCKS OF EACH UNIT
GATE_UNIT_rx_link := --uses dcu_sync2.sv --reset rst_n=clk --reset rx_rst_n=rx_clk
GATE_CLOCKS_rx_link := --clock clk --clock rx_clk
GATE_UNIT_reg_file := --uses dcu_sync2.sv --uses link_monitor.sv
GATE_UNIT_predictor := --uses dcu_sram_256x64.sv --uses dcu_sram_2p_256x32.sv --uses predictor_mult.sv
GATE_UNIT_grid_store := --uses dcu_sram_256x48.sv
GATE_UNIT_shot_buffer := --uses dcu_sram_64x64.sv

equiv-gates: $(GATE_DIR)/chip.pass

$(GATE_DIR)/options.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(GATE_BASE) "$(GATE_ENABLES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATE_DIR)/chip.sha: $(GATE_DIR)/options.txt $(RTL_LIST) $(RTL_FILES) scripts/gate_model.py \
  scripts/read_register_model.py scripts/unit_model.py $(EQUIV_UNIT_SCRIPT) tools/tools.mk FORCE
	$(stamp)

$(GATE_DIR)/chip.pass: $(GATE_DIR)/chip.sha
	@rm -f $@
	rm -rf $(GATE_DIR)/base
	mkdir -p $(GATE_DIR)/base
	git archive $(GATE_BASE) rtl | tar -x -C $(GATE_DIR)/base
	sed -e 's@^rtl/@$(GATE_DIR)/base/rtl/@' $(GATE_DIR)/base/rtl/files.f > $(GATE_DIR)/base/files.f

	@echo "CHANGED FILES"
	@for path in $(RTL_FILES); do \
	  name=$$(basename $$path .sv); \
	  if cmp -s $$path $(GATE_DIR)/base/$$path; then continue; fi; \
	  case " $(GATE_WRAPPERS) $(GATE_UNITS) " in *" $$name "*) echo "$$name  proved"; continue ;; esac; \
	  case " $(GATE_WIRING) " in *" $$name "*) ;; *) echo "FAIL: $$path changed and is proved nowhere"; exit 1 ;; esac; \
	  if diff $(GATE_DIR)/base/$$path $$path | grep '^[<>]' | grep -qv '^> *\.scan_en(scan_en),$$'; then \
	    echo "FAIL: $$path changed beyond its scan_en connections"; exit 1; \
	  fi; \
	  echo "$$name  scan_en connections alone"; \
	done

	@echo "PROOF COPY, READ REGISTERS AS ENABLES"
	python3 scripts/gate_model.py --base $(GATE_DIR)/base/rtl --out $(GATE_DIR)/gated \
	  $(foreach item,$(GATE_ENABLES),--enable "$(item)")

	@echo "READ REGISTERS AGAINST RELEASE 1.2, ONE WRAPPER AT A TIME"
	python3 scripts/read_register_model.py --model $(GATE_DIR)/gated/rtl --base $(GATE_DIR)/base/rtl \
	  --out $(GATE_DIR)/read
	@for wrapper in $(GATE_WRAPPERS); do \
	  echo "$$wrapper"; \
	  $(EQUIV_UNIT_JOB) --golden $(GATE_DIR)/read/$$wrapper/golden/files.f \
	    --candidate $(GATE_DIR)/read/$$wrapper/candidate/files.f --top read_register_proof --clock clk \
	    --reset rst_n=0 --constant scan_en=0 --blackbox dcu_read_source --work $(GATE_DIR)/read/$$wrapper/job \
	    || exit 1; \
	done

	@echo "PROOF COPY, READ REGISTERS AS IN RELEASE 1.2"
	python3 scripts/gate_model.py --base $(GATE_DIR)/base/rtl --out $(GATE_DIR)/model --drop-reset-terms \
	  --enable "u_read_gate=1'b1" $(foreach gate,$(GATE_AS_RELEASE),--enable "$(gate)=1'b1") \
	  $(foreach item,$(GATE_BYPASS),--bypass $(item)) $(foreach item,$(GATE_ENABLES),--enable "$(item)") \
	  | tee $(GATE_DIR)/model.txt

	@echo "EACH CHANGED MODULE AGAINST RELEASE 1.2"
	rm -rf $(GATE_DIR)/unit
	@$(foreach unit,$(GATE_UNITS),python3 scripts/unit_model.py --module $(unit) --model $(GATE_DIR)/model/rtl \
	  --base $(GATE_DIR)/base/rtl --out $(GATE_DIR)/unit $(GATE_UNIT_$(unit)) || exit 1;)
	@$(foreach unit,$(GATE_UNITS),echo "$(unit)"; \
	  $(EQUIV_UNIT_JOB) --golden $(GATE_DIR)/unit/$(unit)/golden/files.f \
	    --candidate $(GATE_DIR)/unit/$(unit)/candidate/files.f --top unit_proof $(or $(GATE_CLOCKS_$(unit)),--clock clk) \
	    --reset rst_n=0 --constant scan_en=0 $(foreach macro,$(GATE_MACROS),--blackbox $(macro)) \
	    --work $(GATE_DIR)/unit/$(unit)/job || exit 1;)
	touch $@

# BENCH COPY
# The locked bench's spi_access run probes 0x0005 as a reserved address, which SHOT_COUNT holds from release 1.5 on, so
# every bench run takes a copy with the shot count's runs (tests/bench/shot_count.patch). The design descriptions name
# the copy.
$(BENCH_COPY): tb/dcu_tb.sv tb/dcu_tb_math.sv $(BENCH_PATCH)
	rm -rf build/bench
	mkdir -p build/bench
	cp -r tb build/bench/
	patch -s -p1 --batch -d build/bench < $(BENCH_PATCH)

# SIGN-OFF
early: $(EARLY_INPUT) $(BENCH_COPY)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

bench: $(BENCH_COPY)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# MODEL
model-test:
	python3 model/test_model.py

# SPEED GRADES
# Each grade's constraints and design description come from the templates, design.json and constraints/grades.toml.
.PHONY: grades grades-current
grades:
	python3 scripts/grades.py

grades-current:
	python3 scripts/grades.py --check

# The committed cases must be what the generator writes now.
cases-current:
	rm -rf build/cases
	python3 model/gen_cases.py build/cases > /dev/null
	diff -r -x eco -x eco_tap -x mutants -x reset_reach build/cases tests/cases

# The RTL is frozen, so CI takes the benches' coverage with the mutants, at the 135 MHz grade's clocks as released.
bench-mutants: $(BENCH_COPY)
	signoff run signoff/dcu.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

# The bench's runs at the 150 MHz grade's clocks.
bench-150: $(BENCH_COPY)
	signoff run signoff/dcu_150.toml --only design,bench -j 4 --out build/signoff/ci_150

# The constraints and taps of the placed layout under each grade's configuration.
.PHONY: early-grades
early-grades: $(PLACE_DEF) $(BENCH_COPY)
	$(foreach grade,$(GRADES),signoff run signoff/$(TOP)$(call grade_suffix,$(grade)).toml --early $(PLACE_DEF) \
	  --out build/signoff/early$(call grade_suffix,$(grade)) || exit 1;)

# FULL SIGN-OFF
# make signoff builds the layout from a clean checkout, every stage to GDS, and runs the sign-off command under both
# grades' configurations side by side. Then come the project's own checks on the final layout: the memory-side reset
# reach on the synthesized and final netlists, the scan shift with the chains' balance, the four-state reset check on
# the RTL and the final netlist, the final netlist's equivalence with the RTL, the pin list, and for each grade the
# clock script and the control registers on the parasitics that its sign-off run extracted. Every part runs even when
# an earlier one fails.
SIGNOFF_THREADS ?= 5
FINAL_DIR := $(BUILD)/final

# $(call grade_checks,GRADE): the clock script at both corners and the control registers, on that grade's run.
grade_checks = \
	$(MAKE) clocks GRADE=$(1) CLOCK_DEF=$(FINAL_DIR)/$(TOP).def \
	  CLOCK_SPEF_slow=build/signoff/$(TOP)$(call grade_suffix,$(1))/parasitics/slow_1p08V_125C.spef \
	  CLOCK_SPEF_fast=build/signoff/$(TOP)$(call grade_suffix,$(1))/parasitics/fast_1p32V_m40C.spef || status=1; \
	$(MAKE) control-reach GRADE=$(1) || status=1;

signoff: $(FINAL_DIR)/$(TOP).gds $(BENCH_COPY)
	@mkdir -p build/signoff
	status=0; \
	for grade in $(GRADES); do \
	  config=$(TOP)$$( [ $$grade = 150 ] && echo _150 ); \
	  ( signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) > build/signoff/$$config.log 2>&1; \
	    echo $$? > build/signoff/$$config.status ) & \
	done; \
	wait; \
	for grade in $(GRADES); do \
	  config=$(TOP)$$( [ $$grade = 150 ] && echo _150 ); \
	  echo "SIGN-OFF $$config"; tail -n 3 build/signoff/$$config.log; \
	  [ "$$(cat build/signoff/$$config.status)" = 0 ] || status=1; \
	done; \
	$(MAKE) reset-reach || status=1; \
	$(MAKE) reset-reach RESET_REACH_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v SCAN_BALANCE=1.5 || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) equiv-final || status=1; \
	$(MAKE) pin-list-current || status=1; \
	$(foreach grade,$(GRADES),$(call grade_checks,$(grade))) \
	exit $$status

# CONTINUOUS INTEGRATION
ci: model-test cases-current grades-current bench-mutants bench-150 new-mutants xcheck reset-start write-reset synth \
  reset-reach reset-reach-fails place spares check-floorplan early-grades scan-sim equiv

check-tools:
	@missing=0; \
	for tool in signoff $(SYNTH) $(EQUIV) $(ROUTER) $(SIM); do \
	  if command -v $$tool > /dev/null; then $$tool $(TOOL_VERSION) 2>&1 | head -n 1; \
	  else echo "missing: $$tool"; missing=1; fi; \
	done; \
	exit $$missing

clean:
	rm -rf $(BUILD) build/signoff

include mk/eco.mk
include mk/eco_tap.mk
include mk/eco_bench.mk
include mk/reset_reach.mk
