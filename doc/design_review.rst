Rouen-CHE design review
=======================

The plan was reviewed against the requirements before any design work, and a
second reading of the plan later added two cases (DR-10 and DR-11). Each row
gives the failing case as it stood in the plan, the fix that the specification
now carries, and the test or run that covers it. Bench runs are named by their
plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Capture writes slot 0 while the engine gate is off, but the sample banks
       hung below that gate, so no clock edge reached them and all four windows
       were lost. Table writes during DRX were acknowledged and never clocked.
     - serious
     - The sample banks, their port multiplexers, the write side and the
       table-write gates are on the free core branch. Only the read side (R2
       onwards) is on the engine branch.
     - bench ``test=drx``
   * - DR-2
     - ``rst_reg_n`` falls while the core samples address and write data,
       which the reset had cleared, so a mixed word is written. ``rst_core_n``
       clears read data just after acknowledge.
     - serious
     - Holding registers have no reset, each domain follows the other's reset
       state through a synchronizer, and ``reg_ack`` is given only for a
       request that is still up. The interface document gives the outcome for
       each cycle of a transfer.
     - bench ``test=reset_cut``, ``test=resets``
   * - DR-3
     - A late done lets ready rise over a half-written set, a strobe before
       done makes JD read set k as set k+1, and DRX entry with ready high waits
       for done forever. A read accepted with done meets the next set's write.
     - serious
     - Ready rises only for a complete set, done retires it at the edge that
       samples it, the next set writes from the third edge after done, a strobe
       without a complete set flags an overrun, and DRX entry clears the set.
     - bench ``test=jd``, ``test=backlog``
   * - DR-4
     - A lag-0 imaginary sum of +40,000 saturates to +32,767, and negating it
       gives -32,767 where the twin's own sum saturates to -32,768.
     - serious
     - The twin is rounded and saturated from the negated wide sum, in the RTL
       and the model alike.
     - bench ``test=arith``
   * - DR-5
     - Cell estimates were low, so the sizing rule picks 8 lanes, and without
       a row buffer 8 lanes take 28,602 warm-up cycles.
     - serious
     - A 31-word row buffer feeds both MACs from one combined-memory read. The
       budget is about 17,900 cycles at 16 lanes and 22,000 at 8.
     - first synthesis in runs/, ``FIGURE warmup_cycles`` of ``test=workload``
   * - DR-6
     - 7,000 scan flops at 63.5 um2 left 8.5 um2 for each other cell, so the
       planned core ran at 54 to 57% utilization.
     - serious
     - The outline is sized from the scan netlist at 52%, and every floorplan
       coordinate is computed from it.
     - ``scripts/check_floorplan.py`` in CI
   * - DR-7
     - Metal5 straps at a fixed pitch missed the combined memory's supply band.
     - minor
     - Each SRAM gets its own Metal5 straps over its bands.
     - sign-off ``macros`` and ``grid``
   * - DR-8
     - An extra JD stage made the read latency five.
     - minor
     - The data-out register feeds the output register directly. The latency
       is four.
     - bench ``test=jd`` (latency at full rate and with gaps)
   * - DR-9
     - A strobe 300 cycles into warm-up armed slot 4 into the buffer that slot
       0's passes were still reading.
     - minor
     - A window is armed only into a buffer that has been correlated, else it
       is dropped and flagged.
     - bench ``test=stalls``
   * - DR-10
     - JD holds set N until 5,000 cycles before strobe N+2. Set N+1 then
       completes after strobe N+2, waits, and strobe N+3 presents it as slot
       N+2's set with no flag. A strobe while JD still reads set N also let the
       old set pass as new.
     - serious
     - Each set carries its slot index and is presented only by the strobe
       that follows its slot. A set that completes after that strobe is
       discarded with SET_LATE. A strobe while a set is presented flags
       SET_OVERRUN and leaves ready high until done. When done and a strobe
       meet, done acts first.
     - bench ``test=jd``; from release 1.4 also ``test=overdue_sets``
       (five strobes within one window's processing, JD prompt and holding)
   * - DR-11
     - The stall was decided from the bank read in cycle t. When the address
       counter moved to the other bank at E(t+1), or started from idle, the
       write took that bank's port at E(t+2) with no stall, and a pass used
       stale data.
     - serious
     - The stall is decided from the bank and read enable that the counter
       will present in cycle t+1, including a hold by a stall in cycle t.
     - bench ``test=stalls`` (writes at every offset around each bank change)

Checked and found sound in the first review: the stall freeze (single,
consecutive, other bank, first and last cycle of a pass), the code ring's
alignment, 16-bit exactness of the correlation, the SRAM read path with a
pin-edge register, hold at the SRAMs' fast corner, the north row's fit, the
south pin field, the west pins, the port budgets and the 0.6 ns skew budget.

Implementation review
---------------------

The signed-off layout of run 06 was reviewed as a block that a chip team
receives. Each row gives what the review found, the fix, and the run or test
that covers it. A later reading of runs 11 and 12 added RV-9 and RV-10.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - Both modes held ``scan_en`` by case analysis, so the scan-enable
       network (8,311 multiplexer selects and clock-gate test enables) had no
       setup or hold check, and ``scan_in`` and ``scan_out`` had only a
       maximum delay. A slow scan-enable tree or a first scan flop racing the
       tester's data would have passed.
     - serious
     - Shift mode leaves ``scan_en`` free and gives ``scan_in``, ``scan_en``
       and ``scan_out`` the tester budget of the specification (10 ns
       maximum, 0 ns minimum). The layout constraints use the same minimum,
       so layout repairs hold on those paths.
     - run 07, sign-off slack in shift and ``scripts/scan_enable.tcl``
   * - RV-2
     - The block owns Metal1 to Metal5 and TopMetal1 but carried no fill, and
       the kit's density rules had never run on it.
     - serious
     - The kit's fill script fills the metal layers and TopMetal1, a second
       pass fills the room it leaves on Metal1 to Metal5, and Activ fill
       tiles bring Activ to 36.1%. Run 11 measured every layer with the
       kit's density deck. TopMetal2 is left to the chip.
     - run 11, the kit's density deck; ``make chip-layers-check``
   * - RV-3
     - 47,017 placed instances against 38,396 synthesized cells and a plan of
       about 32,000, with no account of where the difference comes from.
     - minor
     - The placed instances are counted by kind, one tie cell per tied pin is
       kept with its reason beside the setting, and the planned size is
       corrected to the measured figure.
     - ``make cell-kinds`` on run 07
   * - RV-4
     - The committed pictures showed macros and wires but not where each unit
       sits, so the empty south-west quarter and the crowded northern band
       could not be judged.
     - minor
     - Pictures of the cells by unit, of global-route congestion and of the
       clock tree, with each unit's area and bounding box.
     - ``make floorplan-pictures`` on run 07
   * - RV-5
     - The SRAMs' BIST ports are tied off and scan sees each SRAM as a black
       box, so nothing tests the memories or their shadow logic.
     - serious
     - The specification and the integration notes state the functional test
       that the ports allow, and list a production memory test as open.
     - open
   * - RV-6
     - The constraints and the synthesis script reached the sign-off SDC
       helper through an absolute path.
     - minor
     - They read ``SIGNOFF_HOME``, which the Makefile sets with a documented
       default, as it does ``PDK_ROOT`` and ``FLOW_HOME``.
     - every synthesis and sign-off run
   * - RV-7
     - The skew and ``stall_fanout`` checks ran in OpenROAD rather than in
       the layout tool.
     - minor
     - Both run in the layout tool, with the same figures as before on run 06.
     - ``make own-checks``
   * - RV-8
     - The layout settings said that hold repair keeps 0.1 ns in hand, where
       the setting is 0.12 ns.
     - minor
     - The comment gives both margins as set.
     - --
   * - RV-9
     - The block's sign-off ran the kit's density deck, whose rules are global
       rules of a whole chip. It held the block to the chip's TopMetal2
       minimum of 25%, on a layer that belongs to the chip, so no layout of
       the block could pass, and runs 10 to 12 ended open or failed on
       ``TM2.c`` alone.
     - serious
     - The block's sign-off leaves the density deck to the chip, which owns
       TopMetal2 and runs the deck over the block's fill. The fill stays in
       the GDS, and the integration notes give run 11's densities and ask
       the chip to fill TopMetal2 over the block.
     - run 14, SIGNOFF PASS; ``make chip-layers-check``
   * - RV-10
     - The extraction and the timing views leave the floating fill out, so
       its load on the wires and the clock tree had never been measured.
     - minor
     - ``make fill-timing`` extracts the routed database with the fill as a
       grounded net. Setup slack falls by 0.071 ns and hold slack rises by
       0.007 ns, and the integration notes give the added clock latency.
     - run 13

Release 1.1
-----------

The plan for the memory test of release 1.1 changes the architecture, so it
was reviewed against the requirements and the 1.0 plan in the same way,
with its claims checked against the kit's SRAM Verilog model and Liberty
views. Bench runs are named by their plusargs in ``eco/mbist/design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-1
     - Busy fell when the controller issued its last command. The engine
       gate closed at the next edge, so the impulse-response banks' last
       read was never compared, their collars froze with the test enable
       high, and the sample banks went on reading every cycle.
     - serious
     - Each collar registers on its SRAM's own clock branch. Busy falls
       only at the edge of the last compare and after every test enable is
       low, and the engine gate's enable is the OR of the sequencer's and
       busy.
     - bench ``test=mbist_faults`` (a fault seen only by the last read of an
       impulse-response bank), ``test=mbist_warm`` (a warm-up after a test,
       bit for bit)
   * - MR-2
     - ``A_BIST_EN`` fell one clock-to-output after the edge of the last
       read, inside the macro's enable and address hold window, and neither
       the Liberty view nor the Verilog model would show the lost read.
     - serious
     - ``A_BIST_EN`` has a register of its own in each collar and changes
       only with both ports' memory enables low at the edges either side.
     - an assertion in the testbench's SRAM model on all six macros, in
       every run; assertions in the collar
   * - MR-3
     - Cones resynthesized and copied in would have swept the 1.0 read
       multiplexer, and the frozen placement would fail on missing 1.0
       cells. The cell estimate was also low.
     - serious
     - Each changed 1.0 register takes one new gate in front of its 1.0
       logic (an OR at the read-data register and at the engine gate's
       enable, an AND at the DRX request), so every 1.0 cell stays. A DRX
       request while busy is refused with a flag. Only the test pins' tie
       cells are removed, and they are listed with their reason.
     - the ECO's ``frozen`` item and its ``cells_added`` figure
   * - MR-4
     - Joined to the nearest leaf with room, ``A_BIST_CLK`` could land on
       another leaf 0.5 ns later, while the report, which times the read
       by the ``A_CLK`` arc, would still show the 1.0 slack.
     - medium
     - ``A_BIST_CLK`` is a branch of ``A_CLK``'s own net, in the wrapper and
       in the layout, counted in that leaf's fanout.
     - ``make bist-clock-check`` on the ECO's layout, which refuses the 1.0
       layout and a layout with one test clock cut
   * - MR-5
     - The test pins need about 1.0 ns of hold at the slow corner, which
       one clock-to-output from the collar's pin register does not give,
       and neither the estimate nor the rows at the pin edges counted the
       delay cells.
     - medium
     - The pin registers launch on the rising edge and hold repair puts
       delay cells in front of the pins. The specification states the
       choice and the cells are counted.
     - sign-off hold at both corners in both modes on the ECO's layout, and
       the scan shift check through every chain

Release 1.2
-----------

The plan for release 1.2, which gates the memory test's clocks, changes the
clock structure of the memory test. It was reviewed against the requirements
and the earlier plans, looking across ordinary operation, mode changes and
budgets, with the cell figures checked in the kit's Liberty views. No serious fault was found. The tests named
below are additions of the 1.2 testbench patch, which leaves the locked
testbench files of releases 1.0 and 1.1 as they are.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MG-1
     - The plan argued that gating is transparent from the units' inputs,
       not from their registers. A collar register whose next state reads
       busy would take its last value at the edge at which busy falls and,
       gated, keep it where 1.1 would clear it one edge later. A second
       test without a reset, with SELECT leaving out the SRAM that failed
       the first, would then show that SRAM's old fail record. The locked
       memory-test runs all start from reset and would pass.
     - medium
     - Transparency is checked register by register. No register of a unit
       may change while its gate enable is low, except the compare
       registers that the specification lists with the reason why nothing
       uses them.
     - the 1.2 testbench's assertion for each unit, run on the 1.2 RTL and,
       with the same enables computed in the testbench, on the 1.1 RTL; a
       run of two tests back to back without a reset, the second with
       SELECT leaving out the SRAM that failed the first, checked against
       the model
   * - MG-2
     - The only last-read fault sat in an impulse-response bank, behind the
       engine gate. A sample bank's collar whose gate closed before the
       last compare would lose a fault in the last read of the last
       element, MBIST_FAIL would report a pass, and the locked testbench
       would still pass.
     - medium
     - Last-read faults are planted in one sample bank and in one of the JD
       port's memories as well, whose collars' gates close on busy alone.
     - two planted-fault runs of the 1.2 testbench, checked against the
       model
   * - MG-3
     - The plan called the testbench locked and then added an assertion to
       it. Its toggle check on the power run let every unit's gated clock
       toggle at register writes, so a collar gate wired to the
       controller's enable would have passed.
     - minor
     - The locked testbench files stay unchanged, and the 1.2 patch only
       adds new files or new lines. The toggle check is made per unit. A
       collar's gated clock may toggle only inside the memory-test window,
       and the controller's only there and at register writes.
     - the lock check in CI; the toggle check for each unit on the power
       by phase (``make gating-power-phases``)
   * - MG-4
     - Matched to the mean of the 1.0 leaves, a collar 40 ps late in 1.1
       could end 30 ps early in 1.2. Its pin registers would then launch
       70 ps earlier against ``A_CLK``, and the hold repair at the test pins
       would need new delay cells on up to 73 pins of one collar, in rows
       that 1.1 had already filled.
     - minor
     - Each unit is brought back to its own 1.1 latency, 0 to 30 ps late at
       the slow corner and never early. Setup at the test pins has
       nanoseconds to spare. As built, no unit is early, two lie in the
       window and five are 35 to 78 ps late, which stands open with its
       cause (specification, Layout of the clock gates).
     - ``make gating-latency``, which fails on an early unit; the run
       record's table of each unit's latency in 1.1 and 1.2 at both
       corners; sign-off hold at both corners in both modes on the ECO's
       layout

Checked and found sound in this review: the start of a test, the drain,
the two gates in series on the impulse-response collars, refusals, register
reads, each reset in mid-test, a start in the first cycle after reset, scan
shift and capture, and glitches on the enables.

Release 1.3
-----------

The plan for release 1.3 adds spare cells and the REVISION register by ECO
on the routed 1.2 layout. It was reviewed against the requirements, the
earlier plans and the project's own checks. Each row gives the failing case
as it stood in the plan, the fix that the specification now carries, and
the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - Every cluster's ``sg13g2_sdfrbp_1`` is on no chain. The scan-chain
       walk counts every ``sdfrbp`` and ``sdfrbpq`` instance, and the
       floorplan check's item "every scan flop on a chain" counts every
       scan master, so both would fail on the 1.3 layout.
     - serious
     - Both checks count each ``spare_*`` flop whose output drives nothing
       as a spare, separately from the flops on the chains. They still fail
       on any other flop that is off a chain and on a spare flop whose
       output is loaded.
     - both checks on the 1.3 layout, each seen to fail on a functional
       flop taken off its chain and on a loaded spare flop (the sign-off
       fault entries of ``rouen_che_spares``)
   * - SP-2
     - The cluster's cells have 27 inputs, and a tie-low may drive eight
       loads (the library's ``default_max_fanout``). One or two tie-lows a
       cluster would either exceed that limit, which fails the sign-off's
       electrical item, or leave inputs open.
     - serious
     - Each cluster has four tie-lows, which makes it 17 cells and about
       210 um2. The budgets are recomputed to 2 to 3% of the placed cells
       and about 0.6 points of utilization.
     - the sign-off's electrical item, and the count of loads on each tie
       in ``make spares-check``
   * - SP-3
     - The plan asked for a reach of 200 um from a 200 um grid that skips
       the points inside macros. The row of grid points that would serve
       the north SRAM strip falls inside the strip, and a cell at the
       strip's pin edge would be 245 um from the nearest cluster. No grid
       origin at 200 um pitch meets 200 um.
     - serious
     - A grid point inside a macro or its halo moves its cluster to the
       nearest free rows on the logic side of the pin edge. The reach is
       measured on the placed clusters, against a budget of 250 um.
     - the reach figure of ``make spares-check`` on the routed 1.3 layout
   * - SP-4
     - REVISION as a case of the 1.0 read selection in ``che_regs`` cannot
       be added by the ECO. Its cone copy anchors on new registers, clock
       gates and kept modules, and that case has none, so the cones of
       seven read-data bits would be resynthesized. Far more than 50 cells
       would be copied, 1.2 cells would be stranded, and the frozen
       placement item would fail.
     - serious
     - REVISION and its METAL pairs form a module of their own,
       ``che_revision``, which the ECO's synthesis keeps whole. Its read
       data is ORed in front of the read register.
     - the frozen item of the sign-off configuration ``rouen_che_spares``
       (no 1.2 cell moved or removed, the cells added recorded), and the
       equivalence proof of the routed netlist in CI
   * - SP-5
     - A bench that checks REVISION against 0x00001300 fails on the
       netlist of the next metal-only release, whose METAL is 1, and so
       blocks that release.
     - minor
     - The expected METAL comes from outside the bench patch and is set by
       each release's make target.
     - the metal-swap gate-level bench (``make spares-metal-bench``),
       which passes when told to expect 1 and fails when told to expect 0

Three smaller points were fixed in the plan without a row of their own:

- A spare flop's reset is tied low, so an ECO that uses the flop must move
  its reset as well as its clock, scan data and scan enable.
- The spares are not marked dont_touch, because a later clock tree build
  stops on a dont_touch flop. They are fixed in place and left out of
  repair instead.
- A negative slack that the fill brings may be repaired by resizing or
  buffering the 1.2 cells on the path, and none of them is moved or
  removed.

Release 1.3.1
-------------

The plan for release 1.3.1 adds TC_NEW, bit 6 of STATUS, and sets METAL to
1 by a metal-only ECO on the routed 1.3 layout. It was reviewed against the
requirements, the register and crossing RTL, the 1.3 spare and scan
scripts, the locked testbench and the sign-off's frozen check. No check of
the locked testbench or of the 1.1 to 1.3 patches reads STATUS bit 6 after
a tracking run without a mask, so the bit was kept.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TN-1
     - The sequencer changes ``tc_value`` and raises ``tc_valid`` at the
       same edge. A TC read taken at the next edge already returns the new
       value, and a rule that left the flag set when a read and a new value
       met at one edge reported that correction again as new.
     - serious
     - The read wins. The next state is (TC_NEW or ``tc_valid``) and not a
       TC read, so a read at the edge that samples ``tc_valid`` returns the
       old value and the flag is set at the next edge.
     - the 1.3.1 bench's TC reads at every edge around ``tc_valid``, with
       the rule checked after each read
   * - TN-2
     - The scan-chain walk and the floorplan check refused every spare flop
       with a loaded output, even on a chain, so both would fail on 1.3.1
       and stop the sign-off.
     - serious
     - The scan walk, the floorplan check and the spare check read the
       ECO's table of used spares. A listed spare flop must be on a chain
       like any functional flop, and an unlisted loaded spare still fails.
     - the three checks on the 1.3.1 layout, each seen to fail on a listed
       spare flop left off its chain and on a used spare that the table
       does not list
   * - TN-3
     - Two tracking runs between reads set the flag once, and the read of
       the second value clears it. A claim that the flag shows a missed
       correction could not hold or be tested.
     - medium
     - The claim was dropped. TC_NEW says that a correction has come since
       the core last took a TC read, not how many.
     - the 1.3.1 bench, with two tracking runs between reads
   * - TN-4
     - The sign-off counts cells by their connections and leaves out tie
       cells with no load. Moving METAL bit 0 to its tie-high connects one
       tie and leaves the other without a load, which can break a
       ``cells_added`` goal of 0 and the frozen placement item.
     - medium
     - The 1.3 metal trial was run again with the placement kept and the
       cell goals set, and the tie cells that the sign-off counts stand
       under ``except`` in the 1.3.1 configuration with that reason.
     - the repeated trial's frozen item and goals, and the frozen item of
       ``rouen_che_tc_new``
   * - TN-5
     - The 1.3 chains hold 1,156 to 1,158 flops. A spare flop spliced into
       a chain of 1,158 gives a spread of three, which the floorplan
       check, with its allowance of four, would not see.
     - medium
     - The flop joins a chain of 1,156 or 1,157, between two neighbours on
       the clock leaf that it joins.
     - the chain lengths of the scan walk in the 1.3.1 record

Three smaller points were fixed in the plan without a row of their own:

- The spare flop is clocked by the free-running leaf of the read register
  (or of the FLAGS flops), because most of ``u_regs`` sits behind the
  table load gates.
- The flag is ORed into the read selection in front of the read
  register's load, so the held read data changes only at the core's
  access.
- The DEF holds no fill, so a check of the project's own compares the 1.3
  and 1.3.1 GDS layer by layer above Metal3 and on the base layers. A fall
  back to Metal4 would be a listed miss of the mask budget, not a new
  budget.
