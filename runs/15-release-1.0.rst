Run 15: release 1.0
===================

The release run was repeated on commit 37c82c6, which signs the block off
without the kit's density deck (run 14). It rebuilt the block from a clean
checkout into an empty build folder and judged it with the release bars::

    make signoff SIGNOFF_FLAGS=--release

It took 34 minutes: about 15 for the layout and the fill, and 19 for the
sign-off, of which DRC took 15 (a release leaves out the kit's extra rules on
a block of this size). It ran beside run 14 on the same machine. The sign-off
ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  drc          3 of 3 items passed, 903 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       6 of 6 items passed, 21 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rouen_che: 32 passed; not applicable: frozen, levels

Every figure lay within the record bar and equalled run 14's, and the own
checks that ``make signoff`` runs after the sign-off all passed. The DEF, the
netlist and both SPEF files equal run 14's byte for byte, the netlist has the
checksum of run 12's, and the committed abstract, timing views and
constraints equal the rebuilt ones (``rebuilt``). The GDS equals run 14's cell for cell and shape for shape and
differs only in the write time in its header. Its SHA-256 is
be3cc6c46f3169217e45813f089596765df7f929b7a219a5d69d4bf5693aa13c.

============================ ==================== ==================== ====================
Figure                       Run 10 (23f5948)     Run 12 (d0f7134)     Run 15 (37c82c6)
============================ ==================== ==================== ====================
verdict                      SIGNOFF FAIL         SIGNOFF FAIL         SIGNOFF PASS
failed DRC rules             AFil.g, TM2.c        TM2.c (tool row)     none
density deck                 run                  run                  left to the chip
setup / hold slack           +0.492 / +0.096 ns   +0.492 / +0.096 ns   +0.492 / +0.096 ns
rebuilt, faults, record      5/5, 6/6, 16/16      5/5, 6/6, 16/16      5/5, 6/6, 16/16
============================ ==================== ==================== ====================

Not judged by this run: the kit's extra DRC rules, which a release of this
size leaves out, and which run 14 ran on the same layout and fill, and the
kit's density rules, which belong to the chip. Run 11 measured the densities
on the same layout and fill.
