Run 07: scan timing, metal fill and density
===========================================

Run 06 was signed off with ``scan_en`` held by case analysis in both modes,
so the scan-enable network had no setup or hold check, and the scan ports
had a maximum delay alone. The block also carried no fill, and the kit's
density rules had never run on it.

Changes
-------

Shift mode now leaves ``scan_en`` free and gives every input the tester
budget of the specification, 10 ns maximum and 0 ns minimum against the mean
clock arrival, and ``scan_out`` the same (commit dbd62cf, with the functional
inputs and the reset bypass added in 0eaa022). The layout constraints give
the scan ports the same minimum, so that hold is repaired on those paths.

The GDS is filled on Metal1 to Metal5 and TopMetal1. The kit's fill script
runs first, on the metal and TopMetal steps. It left Metal2 at 25% on this
block against the kit's global minimum of 35%, because its squares are spaced
1.5 to 2 um apart, so a second pass fills the room that it leaves with shapes
at the rules' minimum width and space (commit 410cdf7). TopMetal2 fill is
dropped, because that layer belongs to the chip. Sign-off runs the kit's
density rules (``[decks] density = true``).

Result
------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on commit
410cdf7 built the layout in about two minutes, filled it in eleven, and ran
the sign-off in 35 minutes, most of it in DRC::

    FAIL  sdc          19 of 21 items passed
            fail input_delay/shift: scan_en, scan_in[0], scan_in[1] and 6 more: no [[timing.port]] gives input_ns
    FAIL  crossings    9 of 10 items passed
            fail unlisted/shift: 1752 crossings with no [[crossing]] entry: jd_addr[9] (asynchronous) ...
    OPEN  drc          3 of 5 items passed
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' [open: ...]
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]

Both failures came from the new shift constraints, not from the layout. The
tester budget needs a port entry of its own in the sign-off configuration,
and with ``scan_en`` free a capture cycle lets the functional inputs into the
flops, so in shift they need a clock of their own too. Commit 0eaa022 gives
them the tester budget against the clock of their flops, lists the shift
budgets as ``[[timing.port]]`` entries and the reset bypass of shift mode as
a crossing of scheme ``other``. The timing checks and crossings were then run
again on the same build with ``--only
sdc,crossings,slack,constrained,exceptions,clocks,electrical,corners,parasitics
--record``, and all passed. The layout constraints did not change, so the
layout is the one that commit builds.

Every metal layer meets the density rules after fill. The two open items are
global rules. TopMetal2 is the chip's layer, and the block draws nothing on
it, so its global minimum of 25% can only be met by the chip's grid and fill
over the block. This is listed in ``signoff/pending`` as a fault of the
sign-off command, and ``make chip-layers-check`` stands in. Activ stays at
32.5%. The kit's Activ fill step added only 1.4 points on run 06 in 11
minutes, so it is not run. A measurement of run 07's GDS leaves 4.4% of the
die free for Activ fill at least 1 um wide and clear of NWell (1.0 um),
GatPoly and contacts (1.1 um) and Activ (0.42 um), so a second Activ pass
could reach the minimum. It is not written yet.

========= ============= ================= =====================
Layer     Drawn, run 06 With fill, run 07 Limits
========= ============= ================= =====================
Activ     32.5%         32.5%             35 to 55%
GatPoly   24.1%         24.1%             at least 15%
Metal1    26.2%         45.2%             35 to 60%
Metal2    14.0%         36.4%             35 to 60%
Metal3    15.9%         42.8%             35 to 60%
Metal4    15.6%         50.9%             35 to 60%
Metal5    17.6%         53.2%             35 to 60%
TopMetal1 10.4%         35.2%             25 to 70%
TopMetal2 0%            0%                25 to 70%, the chip's
========= ============= ================= =====================

=============================== ====================== ======================
Figure                          run 06                 run 07
=============================== ====================== ======================
setup slack, slow (func)        +0.354 ns              +0.492 ns
hold slack, fast (func)         +0.105 ns              +0.096 ns
setup slack, slow (shift)       +18.40 ns              +18.40 ns
hold slack, fast (shift)        +0.105 ns              +0.096 ns
placed cells                    47,017                 47,040
cell area                       896,357 um2            900,111 um2
utilization                     54.5%                  54.7%
power (workload)                20.65 mW               20.67 mW
static IR drop                  0.034%                 0.050%
wire length                     2.40 m, 358,130 vias   2.42 m, 359,775 vias
DRC, LVS, routing, antennas     clean, density not run clean but two global
                                                       density rules
