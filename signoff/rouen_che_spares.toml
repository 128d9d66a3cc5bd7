# Rouen-CHE release 1.3 sign-off configuration: spare cells and REVISION by ECO
include = "signoff/rouen_che.limits.toml"
name = "rouen_che_spares"
design = "eco/spares/design.json"

# The patched sources are made by make spares-src in the build folder.
[files]
synth = "build/eco/spares/synth/rouen_che.v"
def = "build/eco/spares/flow/final/rouen_che.def"
gds = "build/eco/spares/flow/final/rouen_che.gds"

# The ECO starts from the routed 1.2 layout that the 1.0 flow and the 1.1
# and 1.2 ECOs rebuild.
[frozen]
start = "build/eco/mbist_gating/flow/final/rouen_che.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Tester budget in shift, as for release 1.0
[[timing.port]]
name = ["scan_*", "smp_*", "slot_strobe", "jd_addr*", "jd_valid", "jd_matrix_done", "reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# The testbench's SRAM model plants the faults that the memory test must find.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/eco/spares/src/tb/che_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/eco/spares/src/tb/che_sram_model.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after global placement, the memory test's flops by the ECO"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the clk_reg and clk_core parts of a scan chain"

# Power and drop on the memory test, which draws more than the warm-up
[power]
workload = "test=mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"

# Own goals
[[goal]]
figure = "bench_mbist_cycles"
max = 40000

[[goal]]
figure = "cells_added"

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
reason = "held stable from the request until the acknowledge is seen; the core, the memory-test registers included, samples them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.core_rdata"]
to = ["u_reg_cdc.rdata_q"]
reason = "held stable while the acknowledge is up; the register side loads it only after its synchronized acknowledge"

# Own checks' bad inputs on the 1.3 layout
[[fault]]
name = "bist_clock_cut"
build = "sed -i -f tests/cases/bist_clock_cut.sed build/eco/spares/flow/final/rouen_che.def"
command = "python3 scripts/check_bist_clock.py build/eco/spares/flow/final/rouen_che.def"
says = "FAIL test clock"
needs = ["build/eco/spares/flow/final/rouen_che.def"]

[[fault]]
name = "spares_scan_output_cut"
build = "sed -i -f tests/cases/scan_output_cut.sed build/eco/spares/flow/final/rouen_che.v"
command = "make scan-check LAYOUT_DIR=build/eco/spares/flow CHECK_DIR=build/eco/spares/checks SCAN_NETLIST=build/eco/spares/flow/final/rouen_che.v -o build/eco/spares/flow/final/rouen_che.odb"
says = "reaches nothing"
needs = ["build/eco/spares/flow/final/rouen_che.v"]

[[fault]]
name = "spares_skew_limit"
patch = "tests/faults/skew_limit.patch"
command = "make skew-check LAYOUT_DIR=build/eco/spares/flow CHECK_DIR=build/eco/spares/checks SKEW_STAGE=final -o build/eco/spares/flow/final/rouen_che.odb -o build/eco/spares/flow/final/timing_summary.rpt"
says = "FAIL clock skew"
needs = ["build/eco/spares/flow/final/rouen_che.def", "build/eco/spares/flow/final/rouen_che_slow.spef", "build/eco/spares/flow/final/rouen_che_fast.spef"]

# The short period's SDC is an input of every layout stage, so the check
# reads copies of the routed layout's files that no stage's rule names.
[[fault]]
name = "spares_short_period"
patch = "tests/faults/short_period.patch"
command = "mkdir -p build/eco/spares/fault && cp build/eco/spares/flow/final/rouen_che.def build/eco/spares/fault/layout.def && cp build/eco/spares/flow/final/rouen_che_slow.spef build/eco/spares/fault/slow.spef && cp build/eco/spares/flow/final/rouen_che_fast.spef build/eco/spares/fault/fast.spef && make stall-check LAYOUT_DIR=build/eco/spares/flow CHECK_DIR=build/eco/spares/checks STALL_STAGE=final STALL_DEF=build/eco/spares/fault/layout.def STALL_SPEF='build/eco/spares/fault/slow.spef build/eco/spares/fault/fast.spef'"
says = "FAIL stall_fanout slack"
needs = ["build/eco/spares/flow/final/rouen_che.def", "build/eco/spares/flow/final/rouen_che_slow.spef", "build/eco/spares/flow/final/rouen_che_fast.spef"]

