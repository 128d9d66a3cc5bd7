Run 12: release 1.0 with Activ fill
===================================

The release run was repeated on commit d0f7134, which adds the Activ fill of
run 11 to the layout of run 10. It rebuilt the block from a clean checkout
into an empty build folder and judged it with the release bars, without
recording::

    make signoff SIGNOFF_FLAGS=--release

It took 36 minutes: under a minute for the layout, 13 for the fill and 22 for
the sign-off, of which DRC took 19 (a release leaves out the kit's extra rules
on a block of this size). The sign-off ended::

    PASS  rebuilt      5 of 5 items passed, 1 s
    FAIL  drc          3 of 4 items passed, 1149 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       6 of 6 items passed, 20 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL rouen_che (not signed off): 31 passed; failed: drc; not applicable: frozen, levels

Every check but ``drc`` passed, and ``drc`` failed on the TopMetal2 density
rule alone, which ``signoff/pending`` lists as a fault of the sign-off
command. A release counts a pending row as a failure, so the verdict is
SIGNOFF FAIL where run 11's was SIGNOFF OPEN. The Activ rule that run 10 also
failed now passes. Every figure lay within the record bar and equalled run
11's: setup slack +0.492 ns, hold slack +0.096 ns, 47,040 placed cells,
20.67 mW. The own checks that ``make signoff`` runs after the sign-off all
passed.

============================ ==================== ====================
Figure                       Run 10 (23f5948)     Run 12 (d0f7134)
============================ ==================== ====================
verdict                      SIGNOFF FAIL         SIGNOFF FAIL
failed DRC rules             AFil.g, TM2.c        TM2.c (tool row)
Activ density                32.5%                36.1%
setup / hold slack           +0.492 / +0.096 ns   +0.492 / +0.096 ns
rebuilt, faults, record      5/5, 6/6, 16/16      5/5, 6/6, 16/16
============================ ==================== ====================

The rebuild repeats run 11 exactly. The DEF, the netlist and the SPEF of each
corner are equal byte for byte, and the committed abstract, timing views and
constraints equal the rebuilt ones (``rebuilt``). The GDS differs only in the
write time in its header: KLayout's layout comparison finds its cells and
shapes equal to run 11's. The GDS of the release has SHA-256
5f148d1a45ebe2ae2e32819cac9799d01ea07f7255d92bb53948e61a0131c86d.

Not judged by this run: the kit's extra DRC rules, which a release of this
size leaves out. Run 11 ran them on the same layout and fill and found
nothing beyond the TopMetal2 rule.
