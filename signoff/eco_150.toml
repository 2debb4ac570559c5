include = ["signoff/dcu_150.limits.toml", "signoff/dcu_design.toml"]
name = "dcu_150"

# A change made by make eco, judged at the 150 MHz grade's clocks on the same base and in the same folders as
# signoff/eco.toml. The defaults name the metal-only trial tests/cases/eco/id_bit18.patch.
[vars]
layout = "build/eco/id_bit18-metal/dcu"
design = "build/eco/id_bit18-metal/source/design_150.json"
base = "build/dcu"
func_sdc = "constraints/func_150.sdc"
shift_sdc = "constraints/shift_150.sdc"

[frozen]
start = "$base/final/dcu.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopMetal1", "TopMetal2"]
reason = "a metal-only change maps its gates onto spare cells of the base, so the cells, their places and the fill cells stay as they are, and the supply grid on the top metals is untouched"
