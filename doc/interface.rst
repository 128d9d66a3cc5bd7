Rouen-CHE interface
===================

This document gives what you see at every port and register of `rouen_che`,
fully enough to drive and verify the block. Edges are rising edges of the
port's clock. "Sampled at E(n)" means the value just before edge n, and an
output that "changes at E(n)" holds its new value through cycle n, from E(n)
to E(n+1). Every output is driven from a register.

Ports
-----

=================== === ======== =========== ===== ====================================
Port                Dir Clock    Budget      Edge  Function
=================== === ======== =========== ===== ====================================
``clk_core``        in  --       --          west  core clock, 122.88 MHz
``clk_reg``         in  --       --          west  register-port clock, 26 MHz
``rst_core_n``      in  async    --          west  core reset, active low
``rst_reg_n``       in  async    --          west  register-port reset, active low
``smp_data[63:0]``  in  clk_core in 3.7 ns   south one chip, both phases and antennas
``smp_valid``       in  clk_core in 3.7 ns   south ``smp_data`` holds a word
``slot_strobe``     in  clk_core in 4.0 ns   west  slot boundary, one-cycle pulse
``jd_addr[10:0]``   in  clk_core in 3.3 ns   south JD read address
``jd_valid``        in  clk_core in 3.3 ns   south JD read request
``jd_matrix_done``  in  clk_core in 3.3 ns   south JD has finished with the set
``jd_ready``        out clk_core out 3.3 ns  south reads are accepted
``jd_rdata[63:0]``  out clk_core out 3.3 ns  south read data
``jd_rvalid``       out clk_core out 3.3 ns  south ``jd_rdata`` holds a read's data
``jd_matrix_ready`` out clk_core out 3.3 ns  south a matrix set is presented
``tc_value[15:0]``  out clk_core out 4.0 ns  west  timing correction, eighths of a chip
``tc_valid``        out clk_core out 4.0 ns  west  new ``tc_value``, one-cycle pulse
``reg_req``         in  clk_reg  in 15.4 ns  west  register request
``reg_write``       in  clk_reg  in 15.4 ns  west  1 write, 0 read
``reg_addr[15:0]``  in  clk_reg  in 15.4 ns  west  register address
``reg_wdata[31:0]`` in  clk_reg  in 15.4 ns  west  write data
``reg_ack``         out clk_reg  out 15.4 ns west  acknowledge
``reg_rdata[31:0]`` out clk_reg  out 15.4 ns west  read data
``scan_en``         in  both     --          west  scan shift enable
``scan_mode``       in  both     --          west  test mode: reset bypass, SRAMs off
``scan_in[7:0]``    in  both     --          west  scan chain inputs
``scan_out[7:0]``   out both     --          west  scan chain outputs
=================== === ======== =========== ===== ====================================

Budgets count from the mean clock arrival at the registers. Every input is
driven by ``sg13g2_buf_4`` and every output carries 20 fF. In functional use
``scan_en`` and ``scan_mode`` are held low.

South pin order
~~~~~~~~~~~~~~~

The sample bus and the JD port share the south edge in the receive spine's
order, west to east. The field lies between the two sample banks.

#. ``smp_valid``
#. ``smp_data[63]`` down to ``smp_data[0]``
#. ``jd_matrix_ready``, ``jd_matrix_done``
#. ``jd_valid``, ``jd_ready``
#. ``jd_addr[10]`` down to ``jd_addr[0]``
#. ``jd_rvalid``
#. ``jd_rdata[63]`` down to ``jd_rdata[0]``

The west edge holds, north to south: the register port, ``slot_strobe``, the
timing correction, the clocks and resets, and the scan ports.

Resets
------

Each domain's reset is asserted asynchronously and released through a two-flop
synchronizer. Inputs sampled at the first two edges of the domain's clock after
its reset is released are ignored, and the domain takes inputs from the third
edge on. The register port also waits until it sees the core out of reset
through a two-flop synchronizer of its own, which ``rst_reg_n`` clears too, so
after ``rst_reg_n`` it takes a request from the fifth ``clk_reg`` edge after
the release. No port accepts a transfer while the logic behind it is in reset.

