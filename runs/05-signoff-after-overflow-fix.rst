Run 05: sign-off with the overflow fix
======================================

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on commit
a39eeb0, which carries the corner blockages and layer adjustments of run 04
(attempt d). The commits after 336d22f only rename make targets and edit
documents, so the layout is the one that attempt d built. The run took 33
minutes on four threads, and ``runs/signoff.csv`` holds its figures.

Global routing now ends free of overflow before detailed routing starts::

    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
    [INFO GRT-0102] Start extra iteration 5/50
    Total          1991840        330864           16.61%             0 /  0 /  0

The sign-off passed in both modes::

    SIGNOFF PASS rouen_che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================== ====================== ====================== ==================
Figure                          run 03 (func)          run 05 (func)          run 05 (shift)
=============================== ====================== ====================== ==================
global-route overflow           3 tracks               0                      --
setup slack, slow / fast        +0.515 / +3.396 ns     +0.387 / +3.401 ns     +18.40 / +18.63 ns
hold slack, slow / fast         +0.291 / +0.072 ns     +0.263 / +0.038 ns     +0.353 / +0.093 ns
clock latency, skew (sign-off)  1.878 ns, 0.153 ns     1.826 ns, 0.171 ns     --
port skew                       0.066 ns               0.091 ns               --
power (workload)                20.7 mW                20.6 mW                --
static IR drop                  0.044%                 0.034%                 --
placed cells                    46,306                 46,809                 --
utilization                     54.4%                  54.4%                  --
wire length                     2.39 m, 356,379 vias   2.40 m, 358,447 vias   --
DRC, LVS, routing, antennas     clean                  clean                  clean
=============================== ====================== ====================== ==================

The worst setup path is still the combined memory's read into its data-out
register (``u_jd_port.u_comb_mem.u_macro/A_DOUT[45]``). The worst hold path
at the fast corner is now into impulse-response bank 0's data input::

    hold/func/fast_1p32V_m40C | 0.03763 ns (at least 0),
        u_correlator.ir_data_q[5]$_DFF_P_/Q to u_ir_bank0.u_macro/A_DIN[5]

The flow repaired hold to its 0.12 ns margin on the global-route estimate
(fast hold +0.120 ns), and extraction took 83 ps of it, because the estimate
places the SRAM's clock pin and the launching register's clock differently
from the routed tree. The margin is positive with the 50 ps hold uncertainty
already counted, so the run stands as signed off. The thin margin is listed
in the README.

The own checks passed on the same layout: scan shift through 8 chains of
1,030 to 1,031 flops, every control output known after both resets on the RTL
and the final netlist, core skew 0.331 ns slow and 0.137 ns fast over all
clk_core sinks with the SRAMs, and ``stall_fanout`` slack of +4.314 / +0.394 ns
(setup / hold) slow and +6.566 / +0.120 ns fast.

Not run: the kit's metal density rules (the block is not filled with metal).
The equivalence item of the sign-off rests on 20,000 random cycles for 235 of
its 26,427 compare points (the report names products of the matrix unit's
first complex multiplier, ``u_matrix.u_cmac0.im_im``, and 232 more), and
proves the rest. The equivalence check of the placed netlist in
CI ends in a proof for every point, with ``scan_en`` held at 0 and glitches
on clocks and resets not looked for.
