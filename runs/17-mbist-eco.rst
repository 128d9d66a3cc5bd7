Run 17: the memory-test ECO on the routed 1.0 layout
====================================================

Release 1.1 adds the memory test of the specification (Memory built-in
self-test) by ECO on the routed 1.0 database, which the 1.0 flow rebuilt
byte for byte (its netlist and DEF have the checksums of release 1.0). This
record follows the attempts that decided the ECO's scripts, up to the
layout that ``make eco-final`` builds on commit 86a8d4c with the patches of
this run, and its first sign-off without the bench checks.

Netlist ECO
-----------

The place-and-route tool's own netlist ECO, run on the routed 1.0 database
with a small trial patch (one new register and the read-data OR), changed
18,881 nets and removed 2,455 1.0 cells, the hold cells, repair buffers and
the scan lockup latch among them. That would break the frozen placement, so
the ECO copies the new cones itself. The patched RTL is synthesized with
``che_mbist`` and the collars kept whole, and ``eco/mbist/cones.py`` lists
each new register's fan-in cone and each SRAM test pin's, back to 1.0
registers, ports and macro outputs::

    cones: 3594 cells to copy: ...
    cones: clock branches of the new registers: 334 on gate u_engine_gate.u_cell, 679 on port clk_core
    cones: 782 macro test pins, 21 front gates, 384 1.0 register outputs, 1 ports read

    copied cells: 3594, new nets: 3594, front gates: 21
    macro test pins joined to logic: 430, tie cells swapped: 352, removed: 436

The front gates are 19 ORs at the read-data register (bits 9 to 11, 15 and
19 to 30 read zero and need none), the AND at the DRX request and the OR at
the engine gate's enable.

Clocks
------

The first attempt joined each group of eight new registers to the nearest
1.0 net of the leaves' parent level with room, level by level up the tree.
The 1.0 free branch has few leaves near the SRAMs, so new leaves hung up to
1.7 mm from their parents, and on global routes the core clock's registers
spread over 1.20 ns (0.852 to 2.051 ns) against 0.191 ns in 1.0.

The second gave each memory-test unit a tree of its own from the tree
builder (``clock_tree_synthesis -clk_nets``), with its root on the 1.0
branch. A root at the branch's start put the units 0.3 to 0.6 ns early, and
one at a far net up to 0.5 ns late. The scripts therefore time the 1.0
leaves and each unit on global routes, and move each root to the 1.0 net
whose arrival brings the unit nearest the leaves' mean, over four rounds:

    u_ir_collar1: tap clknet_2_1__f__00393_, -0.008 ns from the 1.0 leaves
    u_ir_collar0: tap clknet_3_0__f__00393_, -0.040 ns from the 1.0 leaves
    u_sample_mem.u_smp_collar1: tap clknet_3_0_0_clk_core, -0.005 ns from the 1.0 leaves
    u_sample_mem.u_smp_collar0: tap clknet_4_0__f_clk_core, -0.007 ns from the 1.0 leaves
    u_mbist: tap clknet_5_1__f_clk_core, +0.017 ns from the 1.0 leaves
    u_jd_port.u_corr_collar: tap clknet_3_1_0_clk_core, +0.061 ns from the 1.0 leaves
    u_jd_port.u_comb_collar: tap clknet_2_0_0_clk_core, +0.104 ns from the 1.0 leaves

In one attempt new registers also joined nearby 1.0 leaves with room, as
the plan suggests. That joined some to an SRAM's own clock leaf, which a
``sg13g2_buf_1`` drives, and ``u_ir_bank1``'s clock came 0.25 ns later, after
its data-out registers', which the flow's extraction stage refuses. It also
put a collar's compare registers 0.24 ns from the registers that feed them.
A net that clocks an SRAM now keeps its 1.0 loads, and a unit's registers
stay on its own tree. ``A_BIST_CLK`` joins ``A_CLK``'s net on every macro
(``make bist-clock-check``).

Timing
------

The first extraction of the ECO's layout missed setup by 1.305 ns, on the
collars' compare: the 64-bit XOR and its reduction span the SRAM's 785 um
pin edge and ended in the fail register in one cycle. The collar now
registers each byte's result, and keeps the first failing read one edge
later, at the edge at which BUSY falls, so the specification's edge table
stands.

