Run 31: TC_NEW and METAL 1 by metal-only ECO on the 1.3 layout
==============================================================

This run made the layout of release 1.3.1 in the working build folder, by
the scripts of ``eco/tc_new/`` on the routed 1.3 database, which the build
folder held from run 30's design files and which make rebuilt byte for byte
on the way (its DEF equals run 30's). It then signed the layout off with
``--record`` on commit 2e56839::

    make tc-new-final THREADS=4
    make signoff-tc-new SIGNOFF_FLAGS=--record THREADS=4

Metal trial again
-----------------

Before the ECO, the 1.3 metal trial ran again with the placement kept
(``make spares-metal-trial``): METAL bit 0 moved to its tie-high by a
removed Via1 and new Metal1, Via1, Metal2 and Via2 shapes. The frozen item
passed all six items, placement and base layers among them, and the
figures show how the sign-off counts the swap (review TN-4)::

    PASS  frozen       6 of 6 items passed, 60 s
    metal trial figures: cells_added 1, cells_removed 1, cells_moved 0, cells_resized 0, nets_rerouted 1

A ``frozen.except`` entry for the pair was refused, because it names no
change that fails an item (``1 frozen.except names that match no change``),
and it does not change ``cells_added``. The 1.3.1 goal therefore allows one
cell added, for the tie-high, with that reason in the configuration.

Connection stage
----------------

The flag's next state, its TC read decode and its OR into bit 6 of the read
data need nine two-input gates, an and-or-invert, an or-and-invert and the
flop, twelve spares in all. Three existing nets serve the decodes, and the
stage evaluates each over every input value before it uses it::

    connect: net u_mbist._074_ is !$a4 && ... && !$a15 over 4096 input values
    connect: net eco.revision._01035_ is $request && $up && !$ack over 8 input values
    connect: net u_revision._012_ is !$a4 && ... && $a3 && !$a2 && !$a0 && !$write over 65536 input values
    connect: flop between u_reg_cdc.core_rdata[23] and u_reg_cdc.core_rdata[19] on clknet_leaf_53_clk_core
    connect: RESET_B net net12636, 7 loads, root _01995_
    connect: SCE net net14439, 6 loads, root scan_en
    connect: 12 spares used, 12 new nets, 9 nets losing pins, 14 nets gaining pins

The first choice of clusters put the flag and its next state in cluster 55.
Its tie-lows reach their loads over Metal4 and Metal5, so their 1.3 wires
could not be rerouted on Metal1 to Metal3, and the Metal2 wires that they
keep over the freed pins left the router no access to them. Clusters 44
and 66, whose tie nets lie on Metal1 to Metal3 alone, took their place, and
the flop moved to the read register's leaf 53, whose chain-5 neighbours
are next to each other.

Wiring stage
------------

The router ran in a scratch layout made from the DEF, with all 53,918
other nets special and their wires as special shapes. Three attempts
decided how a net that keeps its wires gains a pin:

==== ================================================ =========================================
Try  Branch to the existing net                       Result
==== ================================================ =========================================
a    net special and regular at once, joined at its   no access point at the anchor, which the
     nearest cell pin                                 held landing via covers (DRT-0073)
b    as a, with the held nets' Metal2 kept over the   no access at 27 pins, the spare inputs
     freed spare pins of cluster 55                   among them
c    joined at its nearest own wire on Metal2 or      routed: 32 nets, 2,949 um, 193 vias, no
     Metal3, which stands in as a block pin           marker of the router's own check
==== ================================================ =========================================

New nets and nets on Metal1 to Metal3 alone that lose a pin are routed
whole; a net that reaches higher keeps every wire and loses only the Via1
landing of a cut pin. The splice checks that each changed net joins all its
pins, and the router's check then runs on the 1.3 and the new DEF in the
box around the new wires::

    Total wire length on LAYER Metal1 = 74 um.
    Total wire length on LAYER Metal2 = 1942 um.
    Total wire length on LAYER Metal3 = 931 um.
    wires: 0 router markers around the new wires, 0 in 1.3

Timing of the database
----------------------

The wired layout comes back from the DEF into a new database, and its first
extraction gave other resistances than the 1.3 database: setup +0.221 ns
and hold +0.034 ns fast in the flow's report, against +0.266 and +0.059 for
1.3, with the same capacitances. The 1.3 DEF read back in the same way gave
the same shift, so the cause was the reading, not the ECO: the flow's
databases carry the layer resistance that the platform's RC script sets,
and a technology read from the LEF does not. The reading stage now runs that
script, and the 1.3 DEF read back gives 1.3's report exactly. The 1.3.1
report then equals 1.3's: setup +0.266 ns, hold +0.059 ns fast, skew
0.241 / 0.095 ns.

Sign-off and own checks
-----------------------

The sign-off of ``rouen_che_tc_new`` took 60 minutes and failed on one
item, the testbench on the netlists::

    FAIL  gatesim      22 of 24 items passed, 2910 s
        fail synth/test=revision,regs,reset_cut,tc_new,...: fails from seed2: BENCH FAIL: STATUS read aimed
        0 edges from tc_valid: no strobe delay puts a register edge in the aimed core cycle
    PASS  faults       13 of 13 items passed, 540 s
    SIGNOFF FAIL rouen_che_tc_new (not signed off): 31 passed; failed: gatesim; not applicable: levels, record

The design did not fail there; the bench stopped itself. To aim a read at
one core edge, the TC_NEW test delays a slot's strobe until a register edge
lies in the right core cycle, at least 0.2 ns from either core edge, and it
tried eight delays. Eight core cycles span 65 ns, and when the first
register edge in them falls within 0.2 ns of a core edge late in that span,
the next one, 38.5 ns on, lies beyond it, so no delay serves. Commit 8f5f0d0
lets it try sixteen, which always hold a register edge clear of the core
edges. The test passes with it on the RTL at seeds 1 to 6. The record run
32 runs the whole sign-off with it.

Every other item passed, the kit's extra DRC rules among them, and the run
wrote the 17 record figures of ``rouen_che_tc_new`` into
``runs/signoff.csv``:

==================== ================ ================
Figure               1.3 (run 28)     1.3.1 (run 31)
==================== ================ ================
setup slack          +0.306 ns        +0.306 ns
hold slack (fast)    +0.061 ns        +0.061 ns
IR drop              0.092%           0.092%
power, memory test   97.58 mW         97.59 mW
cells added          1,747            1 (the METAL tie)
cells removed        0                1 (a tie-low)
cells moved, resized 0, 0             0, 0
nets rerouted        --               32
timed endpoints      52,743           52,750
wire length          3,796,030 um     3,798,680 um
mutants              30 of 30, 19 of  30 of 30, 19 of
                     20 control       20 control
coverage             99.83% lines,    99.83% lines,
                     99.77% branches  99.78% branches
==================== ================ ================

The equivalence proof of the routed netlist against the 1.3.1 RTL passed
(``make tc-new-equivalence``, ``EQUIVALENT (exit 0)``), as did the sign-off's
equiv and rtl items.

Own checks, all passing:

======================================== ==========================================================
Check                                    Result
======================================== ==========================================================
spare check (table of used spares)       24 of 24; 12 used spares from 2 clusters, 8 in 44, 4 in 66
scan walk and shift                      chains 1,158 (0 to 5), 1,157, 1,156; spread 2
floorplan check                          56 of 56
layer comparison 1.3 to 1.3.1            8 of 41 layer and datatype pairs changed: Metal1 to Metal3
                                         drawing and fill, Via1, Via2
clock skew                               0.387 / 0.157 ns
``stall_fanout``                         +4.107 / +0.342 ns slow, +6.505 / +0.116 ns fast
fill timing (flow's extraction)          setup +0.075 ns slow, hold +0.075 ns fast with the fill
power by phase, typical corner           10 of 10 windows within the 1.2 budgets; memory test
                                         96.98 mW, DRX capture 5.63 mW
memory-test latency                      five units 34 to 95 ps later than 1.1 (listed open)
======================================== ==========================================================

The power report's title and its column still say 1.3, since the 1.3
rules write it; the figures are those of the 1.3.1 layout and activity.

Not run in this run: the kit's extra DRC rules were run by the sign-off as
configured; the metal-swap bench of 1.3 (``make spares-metal-bench``) was
not run on 1.3.1, whose METAL bit 0 is on its tie-high already.
