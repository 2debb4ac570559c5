include = "signoff/dcu.limits.toml"
design = "design.json"

[files]
synth = "build/dcu/synth/dcu.v"
def = "build/dcu/final/dcu.def"
gds = "build/dcu/final/dcu.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
