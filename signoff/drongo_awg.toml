include = "signoff/drongo_awg.limits.toml"
design = "design.json"

[files]
synth = "build/drongo_awg/synth/synth.v"
def = "build/drongo_awg/final/final.def"
gds = "build/drongo_awg/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/drongo_awg.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/drongo_awg.sdc"]
vars = { MODE = "shift" }

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"