================ ================================================================== ===============
Reset            Effect alone                                                       Minimum length
================ ================================================================== ===============
``rst_core_n``   clears the sequencer, capture, engine, JD port, every register      4 ``clk_reg``
                 and table, and the core side of the register crossing. Memory       periods
                 contents are kept but no set is pending. A register transfer in
                 progress is held and carried out once the core leaves reset
                 (see below). ``jd_ready``, ``jd_matrix_ready``, ``jd_rvalid``
                 and ``tc_valid`` are low.
``rst_reg_n``    clears the register side of the crossing only. ``reg_ack`` is low. 4 ``clk_reg``
                 A transfer in progress is carried out whole or dropped (below).     periods
                 The core keeps running.
================ ================================================================== ===============

The minimum length is at least four ``clk_reg`` periods, 160 ns at 26 MHz. It
covers the reset's own synchronizer and the other domain's two-flop view of
it. In ``shift`` mode
``scan_mode`` bypasses both synchronizers.

Sample port
-----------

A word is taken at every edge at which ``smp_valid`` is sampled high. There is
no back-pressure. Words arrive nominally once every 96 cycles, but the block
takes a valid word in every cycle.

After each strobe the valid words are counted from zero. A word sampled at the
same edge as the strobe is word 0 of the new slot. If the slot's window is
armed, words ``WINDOW.OFFSET`` to ``WINDOW.OFFSET + 207`` are stored as chips 0
to 207 of the window. The capture takes WINDOW.OFFSET at the strobe that arms
the window. Valid words outside a window are ignored.

Slot strobe
-----------

``slot_strobe`` is a one-cycle pulse at each slot boundary. The strobe is
registered at the edge that samples it (E(s)). At a strobe the block:

#. ends any window still being captured, from the strobe that arms it until
   the edge that samples its last chip (the buffer stays free, and
   FLAGS.WINDOW_DROPPED is set). An armed window that has taken no chip yet
   is included;
#. arms a window into the next slot buffer if it is free, or else sets
   FLAGS.WINDOW_DROPPED (in IDLE, no window is armed);
#. in LIVE, or at live entry, presents the set that is due (see below).

At live entry the warm-up windows are released first, and the live-entry
strobe arms its window into buffer 0. A warm-up window still being captured is
dropped without WINDOW_DROPPED.

Strobes closer than 208 cycles apart, plus the window offset, cut every window
short.

Joint-detection port
--------------------

Address map
~~~~~~~~~~~

================ ======================== ====================================
``jd_addr``      Contents                 ``jd_rdata``
================ ======================== ====================================
0x000 to 0x1FF   combined responses       code*32 + chip; ant1 I, ant1 Q, ant0 I, ant0 Q, each 12 bit sign-extended to 16. Codes k >= K and chip 31 of every code are not written, and read what the memory last held
0x200 to 0x3FF   correlation blocks       0x200 + 16k + l: lag-0; 0x300 + 16k + l: lag-1. I (31:16), Q (15:0); bits 63:32 zero
0x400 to 0x7FF   reserved                 zero
================ ======================== ====================================

Reads
~~~~~

A read is accepted at an edge E(a) at which ``jd_valid`` and ``jd_ready`` are
both sampled high. Its data and a one-cycle ``jd_rvalid`` pulse appear at
E(a+3), so you sample them at E(a+4): the latency is four cycles, at full rate
and with gaps, and data returns in order. ``jd_rdata`` holds its value until
the next read's data appears. ``jd_ready`` is high exactly while
``jd_matrix_ready`` is high.

Matrix sets
~~~~~~~~~~~

The two matrix memories hold one set. Its state is one of:

============ ============================================================
State        Meaning
============ ============================================================
EMPTY        no set; matrix preparation may write
WRITING      matrix preparation is writing the set for slot T
COMPLETE     the set for slot T is complete and waits for its strobe
PRESENTED    ``jd_matrix_ready`` is high; JD reads the set
============ ============================================================

Each strobe outside IDLE advances the slot index. The set made for a live slot carries that
slot's index T and is due at the next strobe (index T+1). The warm-up set
carries the index current at its completion, so it is due at the first strobe
after it completes. At each edge the port applies, in this order:

