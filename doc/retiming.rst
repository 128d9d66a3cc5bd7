Retiming the multiply-accumulate pipelines
==========================================

The matrix unit feeds two complex MACs (``che_cmac``), ``u_cmac0`` for
antenna 0 and ``u_cmac1`` for antenna 1, from one operand register rank. Their
accumulators go to two rounding pipelines in ``che_matrix``. One biases and
rounds a combined response to 12 bits for the combined memory, and the other
adds both antennas of a correlation block and rounds it to 16 bits for the
correlation memory. This document asks how far moving registers within the
fixed latencies of these pipelines would shorten the clock period, counting
wire delay as well as gate delay, and whether that matters for a faster
grade. No RTL is changed by it.

Every figure comes from the routed layout of run 07 (commit 410cdf7), the
final layout, unless another run is named with it. The analysis scripts are
those of commit 4e684ae. The layout is timed at the slow corner (1.08 V, 125 C) with
the functional constraints and their on-chip variation derates of 0.95 early
and 1.05 late. The parasitics are the layout's own extraction, with
capacitance scaled by 1.12 for the slow corner.

Pipelines and their latencies
-----------------------------

A pipeline's input and output registers stay where they are, so that every
path from its input to its output keeps its number of registers. Only the
register ranks between them may move.

============ ============================ ========================================== ===========================
Pipeline     Input registers              Ranks that may move                        Output registers, latency
============ ============================ ========================================== ===========================
``mac0``     operands ``ant0_*``,         products ``re_re`` to ``im_re``, sums      ``acc_re``, ``acc_im``,
             ``operand_valid/first/conj`` ``sum_re``, ``sum_im``, and their controls 3 cycles
``mac1``     operands ``ant1_*``, as      as ``mac0``, in ``u_cmac1``                as ``mac0``, 3 cycles
             above
``response`` both accumulators,           ``ant*_biased``, ``response_valid``,       ``comb_wdata``, ``comb_en``
             ``acc_term``                 ``response_entry``                         and address, 2 cycles
``block``    both accumulators,           ``block_*``, ``quotient_*``, guard and     ``corr_wdata``, ``corr_en``
             ``acc_term``                 sticky bits, ``rounded_*``, ``twin_im``    and address, 4 cycles
                                          and their controls
============ ============================ ========================================== ===========================

The accumulators feed themselves through their adders, ``twin_im`` and
``corr_wdata`` hold through an enable. The cells on these loops stay with
their register. The rounding settings (``cr_half``, ``cr_half_less``,
``cr_shift_q``, ``block_shift_q``, ``guard_mask``, ``sticky_mask``) are
loaded once per set and hold until the next, so a retimed design may copy
them onto any path.

Stage timing
------------

The table gives the worst setup path into each register stage, from any
start. Gate is the delay of the cells after the launching register, wire the
delay of the nets along the path, and clock-to-output the launching
register's own delay. The last column is the cell delay of the same stage's
worst path when the design is timed without parasitics, where each cell
drives its pin loads alone.

============ ==================== ============================ ======= ======= ======= ============= ============
Pipeline     Stage (registers)    Worst path starts at         Slack   Gate    Wire    Clock to out  Gate, ideal
============ ==================== ============================ ======= ======= ======= ============= ============
``mac0``     products             ``ant0_a_re[2]``             1.282   5.790   0.013   0.363         4.226
``mac0``     sums                 ``re_re[42]``                2.018   4.848   0.003   0.552         3.988
``mac0``     accumulators         ``sum_first``                0.898   6.049   0.006   0.489         5.128
``mac0``     accumulator loop     ``acc_re[0]``                1.235   5.822   0.004   0.384         4.981
``mac1``     products             ``ant1_b_re[2]``             0.932   6.032   0.013   0.465         4.434
``mac1``     sums                 ``re_re[36]``                1.127   5.694   0.011   0.454         4.020
``mac1``     accumulators         ``sum_first``                0.667   6.389   0.005   0.391         5.327
``mac1``     accumulator loop     ``acc_re[0]``                0.757   6.202   0.004   0.507         5.246
``response`` ``ant*_biased``      ``u_cmac1.acc_re[20]``       1.222   5.745   0.004   0.499         4.703
``response`` ``comb_wdata``       ``cr_shift_q[3]``            2.837   4.093   0.005   0.508         2.935
``block``    ``block_*``          ``u_cmac1.acc_re[16]``       2.206   4.775   0.013   0.411         3.888
``block``    quotient, guard,     ``block_re_lower[16]``       1.847   5.200   0.004   0.434         4.249
             sticky
``block``    ``rounded_*``        ``quotient_im[0]``           1.444   5.633   0.003   0.430         5.012
``block``    ``twin_im``          ``rounded``                  4.029   3.037   0.020   0.348         2.409
``block``    ``corr_wdata``       ``rounded``                  2.579   4.482   0.023   0.348         3.355
============ ==================== ============================ ======= ======= ======= ============= ============

