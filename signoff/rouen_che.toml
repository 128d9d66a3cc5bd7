# Rouen-CHE sign-off configuration
include = "signoff/rouen_che.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/rouen_che.v"
def = "build/flow/final/rouen_che.def"
gds = "build/flow/final/rouen_che.gds"

# The kit's density rules are not run here. They are global rules of the chip,
# which owns TopMetal2 and runs them over the block's fill.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Tester budget in shift, from the specification's scan section. The tester
# drives every input from its shift clock and reads only the chain outputs.
[[timing.port]]
name = ["scan_*", "smp_*", "slot_strobe", "jd_addr*", "jd_valid", "jd_matrix_done", "reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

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

# In shift, scan_mode bypasses both synchronizers, and the tester holds the
# resets high for the whole test.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test mode: scan_mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts and captures"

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

# Own checks' bad inputs
# The commands name the final layout's files and hold its databases old, so
# that make runs the check on the copied files and rebuilds nothing.
[[fault]]
name = "scan_output_cut"
build = "sed -i -f tests/cases/scan_output_cut.sed build/flow/final/rouen_che.v"
command = "make scan-check SCAN_NETLIST=build/flow/final/rouen_che.v -o build/flow/final/rouen_che.odb"
says = "reaches nothing"
needs = ["build/flow/final/rouen_che.v"]

[[fault]]
name = "scan_lockup_reset"
build = "sed -i -f tests/cases/scan_lockup_reset.sed build/flow/final/rouen_che.v"
command = "make scan-check SCAN_NETLIST=build/flow/final/rouen_che.v -o build/flow/final/rouen_che.odb"
says = "FAIL scan shift"
needs = ["build/flow/final/rouen_che.v"]

[[fault]]
name = "reset_removed"
patch = "tests/cases/reset_removed.patch"
command = "make reset-check-rtl"
says = "FAIL reset"

[[fault]]
name = "short_period"
patch = "tests/faults/short_period.patch"
command = "make stall-check STALL_STAGE=final -o build/flow/final/rouen_che.odb -o build/flow/final/timing_summary.rpt"
says = "FAIL stall_fanout slack"
needs = ["build/flow/final/rouen_che.def", "build/flow/final/rouen_che_slow.spef", "build/flow/final/rouen_che_fast.spef"]

[[fault]]
name = "skew_limit"
patch = "tests/faults/skew_limit.patch"
command = "make skew-check SKEW_STAGE=final -o build/flow/final/rouen_che.odb -o build/flow/final/timing_summary.rpt"
says = "FAIL clock skew"
needs = ["build/flow/final/rouen_che.def", "build/flow/final/rouen_che_slow.spef", "build/flow/final/rouen_che_fast.spef"]

[[fault]]
name = "macro_flipped"
build = "cp tests/cases/macro_flipped.def build/flow/place/rouen_che.def"
command = "python3 scripts/check_floorplan.py --only macros build/flow/place/rouen_che.def"
says = "FAIL macros"
needs = ["build/flow/place/rouen_che.def"]

# Committed hand-off views, written again by every make signoff
[[rebuilt]]
committed = "handoff/rouen_che.lef"
built = "build/flow/handoff/rouen_che.lef"

[[rebuilt]]
committed = "handoff/rouen_che_func.sdc"
built = "build/flow/handoff/rouen_che_func.sdc"

[[rebuilt]]
committed = "handoff/rouen_che_shift.sdc"
built = "build/flow/handoff/rouen_che_shift.sdc"

[[rebuilt]]
committed = "handoff/rouen_che_slow.lib"
built = "build/flow/handoff/rouen_che_slow.lib"

[[rebuilt]]
committed = "handoff/rouen_che_fast.lib"
built = "build/flow/handoff/rouen_che_fast.lib"
