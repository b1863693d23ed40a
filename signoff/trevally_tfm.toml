# Sign-off configuration of the 115 MHz base
include = "signoff/trevally_tfm.limits.toml"
design = "design.json"
patience = 4

# Modes, main mode first
[[mode]]
name = "func"
sdc = ["constraints/trevally_tfm_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/trevally_tfm_scan_shift.sdc"]

# Kit macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan is added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after global placement"
