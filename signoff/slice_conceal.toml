include = "signoff/slice_conceal.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/slice_conceal.v"
def = "build/layout/final/slice_conceal.def"
gds = "build/layout/final/slice_conceal.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
