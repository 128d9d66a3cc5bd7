Run 35: release run of release 1.4
==================================

This run judged release 1.4 with the release bars, on the clean clone and
build folder of run 34, brought to commit 4c4e13b, whose design and layout
files are those of run 34 and which holds run 34's figures in
runs/signoff.csv::

    signoff run signoff/rouen_che_overdue_set.toml -j 4 --release

The own checks ran in run 34 on the same layout and are not run again.

::

    PASS  frozen       6 of 6 items passed, 1291 s
    PASS  drc          3 of 3 items passed, 1360 s
    PASS  slack        39 of 39 items passed, 1394 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  faults       7 of 7 items passed, 35 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rouen_che_overdue_set: 33 passed; not applicable: levels