#. ``jd_matrix_done`` sampled high while PRESENTED: the set is retired
   (EMPTY), and ``jd_matrix_ready`` and ``jd_ready`` fall at that same edge.
   The last read that can be accepted is the one sampled with done. Matrix
   preparation writes again no earlier than the third edge after it, so that
   read reaches the memory first. Done in any other state is ignored.
#. The registered strobe (one edge after E(s)), in LIVE or at live entry:

   - COMPLETE and due: PRESENTED. ``jd_matrix_ready`` rises at E(s+1), one
     cycle after the registered strobe.
   - COMPLETE and not due: the set is discarded (EMPTY), and
     FLAGS.SET_OVERRUN is set.
   - EMPTY or WRITING: FLAGS.SET_OVERRUN is set.
   - PRESENTED: FLAGS.SET_OVERRUN is set. ``jd_matrix_ready`` stays high
     until done, so JD never takes the old set for a new one.

#. The last write of a set: COMPLETE if its strobe has not yet come, else the
   set is discarded (EMPTY) and FLAGS.SET_LATE is set.
#. DRX entry: EMPTY, and ``jd_matrix_ready`` falls.

When done and the registered strobe meet at one edge, done retires the set
first, so the strobe finds the memories empty and sets FLAGS.SET_OVERRUN. A
strobe during DRX or warm-up presents nothing and sets neither SET_OVERRUN
nor SET_LATE.

Timing correction
-----------------

