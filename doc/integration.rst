Rouen-CHE integration notes
===========================

`rouen_che` is delivered as one flat hard macro. This document tells you what
the chip needs to place, power, clock, test and time it. The ports and their
behaviour are in the interface document (Rouen-CHE interface). The figures
below come from run 14, the signed-off layout, which the release run (run
15) rebuilt from commit 37c82c6. It equals run 07's layout, with Activ fill
added to the GDS. The densities come from run 11, on the same layout and
fill.

Views
-----

``make handoff`` writes the views of release 1.0 into ``build/flow/handoff/``,
``make eco-handoff`` those of release 1.1 into ``build/eco/mbist/handoff/``,
and ``make gating-handoff`` those of release 1.2 into
``build/eco/mbist_gating/handoff/``, with the same names. The abstracts of
releases 1.1 and 1.2 equal 1.0's byte for byte, so a chip floorplanned with
1.0 takes either without change. Their timing views and constraints are new
(``handoff/mbist/`` and ``handoff/mbist_gating/``).

============================================= =================================
View                                          Contents
============================================= =================================
``rouen_che.lef``                             abstract, Metal1 to TopMetal1
                                              blocked over the die
``rouen_che_slow.lib``                        timing at 1.08 V and 125 C
``rouen_che_fast.lib``                        timing at 1.32 V and -40 C (the
                                              SRAMs' views at -55 C)
``rouen_che_func.sdc``                        hand-off constraints, function
``rouen_che_shift.sdc``                       hand-off constraints, scan shift
``rouen_che.gds``                             layout with the block's fill
``rouen_che.v``                               final netlist, scan stitched, no
                                              fill cells
``rouen_che_slow.spef``, ``_fast.spef``       extracted parasitics per corner
============================================= =================================

Each Liberty view is written in a session of its own, so the fast view carries
the fast corner's clock-to-output and no hold miss at the chip is hidden. Both
are written from the functional constraints without ``set_driving_cell``,
because the chip's own netlist stands for the block's outside. The two SDC
files are written flat and source nothing. They keep the 20 fF output loads.

The LEF, both Liberty views and both SDC files are also committed in
``handoff/`` at the top of the repository, and every sign-off run confirms that
they equal the ones just built. The netlist, the GDS and the SPEF are not
committed. The release notes give the GDS checksum.

Pins
----

In run 14 the die is 2,206.56 x 1,470.42 um, with the long side south, and
signals use Metal2 to Metal5 inside it. The south pins sit between the two
sample banks in the receive spine's order. They are 145 pins on Metal2,
0.3 x 1.0 um at the die edge, on a pitch of 3.84 um, with centres from
x = 826.56 um to x = 1,379.52 um:

=========================================== ======= ====================
Group, west to east                         Pins    First centre (um)
=========================================== ======= ====================
``smp_valid``                               1       826.56
``smp_data[63]`` to ``smp_data[0]``         64      830.40
``jd_matrix_ready``, ``jd_matrix_done``     2       1,076.16
``jd_valid``, ``jd_ready``                  2       1,083.84
``jd_addr[10]`` to ``jd_addr[0]``           11      1,091.52
``jd_rvalid``                               1       1,133.76
``jd_rdata[63]`` to ``jd_rdata[0]``         64      1,137.60
=========================================== ======= ====================

Every other port leaves the west edge on Metal3, with pins of 1.0 x 0.3 um.
In run 14 they are 123 pins on a pitch of 5.04 um, from y = 1,249.08 um for
``reg_req`` down to y = 634.20 um for ``scan_out[0]``, with ``clk_core`` at
y = 735.00 um near the middle of the edge. Buses run from the most significant
bit down:

============= =========================================================
Group         Ports, north to south
============= =========================================================
register      ``reg_req``, ``reg_write``, ``reg_addr[15:0]``,
              ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
strobe        ``slot_strobe``
timing        ``tc_value[15:0]``, ``tc_valid``
clocks        ``clk_reg``, ``clk_core``, ``rst_core_n``, ``rst_reg_n``
scan          ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
============= =========================================================

Power
-----

The block's grid ends on TopMetal1, whose north-south straps are the supply
pins ``VDD`` and ``VSS``. In run 14 each net has 29 straps, 4.0 um wide on a
pitch of 75.6 um, running from about y = 10.7 um to y = 1,459.7 um. The first
``VSS`` strap is centred at x = 40.08 um, 30.0 um east of the core's west edge,
and the first ``VDD`` strap at x = 77.88 um, so the two nets alternate every
37.8 um.

TopMetal2 belongs to the chip, and the block draws nothing on TopMetal2 or
TopVia2. Run your TopMetal2 grid east-west across the block and join it with
TopVia2 onto the block's straps wherever your TopMetal2 straps cross them.

The block's own static IR drop, with the supply fed at its TopMetal1 pins, is
0.050% (0.60 mV) in run 14, against the limit of 3% per rail. The worst
point is the root buffer of the core clock tree, 1 um from the west edge and
65 um from the first ``VDD`` strap. In a hierarchy
the drops add, so your grid may take the rest of the 3%, about 2.95%, and you
must keep the sum within 3%.

Fill
----

The block fills Metal1 to Metal5 and TopMetal1 inside its outline, 0.5 um
clear of the die edge. The kit's fill script runs first, and a second, denser
pass then fills the room that it leaves on Metal1 to Metal5. Activ fill tiles
(Activ filler, 1 to 4.5 um wide) take the room that the cells leave, mostly
around the memories and along the core's edges, 1.1 um clear of the die edge
and never inside a memory. Do not add fill on Activ, GatPoly or Metal1 to
TopMetal1 inside the block's outline.

The kit's density rules are global rules of the chip, so the block's own
sign-off does not run them. Your chip runs the kit's density deck over the
whole die, with the block's fill in place. Run 11 ran that deck on the filled
block alone and measured these densities over its die:

========= ========== =====================
Layer     Density    Kit's global limits
========= ========== =====================
Activ     36.1%      35 to 55%
GatPoly   24.1%      at least 15%
Metal1    45.2%      35 to 60%
Metal2    36.4%      35 to 60%
Metal3    42.8%      35 to 60%
Metal4    50.9%      35 to 60%
Metal5    53.2%      35 to 60%
TopMetal1 35.2%      25 to 70%
TopMetal2 0%         25 to 70%
========= ========== =====================

The block draws nothing on TopMetal2 or TopVia2 (``make chip-layers-check``).
You must fill TopMetal2 over the block, since your chip has to reach the
kit's global TopMetal2 minimum of 25% and the block's area counts toward it.

The fill is floating. The extracted parasitics and the timing views leave it
out. Run 13 measured its effect with the metal fill in the extraction as a
grounded net, which bounds the effect from above. At the slow corner the core
clock arrives about 0.2 ns later at the registers and memories, and the worst
setup slack falls by 0.071 ns, to an estimated +0.421 ns at sign-off. Worst
hold slack at the fast corner rises by 0.007 ns, and no slew, capacitance or
fanout limit is broken. The core skew falls slightly, to 0.325 ns. Allow for
up to 0.23 ns more clock latency at the slow corner, and 0.08 ns at the fast
corner, than the timing views give, when you balance your clock tree against
the block.

Clocks and resets
-----------------

Drive ``clk_core`` at 122.88 MHz (8.138 ns) and ``clk_reg`` at 26 MHz
(38.4615 ns) from the TCXO. The two clocks are asynchronous. The register
port crosses between them through a request and acknowledge handshake with
two-flop synchronizers inside the block, and the hand-off constraints bound
those paths.

You may assert each reset at any time, and it must stay low for at least
four ``clk_reg`` periods, 160 ns at 26 MHz. It is released through a two-flop synchronizer, and inputs sampled at
the first two edges after the release are ignored. ``scan_mode``
bypasses both synchronizers. In function, hold ``scan_mode`` and ``scan_en``
low.

Timing
------

Every port budget counts from the mean clock arrival at the block's
registers. An input must be stable at the port no later than its budget after
the clock edge reaches the block's registers. An output budget is the time
that your logic needs after the port before the next edge. The minimum of 0 ns
means that an input must not change before the edge reaches the block's
registers, and that your register behind an output takes it with that same
edge.

================================================ ======== ======== ========
Ports                                            Clock    Max (ns) Min (ns)
================================================ ======== ======== ========
``smp_data``, ``smp_valid`` in                   clk_core 3.7      0.0
``slot_strobe`` in                               clk_core 4.0      0.0
``jd_addr``, ``jd_valid``, ``jd_matrix_done`` in clk_core 3.3      0.0
JD port out                                      clk_core 3.3      0.0
``tc_value``, ``tc_valid`` out                   clk_core 4.0      0.0
register port in                                 clk_reg  15.4     0.0
register port out                                clk_reg  15.4     0.0
================================================ ======== ======== ========

The Liberty views carry the block's clock insertion delay in their arcs. In
run 14 the mean clock arrival at the registers is 1.843 ns slow and 0.786 ns
fast for ``clk_core``, and 0.390 ns slow and 0.164 ns fast for ``clk_reg``.
Balance your clock tree to the block's clock pins with that insertion delay,
so that your registers at the block's ports see the same edge as the block's
registers. The budgets then hold as written.

The path group ``stall_fanout`` holds the stall and run enables, from the
registers ``stall_q`` of ``u_sample_mem`` and ``run_q`` of ``u_correlator``, to
every lane, ring and data-out clock gate, and the sample word into each lane
quad's distribution registers. It is internal, so the chip needs nothing for it, but
it is reported as a group of its own. In run 14 its slack is +4.255 ns setup
and +0.311 ns hold slow, and +6.551 ns setup and +0.103 ns hold fast.

Scan test
---------

The block has eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. In
run 14 they hold 1,030 to 1,031 flops each. One chain (chain 6 in that run)
starts with the 90 ``clk_reg`` flops and passes into ``clk_core`` flops through
one lockup latch (``sg13g2_dllrq_1``), which holds the last ``clk_reg`` bit for
half a cycle.

Drive both clock ports from one 25 MHz tester clock (40 ns). Hold
``scan_mode`` high for the whole test. Raise ``scan_en`` while you shift and
lower it for each capture cycle. ``scan_en`` reaches every scan multiplexer
and clock-gate test enable, so it is timed in shift like a chain input. The
tester budget counts from the mean arrival of the shift clock at the block's
registers, as the functional budgets do:

=================================== ========= =========
Ports                               Max (ns)  Min (ns)
=================================== ========= =========
``scan_in[7:0]``, ``scan_en`` in    10.0      0.0
``scan_out[7:0]`` out               10.0      0.0
=================================== ========= =========

The minimum of 0 ns assumes that the tester changes its inputs no earlier
than the shift edge reaches the registers, and samples ``scan_out`` before
the next edge.

Memory test
-----------

Release 1.0 has no test access to its six SRAMs. Their BIST ports are tied
off and scan sees each SRAM as a black box, so in 1.0 you can test the
memories only through the function, with a known warm-up compared against
the reference model. That reaches only the words that a warm-up uses.

Release 1.1 adds a memory built-in self-test that runs March C- over the
data backgrounds on all six SRAMs at once, in ``func`` at the core clock
(Rouen-CHE specification, Memory built-in self-test). Run it after reset,
before the first DRX request:

#. Hold ``scan_en`` and ``scan_mode`` low, run ``clk_core`` at 122.88 MHz and
   ``clk_reg`` at up to 26 MHz, and release both resets.
#. Write 0x3F01 to MBIST_CTRL (0x0040): START with all six SRAMs selected.
#. Wait at least 35,846 core cycles (0.292 ms), or read MBIST_STATUS
   (0x0041) until DONE (bit 1) is 1. BUSY (bit 0) is high during the test.
#. Read MBIST_STATUS bits 13:8. A zero means that all six SRAMs passed.
#. For each bit that is set, read MBIST_FAIL (0x0048 + n) for SRAM n
   (0 and 1 the sample banks, 2 and 3 the impulse-response banks, 4 the
   combined memory, 5 the correlation memory). Bit 31 is set, bits 8:0 give
   the address, bits 14:12 the element (1 to 5 for M1 to M5) and bits 18:16
   the background (0 to 6) of the first failing read.
#. Read FLAGS (0x0003). MBIST_REFUSED (bit 3) set means that a START was
   written outside IDLE or while busy, so the test did not run as asked.

The test detects stuck-at, transition and address decoder faults and
unlinked coupling faults between words and, through the backgrounds,
between bits of one word, in every cell of all six arrays and in their read
path to the data-out registers. It does not cover data retention, linked or
pattern-sensitive faults, the macros' functional input pins up to their
internal test multiplexers, or the bit-mask write path, which the function
never uses. The SRAMs draw about 55 mW during the test, more than the
busiest warm-up phase, so the block's sign-off judges power and IR drop on
the test (release notes, 1.1).

Release 1.2
-----------

Release 1.2 stops the memory test's clocks outside a test (specification,
Clock gating of the memory test). Nothing changes at the block's boundary:
the ports, pins, pin order, outline, abstract, registers, modes and the
timing of a test are those of release 1.1, and the chip needs no change to
take it. What the chip sees change is power, and the timing views by a few
tens of picoseconds.

