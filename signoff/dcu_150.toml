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

# RELEASE 1.4 CAPS
# The same cell area cap as at 135 MHz (signoff/dcu.toml). The power figure comes from the locked workload at the
# grade's clocks, which runs one rx_clk cycle longer in each slot between two SPI frames over almost its whole length,
# so it reads about 3% light. The estimate at the grade's real sample and shot rates is in runs/release_1_4.rst.
[[goal]]
figure = "power_mw"
max = 29.0

[[goal]]
figure = "cell_area_um2"
max = 1080000
