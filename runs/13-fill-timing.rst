Run 13: timing with the metal fill
==================================

The sign-off extraction reads the routed database, which holds no fill, so
every slack and timing view of runs 07 to 12 leaves the fill of the GDS out.
This run measures what the fill does to timing on the released layout, the
layout of runs 11, 14 and 15.

Method
------

``make fill-timing`` (commit 772a805) takes the metal fill of the filled GDS
(Metal1 to Metal5 and TopMetal1, 1,423,984 rectangles) and adds it to a copy
of the routed database as one special net of type ground. The flow's own
extraction then runs on that copy with the kit's extraction rules and the
same corner scaling as the routed stage. The flow's timer reads the DEF and
the two SPEF files, once with and once without the fill, with the sign-off
constraints of each mode in a session of its own, both corners loaded.

Both steps stop rather than measure nothing. Given the unfilled GDS, the
listing step ends with ``has no Metal1 fill (8/22)``, and the extraction
refuses a list written in other units than the database's.

The extractor treats the fill as ground, so each wire beside a fill shape
sees its whole coupling to it as load. Floating fill in series with the
other side's coupling loads a wire less, so the figures with fill are an
upper bound on its effect. The Activ fill has no effect on the extracted
wires and is left out.

Result
------

Total capacitance in the nominal SPEF rose from 347.9 pF to 414.8 pF (+19%).
The report of ``make fill-timing``::

    func unfilled slack slow  setup   0.437 ns, u_sample_mem.u_smp_bank1.u_macro/A_DOUT[47] to u_sample_mem.dout_q[1][47]$_DFF_P_/D
    func unfilled slack fast  hold    0.078 ns, u_jd_port.corr_dout_q[18]$_DFF_P_/Q to u_matrix.row_low[8][10]$_DFF_P_/SCD
    func filled slack slow  setup   0.366 ns, u_sample_mem.u_smp_bank1.u_macro/A_DOUT[47] to u_sample_mem.dout_q[1][47]$_DFF_P_/D
    func filled slack fast  hold    0.085 ns, u_jd_port.corr_dout_q[18]$_DFF_P_/Q to u_matrix.row_low[8][10]$_DFF_P_/SCD
    func filled limits slew 0 capacitance 0 fanout 0

================================ =========== =========== ========
Figure (flow's extraction)       No fill     With fill   Change
================================ =========== =========== ========
func setup, slow                 +0.437 ns   +0.366 ns   -0.071
func hold, fast                  +0.078 ns   +0.085 ns   +0.007
shift setup, slow                +18.377 ns  +18.366 ns  -0.011
shift hold, fast                 +0.078 ns   +0.085 ns   +0.007
slew, capacitance, fanout misses 0           0
core clock latency, slow         1.663 to    1.889 to
                                 2.022 ns    2.214 ns
core clock latency, fast         0.686 to    0.765 to
                                 0.824 ns    0.893 ns
core skew, slow / fast           0.359 /     0.325 /
                                 0.137 ns    0.129 ns
================================ =========== =========== ========

The worst paths are the same with and without the fill. The setup path is
sample bank 1's read into its data-out register. With the fill, the memory's
clock arrives 0.212 ns later and the register's 0.154 ns later, since the
memory's branch of the tree runs longer wires, which the fill loads more. The read
data path itself is 0.016 ns slower. The clock tree's wide wires carry most
of the added capacitance (the root net went from 0.129 to 0.195 pF), so the
fill moves the clock latency more than the slack. Hold slack grows slightly
at the fast corner, because the data paths slow down along with the clocks.
The skew figures come from ``make skew-check`` with each pair of SPEF files.

The flow's extraction gives 0.055 ns less setup slack and 0.018 ns less hold
slack than the sign-off's on this layout, so the change is applied to the
sign-off's figures rather than the flow's figures taken as they are:

====================== ============ ========================
Sign-off figure        Without fill With fill (estimate)
====================== ============ ========================
setup slack, slow      +0.492 ns    +0.421 ns
hold slack, fast       +0.096 ns    +0.103 ns
====================== ============ ========================

Both stay positive, so no closure work followed. The figures with fill are
estimates from the flow's extraction with the fill grounded. The sign-off
command itself was not run with fill, because it extracts the DEF afresh and
the DEF carries none. The hand-off timing views still leave the fill out.
The worst slacks take in every path group, recovery and removal included.
Pulse width was not compared, and the chip's TopMetal2 fill above the block
is not in either extraction.
