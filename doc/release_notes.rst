Rouen-CHE release 1.0 notes
===========================

Release 1.0 of `rouen_che` is the layout that commit 37c82c6 builds: run
07's placement and routing, with the block's fill, Activ fill tiles included.
It was rebuilt from a clean checkout into an empty build folder and judged by
``make signoff SIGNOFF_FLAGS=--release``, which gave SIGNOFF PASS (run 15,
runs/15-release-1.0.rst). The record run of the same layout, with the kit's
extra DRC rules, also gave SIGNOFF PASS (run 14). Commits after 37c82c6
change documents and run records only.

Two earlier release runs failed. Run 10 (commit 23f5948) failed on the kit's
global Activ and TopMetal2 density rules, and run 12 (commit d0f7134), after
the Activ fill, on the TopMetal2 rule alone. The kit's density rules are
global rules of the chip, which owns TopMetal2, so the block's sign-off now
leaves them to the chip. The integration notes give the block's densities as
the kit's density deck measured them (run 11).

Views
-----

The views below are what ``make signoff`` and ``make handoff`` write into
``build/flow/handoff/`` and ``build/flow/final/``. The abstract, the timing
views and the constraints are also committed in ``handoff/``, and every
sign-off run compares them with the ones it has just built (``[[rebuilt]]``).
The project commits no netlist, GDS or SPEF, so those are given by checksum.

=============================== ============ =================================================================
View                            Committed    SHA-256
=============================== ============ =================================================================
``rouen_che.lef``               yes          b7c29e14c15596fbd4193ffef1a795d4ee3bd67eace6f33234e9221338ad3039
``rouen_che_slow.lib``          yes          76050f192bdb273a5d2c88f3cade66cf8b514bd34cb8232234f8eb211b221014
``rouen_che_fast.lib``          yes          f433d6249999dbaa5188eec3eb06bb7be7cb6ce313311c01f10d3e9e750a5a3a
``rouen_che_func.sdc``          yes          0aaf80553b55f3349d0640985ec69161acad3e57ea86cf5f078894b890821f48
``rouen_che_shift.sdc``         yes          9366b80e14ddbfd90d18304c4fa901780a1258d649e18fdc8e96ed4502cbb7c2
``rouen_che.v``                 no           a9b748c9ce5892c58875ebf56b7d90e599ce1e34bd53ed63163f33966d34552f
``rouen_che.gds``               no           be3cc6c46f3169217e45813f089596765df7f929b7a219a5d69d4bf5693aa13c
=============================== ============ =================================================================

The GDS checksum is that of the release run's file. A rebuild does not
reproduce the GDS byte for byte, because the GDS writer stamps the time of
writing into the file's header. Its contents do repeat: the release run's GDS
and run 14's compare equal cell by cell and shape by shape, and their DEF,
netlist and SPEF files are equal byte for byte. The other views equal those
of runs 10 and 12, because the layout did not change.

Rebuilding the views
--------------------

From a clean checkout, with the tools that tools/README.rst lists::

    make signoff            # layout, fill, hand-off views, sign-off, own checks
    make handoff            # also the GDS, netlist and SPEF copies in build/flow/handoff/

Set ``PDK_ROOT``, ``FLOW_HOME`` and ``SIGNOFF_HOME`` where the kit, the flow
platform and the sign-off command are not in their default folders.

What is closed
--------------

Timing in both modes at the slow, typical and fast corners with extracted
parasitics, the port budgets, the tester budget in shift, clocks, skew,
electrical limits, crossings, equivalence, the testbench on RTL and netlists,
coverage and mutants, placement, routing, antennas, the power grid and IR
drop, LVS, and DRC with the kit's main and extra rules. The own checks (scan
shift through every chain, reset, skew, ``stall_fanout``, chip layers) pass,
and each refuses its planted fault. The fill's effect on timing was measured
with the fill in the extraction (run 13): setup slack falls by 0.071 ns at
most and stays positive.

What is open
------------

======================= =======================================================
Item                    Reason
======================= =======================================================
memory test             The SRAMs have no test access from the ports, so only
                        a functional test is possible (specification, Memory
                        test).
equivalence             556 of 26,427 compare points of the sign-off's RTL
                        item rest on random simulation rather than proof.
mutants                 Four mutants survive, for the reasons in the README.
density                 The kit's global density rules, TopMetal2 among them,
                        are the chip's to run over the block's fill.
======================= =======================================================