Power
~~~~~

The Liberty views carry no power figures, neither in 1.1 nor in 1.2: the
timing-model writer puts out timing arcs and pin capacitances only. Take the
block's power from the table below, the power by phase at the typical
corner, 1.20 V 25 C (runs 09, 19 and 24), with the workload and windows of
the specification's Power section. Run 24 gives the slow corner too.

===================================== ======== ======== ======== ==========
Window                                1.0 (mW) 1.1 (mW) 1.2 (mW) 1.2 budget
===================================== ======== ======== ======== ==========
reset and register set-up             4.93     12.21    5.05     5.18
DRX capture                           5.53     12.81    5.62     5.81
wake-up                               31.02    41.72    31.34    32.57
warm-up correlation                   57.58    68.68    58.15    60.46
warm-up tracking                      43.94    54.96    44.40    46.14
warm-up matrix preparation            56.41    67.86    57.27    59.23
warm-up wait for live entry           34.82    45.70    35.11    36.56
live operation                        38.06    49.05    38.46    39.96
DRX capture, engine gate forced on    32.67    43.44    32.96    34.30
memory test                           --       96.66    96.69    97.63
whole workload, length-weighted       21.02    30.01    21.26    --
===================================== ======== ======== ======== ==========

The memory test remains the block's highest draw, and the sign-off judges
power and the block's static IR drop on it: 97.31 mW and 0.090% in run 25,
as in 1.1. Size your supply for the memory-test figure, not for the warm-up
phases.

