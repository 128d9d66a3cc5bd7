Run 25: record sign-off of releases 1.0, 1.1 and 1.2
====================================================

Commit 56c8967 was cloned into an empty build folder. ``make final
eco-final gating-final`` rebuilt the 1.0 layout, the 1.1 ECO on it and the
1.2 ECO on that (41 minutes), and ``make -j3 signoff SIGNOFF_FLAGS=--record
THREADS=4`` signed off all three side by side (45 minutes)::

    SIGNOFF PASS rouen_che: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS rouen_che_mbist: 32 passed; not applicable: levels, record
    SIGNOFF PASS rouen_che_mbist_gating: 32 passed; not applicable: levels, record

Every own check of the three releases passed. The 1.2 latency check lists
five units as open under ``gating_latency_window`` (run 23), and none is
early. The record rows are in ``runs/signoff.csv``.

=========================== ============= ============= =============
Figure                      Release 1.0   Release 1.1   Release 1.2
=========================== ============= ============= =============
setup slack, slow           +0.492 ns     +0.159 ns     +0.154 ns
hold slack, fast            +0.096 ns     +0.055 ns     +0.061 ns
core skew, slow / fast      0.359 / 0.137 0.366 / 0.143 0.381 / 0.153
``stall_fanout``, slow      +4.255 ns     +4.106 ns     +4.106 ns
scan chains                 1,030-1,031   1,156-1,158   1,156-1,158
static IR drop              0.050%        0.090%        0.090%
power, sign-off window      20.67 mW      97.28 mW      97.31 mW
cells added / removed       --            6,134 / 436   18 / 4
utilization, routed         54.7%         58.5%         58.5%
mutants, all / control      30/30, 19/20  30/30, 19/20  30/30, 19/20
=========================== ============= ============= =============

The 1.2 power by phase is run 24, and each unit's latency against 1.1 is in
run 23. The release run of the three configurations from a clean clone is
run 26.
