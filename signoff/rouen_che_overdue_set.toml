# Rouen-CHE release 1.4 sign-off configuration: overdue sets skipped, the crossing timed in shift
include = "signoff/rouen_che.limits.toml"
name = "rouen_che_overdue_set"
design = "eco/overdue_set/design.json"

# The patched sources are made by make overdue-src in the build folder.
[files]
synth = "build/eco/overdue_set/synth/rouen_che.v"
def = "build/eco/overdue_set/flow/final/rouen_che.def"
gds = "build/eco/overdue_set/flow/final/rouen_che.gds"

# The ECO starts from the routed 1.3.1 layout that the 1.0 flow and the 1.1
# to 1.3.1 ECOs rebuild.
[frozen]
start = "build/eco/tc_new/flow/final/rouen_che.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["eco.revision.read_or_8", "eco.revision.read_or_9", "u_revision._034_"]
reason = "REVISION's MINOR field goes from 3 to 4, so the OR gates in front of read data bits 8 and 9 and the buffer that fed bit 9's go"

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
model = ["build/eco/overdue_set/src/tb/che_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/eco/overdue_set/src/tb/che_sram_model.sv"]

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

# The window registers and their selection take 16 cells, REVISION's bit 10
# one and the register clock's delay four. Hold repair in shift pads the
# register side's paths from scan_en, the ports and the core to 0.05 ns, and
# takes the rest.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_resized"
max = 0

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

# Own checks' bad inputs on the 1.4 layout
[[fault]]
name = "overdue_bist_clock_cut"
build = "sed -i -f tests/cases/bist_clock_cut.sed build/eco/overdue_set/flow/final/rouen_che.def"
command = "python3 scripts/check_bist_clock.py build/eco/overdue_set/flow/final/rouen_che.def"
says = "FAIL test clock"
needs = ["build/eco/overdue_set/flow/final/rouen_che.def"]

[[fault]]
name = "overdue_scan_output_cut"
build = "sed -i -f tests/cases/scan_output_cut.sed build/eco/overdue_set/flow/final/rouen_che.v"
command = "make overdue-scan-check"
says = "reaches nothing"
needs = ["build/eco/overdue_set/flow/final/rouen_che.v", "build/eco/tc_new/flow/connect/spares_used.tsv"]

[[fault]]
name = "overdue_skew_limit"
patch = "tests/faults/skew_limit.patch"
command = "make skew-check LAYOUT_DIR=build/eco/overdue_set/flow CHECK_DIR=build/eco/overdue_set/checks SKEW_STAGE=final -o build/eco/overdue_set/flow/final/rouen_che.odb -o build/eco/overdue_set/flow/final/timing_summary.rpt"
says = "FAIL clock skew"
needs = ["build/eco/overdue_set/flow/final/rouen_che.def", "build/eco/overdue_set/flow/final/rouen_che_slow.spef", "build/eco/overdue_set/flow/final/rouen_che_fast.spef"]

# The short period's SDC is an input of every layout stage, so the check
# reads copies of the routed layout's files that no stage's rule names.
[[fault]]
name = "overdue_short_period"
patch = "tests/faults/short_period.patch"
command = "mkdir -p build/eco/overdue_set/fault && cp build/eco/overdue_set/flow/final/rouen_che.def build/eco/overdue_set/fault/layout.def && cp build/eco/overdue_set/flow/final/rouen_che_slow.spef build/eco/overdue_set/fault/slow.spef && cp build/eco/overdue_set/flow/final/rouen_che_fast.spef build/eco/overdue_set/fault/fast.spef && make stall-check LAYOUT_DIR=build/eco/overdue_set/flow CHECK_DIR=build/eco/overdue_set/checks STALL_STAGE=final STALL_DEF=build/eco/overdue_set/fault/layout.def STALL_SPEF='build/eco/overdue_set/fault/slow.spef build/eco/overdue_set/fault/fast.spef'"
says = "FAIL stall_fanout slack"
needs = ["build/eco/overdue_set/flow/final/rouen_che.def", "build/eco/overdue_set/flow/final/rouen_che_slow.spef", "build/eco/overdue_set/flow/final/rouen_che_fast.spef"]

# The scan walk, the floorplan check and the spare check read the table of
# the spares that release 1.3.1 used, which 1.4 keeps.
[[fault]]
name = "overdue_flop_off_chain_scan"
build = "sed -i -f tests/cases/tc_new_flop_off_chain.sed build/eco/overdue_set/flow/final/rouen_che.v"
command = "make overdue-scan-check"
says = "scan flop spare_44_flop is on no chain"
needs = ["build/eco/overdue_set/flow/final/rouen_che.v", "build/eco/tc_new/flow/connect/spares_used.tsv"]

[[fault]]
name = "overdue_flop_off_chain_floorplan"
build = "sed -i -f tests/cases/tc_new_flop_off_chain.sed build/eco/overdue_set/flow/final/rouen_che.def"
command = "python3 scripts/check_floorplan.py --only chains --used-spares build/eco/tc_new/flow/connect/spares_used.tsv build/eco/overdue_set/flow/final/rouen_che.def"
says = "on no chain: spare_44_flop"
needs = ["build/eco/overdue_set/flow/final/rouen_che.def", "build/eco/tc_new/flow/connect/spares_used.tsv"]

[[fault]]
name = "overdue_flop_unlisted_spares"
build = "sed -i -f tests/cases/tc_new_flop_unlisted.sed build/eco/tc_new/flow/connect/spares_used.tsv"
command = "python3 scripts/check_spares.py --previous build/eco/mbist_gating/flow/final/rouen_che.def --metal 0 --used-spares build/eco/tc_new/flow/connect/spares_used.tsv build/eco/overdue_set/flow/final/rouen_che.def"
says = "not listed: spare_44_flop"
needs = ["build/eco/overdue_set/flow/final/rouen_che.def", "build/eco/tc_new/flow/connect/spares_used.tsv", "build/eco/mbist_gating/flow/final/rouen_che.def"]

# Committed hand-off views of release 1.4, written again by every make signoff
[[rebuilt]]
committed = "handoff/overdue_set/rouen_che.lef"
built = "build/eco/overdue_set/handoff/rouen_che.lef"

[[rebuilt]]
committed = "handoff/overdue_set/rouen_che_func.sdc"
built = "build/eco/overdue_set/handoff/rouen_che_func.sdc"

[[rebuilt]]
committed = "handoff/overdue_set/rouen_che_shift.sdc"
built = "build/eco/overdue_set/handoff/rouen_che_shift.sdc"

[[rebuilt]]
committed = "handoff/overdue_set/rouen_che_slow.lib"
built = "build/eco/overdue_set/handoff/rouen_che_slow.lib"

[[rebuilt]]
committed = "handoff/overdue_set/rouen_che_fast.lib"
built = "build/eco/overdue_set/handoff/rouen_che_fast.lib"