``tc_value`` changes only together with a one-cycle ``tc_valid`` pulse, once
at the end of each tracking run, and then holds. It is a two's-complement
number of eighths of a chip (see the specification's timing-tracker rule).
Both are zero after reset.

From release 1.3.1, STATUS.TC_NEW (bit 6) tells software that polls TC
whether a new correction has come. TC_NEW is 1 exactly when ``tc_valid``
has been sampled high at a core edge since the core last took a read of TC.
It says that a correction has come, not how many: two tracking runs between
reads look like one. At each core edge:

=============================================== ==================
Event at the edge                               TC_NEW after it
=============================================== ==================
``rst_core_n`` asserted                         0
``tc_valid`` sampled high, no TC read taken     1
a TC read taken, with or without ``tc_valid``   0
neither                                         unchanged
``rst_reg_n`` alone                             unchanged
=============================================== ==================

The read wins at a shared edge. The sequencer changes ``tc_value`` and
raises ``tc_valid`` at the same edge, so a read that the core takes at the
edge that samples ``tc_valid`` already returns the new value. A read taken
one edge earlier returns the old value, and the flag is set at the next
edge. A write to STATUS is ignored, and a write to TC is not a read and
leaves the flag as it is.

Register port
-------------

Handshake
~~~~~~~~~

All register-port signals are sampled at ``clk_reg`` edges.

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``,
   and hold them all stable until you sample ``reg_ack`` high.
#. The crossing takes the request at the first edge at which it samples
   ``reg_req`` high while it is idle and the core is out of reset (the
   accepting edge A). The core carries out the access within the next
   ``clk_reg`` cycle.
#. ``reg_ack`` rises at the third edge after A, and only while ``reg_req``
   is still sampled high. The crossing's synchronizers give three or four
   edges, and simulation shows three at every phase of the two clocks at
   their nominal periods. A synchronizer that resolves late in silicon can
   delay it to the fourth, so wait for ``reg_ack`` rather than count edges. For a read, ``reg_rdata`` is valid while ``reg_ack``
   is high. At other times ``reg_rdata`` is undefined.
#. You lower ``reg_req``. ``reg_ack`` falls at the first edge that samples
   ``reg_req`` low. Do not raise ``reg_req`` again before you have sampled
   ``reg_ack`` low.

The crossing takes a new request only once it sees the core's acknowledge
low, which is no earlier than the third edge after ``reg_ack`` rose. A transfer
therefore takes at least six ``clk_reg`` cycles, and seven with a master that
registers ``reg_ack``.

A reset during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing's address, write-data and read-data holding registers have no
reset, and each side follows the other's reset state. A transfer is therefore
carried out whole or not at all, never written in part.

================================== ==================================================================
Reset asserted                     Outcome
================================== ==================================================================
``rst_reg_n`` before edge A        not carried out
``rst_reg_n`` from A to A+1        carried out whole or not at all; either may happen
``rst_reg_n`` from A+1 on          carried out whole; ``reg_ack`` is not given
``rst_core_n`` before the core's   held, then carried out once the core leaves reset; the write
access is seen by the register     lands in the reset register file, and a read returns its
side                               reset-state value. ``reg_ack`` follows as usual.
``rst_core_n`` after that          carried out before the reset, which then clears a written
                                   register. ``reg_ack`` is given as usual.
both together                      as for ``rst_reg_n`` alone; the core's registers are cleared
``rst_reg_n`` during a TC read,    release 1.3.1: the core took the read, so TC_NEW is cleared,
after the core's access            but the value does not reach you
================================== ==================================================================

Because TC_NEW is cleared by the core's access and not by the register
side's receipt, read TC once after each register-port reset.

"Seen by the register side" is the edge at which the register side samples
the core's acknowledge through its synchronizer, one or two edges before
``reg_ack`` rises.

Register map
~~~~~~~~~~~~

Addresses are 32-bit word addresses. Every register is zero after
``rst_core_n``, but MBIST_CTRL.SELECT, which is 0x3F, and REVISION, which is
a constant. Unmapped addresses read as zero, ignore writes and are
acknowledged as usual.

=============== ============ ====== ==========================================================================
Address         Name         Access Fields
=============== ============ ====== ==========================================================================
0x0000          ID           RO     0x52434845
0x0001          CTRL         RW     0: DRX, write 1 to request DRX entry; reads 1 until the request is taken
0x0002          STATUS       RO     2:0 state (0 IDLE, 1 DRX, 2 WAKE, 3 WARM, 4 LIVE); 4 set complete;
                                    5 matrix ready; 6 TC_NEW (release 1.3.1); 11:8 slot index;
                                    15:12 full buffers; 21:16 ``LANES``
0x0003          FLAGS        W1C    0 WINDOW_DROPPED; 1 SET_OVERRUN; 2 SET_LATE; 3 MBIST_REFUSED (release 1.1)
0x0004          WINDOW       RW     9:0 OFFSET
0x0005          SHIFTS       RW     3:0 CR (combined responses); 12:8 BLOCK (correlation blocks)
0x0006          CODES        RW     3:0 K-1, the number of codes less one
0x0007          TRACK        RW     7:0 TARGET (half chips); 19:16 SHIFT (discriminator threshold)
0x0008          TC           RO     15:0 the last ``tc_value``
0x000A          REVISION     RO     release 1.3: 15:12 MAJOR; 11:8 MINOR; 3:0 METAL
0x0010 - 0x0017 MIDAMBLE     RW     register i, bits 2j+1:2j: chip 16i+j of the basic midamble, as ``j**c``
0x0020 - 0x002F CODE         RW     register k, bits 2q+1:2q: chip q of code k, as ``j**c``
0x0030 - 0x003F WSTART       RW     register k, 6:0: channel-window start of code k, taps after ``t*``
0x0040          MBIST_CTRL   RW     release 1.1: 0 START, write 1 to start the memory test, reads 0;
                                    13:8 SELECT, one bit per SRAM, 0x3F after reset
0x0041          MBIST_STATUS RO     release 1.1: 0 BUSY; 1 DONE; 13:8 FAIL, one bit per SRAM
0x0048 - 0x004D MBIST_FAIL   RO     release 1.1, register n for SRAM n: 31 FAIL; 18:16 background;
                                    14:12 element; 8:0 address, of the first failing read; zero for an SRAM
                                    with no failing read
=============== ============ ====== ==========================================================================

Bits outside the listed fields read as zero and ignore writes.

A write takes effect at the core's access edge. You can write the tables in
any state, including DRX. A table write while the engine uses that table takes
effect mid-run, so write the tables before DRX entry or during DRX capture.
SHIFTS and CODES are different: the matrix unit takes them when a set
starts, so a write during a set applies from the next set.
A DRX request is taken in IDLE at once, and in LIVE at the first cycle in
which the engine is idle (at the end of a tracking run or of a set, or while
the engine waits for a window or for the matrix memories). It is held in WAKE
and WARM until live entry and taken in the first cycle of LIVE, so the
live-entry strobe presents the warm-up set and ``jd_matrix_ready`` is high for
that one cycle before DRX entry clears it. In DRX a request is taken at once
and restarts the capture. Writing 0 to DRX has no effect. A waiting request
stands until it is taken.

Memory test registers
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds a memory test of the six SRAMs (specification, Memory
built-in self-test). The SRAMs are numbered 0 and 1 for the sample banks, 2
and 3 for the impulse-response banks, 4 for the combined memory and 5 for the
correlation memory. To run the test after reset:

#. Write MBIST_CTRL with START = 1 and SELECT set to the SRAMs to test
   (0x3F01 for all six).
#. Read MBIST_STATUS until DONE is 1. BUSY is high for 35,846 core cycles,
   0.292 ms at 122.88 MHz.
#. Read the FAIL bits of MBIST_STATUS. For each SRAM whose bit is set,
   MBIST_FAIL gives the address, element (1 to 5, for M1 to M5) and
   background (0 to 6) of its first failing read.

A write to MBIST_CTRL takes SELECT whenever the test is not busy. START is
taken only in IDLE and while the test is not busy. The other cases are:

=========================================== ======================================================
Event                                       Outcome
=========================================== ======================================================
START written in IDLE, not busy             the test runs on the selected SRAMs; BUSY, then DONE
                                            with one FAIL bit per selected SRAM; a START with no
                                            SRAM selected runs for the same time and tests none
START written outside IDLE, or while busy   ignored, and FLAGS.MBIST_REFUSED is set; SELECT is
                                            taken if the test is not busy
any MBIST_CTRL write while busy             ignored
CTRL.DRX written 1 while busy               ignored, and FLAGS.MBIST_REFUSED is set; CTRL.DRX
                                            reads 0
sample words and strobes while busy         ignored, as in IDLE
JD port while busy                          ``jd_matrix_ready`` and ``jd_ready`` stay low, as in
                                            IDLE
other register writes while busy            carried out as in IDLE
``rst_core_n`` while busy                   the test stops; every memory-test register clears, and
                                            the test pins return to idle at once
``rst_reg_n`` alone while busy              the test runs on; you read its result once the
                                            register side has left reset
both resets together while busy             as for ``rst_core_n``
=========================================== ======================================================

DONE, the FAIL bits and the MBIST_FAIL registers hold until the next START
that is taken or the next core reset. The memories' contents after a test are
undefined for the function, which writes every word before it reads it, so a
warm-up after a test gives the same results as one after reset.

Release 1.2 stops the memory test's internal clocks outside a test and
changes nothing that you see at the block's boundary. The ports, pins,
registers, fields and reset values, the timing of a test (specification,
Timing of a test) and the results are those of release 1.1, and so is every
outcome in the table above.

Revision register
~~~~~~~~~~~~~~~~~

Release 1.3 adds REVISION, which tells you which release of the block you
are driving. It holds no state, and no reset changes it. A write to it is
ignored and acknowledged, as for the other read-only registers.

============= ====== ==========================================================
Bits          Field  Value
============= ====== ==========================================================
15:12         MAJOR  major release, 1
11:8          MINOR  minor release, 3 in releases 1.3 and 1.3.n, 4 in release
                     1.4
3:0           METAL  metal revision, 0 in releases 1.3 and 1.4, 1 in release
                     1.3.1 and n in release 1.3.n (1 to 15)
31:16 and 7:4 --     0
============= ====== ==========================================================

METAL changes only in a release that changes metal and via layers alone
(specification, Metal-programmable revision). What each release reads at
0x000A is:

================================ ===============================================
Release                          REVISION reads
================================ ===============================================
1.0, 1.1 and 1.2                 0x00000000, because 0x000A is unmapped
1.3                              0x00001300
1.3.1                            0x00001301
1.3.n, a metal-only revision     0x0000130n, with n a hexadecimal digit from 1
                                 to F
1.4                              0x00001400
================================ ===============================================

A value of zero therefore tells you that the block is one of releases 1.0
to 1.2, but not which one. Release 1.3 changes nothing else at the ports or
registers. Release 1.3.1 adds STATUS.TC_NEW (Timing correction) and changes
nothing at the pins. Release 1.4 changes no register but REVISION. Its
sequencer never presents an overdue set (Matrix sets), where 1.3 and 1.3.1
could present one when five strobes came within one window's processing.