The mutant and equivalence items pass the sign-off's bars, and the memory
test and the density rules lie outside them, so the release run's verdict is
SIGNOFF PASS. They stay listed as open because each leaves a fault class or a
check to someone else.

Release 1.1
===========

Release 1.1 adds the memory built-in self-test of the specification (Memory
built-in self-test): March C- over seven data backgrounds (six for the
512x32 memory) on all six SRAMs at once, at the core clock, started and read
through the register port. It is laid out by ECO on the routed layout of
release 1.0, which the 1.0 flow rebuilds unchanged: ports, pins, pin order,
outline and the place of every 1.0 cell stay as they are, and the 1.1
abstract is byte for byte the 1.0 one, so the chip's floorplan and its copy
of the 1.0 abstract still fit. Its sign-off configuration is
``signoff/rouen_che_mbist.toml``.

Release 1.1 is the layout of commit c5c10c6, whose design files are those of
commit 2920b75. Run 18 (runs/18-signoff-1.1.rst) signed off both releases
from an empty build folder with the kit's extra DRC rules. Runs 20 and 22
(runs/20-release-1.1.rst, runs/22-release-1.1-final.rst), on commits 8846067
and c5c10c6, each from a clean checkout into an empty build folder, gave
SIGNOFF PASS for ``rouen_che`` and ``rouen_che_mbist`` with the release
bars. The views below are what ``make signoff`` and ``make eco-handoff``
write into ``build/eco/mbist/handoff/`` and ``build/eco/mbist/flow/final/``.
The abstract, the timing views and the constraints are committed in
``handoff/mbist/`` and compared by every sign-off run of the ECO
(``[[rebuilt]]``).

=============================== ============ =================================================================
View                            Committed    SHA-256
=============================== ============ =================================================================
``rouen_che.lef``               yes          b7c29e14c15596fbd4193ffef1a795d4ee3bd67eace6f33234e9221338ad3039
``rouen_che_slow.lib``          yes          bb0a772ad1c88fdb589ab970667460e9b74a0f13400459c1d70d0a3b9d5bd0b2
``rouen_che_fast.lib``          yes          e8e76d4d4788f1727d42c953db4f38d19a08f6be06edbd009e3ff2c472817c72
``rouen_che_func.sdc``          yes          6747e2d78fb69167460d8d9c0757bcbc2213d6789624b09ef9275eb5f7738dde
``rouen_che_shift.sdc``         yes          5e57248b3293a84d8a69d16a580b3d23e42b876271a079616324ef57a2480a29
``rouen_che.v``                 no           8ded4dda6982b8784558b8d8134060d0113e470658a20351bed474c7a19093ec
``rouen_che_slow.spef``         no           48a3626e0d4f71e57864fcda015f51a238d5404e785eede2ea25b5b97781ed02
``rouen_che_fast.spef``         no           eb12ab10751e127a3e953657ca9e17336a248f8cd6e7ec500c788aaf770bef3a
``rouen_che.gds``               no           95a6448f60ac61af12bd7081776327031e4e70ff534bc565d7a44274ea15f904
=============================== ============ =================================================================

The GDS checksum is that of run 22's file. As for 1.0, a rebuild stamps a
new time into the GDS header, and the GDS files of runs 18, 20 and 22 are
equal cell by cell and shape by shape. Their netlist and SPEF files are
equal byte for byte. Each timing view is written in a session of its own, with only
its corner loaded, so the fast view carries the fast corner's delays.

What changed from 1.0
---------------------

================================ ==============================================
Item                             Change
================================ ==============================================
registers                        MBIST_CTRL (0x0040), MBIST_STATUS (0x0041),
                                 MBIST_FAIL0 to MBIST_FAIL5 (0x0048 to
                                 0x004D), FLAGS.MBIST_REFUSED (bit 3)
behaviour in IDLE                a test may run; a DRX request while it runs
                                 is refused with FLAGS.MBIST_REFUSED
SRAM test ports                  driven by a collar at each SRAM instead of
                                 tie cells; ``A_BIST_CLK`` on ``A_CLK``'s net
cells                            6,134 added, 436 tie cells removed, 352 tie
                                 cells flipped in place; 52,738 placed
utilization                      58.5% routed (54.7% in 1.0)
scan chains                      1,156 to 1,158 flops (1,030 to 1,031)
timing                           setup +0.159 ns, hold +0.055 ns at sign-off
power during the memory test     97.3 mW at the typical corner, 45.4 mW of it
                                 in the SRAMs; the ECO's sign-off judges power
                                 and IR drop on the test
