Run 09: power by operating phase
================================

Rouen-CHE spends most of a DRX cycle in capture, with the engine clock gated
off and only the capture unit, the registers and the sequencer clocked. The
sign-off of run 07 gives one power figure, 20.67 mW at the typical corner,
averaged over the whole workload. This run splits that workload into the
sequencer's phases and gives the power of each, so that you can see what the
block draws while the modem sleeps and what the engine clock gate saves.

The figures come from the netlist, DEF and extracted parasitics of run 07
(commit 410cdf7), the final layout, unless a run is named with them.

What was run
------------

``make power-phases`` ran on commit 4e684ae. It runs these steps and writes
everything into ``build/power/``.

#. The top-level testbench's workload run (``+test=workload``, the run that
   sign-off takes for power) on the routed netlist with the kit's cell and
   SRAM models, without timing, with seed 1. A harness module beside the
   bench, ``power_phases``, prints every change of the phase.
#. One run of the same workload for each window, which counts the toggles and
   the time high of every net of the netlist from the window's start to its
   end, and one more run of the DRX capture window with the engine gate's
   enable forced to 1.
#. OpenROAD's ``report_power`` for each window, with every net's pins
   annotated from its run, on the DEF with the functional constraints (clocks
   propagated, ``sg13g2_buf_4`` drivers, 20 fF output loads). The typical
   corner is 1.20 V and 25 C with the nominal parasitics, the slow corner
   1.08 V and 125 C with the slow parasitics, which carry 12% more
   capacitance. Both read the kit's cell and SRAM Liberty of that corner.

Each window run must reach the window's end and must print the same phase
changes as the first run up to there, every net of the layout must have an
activity, and only top-level ports may be left to the timer. A window with no
toggle, a run that ends elsewhere, or a missing or unreadable file stops the
target with an error. On run 07 the target took 13 minutes on four threads,
most of it in the window runs, and only the 127 top-level ports were left to
the timer. On run 06, two runs from an empty folder gave the same figures to
the last digit.

How the windows were found
--------------------------

The harness reads the sequencer's state and engine-step registers
(``u_sequencer.state_q`` and ``u_sequencer.step``) in the netlist and names
each phase after them, as the specification's sequencer section describes
them. A window starts at the core edge at which its phase begins and ends at
the edge at which the next one begins. The harness also follows the engine
gate's enable pin, and DRX capture is accepted only if that enable is low
throughout. No time was typed in by hand.

============================ =============================== ========= ====================
Window                       State and step                  Cycles    Engine gate
============================ =============================== ========= ====================
reset and register set-up    IDLE                            1,321     off
DRX capture                  DRX                             269,577   off
wake-up                      WAKE                            16        on
warm-up correlation          WARM, correlate                 8,252     on
warm-up tracking             WARM, track                     1,037     on
warm-up matrix preparation   WARM, matrix wait and matrix    12,671    on
warm-up wait for live entry  WARM, idle                      40,327    on
live operation               LIVE, to the end of the run     168,207   on
============================ =============================== ========= ====================

The windows follow each other without a gap from the reset at 0.5 ns to the
bench's end at 4,080,458 ns (501,408 core cycles of 8.138 ns). The workload
reaches every phase once. Tracking and matrix preparation are measured in
warm-up. In live operation they run again, once for each of three slots, and
they are counted in the live window together with the live correlation, the
JD reads and the idle cycles between slots.

Results
-------

Totals in mW on run 07, with the length of each window.

==================================== ========= ============ ========== ==========
Window                               Cycles    Length (us)  Typical    Slow
==================================== ========= ============ ========== ==========
reset and register set-up            1,321     10.7         4.93       4.05
DRX capture                          269,577   2,193.8      5.53       4.62
wake-up                              16        0.13         31.02      25.00
warm-up correlation                  8,252     67.2         57.58      46.85
warm-up tracking                     1,037     8.4          43.94      35.50
warm-up matrix preparation           12,671    103.1        56.41      46.40
warm-up wait for live entry          40,327    328.2        34.82      27.98
live operation                       168,207   1,368.9      38.06      30.78
whole run, weighted by length        501,408   4,080.5      21.02      17.09
==================================== ========= ============ ========== ==========

The shares below are the groups of ``report_power``. Clock tree is the clock
buffers and gates, sequential the flops and latches with their clock pins,
and SRAM the six macros. The four add up to the total. Leakage is contained
in them and is listed apart.

The typical corner gives these shares on run 07, in mW.

