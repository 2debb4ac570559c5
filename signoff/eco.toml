include = ["signoff/dcu.limits.toml", "signoff/dcu_design.toml"]
name = "dcu"

# A change made by make eco on the layout of this checkout. The defaults name the metal-only trial
# tests/cases/eco/id_bit18.patch; another change takes -D layout=build/eco/NAME/dcu
# -D design=build/eco/NAME/source/design.json.
[vars]
layout = "build/eco/id_bit18-metal/dcu"
design = "build/eco/id_bit18-metal/source/design.json"
base = "build/dcu"
func_sdc = "constraints/func.sdc"
shift_sdc = "constraints/shift.sdc"

[frozen]
start = "$base/final/dcu.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopMetal1", "TopMetal2"]
reason = "a metal-only change maps its gates onto spare cells of the base, so the cells, their places and the fill cells stay as they are, and the supply grid on the top metals is untouched"
