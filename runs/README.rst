Rouen-CHE runs
==============

Each run that decided something has a record beside this file. Slacks are at
the slow corner (1.08 V, 125 C) with the functional constraints, in ns.
Placement timing uses ideal clocks and estimated wires.

=== ======== ========================= ======= ======= ====== ======== ==== ================
Run Commit   Stage reached             WNS     TNS     Hold   Overflow DRC  Core (um)
=== ======== ========================= ======= ======= ====== ======== ==== ================
01  3e91017  detailed placement, 16 l. -0.498  -3.498  -0.704 --       --   2287 x 1516
01  3e91017  detailed placement, 8 l.  -0.202  -0.939  -0.695 --       --   2142 x 1418
02  f87696a  detailed placement        +0.061  0.000   -0.704 --       --   2186 x 1448
03  d041bb1  sign-off, SIGNOFF PASS    +0.515  0.000   +0.072 3 tracks 0    2186 x 1448
04  336d22f  final, four attempts      +0.341  0.000   +0.035 0        0    2186 x 1448
05  a39eeb0  sign-off, SIGNOFF PASS    +0.387  0.000   +0.038 0        0    2186 x 1448
06  52561e8  sign-off, SIGNOFF PASS    +0.354  0.000   +0.105 0        0    2186 x 1448
07  410cdf7  sign-off, SIGNOFF OPEN    +0.492  0.000   +0.096 0        2    2186 x 1448
10  23f5948  release, SIGNOFF FAIL     +0.492  0.000   +0.096 0        2    2186 x 1448
11  d0f7134  sign-off, SIGNOFF OPEN    +0.492  0.000   +0.096 0        1    2186 x 1448
12  d0f7134  release, SIGNOFF FAIL     +0.492  0.000   +0.096 0        1    2186 x 1448
14  772a805  sign-off, SIGNOFF PASS    +0.492  0.000   +0.096 0        0    2186 x 1448
15  37c82c6  release, SIGNOFF PASS     +0.492  0.000   +0.096 0        0    2186 x 1448
16  a0b0af5  1.0 bench and mutants     --      --      --     --       --   2186 x 1448
17  86a8d4c  1.1 ECO, sign-off items   +0.159  0.000   +0.055 0        0    2186 x 1448
18  2920b75  1.0 and 1.1, SIGNOFF PASS +0.159  0.000   +0.055 0        0    2186 x 1448
20  8846067  release, SIGNOFF PASS     +0.159  0.000   +0.055 0        0    2186 x 1448
21  1254974  1.1 netlist equivalence   --      --      --     --       --   2186 x 1448
22  c5c10c6  release, SIGNOFF PASS     +0.159  0.000   +0.055 0        0    2186 x 1448
23  ba3b4c2  1.2 ECO, sign-off items   +0.154  0.000   +0.061 0        0    2186 x 1448
24  ba3b4c2  1.2 power by phase        --      --      --     --       --   2186 x 1448
25  56c8967  three releases, PASS      +0.154  0.000   +0.061 0        0    2186 x 1448
26  46f3a8b  release, SIGNOFF PASS     +0.154  0.000   +0.061 0        0    2186 x 1448
27  e68c54a  1.3 ECO, sign-off items   +0.306  0.000   +0.061 0        0    2186 x 1448
28  ee1db32  four releases, PASS       +0.306  0.000   +0.061 0        0    2186 x 1448
29  b608289  release, SIGNOFF PASS     +0.306  0.000   +0.061 0        0    2186 x 1448
30  277a4cd  four releases, PASS       +0.306  0.000   +0.061 0        0    2186 x 1448
31  2e56839  1.3.1 ECO, SIGNOFF FAIL   +0.306  0.000   +0.061 0        0    2186 x 1448
32  8f5f0d0  five, three PASS so far   +0.306  0.000   +0.061 0        0    2186 x 1448
33  3dd7c9a  1.4 ECO, SIGNOFF FAIL     +0.305  0.000   +0.060 0        0    2186 x 1448
34  4e13f8d  1.4 record, SIGNOFF PASS  +0.305  0.000   +0.060 0        0    2186 x 1448
35  4c4e13b  release, SIGNOFF PASS     +0.305  0.000   +0.060 0        0    2186 x 1448
=== ======== ========================= ======= ======= ====== ======== ==== ================