hand-off views                   new timing views and constraints in
                                 ``handoff/mbist/``; the LEF is unchanged
================================ ==============================================

Rebuilding the views
--------------------

``make signoff`` builds and signs off both releases. ``make eco-handoff``
copies release 1.1's GDS, netlist and SPEF into
``build/eco/mbist/handoff/`` beside the views that the sign-off compares with
``handoff/mbist/``.

Release 1.2
===========

Release 1.2 stops the memory test's clocks outside a test (specification,
Clock gating of the memory test). Each of the seven memory-test units has a
clock gate, ``u_test_gate``, at the head of its own clock, enabled by the
controller's busy flag (for the controller, busy or a register-port write),
with ``scan_en`` as test enable. It is laid out by functional ECO on the
routed layout of release 1.1, which the 1.0 flow and the 1.1 ECO rebuild
unchanged: ports, pins, pin order, outline and the place of every 1.1 cell
stay as they are, and the 1.2 abstract is byte for byte the 1.0 and 1.1
one. Its sign-off configuration is ``signoff/rouen_che_mbist_gating.toml``.

Release 1.2 is the layout of commit 46f3a8b, whose design files are
those of commit 56c8967. Run 25 (runs/25-signoff-1.2.rst) signed off all
three releases from an empty build folder with ``--record``. Run 26
(runs/26-release-1.2.rst), on commit 46f3a8b from a clean clone into an
empty build folder, gave SIGNOFF PASS for ``rouen_che``,
``rouen_che_mbist`` and ``rouen_che_mbist_gating`` with the release bars.
The views below are what ``make signoff`` and ``make gating-handoff`` write
into ``build/eco/mbist_gating/handoff/``. The abstract, the timing views and
the constraints are committed in ``handoff/mbist_gating/`` and compared by
every sign-off run of the ECO (``[[rebuilt]]``).

=============================== ============ =================================================================
View                            Committed    SHA-256
=============================== ============ =================================================================
``rouen_che.lef``               yes          b7c29e14c15596fbd4193ffef1a795d4ee3bd67eace6f33234e9221338ad3039
``rouen_che_slow.lib``          yes          ed01f76773f31509f061c97bf99e244f1a05be1e2273e3711bc0a06e150ab450
``rouen_che_fast.lib``          yes          084d3f5bdb7795c21ac5807a680bfbe0f72807317404fc2a21e3a3ee21259eb6
``rouen_che_func.sdc``          yes          83425854463fc2478fa056f43d83d18d7dfa6bacce895a41eecef2260d13ddf2
``rouen_che_shift.sdc``         yes          bac6a2e3eefda3e0ec89f26956ee97121b1423bd0659296f840a45e4e8e55916
``rouen_che.v``                 no           322780f7cd2ec363d7843dfebf768d17d30f80a554254856716c6774a2cb93c8
``rouen_che_slow.spef``         no           527a08a38d20ff9bc2fcdb686879314a75ce7127a7fc5c1f1d6a2b7d1b97d64f
``rouen_che_fast.spef``         no           3cd1363de63f909399d5815f24ca0020fb7492d8fe6f08f35c9b4d11ab0ab3fe
``rouen_che.gds``               no           ee3ac482ab146d8c990d4307db472484ae3cd3c5f4ce4b858e3a7be75cf7523c
=============================== ============ =================================================================

The GDS checksum is that of run 26's file. As for 1.0 and 1.1, a rebuild
stamps a new time into the GDS header: run 26's GDS and run 25's are equal
cell by cell and shape by shape (231 cells), and their DEF, netlist and SPEF
files are equal byte for byte, for all three releases. Each timing view is
written in a session of its own, with only its corner loaded, so the fast
view carries the fast corner's delays. The netlist, SPEF and GDS checksums
are those of ``build/eco/mbist_gating/flow/final/``, which ``make
gating-handoff`` copies unchanged.

What changed from 1.1
---------------------

================================ ==============================================
Item                             Change
================================ ==============================================
ports, pins, registers           none; the abstract is unchanged
clock gates                      one ``sg13g2_slgcp_1`` at each of the seven
                                 memory-test units' taps, ahead of the 1.1
                                 delay buffers
