include = ["signoff/dcu_150.limits.toml", "signoff/dcu_design.toml", "signoff/eco_frozen_$kind.toml"]
name = "dcu_150"

# A change made by make eco on the layout in build/dcu, judged at the 150 MHz grade's clocks. The defaults name release
# 1.5's shot count, made on all layers of release 1.4's layout (eco/shot_count.patch), which runs at commit 0b8dbbe. The
# metal-only trial takes -D kind=metal -D layout=build/eco/id_bit18-metal/dcu -D
# design=build/eco/id_bit18-metal/source/design_150.json. Each run needs an --out of its own.
[vars]
kind = "all"
layout = "build/eco/shot_count-all/dcu"
design = "build/eco/shot_count-all/source/design_150.json"
base = "build/dcu"
func_sdc = "constraints/func_150.sdc"
shift_sdc = "constraints/shift_150.sdc"

# CAPS
# The changed chip keeps the grade's caps (signoff/dcu_150.toml).
[[goal]]
figure = "power_mw"
max = 29.0

[[goal]]
figure = "cell_area_um2"
max = 1080000