The repairs' own estimates leave out the 1.12 scaling of the slow corner's
capacitance that the final extraction applies, and on the long command and
compare nets that cost up to 0.7 ns. The route stage therefore extracts as
the final stage does, repairs with a setup margin of 0.5 ns and slew and
capacitance margins of 15%, with every 1.0 cell and every 1.0 net that
reaches no new cell kept, and routes the changes, for up to five rounds::

    round 1: setup -1.159 ns, hold 0.044 ns, 10 pins over a limit on extracted parasitics
    round 2: setup 0.157 ns, hold 0.046 ns, 0 pins over a limit on extracted parasitics
    round 3: setup 0.231 ns, hold 0.042 ns, 0 pins over a limit on extracted parasitics

The smallest hold slack, 0.042 ns at the fast corner, is a 1.0 path that the
ECO does not touch: the flow's own extraction gives it 0.021 ns in 1.0, and
the sign-off 0.096 ns.

Placement
---------

New cells are seeded at the mean of the pins that they connect to, an SRAM
pin counting twenty times, and legalized with every 1.0 cell locked. The
rows along the SRAMs' pin edges are full of 1.0 cells, so the legalizer
moved 742 cells over twelve rows, the farthest 263 um, and some of the
combined memory's collar lies south of that macro, away from its pins.
Timing closes with it, so it was left.

Scan, reset and scan enable
---------------------------

The 1,013 new registers become scan flops and are shared out by height,
126 or 127 to each chain, each share inserted as one run after the core
flop nearest its first flop::

    chains: 1158, 1158, 1158, 1158, 1158, 1157, 1157, 1156 flops

Each unit's resets and scan enables join the 1.0 trees through one new
buffer each, and fanout repair builds the rest.

First sign-off of the layout
----------------------------

``signoff run signoff/rouen_che_mbist.toml --only`` with every item but the
bench, coverage, mutants and gate-level runs, on the layout of commit
86a8d4c, passed every item that it ran but ``goals``, which had no bench
figure to judge::

    PASS  frozen       6 of 6 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 315 s
    PASS  power        4 of 4 items passed, 474 s
    PASS  rtl          7 of 7 items passed, 594 s
    PASS  lvs          11 of 11 items passed, 760 s
    PASS  drc          3 of 3 items passed, 2234 s
    ERROR goals        2 of 4 items passed, 0 s
            error bench_mbist_cycles: this run measured no figure bench_mbist_cycles; ...
    PASS  faults       4 of 4 items passed, 57 s

An earlier layout of the same run had failed two items, which the margins
and the placement seeds above mended::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_jd_port.u_comb_collar._0466_/X 304.8 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 250.72 ps (at most 150), u_jd_port.u_comb_collar.data_q[36]$_DFF_PN0_/CLK

==================================== ============== ==============
Figure                               Release 1.0    This layout
==================================== ============== ==============
setup slack, sign-off                +0.492 ns      +0.159 ns
hold slack, sign-off                 +0.096 ns      +0.055 ns
core skew, own check, slow / fast    0.359 / 0.137  0.366 / 0.143
scan chains                          1,030 to 1,031 1,156 to 1,158
static IR drop, VDD / VSS            0.050%         0.09% / 0.06%
power, sign-off workload             20.7 mW        97.3 mW
1.0 cells moved or removed           --             0, and 436 tie
                                                    cells removed
==================================== ============== ==============

The power figure is that of the memory test's window, on which the ECO's
sign-off judges power and drop, against the whole warm-up workload in 1.0.
The worst setup path is the command from the controller to the combined
memory's collar (``u_mbist.background[0]`` to
``u_jd_port.u_comb_collar.data_q[55]``), about 1.5 mm across the die. The
worst hold path is a 1.0 scan link into the correlation memory's data-out
register (``u_matrix.ant1_im_biased[19]`` to ``u_jd_port.corr_dout_q[29]``,
fast corner), whose clock the memory test's trees load. The smallest hold
margin falls from 0.096 ns in 1.0, on another path, to 0.055 ns.