==================================== ========== ========== ============= ====== =======
Window                               Clock tree Sequential Combinational SRAM   Leakage
==================================== ========== ========== ============= ====== =======
reset and register set-up            2.008      2.771      0.040         0.112  0.013
DRX capture                          2.007      3.271      0.134         0.116  0.014
wake-up                              9.786      20.771     0.220         0.240  0.013
warm-up correlation                  14.041     33.530     4.512         5.497  0.013
warm-up tracking                     10.031     23.918     1.467         8.524  0.013
warm-up matrix preparation           10.031     29.952     7.148         9.278  0.013
warm-up wait for live entry          10.031     24.453     0.133         0.199  0.013
live operation                       10.130     24.721     1.361         1.846  0.013
==================================== ========== ========== ============= ====== =======

The slow corner gives these on run 07, in mW.

==================================== ========== ========== ============= ====== =======
Window                               Clock tree Sequential Combinational SRAM   Leakage
==================================== ========== ========== ============= ====== =======
reset and register set-up            1.621      2.235      0.049         0.145  0.065
DRX capture                          1.620      2.726      0.125         0.148  0.065
wake-up                              7.841      16.659     0.196         0.302  0.065
warm-up correlation                  11.248     27.389     3.644         4.565  0.064
warm-up tracking                     8.037      19.273     1.196         6.993  0.064
warm-up matrix preparation           8.037      24.989     5.799         7.580  0.064
warm-up wait for live entry          8.037      19.552     0.123         0.268  0.064
live operation                       8.116      19.948     1.117         1.597  0.064
==================================== ========== ========== ============= ====== =======

The slow corner comes out lower than the typical one, as its lower supply
outweighs its larger capacitance and the few tens of microwatts of leakage.

The whole-run figure weighs each window's power by its length. It is 21.02 mW
against the 20.67 mW of run 07's sign-off for the same workload. The timer
evaluates state-dependent power, the SRAMs' access energy among it, from each pin's time
high as if the pins were independent. Within a short window these times follow
the phase more closely than over the whole run, so the weighted SRAM power
(1.04 mW) lies above the whole-run figure (0.83 mW in run 07's sign-off).

Against run 06 (commit 52561e8), whose layout gave the same windows, each
window moved by less than 0.14 mW at the typical corner except warm-up
correlation. That window rose from 56.53 to 57.58 mW, almost all of it in the
clock tree (12.97 to 14.04 mW). Its cause was not traced.

Engine clock gate
-----------------

On run 07, DRX capture was run a second time with the gate cell's enable pin
forced to 1, so that the engine clock ran through the whole window. The sequencer's own
``engine_on`` still drove its other loads, and the run passed the same phase
changes at the same edges.

========== ============= ============== ========== =======
Corner     Gate working  Gate forced on Saving     Share
========== ============= ============== ========== =======
typical    5.53 mW       32.67 mW       27.14 mW   83.1%
slow       4.62 mW       26.27 mW       21.66 mW   82.4%
========== ============= ============== ========== =======

The engine clock net toggled 0 times in DRX capture with the gate working and
twice in every core cycle with it forced on. At the typical corner the saving
is 8.0 mW in the engine's clock tree, 19.0 mW in the flops clocked by it and
0.09 mW in the SRAMs. Below the engine gate, the lane, shadow, quad, ring and
write gates stayed off in both runs, while the correlator's control gate and
the sample memory's data-out gate passed the forced clock on.

The engine clock stays on from wake-up until the next DRX entry. An idle
engine therefore draws about as much in the warm-up wait (34.8 mW) and between
live slots as with the gate forced on in DRX (32.7 mW).

Limits of the method
--------------------

- The simulation has no delays, so glitches are not counted. Combinational
  power is a lower bound.
- Internal power comes from the Liberty tables at the slews that the timer
  finds with the extracted parasitics. State-dependent power is weighted by
  each pin's time high, not by the states that occurred together.
- SRAM power is the Liberty's access and leakage power of the kit's views,
  driven by the activity of the SRAM pins in the behavioural models. It does
  not depend on the data stored.
- Nets that stay unknown through a window, mostly engine registers without
  reset before their first clock (32,351 nets in DRX capture on run 07), count
  as high half of the time and do not toggle.
- The figures hold for this one workload run, at the nominal sample rate. DRX
  capture covers three slot periods and the fourth slot up to its window's
  last chip.
- The run with the gate forced on ends with DRX capture, so the bench's checks
  after DRX were not run with the gate forced.
- The wake-up window lasts 16 cycles and its figure rests on very few toggles.
- Live operation is one window. Its correlation, tracking and matrix
  preparation are not measured apart.
