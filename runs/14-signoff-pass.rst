Run 14: sign-off without the chip's density deck
================================================

Runs 11 and 12 failed only the kit's global TopMetal2 density rule
(``TM2.c``), which a block whose layers end at TopMetal1 cannot meet. The
kit's density rules are global rules of a chip: they measure each layer over
the whole die, and the chip runs them over the block's fill with its own
TopMetal2 grid and fill in place. Commit d67a6f4 therefore takes
``[decks] density`` out of the block's sign-off configuration and removes the
``TM2.c`` row from ``signoff/pending``, which is now empty and deleted. The
fill stays in the GDS, and run 11 stays the record of its densities, which the
integration notes give.

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on commit
772a805 took 55 minutes: under a minute for the layout, about 13 for the fill
and 41 for the sign-off, of which DRC took 41 with the kit's extra rules
(862 rules, against 590 in a release). Commit 37c82c6, the release commit,
changes only ``tools/README.rst`` beyond it. The sign-off ended::

    PASS  slack        39 of 39 items passed, 449 s
    PASS  ir           2 of 2 items passed, 914 s
    PASS  drc          3 of 3 items passed, 2486 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  faults       6 of 6 items passed, 20 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rouen_che: 31 passed; not applicable: frozen, levels, record

The own checks that follow all passed::

    PASS scan shift: 8 chains, 1030 to 1031 flops
    PASS reset: every control output known after both resets
    PASS clock skew: within 0.6 ns at both corners
    PASS stall_fanout slack: setup and hold at both corners at least 0.0 ns
    PASS chip layers: nothing drawn on TopVia2 or TopMetal2

The layout is run 11's. The netlist has the SHA-256 that the release notes
gave for run 12, which rebuilt run 11 exactly, and every figure equals run
11's to its last digit. The DEF, the netlist and both SPEF files of runs 13,
14 and 15 are equal byte for byte, and their GDS files are equal shape for
shape. No figure changed, so ``runs/signoff.csv`` was written with the same
values and is unchanged.

=============================== ====================== ======================
Figure                          Run 11 (d0f7134)       Run 14 (772a805)
=============================== ====================== ======================
verdict                         SIGNOFF OPEN           SIGNOFF PASS
DRC                             ``TM2.c`` (tool row)   clean, extra rules run
density deck                    run, Activ 36.1%       left to the chip
setup slack, slow (func)        +0.492 ns              +0.492 ns
hold slack, fast (both modes)   +0.096 ns              +0.096 ns
setup slack, slow (shift)       +18.40 ns              +18.40 ns
power (workload)                20.67 mW               20.67 mW
static IR drop                  0.050%                 0.050%
core skew, slow / fast          0.359 / 0.137 ns       0.359 / 0.137 ns
placed cells                    47,040                 47,040
=============================== ====================== ======================

The kit's density rules were not run on this layout, since the block no
longer judges them. Run 11 ran them on the same layout and fill.
