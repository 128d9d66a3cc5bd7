Run 08: floorplan views
=======================

Rouen-CHE is one flat block of about 47,000 placed cells around six SRAMs.
Three impulse-response and correlation memories line the north edge, the two
sample banks sit in the south corners and the combined memory on the east
edge. This record compares that floorplan with the data flow on the final
layout, run 07 (commit 410cdf7). It counts the placed instances by kind and by
unit and shows the units, the global-route usage and the clock trees as
pictures. Every figure below is run 07's unless another run is named.

``make cell-kinds unit-cells floorplan-pictures`` writes the two tables into
the build folder's reports and the three pictures into ``doc/images``. It ran
on commit 4e684ae. The tables and the unit and clock pictures read the final
DEF. The congestion picture routes the clock-tree stage again with OpenROAD's
global router and the settings of the flow's global-route stage, which took
13 s.

Placed instances by kind
------------------------

Every placed instance falls into exactly one kind, by its cell and by the
name that the step that made it gave it. The 115,427 fill cells are left out,
so the count is the 47,040 standard cells and the six SRAMs. The standard-cell
area is the 900,111 um2 that the layout reports as movable area.

================== ========= ========== ====== ===========
Kind               Instances Area (um2)  Share Synthesized
================== ========= ========== ====== ===========
combinational         27,988    272,245  30.2%      30,083
flops                  8,247    523,825  58.2%       8,247
lockup latches             1         29   0.0%           0
clock gates               64      1,974   0.2%          64
tie cells              2,123     15,408   1.7%           2
hold buffers           1,409     16,917   1.9%           0
clock-tree buffers     1,402     25,610   2.8%           0
port buffers             202      1,470   0.2%           0
repair buffers         5,604     42,633   4.7%           0
antenna diodes             0          0   0.0%           0
SRAM macros                6    830,232     --           6
------------------ --------- ---------- ------ -----------
standard cells        47,040    900,111 100.0%      38,396
total                 47,046  1,730,343             38,402
================== ========= ========== ====== ===========

The share is of the standard-cell area. Layout adds 10,739 cells to the
synthesized netlist and removes 2,095 combinational ones, most of them the
1,997 synthesis buffers that global placement drops. Flops take 58% of the
cell area, as every flop is a resettable scan flop.

The hold buffers are the 1,256 cells that hold repair inserted, plus 153
port and slew buffers that it later turned into delay cells (71 input
buffers and 82 slew buffers). The repair buffers are mostly slew buffers
(3,475), fanout buffers (1,069) and rebuffering inverters (646). Against run
06 (commit 52561e8), the clock tree has 53 buffers fewer but 3,204 um2 more
area, and repair has 265 cells more, while hold repair needs 154 cells fewer.

Synthesis leaves one tie cell of each polarity, and layout splits them into
2,123. They hold 7,843 pins. Of these, 6,684 are the reset inputs of flops
that have no reset, which synthesis maps to the resettable scan flop, and
1,146 are SRAM pins, mostly the BIST port held off and the write masks held
on. Twelve are the data inputs of constant registers and one is the lockup
latch's reset. The layout settings let nearby pins share a tie cell up to the
library's fanout limit of eight. Of the 2,123 cells, 784 tie-high cells drive
eight loads each, all but one of them eight flop resets, and 1,242 drive a
single pin, most of them on the SRAMs.

Units
-----

A cell belongs to the unit whose instance name it carries. The 27,988
synthesized cells without a hierarchical name take the unit of the nearest
registers or memories that they feed, counted in cells, through any repair
buffers. Only 93 of them had nearest registers in more than one unit, where
the majority decides, and one that feeds no register takes the unit of the
registers that feed it. Clock-tree, port, repair and hold buffers and the scan
lockup latch belong to no unit. Boxes give the lower left and upper right
corner in um, over all of a unit's cells and over the smallest box that
holds 90% of them.

========================= ====== ======== ========== ===================== ===================== ====================================
Unit                       Cells Inferred Area (um2)          Bounding box               90% box Macros
========================= ====== ======== ========== ===================== ===================== ====================================
lane quad 0                5,295    4,031    111,542   238, 197, 1402, 835   535, 301, 1306, 784 --
lane quad 1                5,031    3,766    109,436   438, 189, 1293, 518   497, 229, 1252, 478 --
ring and rotator             779      481     20,528     69, 359, 494, 828     89, 629, 431, 815 --
correlator control           321      101     13,445  455, 219, 1433, 1058  472, 236, 1384, 1022 --
impulse-response memory      598       38     11,612   13, 926, 1569, 1255   91, 939, 1522, 1253 IR banks 0 and 1
tracker                    5,543    4,751     89,982  276, 813, 1169, 1244  497, 954, 1075, 1215 --
matrix                     6,561    3,919    189,024   80, 314, 2182, 1255  190, 425, 1978, 1230 --
matrix MAC 0               4,815    4,400     66,808 1383, 903, 1840, 1251 1426, 951, 1800, 1227 --
matrix MAC 1               4,993    4,572     68,318 1116, 597, 1754, 1051 1152, 675, 1678, 1004 --
JD port                      811      274     17,068   460, 11, 2193, 1255  519, 157, 2104, 1253 combined and correlation memory
capture and sample memory    992      154     28,844     13, 91, 2193, 813   104, 104, 2099, 777 sample banks 0 and 1
registers and crossing     2,346    1,244     79,799    10, 631, 583, 1240    18, 671, 468, 1117 --
sequencer                    329      257      6,740     12, 673, 569, 843    315, 694, 550, 822 --
resets and engine gate         7        0        299    10, 726, 1092, 790    12, 728, 1088, 788 --
clock tree and repair      8,619        0     86,667    10, 11, 2195, 1255   35, 172, 1949, 1249 --
------------------------- ------ -------- ---------- --------------------- --------------------- ------------------------------------
total                     47,040   27,988    900,111
========================= ====== ======== ========== ===================== ===================== ====================================

