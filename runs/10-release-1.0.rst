Run 10: release 1.0
===================

The release run rebuilt the block from a clean checkout of commit 23f5948
into an empty build folder and judged it with the release bars, without
recording::

    make signoff SIGNOFF_FLAGS=--release

It took 31 minutes, most of them in the fill and in the sign-off's DRC (a
release leaves out the kit's extra rules on a block of this size). The
sign-off ended::

    PASS  rebuilt      5 of 5 items passed
    FAIL  drc          3 of 5 items passed
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' [open: ...]
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
    PASS  faults       6 of 6 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL rouen_che (not signed off): 31 passed; failed: drc; not applicable: frozen, levels

Every check but ``drc`` passed, and ``drc`` failed on the two global density
rules that ``signoff/pending`` lists and nothing else. A release counts a
pending row as a failure, so the verdict is SIGNOFF FAIL where run 07's was
SIGNOFF OPEN. Every figure lay within the record bar, and equalled run 07's:
setup slack +0.492 ns, hold slack +0.096 ns, 47,040 placed cells, 20.67 mW.
The own checks that ``make signoff`` runs after the sign-off all passed.

The rebuild repeats run 07 exactly. The DEF, the netlist and the SPEF of each
corner are equal byte for byte, and the committed abstract, timing views and
constraints equal the rebuilt ones (``rebuilt``). The GDS differs only in the
write time that its header carries: its cells and shapes equal run 07's. The
GDS of the release has SHA-256
1ef42068ce17c8452e4a078d22e8d232db7674297dc821b375801ee5c68f9ff0.

Not judged by this run: the kit's extra DRC rules, which a release of this
size leaves out. Run 07 ran them on the same layout and found nothing beyond
the two density rules.
