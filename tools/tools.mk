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
simulate = $(SIM) sim --threads 4 --top $(1) $(2)
SIM_NETLIST_OPTIONS := -nospecify

# LAYOUT HOOKS
# Options of the router's own, sourced by the layout stages that use them.
LAYOUT_HOOKS := tools/layout_hooks.tcl