Timing views
~~~~~~~~~~~~

The clock gates add about 0.2 ns of insertion delay at the slow corner to
the memory-test units, and the ECO takes most of it back. The block's mean
clock arrival at the ``clk_core`` port registers moves by 0.021 ns slow and
0.014 ns fast, and that of ``clk_reg`` not at all (sign-off's port skew
item, run 25):

============================== ========= ========= =========
Mean clock arrival (ns)        1.0       1.1       1.2
============================== ========= ========= =========
``clk_core``, slow / fast      1.843 /   1.890 /   1.911 /
                               0.786     0.806     0.820
``clk_reg``, slow / fast       0.390 /   0.395 /   0.395 /
                               0.164     0.166     0.166
============================== ========= ========= =========

Against the 1.1 views, the 1.2 views give ``clk_core``'s insertion delay up
to 0.026 ns longer slow and 0.014 ns fast, and clock-to-output up to
0.046 ns longer slow and 0.022 ns fast (at most 0.003 ns shorter). Setup
constraints move by -0.027 to +0.014 ns and hold constraints by -0.013 to
+0.032 ns at the slow corner, and by about half that at the fast corner.
Balance your clock tree to the 1.2 views and run your own timing with them.
The 1.2 constraints differ from 1.1's only in the register named as the
reference pin of the ``clk_core`` port budgets, which is the register
nearest the new mean arrival; the ``clk_reg`` budgets are unchanged.

