Run 27: spare cells and REVISION by ECO on the 1.2 layout
=========================================================

This run made the first layouts of release 1.3 in the working build folder,
by the scripts of ``eco/spares/`` on the routed 1.2 database of run 25's
design files. The layout that it ends with is the one that the record run 28
rebuilds from an empty folder, from commit e68c54a.

Revision unit
-------------

Synthesis of the 1.3 RTL in its ``spares`` view keeps ``che_revision`` and
each ``che_metal_tie`` whole, with both cells of every METAL pair. The
listing script (``make spares-edits``) found REVISION's net in the cone of
seven read-data bits (0 to 3, 8, 9 and 12) and copied 18 cells of the unit
and of its access decode, reading 24 register outputs of 1.2. With the four
pairs and seven OR gates in front of ``u_reg_cdc.core_rdata`` that is 33 new
cells, against the budget of under 60::

    revision: read data bits that REVISION can set: 0, 1, 2, 3, 8, 9, 12
    revision: 18 cells to copy: 1 sg13g2_and3_2, 2 sg13g2_buf_1, 3 sg13g2_inv_1, ...
    revision: 4 METAL tie pairs, 7 OR gates in front of the read register
    revision: 33 new cells in all, 24 1.2 register outputs read

Each METAL pair takes one free span of both cells' widths nearest its seed
and is locked there, so the tie-low and the tie-high abut in every pair.

Spare clusters
--------------

The largest pitch that divides the core evenly within 200 um is 198.8 um in
x and 181.0 um in y, which gives 11 by 8 points and 88 clusters of 17 cells,
1,496 spares or 2.84% of 1.2's 52,752 placed cells. Twenty-two points fell
in an SRAM or its halo and moved to the logic side of its pin edge: the ten
under the north strip, four above each south SRAM and four above the east
memory.

The placement took three attempts:

==== ================================================== ========================== ===============
Try  Placement                                          Result                     Reach
==== ================================================== ========================== ===============
1    all 17 cells seeded at the point, then the         179 cells moved over 12    --
     legalizer                                          rows, a flop by 349 um
2    the flop first to the nearest free span, the       clusters within 24 um, but 297.6 um
     others nearest the flop                            cluster 85 ended 290 um    (over 250)
                                                        below its point
3    every cell, widest first, to the free span         gates beside the point,    233.6 um
     nearest the point                                                             (own estimate)
==== ================================================== ========================== ===============

The rows along the north strip's pin edge are nearly full of 1.2 cells, and
under the correlation memory no gap of the flop's 38 sites lies within
270 um. The third attempt keeps every gate beside its point and lets the
flop go to the nearest gap that takes it. In 20 of the 88 clusters a cell
lies more than 50 um from the cluster's centre, and the farthest, cluster
85's flop, 277 um. The spare check measures the reach on the routed layout
as 229.7 um (``make spares-check``). Halos and placement blockages count as
taken in the search, so the legalizer moved no spare afterwards.

Repair and routing of the new nets gave +0.213 ns setup and +0.052 ns hold
on extracted parasitics, with no router or antenna violation, and every
own check of 1.2 passed on the layout.

Timing with the metal fill
--------------------------

``make spares-fill-timing`` runs the method of run 13 on the 1.3 layout. On
that first layout the fill broke the memory test's compare paths::

    func filled slack slow  setup  -0.983 ns, u_mbist.background[2]$_DFF_PN0_/Q to u_ir_collar0.data_q[62]$_DFF_PN0_/D
    func filled limits slew 2 capacitance 2 fanout 0

The path runs through the impulse-response collar's data logic, whose 1.1
cells lie up to 263 um from their SRAM's pins (run 17). An ``o21ai_1``
drives 0.152 pF there with a 2.26 ns slew once the fill is in the
extraction. The 1.2 layout has the same paths. Its fill timing, measured
here for the first time by the same target on the 1.2 folder, gives
+0.224 ns without and -0.942 ns with the fill on the same path, with two
slew and two capacitance misses.

The ECO therefore gained a stage after routing (``eco/spares/fill_repair.tcl``,
the ``route`` stage). It fills the routed layout once, extracts it with that
fill as a grounded net, opens only the cells and nets of the paths that miss
0.3 ns with the fill and of the nets over a limit (677 cells and 682 nets),
and repairs them with every cell locked in place. The final stage then fills
the GDS again. The repair added 310 buffers and inverters and resized no
1.2 cell; each is listed in ``build/eco/spares/flow/route/fill_repair.rpt``.

