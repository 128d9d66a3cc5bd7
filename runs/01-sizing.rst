Run 01: first synthesis and the choice of LANES
===============================================

Commit 3e91017, synthesized and placed twice with ``make place synth``, once
with ``LANES=16`` and once with ``LANES=8``. Both runs reached detailed
placement with scan flops swapped and eight chains stitched.

Cells by unit
-------------

Counted by the synthesis run that keeps each unit as a module (its total is
about 1% above the flat netlist's).

================ ============ ============ ==================
Unit             16 lanes     8 lanes      Plan's estimate
================ ============ ============ ==================
correlator       22,470       11,648       1,000 + lanes
matrix (2 MACs)  14,638       14,613       10,000
tracker          4,518        4,555        2,500
reg crossing     1,211        1,245        300
registers        1,227        1,224        2,500
JD port          538          539          500
top              413          392          --
sample memory    332          329          600
sequencer        303          308          400
capture          258          260          700
total            45,982       35,188       --
================ ============ ============ ==================

A lane costs about 1,350 cells against the plan's 1,100, and the matrix unit
with its row buffer about 14,600 against 10,000.

Placed cells
------------

=================================== ============ ============
Figure                              16 lanes     8 lanes
=================================== ============ ============
flat netlist cells                  45,363       34,853
placed instances (6 of them SRAMs)  52,024       40,346
die (um)                            2307 x 1538  2162 x 1440
core (um)                           2287 x 1516  2142 x 1418
utilization, scan netlist           52.0%        52.0%
utilization, after repair           53.8%        53.8%
worst setup slack (ns)              -0.498       -0.202
setup TNS (ns)                      -3.498       -0.939
=================================== ============ ============

The placed count includes tie cells for the flops without a reset and the
repair buffers. 8 lanes come nearer the planned 32,000 placed cells, so
``LANES`` is set to 8. The warm-up then takes about 22,000 cycles by the
model's estimate, within the 28,000 of the specification.

Timing at both sizes is ideal-clock placement timing at the slow corner with
the functional constraints. The worst paths run through the complex MAC's
single-stage 16 x 12 product (``u_matrix.u_cmac0.im_im[27]``), which the next
run addresses.