# Spare flops are set apart from the chains only while their outputs drive
# nothing (review SP-1). The scan walk and the floorplan check must still
# refuse a functional flop taken off its chain and a spare flop whose output
# is loaded, each made by one edit file for the netlist and the DEF.
[[fault]]
name = "spares_flop_off_chain_scan"
build = "sed -i -f tests/cases/spares_flop_off_chain.sed build/eco/spares/flow/final/rouen_che.v"
command = "make scan-check LAYOUT_DIR=build/eco/spares/flow CHECK_DIR=build/eco/spares/checks SCAN_NETLIST=build/eco/spares/flow/final/rouen_che.v -o build/eco/spares/flow/final/rouen_che.odb -o build/eco/spares/flow/final/rouen_che.v"
says = "scan flops on no chain"
needs = ["build/eco/spares/flow/final/rouen_che.v"]

[[fault]]
name = "spares_flop_loaded_scan"
build = "sed -i -f tests/cases/spares_flop_loaded.sed build/eco/spares/flow/final/rouen_che.v"
command = "make scan-check LAYOUT_DIR=build/eco/spares/flow CHECK_DIR=build/eco/spares/checks SCAN_NETLIST=build/eco/spares/flow/final/rouen_che.v -o build/eco/spares/flow/final/rouen_che.odb -o build/eco/spares/flow/final/rouen_che.v"
says = "spare flops with a loaded output"
needs = ["build/eco/spares/flow/final/rouen_che.v"]

[[fault]]
name = "spares_flop_off_chain_floorplan"
build = "sed -i -f tests/cases/spares_flop_off_chain.sed build/eco/spares/flow/final/rouen_che.def"
command = "python3 scripts/check_floorplan.py --only chains build/eco/spares/flow/final/rouen_che.def"
says = "on no chain: u_regs.g_code"
needs = ["build/eco/spares/flow/final/rouen_che.def"]

[[fault]]
name = "spares_flop_loaded_floorplan"
build = "sed -i -f tests/cases/spares_flop_loaded.sed build/eco/spares/flow/final/rouen_che.def"
command = "python3 scripts/check_floorplan.py --only chains build/eco/spares/flow/final/rouen_che.def"
says = "spare flop spare_40_flop has a loaded output"
needs = ["build/eco/spares/flow/final/rouen_che.def"]

# The spare check reads the 1.2 layout for its budgets.
[[fault]]
name = "spares_cluster_removed"
build = "sed -i -f tests/cases/spares_cluster_removed.sed build/eco/spares/flow/final/rouen_che.def"
command = "python3 scripts/check_spares.py --previous build/eco/mbist_gating/flow/final/rouen_che.def build/eco/spares/flow/final/rouen_che.def"
says = "FAIL clusters: count"
needs = ["build/eco/spares/flow/final/rouen_che.def", "build/eco/mbist_gating/flow/final/rouen_che.def"]

[[fault]]
name = "spares_input_open"
build = "sed -i -f tests/cases/spares_input_open.sed build/eco/spares/flow/final/rouen_che.def"
command = "python3 scripts/check_spares.py --previous build/eco/mbist_gating/flow/final/rouen_che.def build/eco/spares/flow/final/rouen_che.def"
says = "FAIL ties: spare inputs"
needs = ["build/eco/spares/flow/final/rouen_che.def", "build/eco/mbist_gating/flow/final/rouen_che.def"]

[[fault]]
name = "spares_tiehi_removed"
build = "sed -i -f tests/cases/spares_tiehi_removed.sed build/eco/spares/flow/final/rouen_che.def"
command = "python3 scripts/check_spares.py --previous build/eco/mbist_gating/flow/final/rouen_che.def build/eco/spares/flow/final/rouen_che.def"
says = "FAIL metal: bit 2"
needs = ["build/eco/spares/flow/final/rouen_che.def", "build/eco/mbist_gating/flow/final/rouen_che.def"]

# Committed hand-off views of release 1.3, written again by every make signoff
[[rebuilt]]
committed = "handoff/spares/rouen_che.lef"
built = "build/eco/spares/handoff/rouen_che.lef"

[[rebuilt]]
committed = "handoff/spares/rouen_che_func.sdc"
built = "build/eco/spares/handoff/rouen_che_func.sdc"

[[rebuilt]]
committed = "handoff/spares/rouen_che_shift.sdc"
built = "build/eco/spares/handoff/rouen_che_shift.sdc"

[[rebuilt]]
committed = "handoff/spares/rouen_che_slow.lib"
built = "build/eco/spares/handoff/rouen_che_slow.lib"

[[rebuilt]]
committed = "handoff/spares/rouen_che_fast.lib"
built = "build/eco/spares/handoff/rouen_che_fast.lib"
