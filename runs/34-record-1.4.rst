Run 34: record run of release 1.4 from a clean clone
====================================================

This run rebuilt release 1.4 from a clean clone into an empty build folder
and signed it off with ``--record``. The clone was made at commit b468c70,
whose design and layout files are the final ones, and built with::

    make -j3 overdue-final overdue-handoff THREADS=4

Its first sign-off then met the two faults of run 33's own-check rules, so
it was stopped, the clone was brought to commit 4e13f8d, which changes only
those rules in ``eco/overdue_set/eco.mk``, and the sign-off ran again::

    make signoff SIGNOFF_FLAGS=--record THREADS=4

The edit stage names ``eco/overdue_set/eco.mk`` as a prerequisite, since
the list of delay cells stands there, so the file's date was set back to
keep make from remaking a layout that the changed rules do not touch.

Layout
------

Make rebuilt the 1.0 layout and the 1.1 to 1.3.1 ECOs, then the 1.4 ECO.
The 1.4 DEF, netlist, both SPEF files, the timing summary and the shift
timing report equal run 33's byte for byte, and so do the five committed
views (the sign-off's ``rebuilt`` item). The GDS differs in its header
time alone: ``strmcmp`` finds no difference between the two files.

Sign-off
--------

The sign-off gave SIGNOFF PASS, with every item that run 33 failed now
passing and the figures of run 33, which it wrote to runs/signoff.csv with
the same values to the digits kept::

    PASS  frozen       6 of 6 items passed, 200 s
            note: placement: frozen.except allows 3 changes
    PASS  slack        39 of 39 items passed, 805 s
    PASS  equiv        6 of 6 items passed, 1510 s
    PASS  bench        16 of 16 items passed, 1622 s
    PASS  lvs          11 of 11 items passed, 1860 s
    PASS  gatesim      24 of 24 items passed, 2611 s
    PASS  drc          3 of 3 items passed, 2672 s
    PASS  mutants      2 of 2 items passed, 2782 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 28 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rouen_che_overdue_set: 32 passed; not applicable: levels, record

The slacks are run 33's: setup +0.305 ns slow and hold +0.060 ns fast in
function, hold +0.095 ns fast in shift, power 97.63 mW in the memory test.
The own checks that ``make signoff`` runs after the sign-off all passed,
with the figures of run 33 and the latency window open as listed, and
``make signoff`` exited with 0::

    PASS scan shift: 8 chains, 1158 to 1160 flops
    PASS clock skew: within 0.6 ns at both corners
    PASS stall_fanout slack: setup and hold at both corners at least 0.0 ns
    PASS test clock: A_BIST_CLK shares A_CLK's net on all 6 SRAMs
    PASS spare check
    every slack is positive with and without the fill
    PASS power budget: 10 of 10 windows within budget
    OPEN latency window: u_ir_collar1 +0.096 ns slow, more than 30 ps late, listed as gating_latency_window

The release bars were judged in run 35 on the same build.