================================ ========== ========== ======= ===========
Worst slack (flow's extraction)  No fill    With fill  Change  Run 13
                                                               change
================================ ========== ========== ======= ===========
func setup, slow, first layout   +0.213 ns  -0.983 ns  -1.196  -0.071
func setup, slow                 +0.266 ns  +0.075 ns  -0.191  -0.071
func hold, fast                  +0.063 ns  +0.075 ns  +0.012  +0.007
shift setup, slow                +18.314 ns +18.304 ns -0.010  -0.011
shift hold, fast                 +0.088 ns  +0.093 ns  +0.005  +0.007
slew, capacitance, fanout misses 0          0
================================ ========== ========== ======= ===========

The worst path with the fill is still a memory-test compare path
(``u_mbist.background[1]`` to ``u_ir_collar0.data_q[41]``). The sign-off
gives +0.306 ns setup and +0.061 ns hold on this layout, so the estimate
with the fill is +0.115 ns setup and +0.073 ns hold, both positive. The
figures with fill are an upper bound on its effect, because the extractor
takes the floating fill as ground.

Power by phase
--------------

``make spares-power-phases`` runs the power by phase of run 24 on the final
1.3 netlist and parasitics, with the same workload, windows and gate toggle
check, and judges each window against the 1.2 budgets. Figures at the
typical corner, 1.20 V 25 C, in mW:

=================================== ====== ====== ====== ====== ======
Window                              1.0    1.1    1.2    1.3    Budget
=================================== ====== ====== ====== ====== ======
reset and register set-up           4.93   12.21  5.05   5.06   5.18
DRX capture, engine gate off        5.53   12.81  5.62   5.63   5.81
wake-up                             31.02  41.72  31.34  31.36  32.57
warm-up correlation                 57.58  68.68  58.15  58.17  60.46
warm-up tracking                    43.94  54.96  44.40  44.42  46.14
warm-up matrix preparation          56.41  67.86  57.27  57.29  59.23
warm-up wait for live entry         34.82  45.70  35.11  35.12  36.56
live operation                      38.06  49.05  38.46  38.48  39.96
DRX capture, engine gate forced on  32.67  43.44  32.96  32.97  34.30
memory test                         --     96.66  96.69  96.97  97.63
whole workload, length-weighted     21.02  30.01  21.26  21.27  --
=================================== ====== ====== ====== ====== ======

Every window is within its budget. The memory test draws 0.28 mW more than
in 1.2, from the buffers of the repair against the fill on the compare
paths. The spares add 0.32 uW of leakage at the typical corner and 1.26 uW
at the slow corner. The 1.0 and 1.1 columns are typed in from runs 09 and
19. The power report reads every cell pin's activity, and the 1,236 outputs
of the spares and the unused tie-highs are on no net, so the 1.3 report
gives them no toggles before it runs (``eco/spares/power_report.tcl``).

Metal-only trial
----------------

``make spares-metal-trial`` moves METAL bit 0 to its tie-high in a copy of
this layout's DEF, by metal and via shapes only, and runs the sign-off's
frozen item on it with ``base_layers`` kept
(``signoff/rouen_che_spares_metal_trial.toml``). It is a trial, not a
release. The change took 18 s::

    removed: Via1_XY at (49.920, 1008.630) um on u_revision.g_metal[0].u_metal_tie.u_low/L_LO
    method: every one of 132 Metal2 paths comes too close to another shape (the last: Metal2 at 0.000 um from net gating._01003_, 0.210 um needed), so a path is searched on the routing tracks of Metal1 to Metal3
    added: Via2_XY at (51.360, 1008.840) um
    added: Metal2 wire from (51.360, 1006.740) to (51.360, 1008.840) um, 2.100 um between centres
    added: Via1_XY at (51.360, 1006.740) um
    added: Metal1 wire from (51.840, 1006.740) to (51.360, 1006.740) um, 0.480 um between centres
    PASS  frozen       5 of 5 items passed, 80 s

The change touches Metal1, Via1, Metal2 and Via2 and leaves a short Metal2
stub with its Via2 at the old landing. A 1.2 wire on Metal2 runs over the
tie-high's output pin, so the new connection leaves the pin on Metal1. The
router's own check finds no marker in a 20 um window around the change,
before or after. Antennas, extraction, timing and LVS were not run on the
trial. The gate-level bench on the same swap reads 0x00001301 and passes
told to expect 1, and fails told to expect 0 (``make spares-metal-bench``).

Not checked here: the fill of the first pass is reused for the repair, so a
buffer that the repair places where that fill lay is timed against fill that
the final GDS no longer has. The final fill timing above is measured on the
final GDS.
