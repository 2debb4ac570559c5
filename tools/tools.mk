SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
EQUIV := eqcheck
EQUIV_SCRIPT := tools/eqcheck.py
EQUIV_JOB := python3 $(EQUIV_SCRIPT)
EQUIV_UNIT_SCRIPT := tools/eqcheck_unit.py
EQUIV_UNIT_JOB := python3 $(EQUIV_UNIT_SCRIPT)
ROUTER := laypnr
SIM := poppy
TOOL_VERSION := --version

export SYNTH EQUIV

# SIMULATOR
# Four-state run of a testbench: $(call simulate,TOP,ARGUMENTS)
SIM_THREADS ?= 4
simulate = $(SIM) sim --threads $(SIM_THREADS) --top $(1) $(2)

# Two-state run in which every instance of MODULE starts from a state drawn from SEED:
# $(call simulate_drawn,TOP,ARGUMENTS,SEED,MODULE)
simulate_drawn = $(SIM) sim --threads $(SIM_THREADS) --two-state=random:$(3) --two-state-module $(4) --top $(1) $(2)
SIM_NETLIST_OPTIONS := -nospecify

# LAYOUT HOOKS
# Options of the router's own, sourced by the layout stages that use them.
LAYOUT_HOOKS := tools/layout_hooks.tcl