Release 1.3
-----------

Release 1.3 adds spare cells and the REVISION register (specification,
Spare cells and Metal-programmable revision). The ports, pins, pin order,
outline, abstract, modes and the timing of a test are those of release 1.2.
What software sees change is REVISION at 0x000A, which reads 0x00001300 in
1.3 and zero in 1.0 to 1.2 (doc/interface.rst, Revision register). Read it
to tell the releases apart, since ID reads the same in all four. A later
metal-only revision of 1.3 changes only the METAL field and the metal and
via layers, so a chip that takes 1.3 can take such a revision with new
metal masks alone.

The LEF is the same as 1.2's, byte for byte, and so are the constraints of
both modes. Power rises by at most 0.28 mW in any window, in the memory
test, and every 1.2 budget holds (run 27):

===================================== ======== ======== ==========
Window                                1.2 (mW) 1.3 (mW) 1.2 budget
===================================== ======== ======== ==========
reset and register set-up             5.05     5.06     5.18
DRX capture                           5.62     5.63     5.81
warm-up correlation                   58.15    58.17    60.46
live operation                        38.46    38.48    39.96
memory test                           96.69    96.97    97.63
===================================== ======== ======== ==========

The timing views move by a few tens of picoseconds. Against the 1.2 views,
the 1.3 views give ``clk_core``'s insertion delay up to 0.008 ns longer
slow and 0.003 ns fast, and clock-to-output between 0.027 ns shorter and
0.069 ns longer slow, and between 0.010 ns shorter and 0.022 ns longer
fast. Setup constraints move by -0.034 to +0.050 ns and hold constraints by
-0.046 to +0.034 ns at the slow corner, and by about a third of that at the
fast corner. Run your own timing with the 1.3 views.

