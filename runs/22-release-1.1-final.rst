Run 22: release run of the final commit
=======================================

Run 20 passed on commit 8846067. The commits after it add the equivalence
proof of the 1.1 netlist to CI (run 21) and change no design, constraint or
layout file, but ``make signoff`` reads the ECO's make file, which gained a
line. Commit c5c10c6 was therefore cloned into an empty build folder once
more and built and signed off on its own, with nothing else running but a
CI run during the build::

    make final eco-final THREADS=6
    make -j2 signoff SIGNOFF_FLAGS=--release THREADS=6

The build took 28 minutes and the sign-off 21. Both configurations pass the
release bars::

    SIGNOFF PASS rouen_che: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS rouen_che_mbist: 33 passed; not applicable: levels

Lines of the 1.1 report::

    PASS  bench        15 of 15 items passed, 575 s
    PASS  gatesim      22 of 22 items passed, 1029 s
    PASS  mutants      2 of 2 items passed, 1153 s
    PASS  lvs          11 of 11 items passed, 1135 s
    PASS  drc          3 of 3 items passed, 979 s
    PASS  record       19 of 19 items passed, 0 s

Every own check of both releases passed, among them::

    PASS scan shift: 8 chains, 1156 to 1158 flops
    PASS test clock: A_BIST_CLK shares A_CLK's net on all 6 SRAMs
    PASS buffer search

The netlists and SPEF files equal those of runs 18 and 20 byte for byte,
and the 1.1 GDS equals run 18's cell by cell and shape by shape (231
cells), so every figure is run 18's. As in run 20, the kit's extra DRC
rules were not run, since a release of over 10,000 cells leaves them out.
They passed on the same layouts in run 18.
