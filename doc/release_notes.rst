Rouen-CHE release 1.0 notes
===========================

Release 1.0 of `rouen_che` is the layout that commit d0f7134 builds: run
07's placement and routing, with the block's fill, Activ fill tiles included.
It was rebuilt from a clean checkout into an empty build folder and judged by
``make signoff SIGNOFF_FLAGS=--release`` (run 12, runs/12-release-1.0.rst).
Commits after d0f7134 change documents and run records only. A first release
run on commit 23f5948 (run 10) failed on the global Activ and TopMetal2
density rules. The Activ fill closes the first of them, and the layout is
otherwise unchanged.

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
``rouen_che.gds``               no           5f148d1a45ebe2ae2e32819cac9799d01ea07f7255d92bb53948e61a0131c86d
=============================== ============ =================================================================

The GDS checksum is that of the release run's file. A rebuild does not
reproduce the GDS byte for byte, because the GDS writer stamps the time of
writing into the file's header. Its contents do repeat: the release run's GDS
and run 11's compare equal cell by cell and shape by shape, and their DEF,
netlist and SPEF files are equal byte for byte. The other views equal those
of run 10, because the layout did not change.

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
drop, LVS, and DRC with the Activ, GatPoly and metal density rules. The own
checks (scan shift through every chain, reset, skew, ``stall_fanout``, chip
layers) pass, and each refuses its planted fault.

What is open
------------

======================= =======================================================
Item                    Reason
======================= =======================================================
TopMetal2 density       The kit's global minimum of 25% applies to the chip's
(``TM2.c``)             layer. The block leaves TopMetal2 free, as the
                        requirements give it to the chip, and the chip's grid
                        and fill meet the rule. The sign-off command holds the
                        block to it regardless, which is listed against the
                        command.
memory test             The SRAMs have no test access from the ports, so only
                        a functional test is possible (specification, Memory
                        test).
equivalence             556 of 26,427 compare points of the sign-off's RTL
                        item rest on random simulation rather than proof.
mutants                 Four mutants survive, for the reasons in the README.
======================= =======================================================

Because the release bars allow no open item, the release run's verdict is
not SIGNOFF PASS, and the block is not signed off. The release run ended in
SIGNOFF FAIL on the TopMetal2 density rule alone, with every other check
passed and every figure within the record bar.
