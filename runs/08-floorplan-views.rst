Run 07: floorplan views
=======================

Rouen-CHE is one flat block of about 47,000 placed cells around six SRAMs.
Three impulse-response and correlation memories line the north edge, the two
sample banks sit in the south corners and the combined memory on the east
edge. This record compares that floorplan with the data flow on the layout of
run 06 (commit 4286cd3). It counts the placed instances by kind and by unit
and shows the units, the global-route usage and the clock trees as pictures.

``make cell-kinds unit-cells floorplan-pictures`` writes the two tables into
the build folder's reports and the three pictures into ``doc/images``. The
tables and the unit and clock pictures read the final DEF. The congestion
picture routes the clock-tree stage again with OpenROAD's global router and
the settings of the flow's global-route stage. On run 06 the three targets
took 2 s, 3 s and 28 s.

Placed instances by kind
------------------------

Every placed instance falls into exactly one kind, by its cell and by the
name that the step that made it gave it. The 115,062 fill cells are left out,
so the count is the 47,017 standard cells and the six SRAMs. The standard-cell
area is the 896,357 um2 that the layout reports as movable area.

================== ========= ========== ====== ===========
Kind               Instances Area (um2)  Share Synthesized
================== ========= ========== ====== ===========
combinational         28,025    272,385  30.4%      30,083
flops                  8,247    523,843  58.4%       8,247
lockup latches             1         29   0.0%           0
clock gates               64      1,974   0.2%          64
tie cells              2,123     15,408   1.7%           2
hold buffers           1,563     18,618   2.1%           0
clock-tree buffers     1,455     22,406   2.5%           0
port buffers             200      1,461   0.2%           0
repair buffers         5,339     40,234   4.5%           0
antenna diodes             0          0   0.0%           0
SRAM macros                6    830,232     --           6
------------------ --------- ---------- ------ -----------
standard cells        47,017    896,357 100.0%      38,396
total                 47,023  1,726,589             38,402
================== ========= ========== ====== ===========

The share is of the standard-cell area. Layout adds 10,679 cells to the
synthesized netlist and removes 2,058 combinational ones, most of them the
1,997 synthesis buffers that global placement drops. Flops take 58% of the
cell area, as every flop is a resettable scan flop.

The hold buffers are the 1,422 cells that hold repair inserted, plus 141
port and slew buffers that it later turned into delay cells (68 input
buffers and 73 slew buffers). The repair buffers are mostly slew buffers
(2,794) and rebuffering inverters (1,112).

Synthesis leaves one tie cell of each polarity, and layout splits them into
2,123. They hold 7,843 pins. Of these, 6,684 are the reset inputs of flops
that have no reset, which synthesis maps to the resettable scan flop, and
1,146 are SRAM pins, mostly the BIST port held off and the write masks held
on. Twelve are the data inputs of constant registers and one is the lockup
latch's reset. Although the placement script gives each tie load its own
cell, 784 tie cells drive eight flop resets each and 1,242 drive a single
pin.

Units
-----

A cell belongs to the unit whose instance name it carries. The 28,025
synthesized cells without a hierarchical name take the unit of the nearest
registers or memories that they feed, counted in cells, through any repair
buffers. Only 93 of them had nearest registers in more than one unit, where
the majority decides. Clock-tree, port, repair and hold buffers and the scan
lockup latch belong to no unit. Boxes give the lower left and upper right
corner in um, over all of a unit's cells and over the smallest box that
holds 90% of them.

