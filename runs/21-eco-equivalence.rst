Run 21: equivalence proof of the 1.1 netlist
============================================

The sign-off's RTL item compares the 1.1 netlist with the patched RTL, but
settles 556 of its 29,466 compare points by 20,000 random cycles (run 18).
``make eco-equivalence`` proves the routed ECO netlist equal to the patched
RTL with the job of the 1.0 proof, scan outputs taken off both sides and
``scan_en`` held at 0. It ran on run 18's build folder, whose layout is
release 1.1's, with the target of commit 1254974. The proof took 48 seconds
and ended equivalent, with exit code 0.

With one AND gate of ``u_ir_collar0`` changed into an OR in a copy of the
netlist, the same job found one compare point that differs and ended with
exit code 2, which fails the target. The prover's own lines for both runs
are in tools/README.rst (Equivalence).

CI now runs the proof after the ECO's layout, and it passed in the CI runs
of commit c5c10c6. As in 1.0, the job turns the control rule off, so
glitches on clocks and resets and the clock crossings are not checked there.
The crossings are the sign-off's.
