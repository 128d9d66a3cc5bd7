Run 03: first full pass to GDS and sign-off
===========================================

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on commit
d041bb1: synthesis, layout through clock tree, routing, extraction and GDS,
then ``signoff run signoff/rouen_che.toml`` in both modes at the slow, typical
and fast corners, then the own checks. It took 49 minutes on four threads.

The first full run of the same layout, before the sign-off configuration
listed them, failed two checks::

    FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_6
    FAIL  crossings    fail unlisted/func: 2814 crossings with no [[crossing]] entry: rst_core_n
                       (asynchronous) to u_core_reset_sync.stage2_q (clk_core), ...

Neither was a design fault. Commit 3da8eb7 allows the lockup latch and lists
the reset chains, the handshake synchronizers and the held data as qualified.
This run then gave::

    SIGNOFF PASS rouen_che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================== ====================== ==================
Figure                          func                   shift
=============================== ====================== ==================
setup slack, slow / fast        +0.515 / +3.396 ns     +18.40 / +18.63 ns
hold slack, slow / fast         +0.291 / +0.072 ns     +0.332 / +0.094 ns
clock latency, skew (sign-off)  1.878 ns, 0.153 ns     --
port skew                       0.066 ns               --
power (workload)                20.7 mW                --
static IR drop                  0.044%                 --
placed cells                    46,306                 --
utilization                     54.4%                  --
wire length                     2.39 m, 356,379 vias   --
DRC, LVS, routing, antennas     clean                  --
=============================== ====================== ==================

The own checks passed on the same layout: scan shift through 8 chains of 1,030
to 1,031 flops, every control output known after both resets on the RTL and
the final netlist, core skew 0.372 ns slow and 0.148 ns fast over all clk_core
sinks with the SRAMs, and ``stall_fanout`` slack of +4.502 / +0.340 ns
(setup / hold) slow and +6.637 / +0.104 ns fast.

Left open: the global route before detailed routing ended 3 tracks over its
adjusted capacity (run 04), the hold margin into the SRAM data inputs is the
smallest of the block (72 ps at the fast corner), and five mutants survive
(see the README). The metal density rules were not run.
