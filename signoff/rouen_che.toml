# Rouen-CHE sign-off configuration
include = "signoff/rouen_che.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/rouen_che.v"
def = "build/flow/final/rouen_che.def"
gds = "build/flow/final/rouen_che.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Scan is stitched after placement, so the RTL only carries the ports.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after global placement"
