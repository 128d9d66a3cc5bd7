Run 20: release run of releases 1.0 and 1.1
===========================================

Commit 2920b75 was cloned into an empty build folder and built beside the
record run 18::

    make final THREADS=6
    make eco-layout build/eco/mbist/flow/final/timing_summary.rpt THREADS=6
    make eco-final THREADS=6

The clone was then brought forward to commit 8846067, which adds run 18's
figures to ``runs/signoff.csv`` and changes no design file, and signed off
with::

    make -j2 signoff SIGNOFF_FLAGS=--release THREADS=6

The 1.0 build took 14 minutes, the ECO's layout under two, its fill 16 and
the sign-off 24.5. The first ECO fill was ended by the out-of-memory killer
while run 18's two DRC decks ran (runs/18-signoff-1.1.rst), and was run
again once they had ended. Both configurations pass the release bars::

    SIGNOFF PASS rouen_che: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS rouen_che_mbist: 33 passed; not applicable: levels

Lines of the 1.1 report::

    PASS  lvs          11 of 11 items passed, 1215 s
    PASS  drc          3 of 3 items passed, 1102 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
            note: cells_added = 6134, with no bound
    PASS  faults       4 of 4 items passed, 46 s
    PASS  record       19 of 19 items passed, 0 s

The record item compares every figure with run 18's, and ``rebuilt``
compares the committed views in ``handoff/`` and ``handoff/mbist/`` with
the ones just built. The own checks of both releases passed again, the
buffer-search proof, the floorplan rules and the test clock check among
them::

    PASS scan shift: 8 chains, 1156 to 1158 flops
    PASS test clock: A_BIST_CLK shares A_CLK's net on all 6 SRAMs
    PASS chains: balance: 1156 to 1158 flops

Repeatability
-------------

The release build equals run 18's. The netlists, DEF and SPEF files of both
releases are equal byte for byte, and each GDS equals run 18's cell by cell
and shape by shape (225 cells for 1.0, 231 for 1.1), differing only in the
time stamp of its header. Every figure is therefore run 18's, and the table
against 1.0 in runs/18-signoff-1.1.rst holds for this run.

================================ ================== ==================
Figure                           Run 18 (record)    Run 20 (release)
================================ ================== ==================
1.1 setup slack, slow corner     +0.159 ns          +0.159 ns
1.1 hold slack, fast corner      +0.055 ns          +0.055 ns
1.1 power, memory test           97.28 mW           97.28 mW
1.1 memory test cycles           35,862             35,862
1.1 netlist SHA-256              8ded4dda...        8ded4dda...
DRC                              extra rules run    extra rules not run
================================ ================== ==================

Not checked
-----------

A release of over 10,000 cells leaves the kit's extra DRC rules out. They
ran on the same layouts in run 18 and passed. The release GDS checksums
are given in doc/release_notes.rst.
