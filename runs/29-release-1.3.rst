Run 29: release run of releases 1.0 to 1.3
==========================================

Commit b608289 was cloned into an empty build folder and built and signed
off alone on the machine::

    make -j2 final eco-final gating-final spares-final THREADS=4
    make -j2 signoff SIGNOFF_FLAGS=--release THREADS=4

Its design, layout and constraint files are those of run 28's commit
e68c54a, with one change to the 1.3 layout scripts: the first fill of the
1.3 layout, which only the repair against the fill reads, leaves Activ out
(commit e059b4b). The other commits since change documents, run records
and the spare check. The build took 38 minutes and the sign-off 54. All
four configurations pass the release bars::

    SIGNOFF PASS rouen_che: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS rouen_che_mbist: 33 passed; not applicable: levels
    SIGNOFF PASS rouen_che_mbist_gating: 33 passed; not applicable: levels
    SIGNOFF PASS rouen_che_spares: 33 passed; not applicable: levels

Lines of the 1.3 report (``build/signoff/rouen_che_spares/report.json``)::

    PASS   bench        16 of 16 items passed, 699 s
    PASS   mutants      2 of 2 items passed, 1719 s
    PASS   gatesim      24 of 24 items passed, 1537 s
    PASS   frozen       5 of 5 items passed, 139 s
    PASS   slack        39 of 39 items passed, 889 s
    PASS   drc          3 of 3 items passed, 1418 s
    PASS   goals        4 of 4 items passed, 0 s     cells_added = 1747, with no bound
    PASS   faults       11 of 11 items passed, 37 s
    PASS   record       19 of 19 items passed, 0 s

The record item compares each figure with run 28's rows in
``runs/signoff.csv``. Every own check of the four releases passed, among
them, for 1.3::

    PASS scan shift: 8 chains, 1156 to 1158 flops
    PASS chains: every scan flop on a chain: 9260 of 9260 flops, 88 spare flops with unloaded outputs apart
    PASS clock skew: within 0.6 ns at both corners
    PASS stall_fanout slack: setup and hold at both corners at least 0.0 ns
    PASS test clock: A_BIST_CLK shares A_CLK's net on all 6 SRAMs
    PASS budgets: spare reach within 250 um: worst u_jd_port.u_comb_collar._0602_ (sg13g2_xnor2_1), 229.7 um from cluster 29
    PASS budgets: utilization at most 1.0 point above before: 58.47% to 59.20%, +0.73 points
    PASS spare check
    OPEN latency window: u_ir_collar1 +0.095 ns slow, more than 30 ps late, listed as gating_latency_window

The netlists, DEF and SPEF files of all four releases equal run 28's byte
for byte, and each GDS equals run 28's cell by cell and shape by shape (225
cells for 1.0, 231 for 1.1 and 1.2, 232 for 1.3), differing only in the
time stamped in its header. The first fill without Activ therefore leaves
the repair and the 1.3 layout as they were. Every figure equals run 28's:

=========================== ============= ============= ============= ==============
Figure                      Release 1.0   Release 1.1   Release 1.2   Release 1.3
=========================== ============= ============= ============= ==============
setup slack, slow           +0.492 ns     +0.159 ns     +0.154 ns     +0.306 ns
hold slack, fast            +0.096 ns     +0.055 ns     +0.061 ns     +0.061 ns
shift hold, fast            +0.096 ns     +0.055 ns     +0.072 ns     +0.078 ns
static IR drop              0.050%        0.090%        0.090%        0.092%
power, sign-off window      20.67 mW      97.28 mW      97.31 mW      97.58 mW
cells added / removed       --            6,134 / 436   18 / 4        1,747 / 0
placed cells                47,040        52,738        52,752        54,591
utilization, routed         54.7%         58.5%         58.5%         59.2%
=========================== ============= ============= ============= ==============

As in runs 20, 22 and 26, the kit's extra DRC rules were not run, since a
release of over 10,000 cells leaves them out. They passed on the same
layouts in run 28. The power by phase, the fill timing and the metal-only
trial were not rerun in this build; run 27 gives them on a layout equal to
this one. The release notes give the views' checksums from this run.

The build and sign-off ran with nothing else on the machine. The lowest
free memory, sampled every 30 seconds, was 13.6 GB of 47, ten minutes into
the build.
