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

# The lockup latch holds a chain's last bit for half a cycle where it passes
# from the register-port flops to the core flops.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the clk_reg and clk_core parts of a scan chain"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "asynchronous core reset, released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.stage1_q", "u_reg_reset_sync.stage2_q"]
modes = ["func"]
reason = "asynchronous register-port reset, released through its two-flop synchronizer"

# Register-port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request", "u_reg_cdc.core_ack"]
reason = "request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.reg_up", "u_reg_cdc.core_up"]
reason = "each domain's out-of-reset state, seen by the other side"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.hold_addr", "u_reg_cdc.hold_wdata", "u_reg_cdc.hold_write"]
reason = "held stable from the request until the acknowledge is seen; the core samples them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.core_rdata"]
to = ["u_reg_cdc.rdata_q"]
reason = "held stable while the acknowledge is up; the register side loads it only after its synchronized acknowledge"
