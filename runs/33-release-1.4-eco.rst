Run 33: release 1.4 by ECO on the 1.3.1 layout
==============================================

This run made the layout of release 1.4 in the working build folder, by the
scripts of ``eco/overdue_set/`` on the routed 1.3.1 database, which make
rebuilt from the 1.0 flow and the 1.1 to 1.3.1 ECOs on the way. It then
signed the layout off with ``--record`` on commit 3dd7c9a, whose design and
layout files are those of the final commit::

    make tc-new-layout THREADS=4
    make signoff-overdue SIGNOFF_FLAGS=--record THREADS=4

The overdue set
---------------

The sequencer kept the slot tag of each buffer's window and a flag that its
strobe had passed in one copy per slot buffer. A buffer is released when
its correlation ends, before that window's tracking run and matrix phase,
so a window armed into it in between overwrote both. With five strobes
inside one window's processing (strobes 250 cycles apart at 8 lanes,
WINDOW.OFFSET 18, one code), the block then wrote slot T's set after its
tracking run and presented it at the fifth strobe as the current slot's
set, with neither SET_LATE nor SET_OVERRUN.

Two registers, ``window_tag`` and ``window_late``, now take the tag and the
flag when the correlation ends, and every later strobe sets the flag. The
skip test and the set's tag read them. The bench test ``overdue_sets``
reproduces the sequence at full rate, with JD prompt and with JD holding
the set presented at S0 past T's tracking run, and aims its strobes from
what the block shows (STATUS buffer bits and ``tc_valid``). On the 1.3.1 RTL
it fails in both cases (``make test-overdue-bench``)::

    BENCH FAIL: JD prompt, S5: a set was presented at the strobe of edge 21449 (core cycle 21453)
    BENCH FAIL: JD holding the set of S0, S5: a set was presented at the strobe of edge 47070 (core cycle 47074)

and on 1.4 it passes: S5 presents nothing and sets SET_OVERRUN, the sets of
T+1 to T+4 are skipped without SET_LATE, and the first sets made after the
backlog are presented one cycle after their strobes with the model's
contents. The set of T+4 is skipped too, because S4 arms its window and its
set is due at S5, before that window is correlated.

The crossing in shift
---------------------

With the crossing's exceptions scoped to function, the 1.3.1 layout in
shift gives, by the flow's extraction (``eco/overdue_set/shift_timing.tcl``
on the 1.3.1 folder)::

    register side to core  slow  endpoints  1021 hold wns   -1.122 failing 559
    register side to core  fast  endpoints  1021 hold wns   -0.497 failing 761
    core to register side  slow  endpoints    34 hold wns    1.920 failing 0
    core to register side  fast  endpoints    34 hold wns    0.746 failing 0
    clk_core slow  registers  9171 mean latency 1.867
    clk_reg  slow  registers    90 mean latency 0.391

The ``clk_reg`` tree's latency is a quarter of the core tree's, and the
tester drives both ports from one clock, so every path from the register
side into the core misses hold by about the difference. Delay cells at the
``clk_reg`` root take the difference out for all of them at once, where hold
repair alone would put a delay cell on each of several hundred endpoints.
Four attempts set the delay, each judged on the shift stage's report:

================================================ ============= =============
Delay cells from the port                        into core     out of core
                                                 (fast)        (fast)
================================================ ============= =============
dlygate4sd3 x2, buf_8, spread to the tree        -0.071 (est.) +0.247 (est.)
dlygate4sd3 x2, dlygate4sd2, buf_8, side by side -0.036 (est.) +0.207 (est.)
dlygate4sd3 x2, dlygate4sd2 x2, buf_8            +0.216        -0.048
dlygate4sd3 x2, dlygate4sd2, buf_8               +0.106        +0.075
================================================ ============= =============

The first two were judged on global-route estimates, which gave the into
core paths about 0.13 ns less and the out of core paths about 0.13 ns more
than the extraction, so the shift stage now runs after detailed routing on
extracted parasitics. The last row, taken, leaves both directions positive
at both corners before any repair (+0.265 and +0.379 ns slow).

Hold repair in shift inserted nothing at first. The 1.3.1 cells and nets
carried the keep marks that the function repair sets, and hold repair may
not buffer a kept net. The stage now clears the marks, keeps the 1.3.1 cells
unsized and locked in place, and lets repair buffer any net. It then pads
every path under 0.05 ns with 140 buffers: the scan chain's entry into the
register-port reset synchronizer (-0.201 ns slow before), and the register
side's paths from ``scan_en``, from the register port and from the core,
which the later ``clk_reg`` brought under the margin.

