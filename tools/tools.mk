SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
EQUIV := eqcheck
EQUIV_SCRIPT := tools/eqcheck.py
EQUIV_JOB := python3 $(EQUIV_SCRIPT)
ROUTER := laypnr
SIM := poppy
TOOL_VERSION := --version

export SYNTH EQUIV
