Run 28: record sign-off of releases 1.0 to 1.3
==============================================

Commit e68c54a was cloned into an empty build folder, and ``make -j2 final
eco-final gating-final spares-final THREADS=4`` rebuilt the 1.0 layout and
the 1.1, 1.2 and 1.3 ECOs on it. While it ran, commit ee1db32 was pulled
into the clone. It changes the spare check and documents only, and no
layout step reads them. The sign-off then ran with ``--record`` in two
parts, 1.3 and 1.0 side by side, then 1.1 and 1.2 one after the other::

    SIGNOFF PASS rouen_che_spares: 32 passed; not applicable: levels, record
    SIGNOFF PASS rouen_che: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS rouen_che_mbist: 32 passed; not applicable: levels, record
    SIGNOFF PASS rouen_che_mbist_gating: 32 passed; not applicable: levels, record

Every own check of the four releases passed. The 1.2 and 1.3 latency
checks list five units as open under ``gating_latency_window``, and none is
early. The spare check passed all 18 items. The record rows are in
``runs/signoff.csv``: the 1.0 to 1.2 figures equal run 25's, and 1.3's rows
are new. Coverage of the 1.3 bench is 99.83% of lines and 99.77% of
branches. The build took 77 minutes, the 1.3 and 1.0 sign-off 55 minutes,
and the 1.1 and 1.2 sign-off 50 minutes.

The run was slowed by a second build beside it, which was meant for the
release run. The first attempt at the 1.0 GDS fill lost a worker to the
kernel's out-of-memory killer and hung, so it was stopped and made again
by the sign-off's make call. The second build was stopped for good, and the
release run of 1.3 is still to be made. The 1.3 netlist and DEF of this run
are byte for byte those of run 27, and the five committed 1.3 views equal
the ones that it built.

=========================== ============= ============= ============= ==============
Figure                      Release 1.0   Release 1.1   Release 1.2   Release 1.3
=========================== ============= ============= ============= ==============
setup slack, slow           +0.492 ns     +0.159 ns     +0.154 ns     +0.306 ns
hold slack, fast            +0.096 ns     +0.055 ns     +0.061 ns     +0.061 ns
shift hold, fast            +0.096 ns     +0.055 ns     +0.072 ns     +0.078 ns
core skew, slow / fast      0.359 / 0.137 0.366 / 0.143 0.381 / 0.153 0.387 / 0.157
``stall_fanout``, slow      +4.255 ns     +4.106 ns     +4.106 ns     +4.107 ns
scan chains                 1,030-1,031   1,156-1,158   1,156-1,158   1,156-1,158
static IR drop              0.050%        0.090%        0.090%        0.092%
power, sign-off window      20.67 mW      97.28 mW      97.31 mW      97.58 mW
cells added / removed       --            6,134 / 436   18 / 4        1,747 / 0
placed cells                47,040        52,738        52,752        54,591
utilization, routed         54.7%         58.5%         58.5%         59.2%
mutants, all / control      30/30, 19/20  30/30, 19/20  30/30, 19/20  30/30, 19/20
=========================== ============= ============= ============= ==============

The 1.3 cells added are the sign-off's count, which leaves out cells that
connect to nothing: 1,839 instances are new, the 92 tie-highs among them.
The 1.3 setup slack rose from 1.2's +0.154 ns because the repair against
the metal fill buffered the memory test's compare paths, which were the
worst paths without the fill too. The 1.3 latency against 1.1::

    u_ir_collar0                   167     1.883     1.943   +0.060     0.680     0.702   +0.022
    u_ir_collar1                   167     1.881     1.977   +0.095     0.680     0.715   +0.035
    u_jd_port.u_comb_collar        167     1.980     2.014   +0.034     0.716     0.718   +0.002
    u_jd_port.u_corr_collar        127     2.034     2.099   +0.065     0.736     0.759   +0.023
    u_mbist                         51     1.979     2.031   +0.053     0.713     0.737   +0.023
    u_sample_mem.u_smp_collar0     167     1.956     1.979   +0.023     0.696     0.710   +0.014
    u_sample_mem.u_smp_collar1     167     1.933     1.948   +0.014     0.699     0.709   +0.010

``u_ir_collar1`` ends 17 ps later than in 1.2. The repair adds no cell on a
clock net, but the router moves neighbouring wires when it routes the
repaired nets, the clock wires among them.

The 1.3 power by phase, the fill timing and the metal-only trial are in
run 27, on a layout equal to this one.

After this run the first fill of the 1.3 layout, which only the repair's
extraction reads, leaves Activ out (``fill_gds.py --no-activ``). Its Activ
worker was the one that ran out of memory, here and in a CI run beside this
one. On this run's layout the fill without Activ took 13 minutes, and its
metal rectangles equal this run's line for line, so the repair and the
layout stay as they are.
