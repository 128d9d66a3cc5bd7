Run 18: record run of releases 1.0 and 1.1
==========================================

Commit 2920b75 was cloned into an empty build folder and built and signed
off with::

    make final eco-final THREADS=6
    make -j2 signoff SIGNOFF_FLAGS=--record THREADS=6

The first call rebuilds release 1.0 to its filled GDS and then the
memory-test ECO on it, and the second signs off both configurations side by
side and runs the own checks of each. The build took 28 minutes (14 for 1.0,
most of it the fill, and 14 for the ECO) and the sign-off 47. The layout
stages run at four threads whatever ``THREADS`` says, and the 1.0 netlist
came out with release 1.0's checksum again.

Both configurations pass::

    SIGNOFF PASS rouen_che: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS rouen_che_mbist: 32 passed; not applicable: levels, record

The 1.0 figures that the record wrote equal those of run 14 to the last
digit, so only the 17 rows of ``rouen_che_mbist`` were added to
``runs/signoff.csv`` (commit 8846067). Lines of the 1.1 report::

    PASS  bench        15 of 15 items passed, 334 s
    PASS  mutants      2 of 2 items passed, 1766 s
            note: survivor 94 (control): ../build/eco/mbist/src/rtl/che_sequencer.sv:99: bit 0 of 'next_buffer + 2'(k)' inverted ...
    PASS  gatesim      22 of 22 items passed, 1204 s
    PASS  rtl          7 of 7 items passed, 1057 s
            note: not a full proof: 556 of 29466 compare points rest on 20000 random cycles ...
    PASS  frozen       6 of 6 items passed, 184 s
    PASS  ir           2 of 2 items passed, 1030 s
    PASS  lvs          11 of 11 items passed, 983 s
    PASS  drc          3 of 3 items passed, 2738 s
    PASS  goals        4 of 4 items passed, 0 s
            note: cells_added = 6134, with no bound
    PASS  faults       4 of 4 items passed, 51 s

The mutant run of 1.1 draws from the patched RTL: 30 of 30 caught (3 of
them in ``che_mbist`` and the collars, where one more was proved
equivalent) and 19 of 20 in control logic (7 of them in the memory test). The survivor is the sequencer's buffer-search branch
of 1.0, which ``make formal-check`` proves unreachable. Line and branch
coverage of the patched RTL are 99.831% and 99.773%. DRC ran the kit's extra
rules. The own checks passed on both layouts::

    PASS scan shift: 8 chains, 1156 to 1158 flops
    PASS clock skew: within 0.6 ns at both corners
    PASS stall_fanout slack: setup and hold at both corners at least 0.0 ns
    PASS chip layers: nothing drawn on TopVia2 or TopMetal2
    PASS test clock: A_BIST_CLK shares A_CLK's net on all 6 SRAMs
    PASS reset: every control output known after both resets

Figures against 1.0
-------------------

Slacks are the sign-off's, worst over both modes. Skew and ``stall_fanout``
are the own checks' figures, and power is at the typical corner on each
release's own sign-off workload.

==================================== ==================== ====================
Figure                               Release 1.0          Release 1.1
==================================== ==================== ====================
setup slack, slow corner             +0.492 ns            +0.159 ns
hold slack, fast corner              +0.096 ns            +0.055 ns
scan shift setup, slow corner        +18.396 ns           +18.354 ns
core skew, slow / fast               0.359 / 0.137 ns     0.366 / 0.143 ns
``stall_fanout`` setup, slow / fast  +4.255 / +6.551 ns   +4.106 / +6.505 ns
``stall_fanout`` hold, slow / fast   +0.311 / +0.103 ns   +0.324 / +0.107 ns
static IR drop, VDD / VSS            0.050% / 0.037%      0.090% / 0.059%
power                                20.67 mW (workload)  97.28 mW (memory
                                                          test), 45.45 mW in
                                                          the SRAMs
cell area, sign-off                  900,111 um2          1,020,230 um2
utilization, routed                  54.7%                58.5%
cells added / removed / resized      --                   6,134 / 436 / 352
cells moved                          --                   0
scan chains                          1,030 to 1,031       1,156 to 1,158
timed endpoints                      45,207               52,722
==================================== ==================== ====================

The worst 1.1 setup path runs from ``u_mbist.background[0]`` to the combined
memory's collar (``data_q[55]``). The worst hold path is the 1.0 scan path
``u_matrix.ant1_im_biased[19]`` to ``u_jd_port.corr_dout_q[29]``, whose
capture clock the ECO's trees load. Static IR drop is judged on the memory
test, which draws more than the workload.

Memory
------

A release build started beside this run once its 1.0 fill had ended. Its
ECO fill (one worker of 14.5 GB) met the two DRC decks of this run's
sign-off and was ended by the kernel's out-of-memory killer. This run lost
nothing, and the release build's fill was run again after this run's DRC.
One fill at a time beside a sign-off's DRC fits the machine's 47 GB.

Not checked
-----------

The bench's BUSY length is seen through the register port only, to about 20
cycles (the SRAM model checks the edges). The sign-off's RTL equivalence
settles 556 compare points of 29,466 by random cycles. At this run the
equivalence proof that CI runs covered 1.0's placed netlist alone, and run
21 adds the proof of this run's 1.1 netlist. Power and IR drop leave out glitches
and the floating fill.