=============================== ====================== ======================

The worst setup path is now sample bank 1's read into its data-out register
(``u_sample_mem.u_smp_bank1.u_macro/A_DOUT[47]``, +0.492 ns). The worst hold
path, in both modes at the fast corner, is ``u_jd_port.corr_dout_q[18]`` to
the scan input of ``u_matrix.row_low[8][10]`` (+0.096 ns).

Static IR drop
--------------

The static IR drop rose from 0.034% to 0.050% on the same grid. The cause was
traced later, on commit d67a6f4. Run 06's layout was rebuilt from commit
4286cd3, and ``signoff run --only power,ir`` (sign-off 1.6d) ran on it and on
run 07's layout, which runs 10 to 12 rebuild byte for byte. Both gave their
recorded figures again, so the analysis' settings have not changed the
result. The two DEFs have the same power stripes, and total power differs by
0.1%:

================================= ===================== =====================
Figure                            run 06                run 07
================================= ===================== =====================
total power, workload             20.65 mW              20.67 mW
worst VDD drop                    0.397 mV at           0.596 mV at
                                  (1002, 106) um        ``clkbuf_0_clk_core``
                                                        (16, 651) um
worst VSS drop                    0.410 mV at           0.438 mV at
                                  (807, 110) um         (910, 110) um
``clkbuf_0_clk_core`` position    (57.6, 839.2) um      (13.0, 650.2) um
``clkbuf_0_clk_core`` power       28.0 uW               29.8 uW
``clkbuf_0_clk_core`` VDD drop    0.159 mV              0.596 mV
worst VDD drop east of x = 75 um  0.397 mV              0.397 mV
================================= ===================== =====================

The rise is the root buffer of the core clock tree (``sg13g2_buf_8``), which
draws about 25 uA, a little less than the largest buffers of the tree. In run
06 the tree builder placed it about 20 um west of the first TopMetal1 stripe
(x = 77.9 um). In run 07 the tree was built anew after the changed scan
constraints and hold margins, and the buffer stands 1 um from the die's west
edge, about 65 um from that stripe, so its current reaches the grid along the
Metal1 rails and the Metal5 stripes alone. Away from that strip the worst VDD drop is 0.397 mV in both
runs. The VSS figure rose by 7% with small moves of the south flops. Neither
activity, power per instance, the grid nor the analysis changed. The drop
stays far within the 3% limit, so the buffer was left where it is.

The own checks passed on the same layout: scan shift through 8 chains of
1,030 to 1,031 flops, every control output known after both resets on the RTL
and the final netlist, core skew and ``stall_fanout`` slack at both corners,
and no shape on TopMetal2 or TopVia2. The six faults that sign-off plants
(a cut scan output, a lockup latch held in reset, a removed reset, a short
period, a tight skew limit and a flipped macro) each made their check fail.

The scan-enable network, from ``make scan-enable-report`` on the same layout
with the shift constraints, reaches 8,247 scan flops and 64 clock-gate test
enables through 1,651 buffers in 15 levels, none driving more than eight
loads:

======== ============== ============= ==============
Ports    Setup, slow    Hold, slow    Hold, fast
======== ============== ============= ==============
scan_en  +24.372 ns     +0.552 ns     +0.167 ns
scan_in  +26.736 ns     +0.457 ns     +0.110 ns
scan_out +26.527 ns     +0.406 ns     +0.129 ns
======== ============== ============= ==============

On run 06's layout, which layout had not repaired for the tester's minimum,
the same report gave +0.074 ns on ``scan_en`` and +0.003 ns on ``scan_in`` at
the fast corner.

The hand-off views of this layout (abstract, both timing views and both
modes' constraints) are committed in ``handoff/`` and listed under
``[[rebuilt]]``, so every later sign-off run rebuilds and compares them.
