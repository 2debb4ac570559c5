include = "signoff/dcu_design.toml"
name = "dcu"

# The release: the RTL of this checkout as a metal-only change of release 1.1's layout (make eco). A trial on the
# layout of this checkout takes -D layout=build/eco/NAME/dcu -D design=build/eco/NAME/source/design.json
# -D base=build/dcu.
[vars]
layout = "build/eco/release/dcu"
design = "design.json"
base = "build/base/source/build/dcu"

[frozen]
start = "$base/final/dcu.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopMetal1", "TopMetal2"]
reason = "a metal-only change maps its gates onto spare cells of the base, so the cells, their places and the fill cells stay as they are, and the supply grid on the top metals is untouched"
