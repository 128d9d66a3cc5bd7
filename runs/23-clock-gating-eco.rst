Run 23: memory-test clock gates by ECO on the 1.1 layout
=========================================================

Release 1.2 puts one clock gate at the head of each of the seven
memory-test units' clocks (specification, Clock gating of the memory test,
and Layout of the clock gates). This run decided the ECO's scripts in
``eco/mbist_gating/`` on the routed 1.1 layout that the 1.0 flow and the 1.1
ECO rebuilt from commit 89478c2, and ended with a sign-off of the 1.2 layout
on commit ba3b4c2 (with the 1.2 configuration, then uncommitted) into
``build/signoff/gating_trial``.

Cones and gates
---------------

The 1.2 RTL synthesizes to the same 9,260 registers as 1.1. ``gates.py``
finds the seven new gates in it and copies the controller's enable cone,
five cells that form ``busy || (acc_en && acc_write)`` from the 1.1 busy
register and the crossing's core-side registers. The six collar gates take
the busy register's output directly::

    gates: 9260 registers, the same as in 1.1
    gates: u_mbist.u_test_gate.u_cell: enable new gating.u_mbist._0197_
    gates: u_sample_mem.u_smp_collar0.u_test_gate.u_cell: enable register u_mbist.busy Q
    gates: 5 enable cells to copy: sg13g2_and3_2, sg13g2_inv_1, sg13g2_inv_1, sg13g2_nand2_1, sg13g2_nand2_1

Latency
-------

With each gate at its unit's 1.1 tap the units came 0.14 to 0.25 ns late
on global routes. The gate's own delay is about 0.19 ns at the slow corner
here, since it drives only the 5 to 25 um of wire to the unit's first
buffer. Three attempts followed.

#. Taps and delay stages, as the plan gives them. Earlier 1.0 nets of the
   unit's own branch were tried in rounds, first at their drivers. That
   placed the gate far from its unit, where it drove hundreds of
   micrometres of wire and came 0.4 to 1.2 ns late. Tapping each net at its
   pin nearest the unit's first buffer, with the gate beside that pin,
   brought four units inside 0 to 30 ps on global routes. The controller
   (+0.042 ns) and the impulse-response collars (+0.064 and +0.071 ns) had
   no nearer earlier net and no delay stage to drop.
#. The root buffer. Each unit's 1.1 root buffer sits at its registers' mean
   and drives 300 to 800 um of wire to the first buffer of its tree. Letting
   the gate drive that buffer directly, with a 1.0 net tapped beside it,
   came 0.2 to 0.4 ns later, since the 1.0 nets there arrive later. A root
   buffer of twice the drive in place of the 1.1 one gained nothing
   (+0.067 against +0.067 ns for ``u_ir_collar0``, and worse for the
   others), and both were dropped from the scripts.
#. Settings judged on extracted parasitics. After detailed routing the
   units came 0 to 40 ps later than their global-route figures said. Three
   passes that took that difference into each unit's target, searched
   again, moved gates along their wires and routed again left the
   controller at +0.157 ns, because the controller and a sample collar
   then shared one tap net, and the passes were dropped as well.

The scripts keep the first attempt, with an early unit moved away from its
buffer until the longer wire makes up the difference. It removes four 1.1
delay buffers, three of ``u_comb_collar`` and one of ``u_corr_collar``.
On the extracted parasitics of sign-off (``make gating-latency``)::

    unit                          regs  1.1 slow  1.2 slow   change  1.1 fast  1.2 fast   change
    u_ir_collar0                   167     1.883     1.947   +0.065     0.680     0.704   +0.024
    u_ir_collar1                   167     1.881     1.959   +0.078     0.680     0.709   +0.029
    u_jd_port.u_comb_collar        167     1.980     2.015   +0.035     0.716     0.718   +0.003
    u_jd_port.u_corr_collar        127     2.034     2.094   +0.060     0.736     0.757   +0.021
    u_mbist                         51     1.979     2.030   +0.051     0.713     0.736   +0.023
    u_sample_mem.u_smp_collar0     167     1.956     1.978   +0.021     0.696     0.709   +0.013
    u_sample_mem.u_smp_collar1     167     1.933     1.948   +0.014     0.699     0.709   +0.010
    OPEN latency window: u_ir_collar0 +0.065 ns slow, more than 30 ps late, listed as gating_latency_window

No unit is early at either corner, which is what the hold repair of 1.1
rests on. Five units are 35 to 78 ps late at the slow corner, and the
window of 0 to 30 ps is missed. It stands in ``signoff/pending`` under
``gating_latency_window``. The check fails on an early unit
(``make test-gating-latency-check``)::

    FAIL latency early: u_mbist -0.050 ns slow, +0.000 ns fast

Sign-off of the layout
----------------------

The repair found nothing to mend: setup +0.224 ns and hold +0.053 ns on
the ECO's own extraction, no pin over a limit, no router violation and no
antenna. The sign-off run passed every item but two::

    PASS  frozen       6 of 6 items passed, 259 s
            note: placement: frozen.except allows 4 changes
    PASS  slack        39 of 39 items passed, 1096 s
    PASS  drc          3 of 3 items passed, 2981 s
    PASS  mutants      2 of 2 items passed, 3065 s
    FAIL  faults       3 of 4 items passed, 76 s
            fail eco_short_period: the command exited with 2 and did not print 'FAIL stall_fanout slack'
    ERROR record       0 of 1 items passed, 0 s

The frozen item counts 18 cells added, 4 removed and none moved or
resized, and 77 nets rerouted. Setup is +0.154 ns (1.1: +0.159), on
``u_mbist.background[0]`` to ``u_comb_collar``'s pin data register, both
ends of which are now later, and hold is +0.061 ns at the fast corner
(1.1: +0.055). IR drop is 0.090% and power 97.31 mW on the memory test.

The short-period fault patches the SDC, which is an input of every layout
stage. The sign-off's copy of the project leaves out files over 1 MB, so
make rebuilt the 1.1 layout from its missing synthesis netlist and the
check never ran. The fault now times copies of the routed 1.2 DEF and SPEF
that no stage's rule names, and passes (``build/signoff/gating_faults``).
The record item needs the run with ``--record`` (run 25).