All delays and slacks are in ns. The loop rows are the worst path from an
accumulator back to the accumulators. The control ranks, with 5.4 ns of slack
or more, and the write-control outputs, with 3.0 ns or more, are left out of
the table, but they are in the analysis.

Two things stand out. The net delays add up to at most 0.041 ns on any of
these paths, against 3 to 6.4 ns in the cells, because the stages are placed
compactly and their nets are short. The wires still cost 0.6 to 1.7 ns a
stage through the capacitance that the cells drive, since without parasitics
the same stages need that much less cell delay.

The worst path of ``mac1`` runs from the first-term flag ``sum_first``
through two inverters into the accumulator's select and along its carry
chain to ``acc_im[31]``, at +0.667 ns. It is the worst path of the four
pipelines, but unlike on run 06 not of the block, since the SRAM read paths
are worse, from +0.437 ns with the layout's extraction. The sign-off of run
07 extracts the layout itself and times this ``mac1`` endpoint at
+1.093 ns, and its worst path is the read of sample bank 1 into
``u_sample_mem.dout_q[1][47]`` at +0.492 ns.

Method
------

The analysis follows the optimal approach of the reference presentation
Retiming with Interconnect and Gate Delay (the slide An Optimal Approach,
Extension from the Original Paper), which extends Leiserson and Saxe,
Retiming Synchronous Circuitry (Algorithmica 6, 1991). As in the slide
Retiming Problem Formulation, the circuit is a graph G(V, E, d(v), w(e)), and
a retiming r: V -> Z gives each edge w_r(e_uv) = w(e_uv) + r(v) - r(u)
registers, which must not be negative.

The graph of each pipeline is built from the timing reports alone.

- For each pair of register groups of the pipeline, the worst path from the
  first group into the second is taken, with each cell arc and each net arc
  apart. Of the 228 ordered pairs, 43 have a path.
- Each pin on these paths is a vertex. A cell's delay sits on its input pin,
  which is tied to the cell's output pin, so that no register lands inside a
  cell. A pin that several paths share is one vertex.
- Each net arc is a vertex of its own whose delay is the interconnect delay
  d(u,v). A register moved onto a net therefore sits at its driver or at its
  load, and the wire delay counts on the other side.
- Each register group is an edge with one register, from the vertex where
  its inputs join to the vertex where its outputs fork. Input and output
  groups are tied to the host vertex. Static settings get spare registers
  from the host.
