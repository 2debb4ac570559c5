include = ["signoff/dcu_150.limits.toml", "signoff/dcu_design.toml"]
name = "dcu_150"

# The 150 MHz speed grade: the same chip and final layout as the 135 MHz grade in signoff/dcu.toml, judged at the
# grade's clocks. design_150.json and the grade's constraints are written by scripts/grades.py from design.json and
# the constraint templates, with the grade's periods as their only difference; the bench's runs get the grade's
# rx_clk period as +rx_period_ns.
[vars]
layout = "build/dcu"
design = "design_150.json"
func_sdc = "constraints/func_150.sdc"
shift_sdc = "constraints/shift_150.sdc"
