Run 02: retiming the MAC and the tracker
========================================

The placed design of run 01 at 8 lanes missed the clock by 0.202 ns (TNS
-0.939 ns). Every failing path ended in the complex MAC, whose 16 x 12 product
was one stage deep::

    Startpoint: u_matrix.ant0_b_im[1]$_DFF_P_
    Endpoint: u_matrix.u_cmac0.im_im[27]$_DFF_P_
                                       -0.241   slack (VIOLATED)

(the figure of an earlier run on the same RTL before the top's LANES edit).
Synthesis had also flagged the tracker's 16-bit squares, the MAC's sum stage
and the tracker's early/late decision.

Synthesis slows a path down until its estimated slack is about 0.1 to 0.2 ns,
to save area, so a wide adder or multiplier written in one stage lands near
zero after placement and moves with unrelated edits. Only sums split into
registered slices of 14 to 18 bits kept their margin. The changes, all within
the specification's latencies:

- MAC product stage: four registered 8 x 6 quarters per product, with a
  subtracted product stored complemented.
- MAC sum stage: two slices split at bit 14, joined in the accumulator.
- Matrix rounding: the half and sticky masks are decoded once per set.
- Matrix antenna sum: 16-bit halves added separately, carry added next stage.
- Tracker: a register after the bank select, squares built from 8-bit parts,
  energy sums in two slices, and the early/late decision in slices. The
  tracker's done comes two cycles later (1,036 after start).

=========================== ============ ============
Figure (commit)             e4d09b0      the retimed RTL
=========================== ============ ============
worst setup slack, placed   -0.202 ns    +0.061 ns
setup TNS, placed           -0.939 ns    0.000 ns
stall_fanout slack          +5.127 ns    +5.263 ns
synthesized cells           34,853       38,402
registers                   7,650        8,247
=========================== ============ ============

The paths left below +0.3 ns at placement run from the SRAMs into their
data-out registers (``u_sample_mem.dout_q``, ``u_jd_port.comb_dout_q``), which
have no logic in front of them. Their margin comes from clocking each SRAM
ahead of its register, which the clock-tree stage does. ``warmup_cycles``
stayed at 22,003.