- The cells on an accumulate or hold loop are tied to the loop's register,
  like the constraint r(v') = r(v) of the slide Step 2, Construct Timing
  Constraints.

For a trial period T the method sets up the difference constraints of
Leiserson and Saxe: r(u) - r(v) <= w(e) for each edge, and r(u) - r(v) <=
W(u,v) - 1 for each pair whose longest delay D(u,v) over the paths with the
fewest registers W(u,v) exceeds T. D(u,v) holds the interconnect delays of
the path. Bellman-Ford on the constraint graph decides whether a retiming
exists, as in Step 3, Solve the Set of Timing Constraints, and a binary search
over the values of D(u,v) finds the least T, as in Step 4, Find Optimum Topt
by Binary Search. Bellman-Ford returns one solution of many, so each vertex is
then brought back towards its place as far as the constraints allow, which
keeps the moves to those that the period needs.

T is a register-to-register delay. The clock periods below are the reported
period of each pipeline, at which its worst path has zero slack, less the
change in T. They keep the clock-to-output, setup and clock skew of the
reported worst path, and the setup uncertainty stays 3% of the period, as
the constraints set it. The variant without wire delay sets every net arc to
zero on the same graph. The variant with ideal wires is timed and retimed
from the design without parasitics.

Minimum periods
---------------

============ ======== ======== ========== ======== ================ ================
Pipeline     T before T after  Period now Retimed  No wire delay,   Ideal wires,
                                                   now and retimed  now and retimed
============ ======== ======== ========== ======== ================ ================
``mac0``     6.055    5.843    7.213      6.994    7.207, 6.990     6.115, 5.962
``mac1``     6.394    6.206    7.451      7.257    7.446, 7.252     6.284, 6.201
``response`` 5.749    4.628    6.878      5.722    6.873, 5.718     5.656, 4.597
``block``    5.636    4.676    6.650      5.660    6.647, 5.657     5.952, 4.830
============ ======== ======== ========== ======== ================ ================

T is in ns between register output and register input, the periods in ns.

Retiming takes 0.19 to 0.22 ns off the period of each MAC and 1.0 to 1.2 ns
off each rounding pipeline. Setting the wire delays to zero changes each
period by 3 to 6 ps, before and after retiming, and the moves stay the same.
Wire delay in the sense of the reference changes nothing here. What the wires
do change is the cell delay. Timed with ideal wires, the MACs would run 1.1
to 1.2 ns faster before any register moves.

Register moves
--------------

The moves with wire delay counted are the same as without it. On run 06
(commit 52561e8) the ``mac0`` product rank and ``rounded`` moved as well. On
run 07 their stages are no longer the bound, and they stay.

============ ================================================================== ==============================
Pipeline     Moves                                                              Bound after the moves
============ ================================================================== ==============================
``mac0``     The first-term and valid rank moves forward across the inverter    first term into the
             on ``sum_first`` (0.212 ns).                                       accumulator, 5.843 ns, whose
                                                                                next cell lies on the loop
``mac1``     The first-term and valid rank moves forward across the two         accumulator loop, 6.206 ns
             inverters on ``sum_first`` (0.301 ns).
``response`` The ``ant*_biased`` rank moves back across the last six cells of   accumulator into the bias
             the bias adder (1.121 ns), into the shift and saturate stage.      adder
``block``    ``block_*`` moves back across one cell (0.184 ns), the quotient,   antenna sum into the shift
             guard and sticky rank across four (0.718 ns) and ``rounded_*``     and the shift into the
             across eight cells of the rounding adder (1.678 ns).               rounding adder
============ ================================================================== ==============================

Each MAC is bound by its accumulator. The carry chain from an accumulator
back to the accumulators is a loop with one register, which no retiming can
shorten, and the first-term select sits at the head of that chain. In
``mac0`` the first term binds 0.017 ns above the loop, since the cell after
its inverter already lies on the accumulate loop. A shorter MAC period would
need another accumulator, for example one that keeps its carries apart, and
that is a change of the RTL, not a retiming.

Conclusion
----------

The SRAM reads limit the period, not the MACs. The block meets 8.138 ns with
+0.492 ns of worst setup slack at the sign-off of run 07, at the read of
sample bank 1, and the thirty worst endpoints of that sign-off are all SRAM
reads. With the layout's extraction the twenty worst endpoints are again all
SRAM reads, from sample bank 1 (+0.437 ns), impulse-response bank 0
(+0.466 ns), sample bank 0 (+0.467 ns) and the combined memory (+0.522 ns).
On these twenty paths the SRAM's own clock-to-output takes 6.76 to 6.86 ns,
and only 0.25 to 0.35 ns of cells lie between the SRAM pins and their
data-out registers, so there is nothing to move. The SRAM reads alone bound
the block at about 7.69 ns with the layout's extraction, and at 7.63 ns with
the sign-off's.

The MACs already run faster than that without any move. ``mac1`` needs
7.45 ns with the layout's extraction and about 7.01 ns with the sign-off's.
Retiming would gain nothing for a faster grade with either extraction. Such
a grade needs the SRAM reads first, through an earlier SRAM clock than the
clock tree now gives or a faster memory. Once those are below 7.45 ns, the
``mac1`` accumulator binds. Retiming then brings it to about 7.26 ns, where
its loop with one register sets the floor. The rounding pipelines, at 5.66
to 5.72 ns after retiming, still have margin. No retiming is applied to
run 07.

Limits of the analysis
----------------------

- The graph holds only the worst path between each pair of register groups.
  A moved rank must cut every path of its stage, and the others are not in
  the graph, so the retimed periods are lower bounds. The moves found should
  be written into a copy of the RTL and timed after synthesis and layout
  before any figure is relied on.
- Cell and wire delays are held fixed. A moved or duplicated register
  changes loads, sizing and buffering, which the reference's slide on future
  work also names.
- The periods keep the register overhead of each pipeline's reported worst
  path. The largest overhead among a pipeline's paths is up to 0.23 ns above
  that (in ``mac1``), so a path with such an overhead could end up worse than
  shown.
- A register moved onto a net sits at either end of it. The reference's
  near-optimal approach also lets a register split a net, which matters only
  for long nets, and none is long here.
- Only setup at the slow corner was analysed. Hold at the fast corner, the
  other corners and the shift mode were not.
- The timing uses the layout's own extraction, which times the ``mac1``
  accumulator 0.43 ns and the worst SRAM read 0.05 ns worse than the
  sign-off's extraction of run 07 does.
- The control ranks that a move takes along (``sum_first``, ``sum_valid``)
  are moved as registers. How the accumulator's enable and the
  first-term select would be rewritten in the RTL was not worked out.
- The tracker's pipelines were not analysed.

Running the analysis
--------------------

``make retiming`` times the stages twice with the router's timer, with the
extracted parasitics and with ideal wires (``scripts/retiming_paths.tcl``),
and then retimes them (``scripts/retiming.py``). It writes into ``build/retiming/``:

=================================== =================================================
File                                Contents
=================================== =================================================
``stage_paths_extracted.rpt``       worst paths, arc by arc, with extracted wires
``stage_paths_ideal.rpt``           the same with ideal wires
``stage_paths_*_full.rpt``          the same paths as the timer reports them
``retiming.rpt``                    stage table, periods, moves and the block's
                                    worst endpoints
=================================== =================================================

It reads ``build/flow/final/rouen_che.v`` and ``rouen_che_slow.spef``, which
it does not rebuild, and took about 15 s on run 07. Set ``RETIMING_LAYOUT``
to name another layout in the reports. The analysis fails on any report line it
cannot read, on a path whose arcs do not add up to its arrival, and on a
report cut short. ``make test-retiming`` feeds it a report cut short in an
arc line and passes only when it fails there.
