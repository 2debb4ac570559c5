include = ["signoff/dcu.limits.toml", "signoff/dcu_design.toml"]
name = "dcu"

# The layout that make builds from this checkout. A copy of the build can be judged with -D layout=FOLDER, and a
# changed design with -D design=FILE.
[vars]
layout = "build/dcu"
design = "design.json"
func_sdc = "constraints/func.sdc"
shift_sdc = "constraints/shift.sdc"

# RELEASE 1.4 CAPS
# The one layout of both grades, at the power check's default workload, mode and corner. The cell area cap takes
# release 1.3's 1,057,659 um2 (run release_22e4ea5) with the sizing that the 150 MHz grade needs, the read-back stage,
# the SRAM clock change, nine spare islands and a share for a new layout (doc/plan.rst, Release 1.4). It replaces
# release 1.3's 1,063,000 um2, because the same cells now meet a 10% shorter clock period.
[[goal]]
figure = "power_mw"
max = 27.0

[[goal]]
figure = "cell_area_um2"
max = 1080000
