Run 19: power by phase of release 1.1
=====================================

``make eco-power-phases`` splits release 1.1's activity into the same
windows as run 09 did for 1.0, and adds the memory test's window, from
START to BUSY falling. It runs the workload and the memory test as two
bench runs on the 1.1 netlist, because activity counting slows a run from
its start and either test ahead of the other would add its length to every
window run. The 1.0 windows then fall on the same core edges as in 1.0, and
the memory-test window is the 35,846 cycles of ``u_mbist``'s busy register.
The layout, built here on commit d6dea67, is that of runs 18 and 20, which
rebuilt it byte for byte, with its extracted parasitics. A
run that never reaches the memory test is refused before any window run::

    FAIL power windows: build/eco/mbist/power/bad/mbist/phases.log never reaches required window mbist

=================================== ======== ========== ========== ========== ==========
Window                              Cycles   1.1 typ.   1.1 slow   1.0 typ.   1.0 slow
=================================== ======== ========== ========== ========== ==========
reset and register set-up           1,321    12.21 mW   9.92 mW    4.93 mW    4.05 mW
DRX capture, engine gate off        269,577  12.81 mW   10.51 mW   5.53 mW    4.62 mW
DRX capture, engine gate forced on  269,577  43.44 mW   34.99 mW   32.67 mW   26.27 mW
wake-up                             16       41.72 mW   33.65 mW   31.02 mW   25.00 mW
warm-up correlation                 8,252    68.68 mW   55.83 mW   57.58 mW   46.85 mW
warm-up tracking                    1,037    54.96 mW   44.42 mW   43.94 mW   35.50 mW
warm-up matrix preparation          12,671   67.86 mW   55.70 mW   56.41 mW   46.40 mW
warm-up wait for live entry         40,327   45.70 mW   36.78 mW   34.82 mW   27.98 mW
live operation                      168,207  49.05 mW   39.67 mW   38.06 mW   30.78 mW
memory test                         35,846   96.66 mW   78.10 mW   --         --
workload, length-weighted           501,408  30.01 mW   24.36 mW   21.02 mW   17.09 mW
=================================== ======== ========== ========== ========== ==========

The memory test draws 15.56 mW in the clock network, 30.24 mW in the
registers, 5.42 mW in combinational logic and 45.45 mW in the SRAMs at the
typical corner, which the sign-off's power item (97.3 mW on the same
window) agrees with. It is the block's busiest window, so the ECO's sign-off
judges power and IR drop on it.

Release 1.1 draws 7 to 11 mW more than 1.0 in every window, the memory test
idle. A pass of OpenROAD's power report over the 6,134 new cells alone, at
the typical corner, gives 7.21 mW in DRX capture: 3.51 mW in the new clock
trees, 1.73 mW in the sample banks' collars, 1.53 mW in the JD port's
collars, 0.27 mW in the controller and 0.17 mW in the rest. In live
operation it gives 10.66 mW, 0.89 mW of it in each impulse-response collar.
What is left for the 1.0 cells is within a few tenths of a milliwatt of
1.0's own figures. The cause is that the controller and the collars of the
sample banks and the JD port sit on the free core branch, and the
impulse-response collars on the engine branch, and their 1,013 registers are
clocked whether a test runs or not. The engine gate still saves 30.63 mW in
DRX capture, but that is 70.5% of the figure with the gate forced on,
against 83% in 1.0.

This is left open. Gating the memory-test units' clocks with the test's
busy flag, behind ``che_clock_gate`` like the 1.0 gates, would remove most
of the increase. It changes the RTL patch and the ECO's clock step, which
then has to place each new gate on the 1.0 tree at the latency of the 1.0
leaves' parents, and it was not done in this run.

The memory-test window starts right after reset, so 17,220 nets, mostly
engine registers without a reset, stay unknown through it, as they do in
the sign-off's power run.