The block's metal fill now loads its timing less: the 1.3 ECO buffers the
memory test's long compare nets, which the fill took to -0.942 ns in 1.2 by
the method of run 13, so that setup stays at +0.075 ns with the fill in
1.3 (run 27).

Release 1.3.1
-------------

Release 1.3.1 adds STATUS.TC_NEW (doc/interface.rst, Timing correction) and
sets METAL to 1, so REVISION reads 0x00001301. Nothing changes at the pins:
the ports, pin shapes, pin order, outline, modes and constraints are those
of release 1.3, and only Metal1 to Metal3, Via1 and Via2 differ, with their
fill (specification, TC_NEW by metal-only ECO). A chip that takes 1.3 takes
1.3.1 with new masks for those five layers alone.

What your firmware sees change is bit 6 of STATUS, which reads zero in 1.0
to 1.3. It is set when a tracking run gives a new correction and cleared
when the core takes a read of TC, so poll STATUS and read TC when the bit is
set. A read of TC that a register-port reset cuts short still clears the
bit, so read TC once after each ``rst_reg_n``. STATUS is read-only, and
firmware written for 1.3 is not affected.

The LEF has the same pins, shapes and obstructions as 1.3's, with the pins
in another order. The timing views move only where a changed net meets a
port or the clock: ``tc_valid``'s clock-to-output, whose register now also
drives the flag's next state, is up to 0.122 ns longer at the slow corner
and up to 0.090 ns shorter at the fast corner, ``clk_core``'s insertion
delay is up to 0.014 ns longer slow, and every other arc moves by at most
0.014 ns. Power stays within every 1.2 budget, the memory test at 96.98 mW
and DRX capture at 5.63 mW at the typical corner (run 31).

Release 1.4
-----------

