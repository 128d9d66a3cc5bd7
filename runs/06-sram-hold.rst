Run 06: hold margin into the SRAMs
==================================

Run 05 signed off with 38 ps of hold at the fast corner into impulse-response
bank 0's data input, beyond the 50 ps hold uncertainty but the thinnest
margin of the block::

    hold/func/fast_1p32V_m40C | 0.03763 ns (at least 0),
        u_correlator.ir_data_q[5]$_DFF_P_/Q to u_ir_bank0.u_macro/A_DIN[5]

The SRAMs need 0.371 ns of hold at the fast corner. Layout had repaired the
path to its 0.12 ns margin on the global-route estimate, and extraction took
83 ps of that, mostly on the wire from the last buffer to the SRAM pin. Of
the endpoints within 0.10 ns at the fast corner after extraction, most were
SRAM data and address inputs.

A larger hold margin for the whole layout was tried first, in a build of its
own. A margin of 0.18 ns gave 0.069 ns after extraction but inserted 5,418
hold buffers against 1,250, mainly on shift paths that had margin to spare.
The layout constraints now give the SRAM clock pins 0.1 ns more hold
uncertainty instead (commit 52561e8), so that repair adds delay on the SRAM
inputs alone. The sign-off constraints are unchanged.

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on commit
52561e8 then gave::

    SIGNOFF PASS rouen_che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================== ====================== ======================
Figure                          run 05                 run 06
=============================== ====================== ======================
hold buffers (tree, route)      1,114 + 136            1,259 + 163
hold slack, fast (func)         +0.038 ns, SRAM input  +0.105 ns, flop
hold slack, fast (shift)        +0.093 ns              +0.105 ns
SRAM inputs within 0.12 ns      several, worst 0.035   none
setup slack, slow (func)        +0.387 ns              +0.354 ns
global-route overflow           0                      0
placed cells                    46,809                 47,017
utilization                     54.4%                  54.5%
power (workload)                20.6 mW                20.7 mW
static IR drop                  0.034%                 0.034%
clock latency, skew (sign-off)  1.826 ns, 0.171 ns     1.827 ns, 0.169 ns
wire length                     2.40 m, 358,447 vias   2.40 m, 358,130 vias
DRC, LVS, routing, antennas     clean                  clean
=============================== ====================== ======================

The worst setup path is now impulse-response bank 0's read into its data-out
register (``u_ir_bank0.u_macro/A_DOUT[30]``, +0.354 ns). The worst hold path
at the fast corner is ``u_jd_port.corr_dout_q[19]`` to the scan input of
``u_matrix.corr_wdata[15]``, in both modes. The SRAM inputs were read with the
flow's own timing on the same layout and the sign-off constraints.

The own checks passed on the same layout: scan shift through 8 chains of
1,030 to 1,031 flops, every control output known after both resets on the RTL
and the final netlist, core skew 0.325 ns slow and 0.139 ns fast, and
``stall_fanout`` slack of +4.298 / +0.403 ns (setup / hold) slow and
+6.563 / +0.123 ns fast.

Not run, as in run 05: the kit's metal density rules. The sign-off's
equivalence item settles 557 of its 26,427 compare points (235 in run 05),
starting with products of ``u_matrix.u_cmac0``, by 20,000 random cycles
rather than by proof.
