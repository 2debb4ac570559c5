include = ["signoff/dcu.limits.toml", "signoff/dcu_design.toml"]
name = "dcu"

# The layout that make builds from this checkout. A copy of the build can be judged with -D layout=FOLDER, and a
# changed design with -D design=FILE.
[vars]
layout = "build/dcu"
design = "design.json"
func_sdc = "constraints/func.sdc"
shift_sdc = "constraints/shift.sdc"

# RELEASE 1.3 TARGETS
# Power and area taken back from release 1.2 (43.89 mW and 1,107,007 um2 in run release_ea08940), at the power
# check's default workload, mode and corner.
[[goal]]
figure = "power_mw"
max = 39.5

[[goal]]
figure = "cell_area_um2"
max = 1063000