.. figure:: ../doc/images/rouen_che_units.png

   Cells by unit with the main data flow, run 07 (commit 410cdf7).

The data flow runs from the south pin field into both sample banks, north
into the lane array, and on to the impulse-response banks on the north edge.
The lanes sit in the middle band as the specification's floorplan section
plans, with quad 1 next to the sample banks and quad 0 north of it. The
impulse-response data-out registers form a thin row along the banks' pin
edge. The tracker sits right below the impulse-response banks, the registers,
crossing and sequencer on the west side beside their pins, and the ring and
rotator south of the registers and west of the lanes.

Matrix preparation spreads furthest, over 1,800 um. Its two MACs sit in the
north-east between the correlation memory and the combined memory that the
matrix writes. Its code registers and their logic sit on the west side next
to the register block that feeds them, and its row registers reach south
along the combined memory. The JD port's cells follow its memories and its
pins, so its read data crosses from the north-east corner to the south pin
field. The capture unit sits at the south pins between the sample banks, as
planned.

Empty areas
-----------

Two areas hold almost no logic. Above sample bank 0, the box from (10, 213)
to (430, 620) um holds 2,000 um2 of cells on 171,000 um2, 1.2%. South of the
combined memory, the box from (1402, 213) to (2196, 602) um holds 7.6%, most
of it matrix registers. Together they are about a fifth of the core outside
the macros, where cells fill 38% on average.

Neither is planned. The floorplan sizes the outline for 52% utilization with
the macros, and global placement spreads to a density of 0.60, so about a
third of the free core stays empty, and the placer leaves it where no
connection pulls. The readers of sample bank 0, the lane quads, sit east
of its west end, and the combined memory's pins face north, away from the
area below it. The areas cost die area but no routing, since the crowded
gcells lie elsewhere.

Routing
-------

.. figure:: ../doc/images/rouen_che_congestion.png

   Usable tracks in use per gcell after global routing the clock-tree stage,
   run 07 (commit 410cdf7). Usable tracks are those left after blockages and
   the layer adjustments. Each gcell shows its fuller direction.

Routing crowds along the north edge of the sample banks and across the pin
field between them, where the wires of the 145 south pins and of the banks'
pins meet the logic. The fullest windows of 4 x 4 gcells lie at the inner
corners of sample bank 0 (x = 749 to 778 um, 90%) and sample bank 1 (x =
1411 to 1440 um, 87%), at y = 209 to 238 um, at the partial blockages that
the macro script puts there. A third window along sample bank 0's north edge
(x = 634 to 662 um) reaches 79%. The other crowd lies at the north-west
corner of the combined memory, next to MAC 1, at (1267, 799) to (1296, 828)
um with 79% and just south-east of it with 78%. The layout's own global route
reported its tightest area at the same corner, (1252.8, 806.4) to (1281.6,
835.2) um, at 94% of what detailed routing can fill.

OpenROAD's router fills the layers differently from the one that made the
layout. It puts 36% and 30% of the usable Metal2 and Metal3 tracks to use and
about 5% of Metal4 and Metal5, where the layout's route used 14% to 19% of
each layer. The picture therefore shows where wires gather, not the margin
that the layout's route had. Only 25 gcells outside the macros are full in
their fuller direction, and the route ends without overflow.

Clock trees
-----------

.. figure:: ../doc/images/rouen_che_clock.png

   Clock nets and buffers of clk_core and clk_reg over the dimmed placement,
   run 07 (commit 410cdf7).

``clk_core`` drives 1,452 nets through 1,387 buffers and 64 clock gates to
8,157 flops and the six SRAM clocks. Its ungated part (143 buffers) reaches
the capture and JD-port registers, the sequencer and part of the registers
on the west side, and the clocks of the sample banks, the combined memory and
the correlation memory, along the east side. The gated
part (1,244 buffers) covers the lane array, tracker, matrix and the
impulse-response banks. The register gates stand in two columns in the
register block, and the lane, shadow and quad gates in one column through the
lane array. The engine gate sits next to the clock pins, as the clock-tree
script places it. ``clk_reg`` stays at the west edge with 15 buffers and 91
sinks.

What to move next
-----------------

Should routing margin be needed, the first move would be the combined memory,
about 250 um down into the empty area above sample bank 1. That opens its
north-west corner, where MAC 1 and the matrix registers crowd, and uses
space that now holds almost nothing. The second would be wider inner corner
blockages or a larger halo along the north edge of the sample banks, where
the south pin field meets the banks. The pins themselves stay, since the
interface fixes the south edge. If area mattered more than margin, the two
empty areas show that the outline could shrink by a few percent before
routing tightens.

Limits
------

The unit of a cell without a hierarchical name is inferred from what it
feeds, so a unit's area can be off by the logic at its edges. The congestion
picture routes the clock-tree stage again rather than reading the layout's
own global route, which left no congestion map, so its layer split differs
as described above. Antenna diodes count zero here because run 07 inserted
none.
