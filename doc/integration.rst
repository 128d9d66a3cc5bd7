Rouen-CHE integration notes
===========================

`rouen_che` is delivered as one flat hard macro. This document tells you what
the chip needs to place, power, clock and time it. The ports and their
behaviour are in the interface document (Rouen-CHE interface).

Views
-----

``make handoff`` writes the views into ``build/flow/handoff/``:

============================== ==============================================
View                           Use
============================== ==============================================
``rouen_che.gds``              layout, merged with the kit's cells and SRAMs
``rouen_che.lef``              abstract for placement and routing at the chip
``rouen_che_slow.lib``         timing at 1.08 V, 125 C, each written alone
``rouen_che_fast.lib``         timing at 1.32 V, -40 C
``rouen_che.v``                final netlist, scan stitched
``rouen_che_slow.spef`` etc.   extracted parasitics per corner
``rouen_che.sdc``              the functional constraints of the block
============================== ==============================================

The timing views are written from constraints without the port drivers, one
corner per run, so the fast view carries the fast corner's clock-to-output.

Placement and routing
---------------------

The outline is a rectangle of 1.5:1 with the long side south. The sample bus
and the JD port leave the south edge between the two sample banks in the
receive spine's order, and every other port leaves the west edge. Signals use
Metal1 to Metal5 and the block's supply grid ends on TopMetal1, whose
north-south straps are the supply pins ``VDD`` and ``VSS``. TopMetal2 is free
for the chip's grid, which joins the block's TopMetal1 straps.

The block's own static IR drop is measured with the supply fed at its
TopMetal1 pins. In a hierarchy the drop of the chip's grid adds to it, so the
chip must keep its own share such that the sum stays within 3% per rail.

Clocks, resets and test
-----------------------

Drive ``clk_core`` at 122.88 MHz and ``clk_reg`` at 26 MHz from the TCXO. The
two are asynchronous. Each reset may be asserted at any time and must stay low
for at least 160 ns. In function, hold ``scan_en`` and ``scan_mode`` low. For
scan shift, drive both clock ports at 25 MHz from one tester clock with
``scan_mode`` and ``scan_en`` high, and shift the eight chains from
``scan_in[7:0]`` to ``scan_out[7:0]``.

The port budgets (inputs 3.7 ns for samples, 4.0 ns for the strobe, 3.3 ns
for the JD port, outputs 3.3 ns for the JD port and 4.0 ns for the timing
correction, 15.4 ns each way on the register port) count from the mean clock
arrival at the block's registers. The timing views give that insertion delay.