========================= ====== ======== ========== ===================== ===================== ====================================
Unit                       Cells Inferred Area (um2)          Bounding box               90% box Macros
========================= ====== ======== ========== ===================== ===================== ====================================
lane quad 0                5,294    4,030    111,538   445, 197, 1402, 835   535, 301, 1306, 784 --
lane quad 1                5,069    3,804    109,644   438, 189, 1293, 518   497, 229, 1252, 478 --
ring and rotator             780      482     20,534     69, 359, 494, 828     90, 629, 431, 815 --
correlator control           321      101     13,445  455, 219, 1433, 1058  472, 236, 1384, 1022 --
impulse-response memory      598       38     11,616   13, 926, 1569, 1255   90, 939, 1522, 1253 IR banks 0 and 1
tracker                    5,544    4,752     89,980  276, 813, 1169, 1244  497, 954, 1075, 1215 --
matrix                     6,561    3,919    189,019   80, 314, 2182, 1255  190, 425, 1978, 1230 --
matrix MAC 0               4,816    4,401     66,815 1383, 903, 1840, 1251 1426, 951, 1800, 1227 --
matrix MAC 1               4,991    4,570     68,278 1116, 597, 1754, 1051 1152, 675, 1678, 1004 --
JD port                      811      274     17,074   460, 11, 2193, 1255  518, 157, 2104, 1253 combined and correlation memory
capture and sample memory    992      154     28,833     13, 91, 2193, 813   104, 104, 2097, 777 sample banks 0 and 1
registers and crossing     2,345    1,243     79,788    10, 631, 584, 1240    18, 671, 468, 1113 --
sequencer                    329      257      6,740     12, 673, 569, 843    315, 694, 550, 822 --
resets and engine gate         7        0        299    10, 703, 1015, 790    12, 705, 1011, 788 --
clock tree and repair      8,559        0     82,755    10, 11, 2196, 1255   32, 161, 1951, 1246 --
------------------------- ------ -------- ---------- --------------------- --------------------- ------------------------------------
total                     47,017   28,025    896,357
========================= ====== ======== ========== ===================== ===================== ====================================

.. figure:: ../doc/images/rouen_che_units.png

   Cells by unit with the main data flow, run 06 (commit 4286cd3).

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
combined memory, the box from (1402, 213) to (2196, 602) um holds 7.7%, most
of it matrix registers. Together they are about a fifth of the core outside
the macros, where cells fill 38% on average.

Neither is planned. The floorplan sizes the outline for 52% utilization with
the macros, and global placement spreads to a density of 0.60, so about a
third of the free core stays empty, and the placer leaves it where no
connection pulls. The readers of sample bank 0, the lane quads, sit east
of its west end, and the combined memory's pins face north, away from the
area below it. The areas cost die area but no routing, since the crowded gcells lie
elsewhere.

Routing
-------

.. figure:: ../doc/images/rouen_che_congestion.png

   Usable tracks in use per gcell after global routing the clock-tree stage,
   run 06 (commit 4286cd3). Usable tracks are those left after blockages and
   the layer adjustments. Each gcell shows its fuller direction.

Routing crowds along the north edge of the sample banks and across the pin
field between them, where the wires of the 145 south pins and of the banks'
pins meet the logic. The fullest windows of 4 x 4 gcells lie at the inner
corners of sample bank 0 (x = 756 to 785 um, 91%) and sample bank 1 (x =
1418 to 1447 um, 88%), at y = 209 to 238 um, at the partial blockages that
the macro script puts there. The other crowd lies at
the north-west corner of the combined memory, next to MAC 1, at (1267, 799)
to (1296, 828) um with 78%. The layout's own global route reported its
tightest area at the same corner, (1252.8, 806.4) to (1281.6, 835.2) um, at
94% of what detailed routing can fill.

OpenROAD's router fills the layers differently from the one that made the
layout. It puts 36% and 30% of the usable Metal2 and Metal3 tracks to use and
about 5% of Metal4 and Metal5, where the layout's route used 14% to 19% of
each layer. The picture therefore shows where wires gather, not the margin
that the layout's route had. Only 31 gcells outside the macros are full in
their fuller direction, and the route ends without overflow.

Clock trees
-----------

.. figure:: ../doc/images/rouen_che_clock.png

   Clock nets and buffers of clk_core and clk_reg over the dimmed placement,
   run 06 (commit 4286cd3).

``clk_core`` drives 1,504 nets through 1,439 buffers and 64 clock gates to
8,157 flops and the six SRAM clocks. Its ungated part (145 buffers) reaches
the capture and JD-port registers, the sequencer and part of the registers
on the west side, and the clocks of the sample banks, the
combined memory and the correlation memory, along the east side. The gated
part (1,294 buffers) covers the lane array, tracker, matrix and the
impulse-response banks. The register gates stand in two columns in the register block,
and the lane, shadow and quad gates in one column through the lane array.
The engine gate sits next to the clock pins, as the clock-tree script
places it. ``clk_reg`` stays at the west edge with 16 buffers and 91 sinks.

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
as described above. Antenna diodes count zero here because run 06 inserted
none.
