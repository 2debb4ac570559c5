include = ["signoff/dcu.limits.toml", "signoff/dcu_design.toml", "signoff/eco_frozen_$kind.toml"]
name = "dcu"

# A change made by make eco on the layout in build/dcu, judged at the 135 MHz grade's clocks. The defaults name release
# 1.5's shot count, made on all layers of release 1.4's layout (eco/shot_count.patch), which runs at commit 0b8dbbe. The
# metal-only trial takes -D kind=metal -D layout=build/eco/id_bit18-metal/dcu -D
# design=build/eco/id_bit18-metal/source/design.json. Each run needs an --out of its own.
[vars]
kind = "all"
layout = "build/eco/shot_count-all/dcu"
design = "build/eco/shot_count-all/source/design.json"
base = "build/dcu"
func_sdc = "constraints/func.sdc"
shift_sdc = "constraints/shift.sdc"

# CAPS
# The changed chip keeps the grade's caps (signoff/dcu.toml).
[[goal]]
figure = "power_mw"
max = 27.0

[[goal]]
figure = "cell_area_um2"
max = 1080000