Three more faults were found on the way. New flops on the leaves of their
source registers put three core leaves at nine sinks, over the library's
fanout limit of eight, so each new flop now takes the nearest free-running
leaf with room. The first scan stitching took the shortest chain, whose
nearest link lay 1.5 mm away, for two flops; it now takes the nearest link
on any chain within the scan check's spread of two flops, which leaves one
flop on chain 7 at that distance. And the first sign-off stopped in its
netlist reader on a delay cell and a net of the same name
(``clk_reg_delay_0``); the nets are now ``clk_reg_delayed_N``.

Results
-------

The sign-off (``--record``) gave SIGNOFF FAIL on two items, both faults
of the project's own files rather than of the layout, mended afterwards::

    FAIL  frozen       4 of 5 items passed, 833 s
            fail placement: 3 changes: eco.revision.read_or_8 (removed), eco.revision.read_or_9 (removed), u_revision._034_ (removed)
    FAIL  faults       5 of 7 items passed, 2115 s
            fail overdue_flop_off_chain_scan: the command exited with 0 and did not print 'scan flop spare_44_flop is on no chain'
            fail overdue_scan_output_cut: the command exited with 0 and did not print 'reaches nothing'
    SIGNOFF FAIL rouen_che_overdue_set (not signed off): 30 passed; failed: frozen, faults; not applicable: levels, record

The three removed cells are REVISION's, which MINOR 4 takes out; the frozen
table now excepts them by name with that reason. The two bad inputs of the
scan walk were not checked as planted: the check's make target named the
netlist as a prerequisite, and in the sign-off's copy of the project, which
leaves out large built files, make rebuilt the layout from synthesis over
the edited netlist. The 1.4 checks that read the layout now have no layout
prerequisite, as the 1.3.1 checks have none. Every other item passed,
among them::

    PASS  slack        39 of 39 items passed, 1659 s
    PASS  crossings    11 of 11 items passed, 788 s
    PASS  equiv        6 of 6 items passed, 913 s
    PASS  bench        16 of 16 items passed, 1583 s
    PASS  gatesim      24 of 24 items passed, 3621 s
    PASS  mutants      2 of 2 items passed, 3770 s
            note: survivor 94 (control): che_sequencer.sv:101: bit 0 of 'next_buffer + 2'(k)' inverted
    PASS  drc          3 of 3 items passed, 3607 s
    PASS  lvs          11 of 11 items passed, 1862 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=97.634 ... setup_slack_ns=0.30511 hold_slack_ns=0.060383 ...

The sign-off's worst slacks by mode and corner, from its timing reports:

====== ====== ========= =========
Mode   Corner Setup     Hold
====== ====== ========= =========
func   slow   +0.305    +0.293
func   fast   +3.405    +0.060
shift  slow   +17.592   +0.313
shift  fast   +18.354   +0.095
====== ====== ========= =========

Every own check on the layout passed, with the latency window open as
listed (``gating_latency_window``): the scan walk and shift through chains
of 1,158 to 1,160 flops, the reset run, core skew 0.387 / 0.156 ns,
``stall_fanout`` +4.107 / +0.389 ns slow and +6.505 / +0.123 ns fast, the
chip layers, the floorplan rules, the test clock check, the spare check
with the 12 spares that 1.3.1 uses and METAL 0, and fill timing, +0.074 ns
setup with the metal fill (1.3.1: +0.075). Five memory-test units end 36 to
96 ps later than in 1.1 at the slow corner (u_ir_collar1 +0.096 ns, 1.3.1:
+0.095).

====================================== ============ ============
Figure                                 1.3.1        1.4
====================================== ============ ============
setup, func, slow (sign-off)           +0.306       +0.305
hold, func, fast (sign-off)            +0.061       +0.060
hold, shift, fast (own constraints)    +0.078       +0.095
crossing into core, shift, fast (flow) -0.497       +0.153
crossing out of core, shift, fast      +0.746       +0.150
clk_reg mean latency, slow / fast      0.391/0.159  1.857/0.796
cells added / removed (to 1.3.1)       --           167 / 3
placed instances                       54,591       54,755
memory-test power (sign-off)           97.59 mW     97.63 mW
====================================== ============ ============

Power by phase (``make overdue-power-phases``) keeps every 1.2 budget, 10
of 10 windows, at 0.03 to 0.04 mW over 1.3.1: DRX capture 5.67 mW and the
memory test 97.02 mW at the typical corner. The budget report comes from
the 1.3 script, which heads the 1.4 column "1.3".

Not run in this run: the release bars. The function checks (``make
overdue-function-check``, 16 of 16 bench runs, coverage and mutants) and a
CI run from a clean clone (25 minutes on commit 65c076b, which still had
the net names that stopped the sign-off's netlist reader; CI reads no such
netlist) passed beside it.
