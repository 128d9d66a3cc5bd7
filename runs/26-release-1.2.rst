Run 26: release run of releases 1.0, 1.1 and 1.2
================================================

Commit 46f3a8b was cloned into an empty build folder and built and signed
off on its own, with a CI run beside it during the build::

    make final eco-final gating-final THREADS=6
    make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4

Its design, layout and constraint files are those of run 25's commit
56c8967. The commits between change documents, run records, the CI's order
of steps and the power budget's verdict (below), and ``make signoff`` reads
the make files that two of them touch, so the release run takes the final
commit. The build took 45 minutes and the sign-off 31. All three
configurations pass the release bars::

    SIGNOFF PASS rouen_che: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS rouen_che_mbist: 33 passed; not applicable: levels
    SIGNOFF PASS rouen_che_mbist_gating: 33 passed; not applicable: levels

Lines of the 1.2 report (``build/signoff/rouen_che_mbist_gating/report.json``)::

    PASS   bench        16 of 16 items passed, 1361 s
    PASS   mutants      2 of 2 items passed, 1845 s
    PASS   gatesim      24 of 24 items passed, 1622 s
    PASS   frozen       6 of 6 items passed, 724 s   placement: frozen.except allows 4 changes
    PASS   slack        39 of 39 items passed, 1197 s
    PASS   drc          3 of 3 items passed, 1480 s
    PASS   goals        4 of 4 items passed, 0 s     cells_added = 18, with no bound
    PASS   faults       4 of 4 items passed, 12 s
    PASS   record       19 of 19 items passed, 0 s

The record item compares each figure with run 25's rows in
``runs/signoff.csv``. Every own check of the three releases passed, among
them, for 1.2::

    PASS scan shift: 8 chains, 1156 to 1158 flops
    PASS clock skew: within 0.6 ns at both corners
    PASS stall_fanout slack: setup and hold at both corners at least 0.0 ns
    PASS chip layers: nothing drawn on TopVia2 or TopMetal2
    PASS test clock: A_BIST_CLK shares A_CLK's net on all 6 SRAMs
    PASS reset: every control output known after both resets
    OPEN latency window: u_ir_collar1 +0.078 ns slow, more than 30 ps late, listed as gating_latency_window
    latency: no unit early, 2 of 7 within 0 to 30 ps late at the slow corner

The netlists, DEF and SPEF files of all three releases equal run 25's byte
for byte, and each GDS equals run 25's cell by cell and shape by shape (225
cells for 1.0, 231 for 1.1 and 1.2), differing only in the time stamped in
its header. Every figure therefore equals run 25's: setup +0.154 ns, hold
+0.061 ns at the fast corner, 18 cells added and 4 removed, 52,752 placed,
utilization 58.5%, IR drop 0.090% and 97.31 mW on the memory test. As in
runs 20 and 22, the kit's extra DRC rules were not run, since a release of
over 10,000 cells leaves them out. They passed on the same layouts in run 25.
The release notes give the views' checksums from this run.

The power budget of release 1.2 now fails ``make gating-power-phases`` on a
window over its budget unless ``signoff/pending`` lists it. Run on the
development build, with the same netlist and parasitics as run 24, it gave
the figures of run 24 and::

    10 of 10 budgeted windows within their budget at the typical corner
    PASS power budget: 10 of 10 windows within budget

``make test-gating-power-budget`` raised DRX capture to 5.90 mW in a copy
of the report: the check failed on it, and passed once a copy of the
pending list named the window (runs/24-power-phases-1.2.rst). The power by
phase was not rerun in this run's build.
