Run 11: Activ fill
==================

Run 07 left one density rule of the block's own open: Activ covered 32.5% of
the die against the kit's global minimum of 35% (``AFil.g``). The kit's fill
script is run without its Activ and GatPoly step, which took 11 minutes on
run 06 and added only 1.4 points.

Change
------

The fill step now adds Activ fill tiles of its own (commits fa3a3d0 and
d0f7134). The room for them is the die less 1.1 um at its edge, less the
memories, and less every front-end layer grown by its rule's space: Activ
0.42 um (``AFil.c1``), GatPoly and contacts 1.1 um (``AFil.c``), NWell and
nBuLay 1.0 um (``AFil.d``), TRANS 1.0 um (``AFil.e``) and PWell:block 1.5 um
(``AFil.i``). Lanes of 0.42 um on a 4.92 um pitch cut that room into tiles of
at most 4.5 um (``AFil.a``, ``AFil.b``), and an opening by 1 um removes what is
narrower than the minimum width (``AFil.a1``). The tiles are computed in a
worker of their own, beside the five metal layers, so the fill step still
takes 11 minutes.

The first attempt (commit fa3a3d0) kept the tiles out of every instance that
is not a standard cell. That took in the via cells of the routed GDS too, and
their outlines cut notches 0.29 um wide into the tiles. A sign-off run on that
fill passed ``AFil.g`` and failed the kit's extra rules::

    FAIL  drc          3 of 7 items passed, 2276 s
            fail rule/AFil.a1: 64 of 'Min. Activ:filler width = 1.00' at (1390.08, 778.26) ...
            fail rule/AFil.b: 629 of 'Min. Activ:filler space = 0.42' at (1743.36, 1256.57) ...

Commit d0f7134 keeps the tiles out of the instances that carry Activ and are
not standard cells, which are the six memories, and removes the ``AFil.g`` row
from ``signoff/pending``.

Result
------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on commit
d0f7134 built the layout in under a minute, filled it in 11 minutes and ran
the sign-off in 39, of which DRC took 37. The kit's extra rules ran, since the
run was not a release::

    fill: Activ drawn  32.5% of the die, fill 7763 tiles,   3.6%
    OPEN  drc          3 of 4 items passed, 2213 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]
    PASS  faults       6 of 6 items passed, 22 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rouen_che (not signed off): 30 passed; open: drc; not applicable: frozen, levels, record

The density deck gives Activ 36.13%, and no marker of the front-end, back-end,
well, density or extra rules remains but ``TM2.c``. The layout is run 07's:
the DEF, the netlist and the SPEF of each corner equal those of run 10 byte
for byte, so every timing, power and IR figure repeats, and
``runs/signoff.csv`` was rewritten with the same values.

========= ================= ================= =====================
Layer     Run 07            Run 11            Limits
========= ================= ================= =====================
Activ     32.5%             36.1%             35 to 55%
GatPoly   24.1%             24.1%             at least 15%
Metal1    45.2%             45.2%             35 to 60%
Metal2    36.4%             36.4%             35 to 60%
Metal3    42.8%             42.8%             35 to 60%
Metal4    50.9%             50.9%             35 to 60%
Metal5    53.2%             53.2%             35 to 60%
TopMetal1 35.2%             35.2%             25 to 70%
TopMetal2 0%                0%                25 to 70%, the chip's
========= ================= ================= =====================

The own checks passed on the same layout, as in run 07: scan shift through 8
chains of 1,030 to 1,031 flops, reset on the RTL and the final netlist, core
skew 0.359 ns slow and 0.137 ns fast, ``stall_fanout`` slack at both corners,
and no shape on TopMetal2 or TopVia2.

Still open
----------

``TM2.c`` was run again with sign-off 1.6d and still fails: the kit's density
deck holds the block to the global TopMetal2 minimum of 25%, although the
requirements give TopMetal2 to the chip and the block draws nothing there. It
stays in ``signoff/pending`` as a fault of the sign-off command, and
``make chip-layers-check`` stands in. Because of this row the verdict is
SIGNOFF OPEN, not SIGNOFF PASS.

GatPoly fill is not drawn, since GatPoly already meets its minimum. The Activ
tiles were checked against ``AFil.a``, ``AFil.a1`` and ``AFil.b`` only by the
kit's extra rules in this run, and a release run of this size leaves those
rules out.

The tiles are 0.42 um apart, the space that the kit's extra rules check for
``AFil.b``. The kit's technology settings for its fill script list 1.0 um
under the same rule name. This was not settled against the kit's layout rules
document, and the tiles were not tried at 1.0 um.
