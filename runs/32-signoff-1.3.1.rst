Run 32: record run of releases 1.0 to 1.3.1 from an empty build folder
======================================================================

Commit 8f5f0d0, which holds the mended TC_NEW test and the layout files of
run 31, was cloned into an empty build folder and built::

    make -j2 final eco-final gating-final spares-final tc-new-final THREADS=4

The build took 49 minutes. A first attempt on commit 91fe1cc was stopped in
its build, when a fill worker of release 1.1 ran out of memory beside run
31's design rule check; this run was then started alone. The five
sign-offs ran two at a time, the 1.3.1 one first, with the targets that
``make signoff`` names::

    make -j2 signoff-tc-new signoff-spares signoff-mbist-gating signoff-mbist signoff-base \
        SIGNOFF_FLAGS=--record THREADS=4

Layouts
-------

The netlists, DEF and SPEF files of releases 1.0 to 1.3 equal those of run
30 byte for byte, and those of release 1.3.1 equal run 31's. The 1.3.1 GDS
equals run 31's cell by cell and shape by shape (233 cells); only the time
in its header differs. The table of used spares is the same.

Sign-off
--------

When the work had to be landed, two hours after the sign-offs began, three of
the five sign-offs had ended, each with SIGNOFF PASS and every own check of
its release passing::

    SIGNOFF PASS rouen_che_tc_new: 32 passed; not applicable: levels, record
    SIGNOFF PASS rouen_che_spares: 32 passed; not applicable: levels, record
    SIGNOFF PASS rouen_che_mbist_gating: 32 passed; not applicable: levels, record

The sign-offs of ``rouen_che_mbist`` and ``rouen_che`` were still running
and were stopped unfinished. Their layouts equal run 30's byte for byte,
which passed with the same configuration, and they must still be run to
complete this record.

The 1.3.1 sign-off passed every item, the bench on both netlists among them
with the mended test (``PASS gatesim 24 of 24 items passed``), the 13
faults, and the kit's extra DRC rules. Its 17 record figures equal run 31's,
which ``runs/signoff.csv`` already held, so the file is unchanged. Every own
check of the three releases whose sign-off ended passed; the latency checks
of 1.2 to 1.3.1 list the five units that ``gating_latency_window`` names.

=========================== =========================== ===========================
Figure                      1.3 (run 30)                1.3.1 (this run)
=========================== =========================== ===========================
setup slack, slow           +0.306 ns                   +0.306 ns
hold slack, fast            +0.061 ns                   +0.061 ns
shift hold, fast            +0.078 ns                   +0.078 ns
IR drop                     0.092%                      0.092%
power, memory test          97.58 mW                    97.59 mW
cells added, removed        1,747, 0 (against 1.2)      1, 1 (tie cells, against 1.3)
cells moved, resized        0, 0                        0, 0
nets rerouted               --                          32
spares used                 --                          12 from clusters 44 and 66
chains                      1,156 to 1,158              1,156 to 1,158
layers changed              --                          Metal1 to Metal3, Via1, Via2
setup with the metal fill   +0.075 ns (flow's)          +0.075 ns (flow's)
mutants                     30 of 30, 19 of 20 control  30 of 30, 19 of 20 control
coverage                    99.83% lines, 99.776%       99.83% lines, 99.776%
                            branches                    branches
=========================== =========================== ===========================

Not run here: a release run with the release bars from a clean clone of the
final commit.