cells                            18 added (7 clock gates, 5 cells of the
                                 controller's enable, 6 enable buffers), 4
                                 delay buffers removed (3 of
                                 ``u_comb_collar``, 1 of ``u_corr_collar``),
                                 none moved or resized
utilization                      58.5% routed, as in 1.1
timing                           setup +0.154 ns slow, hold +0.061 ns fast
                                 at sign-off (1.1: +0.159 ns, +0.055 ns)
core skew                        0.381 ns slow, 0.153 ns fast (1.1: 0.366,
                                 0.143)
memory-test units' latency       0.014 to 0.078 ns later than 1.1 at the slow
                                 corner and 0.003 to 0.029 ns at the fast
                                 corner, none earlier; five units are over the
                                 window of 30 ps (open, below)
power, typical corner            DRX capture 5.62 mW (1.1: 12.81, 1.0: 5.53),
                                 live operation 38.46 mW (1.1: 49.05, 1.0:
                                 38.06), memory test 96.69 mW (1.1: 96.66)
hand-off views                   new timing views and constraints in
                                 ``handoff/mbist_gating/``: the clock's
                                 insertion delay and clock-to-output grow by
                                 up to 0.046 ns slow; the LEF is unchanged
================================ ==============================================

Every 1.1 test passes unchanged on the 1.2 RTL and on its netlists. The 1.2
testbench adds the register check of design review MG-1 on the 1.2 RTL and
on the 1.1 RTL with the same enables, two tests in a row without a reset,
last-read faults in a sample bank and in the JD port's memories, and the
clock toggle check on the power-by-phase run (runs 23 to 25).

What is open
------------

======================= =======================================================
Item                    Reason
======================= =======================================================
latency window          Five memory-test units end 35 to 78 ps later than in
                        1.1 at the slow corner, against a window of 0 to
                        30 ps (``gating_latency_window`` in
                        ``signoff/pending``). The gate adds about 0.2 ns and
                        no remaining delay buffer or earlier net near these
                        units takes it back (run 23). None is early, so the
                        1.1 hold repair stands, and sign-off timing passes.
register check          The MG-1 check that no register changes while its
                        gate is closed watches signals inside the design, which
                        the sign-off's bench does not allow. It runs in
                        ``make gating-bench`` and in CI, not in the sign-off's
                        mutants or coverage.
equivalence             A collar gate wired to the controller's enable instead
                        of busy keeps the function, so equivalence cannot see
                        it. Only the clock toggle check on the power run does.
======================= =======================================================

Rebuilding the views
--------------------

``make signoff`` builds and signs off all three releases. ``make
gating-handoff`` copies release 1.2's GDS, netlist and SPEF into
``build/eco/mbist_gating/handoff/`` beside the views that the sign-off
compares with ``handoff/mbist_gating/``.

Release 1.3
===========

Release 1.3 adds spare cells and a REVISION register (specification, Spare
cells and Metal-programmable revision). Eighty-eight clusters of 17 spare
cells, their inputs on four tie-lows and their outputs open, lie on a grid
of 198.8 by 181.0 um over the core, and REVISION at 0x000A reads
0x00001300, with a METAL field from four tie pairs that a metal-only change
can swap. It is laid out by functional ECO on the routed layout of release
1.2, which the 1.0 flow and the 1.1 and 1.2 ECOs rebuild unchanged: ports,
pins, pin order, outline and the place of every 1.2 cell stay as they are,
and the 1.3 abstract is byte for byte the 1.2 one. Its sign-off
configuration is ``signoff/rouen_che_spares.toml``.

Release 1.3 is the layout of commit b608289. Run 28
(runs/28-signoff-1.3.rst) built all four releases from a clone of commit
e68c54a into an empty build folder and signed them off with ``--record`` on
commit ee1db32, which changes only the spare check and documents. Run 29
(runs/29-release-1.3.rst), on commit b608289 from a clean clone into an
empty build folder, gave SIGNOFF PASS for ``rouen_che``,
``rouen_che_mbist``, ``rouen_che_mbist_gating`` and ``rouen_che_spares``
with the release bars. Run 30 (runs/30-record-1.3-final.rst) repeated the
record run on commit 277a4cd, whose design and layout files are those of
b608289, with the same layouts and figures. The views below are what
``make signoff`` and ``make spares-handoff`` write into
``build/eco/spares/handoff/``. The abstract, the timing views and the
constraints are committed in ``handoff/spares/`` and compared by every
sign-off run of the ECO (``[[rebuilt]]``).

=============================== ============ =================================================================
View                            Committed    SHA-256
=============================== ============ =================================================================
``rouen_che.lef``               yes          b7c29e14c15596fbd4193ffef1a795d4ee3bd67eace6f33234e9221338ad3039
``rouen_che_slow.lib``          yes          b4478207fc2335eab8f37642b93aa2a24c746dcb50f39634cf6092005e86d242
``rouen_che_fast.lib``          yes          09e3ba05aee4dd16fc320af48b51425aa97698c1aee195e8642316fd513823cf
``rouen_che_func.sdc``          yes          83425854463fc2478fa056f43d83d18d7dfa6bacce895a41eecef2260d13ddf2
``rouen_che_shift.sdc``         yes          bac6a2e3eefda3e0ec89f26956ee97121b1423bd0659296f840a45e4e8e55916
``rouen_che.v``                 no           80775c93500c5405279e0a0fe4bb45565f050cc830a9caecd6254c40c020b95a
``rouen_che_slow.spef``         no           e52444867c6a990fc553be7820fec73e8ad5cf31e7a63890f41893151ba35cd2
``rouen_che_fast.spef``         no           a4a0804184f57f3a6fe53fda65c98993be5e2bfd4b9bdf324aa7c64175db0db1
``rouen_che.gds``               no           1f1adb3a1128f161aa8f9d63c582d7f0f5614df3232a9e995c7ed378d7ceb401
=============================== ============ =================================================================

The checksums are those of run 29's files. As for the earlier releases, a
rebuild stamps a new time into the GDS header: run 29's GDS and run 28's
are equal cell by cell and shape by shape (232 cells), and their DEF,
netlist and SPEF files are equal byte for byte, for all four releases. Run
28's netlist and DEF equal those of run 27, which made the layout in the
working build folder. Each timing view is written in a session of its own,
with only its corner loaded. The netlist, SPEF and GDS checksums are those
of ``build/eco/spares/flow/final/``, which ``make spares-handoff`` copies
unchanged.

What changed from 1.2
---------------------

================================ ==============================================
Item                             Change
================================ ==============================================
ports, pins                      none; the abstract is unchanged
registers                        REVISION at 0x000A, read-only, 0x00001300
revision unit                    33 cells: 18 of the unit and its access
                                 decode, 4 tie pairs, 7 OR gates in front of
                                 the read-data register
spare cells                      1,496 in 88 clusters (2.84% of 1.2's placed
                                 cells), fixed, every standard cell within
                                 229.7 um of a cluster
repair against the metal fill    310 buffers and inverters on the memory
                                 test's compare paths, no 1.2 cell resized
cells                            1,839 added (1,747 as the sign-off
                                 counts them, without the 92 unconnected
                                 tie-highs), none moved, removed or resized
utilization                      59.2% routed (1.2: 58.5%)
timing                           setup +0.306 ns slow, hold +0.061 ns fast
                                 at sign-off (1.2: +0.154 ns, +0.061 ns);
                                 +0.075 ns setup with the metal fill by the
                                 flow's extraction (1.2: -0.942 ns)
power, typical corner            memory test 96.97 mW (1.2: 96.69), DRX
                                 capture 5.63 mW (1.2: 5.62)
hand-off views                   new timing views in ``handoff/spares/``; the
                                 LEF and both constraint files are unchanged
================================ ==============================================

Every 1.2 test passes unchanged on the 1.3 RTL and on its netlists. The 1.3
testbench adds REVISION after each reset, writes to it ignored and no other
register changed, against the model's word for the METAL value that the
make target passes in, and the gate-level bench on a copy of the routed
netlist with METAL bit 0 on its tie-high (run 27).

What is open
------------

======================= =======================================================
Item                    Reason
======================= =======================================================
latency window          The memory-test units' latency of 1.2 is kept, five
                        of them over the window (``gating_latency_window``).
spare flops             Where the rows are nearly full, a cluster's flop lies
                        up to 277 um from its gates (run 27).
metal-only trial        The trial swap ran the frozen item and the router's
                        check in a window, not the whole sign-off (run 27).
======================= =======================================================

Rebuilding the views
--------------------

``make signoff`` builds and signs off all four releases. ``make
spares-handoff`` copies release 1.3's GDS, netlist and SPEF into
``build/eco/spares/handoff/`` beside the views that the sign-off compares
with ``handoff/spares/``.

Release 1.3.1
=============

Release 1.3.1 adds STATUS.TC_NEW, a flag that a tracking run sets and a
read of TC clears, and sets METAL to 1, so REVISION reads 0x00001301
(doc/interface.rst, Timing correction and Revision register). It is the
first metal-only release: a change of Metal1 to Metal3, Via1 and Via2 on
the routed 1.3 layout that wires twelve spare cells of clusters 44 and 66
and moves METAL bit 0 to its tie-high (specification, TC_NEW by metal-only
ECO). Ports, pins, pin order, outline, every cell and its place, the base
layers and every layer from Via3 up are those of release 1.3, fill
included. Its sign-off configuration is ``signoff/rouen_che_tc_new.toml``.

Only releases 1.3 and 1.3.1 are for tape-out. With the metal fill in the
extraction, the 1.2 layout misses setup by 0.942 ns on the memory test's
compare paths (run 27), and release 1.1 has the same paths and was not
measured so. Releases 1.1 and 1.2 stay as they were signed off; release 1.3
repairs those paths, and 1.3.1 keeps the repair.

Release 1.3.1 is the layout of commit 8f5f0d0, whose layout files are
those of run 31 (runs/31-tc-new-eco.rst), which made the layout in the
working build and signed it off with every item passing but the bench on
the netlists, where the new test stopped on its own aiming; 8f5f0d0 mends
the test and changes no layout file. Run 32 (runs/32-signoff-1.3.1.rst) built all five releases from a clone of
8f5f0d0 into an empty build folder, rebuilt run 31's layout byte for byte,
and signed off ``rouen_che_tc_new``, ``rouen_che_spares`` and
``rouen_che_mbist_gating`` with ``--record``, each with SIGNOFF PASS; the
sign-off of ``rouen_che_mbist`` and ``rouen_che`` was stopped unfinished
when the work was landed. No release run with the release bars was made for
1.3.1, and release 1.4 replaces it. The views below are what ``make signoff`` and ``make
tc-new-handoff`` write into ``build/eco/tc_new/handoff/``. The abstract, the
timing views and the constraints are committed in ``handoff/tc_new/`` and
compared by every sign-off run of the ECO (``[[rebuilt]]``).

=============================== ============ =================================================================
View                            Committed    SHA-256
=============================== ============ =================================================================
``rouen_che.lef``               yes          24e20ea5d1a5771c33a4e8b2172e6374b1caa7b7bbb26a661fd44333897f271e
``rouen_che_slow.lib``          yes          36a5c87d3476c1c175f8c83949af592a03f5da63f45c1800ceb96750975a38c3
``rouen_che_fast.lib``          yes          bd39d272074215a4e4ca8795c1f1cefe10716a5db456e337e75739fbfd1431b9
``rouen_che_func.sdc``          yes          83425854463fc2478fa056f43d83d18d7dfa6bacce895a41eecef2260d13ddf2
``rouen_che_shift.sdc``         yes          bac6a2e3eefda3e0ec89f26956ee97121b1423bd0659296f840a45e4e8e55916
``rouen_che.v``                 no           5709eff364f7ae07011d3154070b10580c1747f2355688fc93203b712f6af7ca
``rouen_che_slow.spef``         no           dc8b3cf142769335c4c301e824f4b43e95af83a7f8b2a95a6dca7d08126f831d
``rouen_che_fast.spef``         no           c9e72314d48bc5e3d2e54579e77b01264563c3730a0f625d202b6506d3621ac1
``rouen_che.gds``               no           a8c75af8725c0ee7fafbf31e787cdb82955be35449441e395c7c7c0f5d59b8d2
=============================== ============ =================================================================

The netlist, SPEF and GDS checksums are those of run 31's
``build/eco/tc_new/flow/final/``, which ``make tc-new-handoff`` copies
unchanged. A rebuild stamps a new time into the GDS header, so a rebuilt
GDS is compared cell by cell and shape by shape. Both constraint files
equal 1.3's byte for byte.

What changed from 1.3
---------------------

================================ ==============================================
Item                             Change
================================ ==============================================
ports, pins                      none; the LEF holds the same pins, shapes and
                                 obstructions, with the pins in another order
registers                        STATUS bit 6 TC_NEW; REVISION 0x00001301
spare cells                      12 used, 8 of cluster 44 and 4 of cluster 66,
                                 the scan flop ``spare_44_flop`` among them;
                                 every other spare still tied
cuts                             the tie connections of 28 spare inputs, the
                                 read register's bit 6 data pin, the scan
                                 data pin of ``u_reg_cdc.core_rdata[19]`` and
                                 METAL bit 0's tie-low
scan                             ``spare_44_flop`` in chain 5 between
                                 ``u_reg_cdc.core_rdata[23]`` and ``[19]``;
                                 chains of 1,156 to 1,158 flops
cells                            none added, removed, moved or resized; the
                                 sign-off counts the METAL tie-high as added
                                 and one tie-low left without a load as
                                 removed, by their connections
masks                            Metal1, Via1, Metal2, Via2, Metal3 and their
                                 fill; 32 nets rerouted
timing                           as 1.3: setup +0.306 ns slow, hold +0.061 ns
                                 fast at sign-off, +0.075 ns setup with the
                                 metal fill by the flow's extraction
timing views                     ``tc_valid`` clock-to-output up to 0.122 ns
                                 longer slow; ``clk_core`` insertion delay up
                                 to 0.014 ns longer slow; every other arc
                                 within 0.014 ns
power, typical corner            memory test 96.98 mW (1.3: 96.97), DRX
                                 capture 5.63 mW (1.3: 5.63)
================================ ==============================================

Every 1.3 test passes unchanged on the 1.3.1 RTL and netlists, the REVISION
check told to expect METAL 1. The 1.3.1 testbench adds TC_NEW after each
reset, run, TC and STATUS access and ``rst_reg_n`` alone, TC reads at every
edge from three before to three after the edge that samples ``tc_valid``,
two runs between reads, a TC read cut short by ``rst_reg_n``, and
``reg_ack`` at exactly the third register edge after acceptance.

What is open
------------

======================= =======================================================
Item                    Reason
======================= =======================================================
cell count goal         The sign-off counts the moved METAL tie as one cell
                        added, and takes no exception for it, so the goal
                        allows one.
latency window          The memory-test units' latency of 1.2 is kept, five
                        of them over the window (``gating_latency_window``).
kept stubs              Nets that reach Metal4 keep every 1.3 wire; only the
                        Via1 landing of a cut pin is removed.
======================= =======================================================

Rebuilding the views
--------------------

At commit a27eddc ``make signoff`` builds and signs off all five releases;
from release 1.4 on it signs off 1.4 alone. ``make tc-new-handoff`` copies release 1.3.1's GDS, netlist and SPEF into
``build/eco/tc_new/handoff/`` beside the views that the sign-off compares
with ``handoff/tc_new/``.

Release 1.4
===========

Release 1.4 keeps the slot tag and the late flag of the window that the
engine processes in registers of their own, so that a set whose strobe has
passed is never presented, and times the register-port crossing in scan
shift with setup and hold. REVISION reads 0x00001400 (doc/interface.rst,
Matrix sets and Revision register). It is a functional ECO on the routed
1.3.1 layout (specification, Release 1.4 by ECO): every 1.3.1 cell keeps its
place and size, and the ports, pins, pin order and outline are those of
1.3.1. Its sign-off configuration is ``signoff/rouen_che_overdue_set.toml``.

Release 1.4 is the layout of commit 4e13f8d, whose design and layout files
are those of commit b468c70. Run 33 (runs/33-release-1.4-eco.rst) made it
in the working build and signed it off with ``--record``: every item passed
but the frozen item, on the three REVISION cells that MINOR 4 removes,
which the configuration now excepts with its reason, and two bad inputs of
the own checks, whose make rules remade the layout over the planted fault
and now have no layout prerequisite. Run 34 (runs/34-record-1.4.rst) built
it from a clean clone into an empty build folder, with a layout equal to
run 33's byte for byte (the GDS but for its header), and signed it off with
``--record``, as that record says. Run 35 (runs/35-release-1.4.rst) judged
the same build with the release bars on commit 4c4e13b and gave SIGNOFF
PASS. The views below are what ``make signoff`` and ``make
overdue-handoff`` write into ``build/eco/overdue_set/handoff/``. The
abstract, the timing views and the constraints are committed in
``handoff/overdue_set/`` and compared by every sign-off run of the ECO
(``[[rebuilt]]``).

=============================== ============ =================================================================
View                            Committed    SHA-256
=============================== ============ =================================================================
``rouen_che.lef``               yes          dc07aa8ed9927394a839e95ee945edbc5b2d4ee4f1aaa42fd76d45d548ac043e
``rouen_che_slow.lib``          yes          353975ffa4114ef1b7dd220b62cd4221b0cb96fb55945a0cfc3dd4692865de2e
``rouen_che_fast.lib``          yes          e4647888f1f399be8c4b688dca272da3fd4406b87a33ea8ff26dfdce2e76d7d3
``rouen_che_func.sdc``          yes          83425854463fc2478fa056f43d83d18d7dfa6bacce895a41eecef2260d13ddf2
``rouen_che_shift.sdc``         yes          7898251d288a5dfd96fe325001e16073c30c68a07353286ed46a2641b25f75db
``rouen_che.v``                 no           552eb2be3d45a1fae38d02c01c9f0974a5fdf4188ed3e9e973c1a6768e945b92
``rouen_che_slow.spef``         no           f238b0e6d6891f2f0b93ec1f57a54c199bf81bf9b51546cd297b53926e2fdfd6
``rouen_che_fast.spef``         no           73eff99f6abfed9cfb703554cf62f40c9d1f36d90abfda3892f33320df63b1b7
``rouen_che.gds``               no           281b901af6adb1656f9c2c21de7e9dcec6d8550e3fdd6b372789f9987f1d1c5f
=============================== ============ =================================================================

The netlist, SPEF and GDS checksums are those of run 34's
``build/eco/overdue_set/flow/final/``. A rebuild stamps a new time into the
GDS header, so a rebuilt GDS is compared cell by cell and shape by shape.
The functional constraints equal 1.3.1's byte for byte. The shift
constraints lose the crossing's hold exceptions and bounds.

What changed from 1.3.1
-----------------------

================================ ==============================================
Item                             Change
================================ ==============================================
ports, pins                      none; the LEF holds the same pins and shapes,
                                 with new antenna figures on the pins whose
                                 nets changed
registers                        REVISION 0x00001400; no register or field
                                 added
sequencer                        ``window_tag[3:0]`` and ``window_late`` take
                                 the processed window's tag and late flag at
                                 the end of its correlation; the skip test and
                                 the set's tag read them
constraints                      the crossing's bounds and hold exceptions in
                                 function alone; the shift constraints time
                                 its paths with setup and hold
clocks                           four delay cells at the ``clk_reg`` root;
                                 mean ``clk_reg`` arrival 1.857 ns slow and
                                 0.796 ns fast (1.3.1: 0.391 and 0.159)
cells                            167 added (140 hold buffers in shift), 3
                                 removed (REVISION's bits 8 and 9), none
                                 moved or resized
scan                             five flops added; chains of 1,158 to 1,160
                                 flops
masks                            all layers
timing, sign-off                 setup +0.305 ns slow, hold +0.060 ns fast in
                                 function; hold +0.095 ns fast in shift, the
                                 crossing included; +0.074 ns setup with the
                                 metal fill by the flow's extraction
timing views                     ``clk_reg`` insertion about 1.5 ns longer
                                 slow and 0.63 ns fast: ``reg_ack`` and
                                 ``reg_rdata`` clock-to-output and the
                                 register-port inputs' arcs move by as much;
                                 ``clk_core``'s insertion within 0.01 ns
power, sign-off                  memory test 97.63 mW at the slow corner
                                 (1.3.1: 97.59)
================================ ==============================================

The 1.4 testbench patch adds ``overdue_sets``: five strobes inside one
window's processing at full rate, once with JD prompt and once with JD
holding the previous set past the tracking run. It checks that the strobe
after the backlog presents nothing and sets SET_OVERRUN, that the backlog's
sets are skipped without SET_LATE, and that the next sets are presented for
their own slots with the model's contents. It fails on the 1.3.1 RTL in both
cases (``make test-overdue-bench``). Every earlier test passes on 1.4, the
REVISION check told to expect METAL 0 with MINOR 4.

What is open
------------

======================= =======================================================
Item                    Reason
======================= =======================================================
latency window          The memory-test units' latency of 1.2 is kept, five
                        of them over the window (``gating_latency_window``).
hold buffers            Hold repair in shift pads paths to 0.05 ns and adds
                        140 buffers where the crossing itself needed none.
======================= =======================================================

Rebuilding the views
--------------------

``make signoff`` builds releases 1.0 to 1.3.1 as the start of the ECO, then
the 1.4 layout, its views and its sign-off with the own checks. ``make
overdue-handoff`` copies release 1.4's GDS, netlist and SPEF into
``build/eco/overdue_set/handoff/`` beside the views that the sign-off
compares with ``handoff/overdue_set/``.