Release 1.4 keeps the slot tag and late flag of the window that the engine
processes in registers of their own, times the register-port crossing in
shift, and reads REVISION 0x00001400 (doc/interface.rst, Matrix sets and
Revision register; specification, Release 1.4 by ECO). It is a functional
ECO on the routed 1.3.1 layout, so base layers change and the chip needs a
full mask set. The ports, pin shapes, outline, modes and functional
constraints are those of release 1.3.1.

Your JD block sees a change only when five strobes come within one
window's processing, about 3,300 cycles at 8 lanes, which the slot timing of
TD-SCDMA and GSM never gives. There 1.3.1 could present a set made from a
window four slots old as the current slot's set. Release 1.4 skips every
overdue set, the strobe that finds none sets FLAGS.SET_OVERRUN and leaves
``jd_matrix_ready`` low, and the next set is presented for its own slot.
Firmware written for 1.3.1 needs no change. Read REVISION to tell the
releases apart.

Delay cells at the root of the ``clk_reg`` tree bring its insertion delay to
that of ``clk_core``, so the tester's one clock reaches both sides of the
crossing together. The mean clock arrival over all registers of each clock,
by the flow's extraction (run 33), becomes:

============================== ================ ================
Mean clock arrival (ns)        1.3.1            1.4
============================== ================ ================
``clk_core``, slow / fast      1.867 / 0.765    1.868 / 0.765
``clk_reg``, slow / fast       0.391 / 0.159    1.857 / 0.796
============================== ================ ================

The 1.4 Liberty views carry the longer ``clk_reg`` insertion: ``reg_ack``
and ``reg_rdata`` clock-to-output grows by about 1.6 ns slow and 0.68 ns
fast, and the register-port inputs' setup and hold arcs move by as much.
The register-port budgets count from ``clk_reg``'s own mean arrival, so they
hold as written once your ``clk_reg`` tree is balanced to the 1.4 views.
In function the two clocks stay asynchronous.

For scan test, drive both clock ports from the one tester clock as before.
The 1.4 shift constraints (``handoff/overdue_set/rouen_che_shift.sdc``) keep
no exception on the crossing's paths, and they meet setup and hold in both
directions at both corners, so ATPG may capture through them and needs no
mask for them.

Power rises by 0.03 to 0.04 mW in every window over 1.3.1, from the delay
cells and the hold buffers, and every 1.2 budget holds: the memory test at
97.02 mW and DRX capture at 5.67 mW at the typical corner (run 33).

Open items
----------

The figures in this table are from runs 14 (release 1.0), 18 (release
1.1), 25 (release 1.2), 27 and 28 (release 1.3), 31 (release 1.3.1) and 33
(release 1.4).

============================= =================================================
Item                          Reason
============================= =================================================
memory test in 1.0            Release 1.0 has no test access to its SRAMs.
                              Release 1.1 adds it, as described above.
equivalence                   The sign-off's RTL equivalence item settles some
                              compare points by random cycles rather than by
                              proof (556 of 26,427 in 1.0). The proof of the
                              placed netlist that CI runs covers every point.
size                          The plan estimated about 32,000 placed cells.
                              Release 1.0 places 47,040 instances at 8 lanes,
                              the smallest size, release 1.1 places 52,738,
                              release 1.2 52,752, releases 1.3 and 1.3.1
                              54,591 and release 1.4 54,755. The outline is
                              frozen, so the die size given under Pins
                              stands for all of them.
latency window in 1.2 to      Five memory-test units end 35 to 96 ps later
1.4                           than in 1.1 at the slow corner, against the
                              specification's window of 0 to 30 ps; none is
                              early, and sign-off timing passes. Nothing at
                              the ports depends on it.
mutants                       One mutant survives the testbench. It changes a
                              branch of the sequencer that no input reaches,
                              which a formal proof shows (Rouen-CHE, Status).
fill timing of 1.1 and 1.2    With the metal fill in the extraction, the memory
                              test's compare paths of 1.2 miss setup by
                              0.942 ns at the slow corner, by an estimate that
                              takes the floating fill as ground. Release 1.3
                              repairs them (+0.075 ns), and 1.1 and 1.2 stay
                              as they were signed off.
============================= =================================================
