Run 30: record sign-off of releases 1.0 to 1.3 on the final commit
==================================================================

Run 28 signed off the four releases with ``--record`` on a build of commit
e68c54a, and commit e059b4b later changed the 1.3 layout scripts (the
first fill of the 1.3 layout, which only the repair against the fill reads,
leaves Activ out). To have both runs on the final design files, commit
277a4cd was cloned into an empty build folder and built and signed off
alone on the machine::

    make -j2 final eco-final gating-final spares-final THREADS=4
    make -j2 signoff SIGNOFF_FLAGS=--record THREADS=4

The build took 40 minutes and the sign-off 88. All four configurations
pass, with the kit's extra DRC rules run::

    SIGNOFF PASS rouen_che: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS rouen_che_mbist: 32 passed; not applicable: levels, record
    SIGNOFF PASS rouen_che_mbist_gating: 32 passed; not applicable: levels, record
    SIGNOFF PASS rouen_che_spares: 32 passed; not applicable: levels, record

Every own check of the four releases passed. The 1.2 and 1.3 latency
checks list five units as open under ``gating_latency_window``, as in run
28, and none is early. The spare check passed all 18 items.

The netlists, DEF and SPEF files of all four releases equal those of runs
28 and 29 byte for byte, and each of the 65 rows of ``runs/signoff.csv``
equals this run's figure to the digits that it keeps, so every figure of
run 28 stands. For 1.3: setup +0.306 ns, hold +0.061 ns at the fast
corner, IR drop 0.092%, 97.58 mW on the memory test, 1,747 cells added by
the sign-off's count, 54,591 placed, utilization 59.2%, mutants 30 of 30
and 19 of 20 control, coverage 99.83% of lines and 99.77% of branches.