Run 07's DRC count is the two global density rules that ``signoff/pending``
listed then. Its timing and crossings were renewed on commit 0eaa022, with the
same layout. Run 10 is the first release run, which rebuilt run 07's layout and
failed the release bars on the same two rules alone. Run 11 adds the Activ
fill to the same layout, and its DRC count is the TopMetal2 rule alone, which
is listed against the sign-off command. Run 12 is the release run of the same
commit, which failed the release bars on that rule alone. Run 14 leaves the
kit's density rules, which are global rules of the chip, to the chip, and
signs the block off with the kit's extra DRC rules run. Run 15 is the release
run that passes. Runs 08 and 09 are analyses of run 07's layout (floorplan
views, and power by operating phase), run 13 measures the fill's effect on
timing, and doc/retiming.rst analyses the MAC pipelines. Runs 10 to 15
rebuild that layout byte for byte, so the analyses hold for them too. Run 16
renews only the 1.0 testbench's function checks, on the same design. Run 17
is the first layout of release 1.1, by ECO on the 1.0 layout, signed off
without the bench items, and run 19 gives its power by phase. Run 18 is the
record run of both releases from an empty build folder, and its row gives
release 1.1's figures (1.0's equal run 14's). Run 20 is the release run of
both, which rebuilt run 18's layouts byte for byte but for the GDS header.
Run 21 proves run 18's 1.1 netlist equal to the patched RTL. Run 22 is the
release run of the final commit, with the same result as run 20. Run 23 is
the first layout of release 1.2, by ECO on the 1.1 layout, run 24 its power
by phase, and run 25 the record run of all three releases, whose row gives
release 1.2's figures. Run 26 is the release run of all three, which rebuilt
run 25's layouts byte for byte but for the GDS header. Run 27 is the first
layout of release 1.3, by ECO on the 1.2 layout, with its repair against the
metal fill; its slacks are the sign-off's on the final layout of that run.
Run 28 is the record run of all four releases, whose rows give release
1.3's figures. Run 29 is the release run of all four, which rebuilt run
28's layouts byte for byte but for the GDS header, and run 30 the record
run again on the final commit, with the same layouts and figures. Run 31
is the first layout of release 1.3.1, by metal-only ECO on the 1.3 layout,
signed off in the working build; every item passed but the bench on the
netlists, where the new test stopped on its own aiming, which commit
8f5f0d0 mends. Run 32 is the record run of the five releases from an empty build folder on 8f5f0d0, which rebuilt runs 30 and 31's layouts byte for byte; 3 sign-offs, 1.3.1's among them, passed, and ``rouen_che_mbist`` and ``rouen_che`` were stopped unfinished when the work was landed. Run 33 is the first layout of release 1.4, by ECO on the 1.3.1 layout, signed off in the working build with ``--record``; every item passed but the frozen item, on the three REVISION cells that MINOR 4 removes, and two bad inputs of the own checks, which later commits mend. Run 34 is the record run of release 1.4 from a clean clone into an empty build folder, whose layout equals run 33's byte for byte, and run 35 the release run of the same layout with run 34's figures committed.

Hold before the clock tree is not meaningful; it is listed for completeness.
Overflow and DRC need global and detailed routing, which runs 01 and 02 did
not reach. Runs 03, 05 and 06 give the sign-off's slacks, worst over both modes
and corners, with extracted parasitics, and DRC counts the router's and the
kit deck's markers. Run 04 gives the flow's own routed figures of the attempt
that was taken (d), and DRC counts the router's markers alone.
