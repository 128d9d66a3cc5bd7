Rouen-CHE specification
=======================

Rouen-CHE is the DRX warm-up channel estimator of the TD-SCDMA/GSM handset
baseband. One instance sits in each modem, between the receive spine and the
joint-detection (JD) block. It is delivered as one flat hard macro, `rouen_che`,
on IHP SG13G2, clocked at 122.88 MHz (96 times the chip rate), with about 47,000
placed cells at 8 lanes and six SRAMs. The first estimate of 32,000 placed cells
was replaced by the count of the signed-off layout (47,040 in run 07).

While the modem sleeps in DRX, only the capture unit runs. It stores the
midamble windows of four downlink slots. On wake-up the correlator, the timing
tracker and matrix preparation run in turn and leave one matrix set for joint
detection. The sequencer then enters live operation at the next slot boundary,
and from there on the same units run once per slot.

The ports, the registers and every rule that you need to drive the block are in
the interface document (Rouen-CHE interface). This document describes how the
block works inside, its arithmetic, its floorplan and its clocking.

Units
-----

============== =================== ==================================================== =================
Unit           Module              Function                                             Clock branch
============== =================== ==================================================== =================
top            ``rouen_che``       instances, SRAM wrappers, clock gates                --
capture        ``che_capture``     input registers, window counter, registered write    free core
sample memory  ``che_sample_mem``  two sample banks, port multiplexers, stall           free core, engine
correlator     ``che_correlator``  address counter, distribution, lanes, write-out      engine
lane           ``che_lane``        four complex accumulators and their shadow registers lane gate
code rotator   ``che_rotator``     128-chip midamble ring                               ring gate
timing tracker ``che_tracker``     tap energies, peak search, discriminator, correction engine
matrix         ``che_matrix``      combined responses, lag-0 and lag-1 blocks           engine
complex MAC    ``che_cmac``        pipelined complex multiply-accumulate (two)          engine
JD port        ``che_jd_port``     read port, matrix-ready/done handshake, set state    free core
registers      ``che_regs``        control, status, midamble and code tables            free core, gated
reg crossing   ``che_reg_cdc``     request/acknowledge crossing                         ``clk_reg``, core
sequencer      ``che_sequencer``   DRX capture, wake-up, warm-up, live schedule         free core
============== =================== ==================================================== =================

The kit's cells sit behind the wrappers ``che_sram_512x64``, ``che_sram_512x32``,
``che_clock_gate`` (``sg13g2_slgcp_1``), ``che_sync`` (two-flop synchronizer)
and ``che_reset_sync`` (reset synchronizer with scan bypass).

The number of correlator lanes is the parameter ``LANES`` (8, 16 or 32). Every
value meets the warm-up budget. It is set from the cell count of the first
synthesis (see runs/).

Memories
--------

All six memories are single-ported IHP macros. Their BIST ports are tied off,
``A_DLY`` is tied to 1, and the memory enable is held low while ``scan_mode``
is high.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Address
     - Word
   * - ``u_smp_bank0``, ``u_smp_bank1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - buffer base + chip (0 to 207)
     - one chip, see below
   * - ``u_ir_bank0``, ``u_ir_bank1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - buffer*128 + tap, bank = phase
     - ant1 I, ant1 Q, ant0 I, ant0 Q (16 bit each)
   * - ``u_comb_mem``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - code*32 + chip (chips 0 to 30)
     - ant1 I, ant1 Q, ant0 I, ant0 Q (12 bit, sign-extended to 16)
   * - ``u_corr_mem``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - lag-0 at 16k+l, lag-1 at 256+16k+l
     - I (31:16), Q (15:0)

A sample word holds, from bit 63 down, antenna 1 phase 1, antenna 1 phase 0,
antenna 0 phase 1 and antenna 0 phase 0. Each is 16 bits with I in the upper
byte and Q in the lower, both two's complement.

Slot buffers
~~~~~~~~~~~~

The two sample banks hold four slot buffers. Buffer ``b`` (0 to 3) lies in
sample bank ``b mod 2`` at base ``(b div 2)*256``, and the same index selects
the region ``b*128`` of the impulse-response (IR) banks. The capture unit fills
the buffers in turn, so a window is never written into the bank that holds the
window before it. A buffer is *full* from the write of its last chip until its
correlation ends, and a window is armed only into a buffer that is not full.

Arithmetic
----------

The reference model in ``model/che_model.py`` is bit-exact with the RTL for all
of the following. Complex code values are written ``j**c`` with ``c`` in 0 to 3
(+1, +j, -1, -j); multiplying by them only swaps and negates I and Q.

Correlation
~~~~~~~~~~~

Let ``x[n]``, n = 0 to 127, be chips 80 to 207 of a window for one phase and
antenna, and ``m[n]`` the basic midamble from the MIDAMBLE registers. Tap
``t`` (0 to 127) is

``h[t] = sum over n of x[(t + n) mod 128] * conj(m[n])``

computed exactly in 16-bit I and Q. Each term lies within +/-128, so no sum can
overflow.

Timing tracker
~~~~~~~~~~~~~~

The energy of half-chip position ``P = 2*t + phase`` (0 to 255) is the sum over
the four IR regions and both antennas of ``I*I + Q*Q``, taken exactly (35 bits,
unsigned). The peak ``P*`` is the first position of largest energy, in
ascending order of ``P``. Its neighbours ``early = E[(P*-1) mod 256]`` and
``late = E[(P*+1) mod 256]`` form ``d = late - early``. With
``threshold = E[P*] >> TRACK.SHIFT``:

- ``fine = +1`` if ``d > threshold``, ``-1`` if ``-d > threshold``, else 0;
- ``offset = P* - TRACK.TARGET``, wrapped to -128 to 127;
- ``tc_value = 4*offset + fine``, in eighths of a chip.

The chosen phase is ``P* mod 2`` and the chosen tap ``t* = P* div 2``.

Combined responses
~~~~~~~~~~~~~~~~~~

For code ``k`` (0 to K-1, K from CODES) the channel window is the 16 taps
``h_k[i] = IR[phase*][region][(t* + WSTART[k] + i) mod 128]``, i = 0 to 15, of
the region of the slot that the set is made for. For n = 0 to 30 and each
antenna:

``b_k[n] = sum over q of c_k[q] * h_k[n - q]``,
q from max(0, n-15) to min(15, n), with ``c_k[q] = j**CODE[k][q]``.

The exact sum (at most 21 bits) is shifted right by ``SHIFTS.CR`` (0 to 15),
rounded to nearest with ties away from zero, and saturated to 12-bit I and Q
(-2048 to 2047). With a shift of ``s > 0`` the rounded value of ``v`` is
``(v + 2**(s-1)) >> s`` for ``v >= 0`` and ``-((-v + 2**(s-1)) >> s)`` for
``v < 0``.

Correlation blocks
~~~~~~~~~~~~~~~~~~

For codes ``k <= l < K`` the lag-0 entry is

``R0[k][l] = sum over antennas and n = 0..30 of conj(b_k[n]) * b_l[n]``

and for all ``k, l < K`` the lag-1 entry is

``R1[k][l] = sum over antennas and n = 16..30 of conj(b_k[n]) * b_l[n-16]``.

Here ``b_k[n]`` is the stored combined response, rounded and saturated to 12
bits.

The exact sums fit in 32 bits. Each is shifted right by ``SHIFTS.BLOCK`` (0 to
31), rounded to nearest with ties to even, and saturated to 16-bit I and Q.
For ``k < l`` the twin ``R0[l][k]`` is stored as well. Its real part is that of
``R0[k][l]`` and its imaginary part is rounded and saturated from the negated
wide sum. Negating the stored value would be wrong at saturation (+40,000 gives
+32,767, but -40,000 gives -32,768). Entries with ``k >= K`` or ``l >= K`` are
not written and keep their old contents. Combined responses of codes
``k >= K``, and chip 31 of every code, are not written either, and a read of
them returns what the memory last held.

Correlator pipeline
-------------------

Each cycle one sample word reaches every lane. Lane ``l`` in pass ``p``
computes tap ``LANES*p + l`` for both phases and antennas, so one slot takes
``128/LANES`` passes of 128 words. Pass ``p`` reads chips
``80 + (LANES*p + w) mod 128``, w = 0 to 127. Lane ``l`` takes its code from
ring stage ``l``, which holds ``conj(m[(w - l) mod 128])`` when word ``w``
arrives. The ring rotates by one stage for each accumulated word and is back at
its start after each pass. It is loaded from the MIDAMBLE registers at the
start of each slot.

========= ===== =========================================================
Stage     Edge  Content
========= ===== =========================================================
R0        E0    address counter presents the read address
R1        E1    the sample bank samples the address
R2        E2    data-out register at the bank's pins, no logic in front
R3        E3    bank select, then one distribution register per lane quad
R4        E4    lanes accumulate with their ring stage's code
========= ===== =========================================================

At the last word of a pass each lane moves its four sums into its shadow
registers and restarts with the next pass's first word. The shadows form a
chain through the lanes. It shifts one lane per cycle into a write register,
which writes tap ``LANES*p + l`` of phase 0 into IR bank 0 and of phase 1 into
IR bank 1 at the same address. The chain empties in ``LANES`` cycles, well
within the next pass.

Bank-conflict stall
~~~~~~~~~~~~~~~~~~~

The capture unit's write request is registered at E(t) and takes the sample
bank's port at E(t+2). The stall register is set at E(t+1) when that write goes
to the bank and cycle that the address counter will present in cycle t+1, that
is from the counter's next bank and read enable, including a hold by a stall
already active in cycle t. A stall high in cycle t+1 holds R0 to R4, the ring
and the pass counters at E(t+2). The bank reads nothing at E(t+2), so its
data-out keeps the last word read, and the frozen pipeline loses nothing.

The stall and the run enable are registered in one copy per lane quad and one
for the ring and counters. They drive the lane, ring and data-out clock-gate
enables, not per-flop multiplexers. Their endpoints and the distribution
registers form the path group ``stall_fanout``.

Sequencer
---------

============ ========================================================================= ===============
State        Work                                                                      Engine gate
============ ========================================================================= ===============
IDLE         after reset; nothing captured                                             off
DRX          capture of four windows into buffers 0 to 3                               off
WAKE         16 cycles of clock and pipeline settling                                  on
WARM         correlation of buffers 0 to 3, tracking, one matrix set                   on
LIVE         each new window: correlation, tracking, matrix set                        on
============ ========================================================================= ===============

Writing 1 to CTRL.DRX (see the interface document) enters DRX from IDLE or
LIVE once the engine is idle. Entry clears the slot buffers and any matrix set
that is pending or presented. DRX entry ends a window in capture without
setting WINDOW_DROPPED. The four strobes that follow arm the four
windows. The write of the fourth window's last chip starts WAKE.

In WARM the engine correlates the four buffers in order, runs the tracker over
all four IR regions, and makes one matrix set from region 3. Strobes during
warm-up still arm windows, but these are released at live entry. The first
strobe after the warm-up set is complete presents that set and starts LIVE.
At live entry the warm-up windows are released first, and the live-entry
strobe arms its window into buffer 0. A warm-up window still being captured is
dropped without WINDOW_DROPPED.

In LIVE, each strobe arms the window of a new slot. When the window is full,
the engine correlates it into its region, runs the tracker over all four
regions (so over the four most recent windows), writes ``tc_value``, and makes
the slot's matrix set once the matrix memories are free. A set is due at the
strobe that follows its own slot's strobe. If that strobe has already come
when the matrix phase would start, the phase is skipped. An overdue set is
skipped at the end of its tracking run if its due strobe has come, or else at
that strobe if it comes while the phase waits for the matrix memories.

Each slot buffer holds the slot tag of its window and a flag that the next
strobe has come. A buffer is released when its correlation ends, and capture
may arm a new window into it before the old window's set is made. The
sequencer therefore copies the tag and the flag of the window that it
processes into registers of its own at the end of the correlation, and every
later strobe sets the copied flag. The skip test and the set's tag read these
registers (from release 1.4).

Warm-up cycle budget
~~~~~~~~~~~~~~~~~~~~

=================== =========================================== ============ ============
Phase               Work                                        16 lanes     8 lanes
=================== =========================================== ============ ============
wake-up             gate on, settling, pipeline fill            about 25     about 25
correlation         4 slots x 128/LANES passes x 128 words      4,096 + fill 8,192 + fill
timing              4 regions x 256 positions, one read a cycle 1,024 + fill 1,024 + fill
combined responses  K x 256 terms                               4,096 + fill 4,096 + fill
lag-0 block         K rows of 31 reads, 136 entries x 31        4,712        4,712
lag-1 block         256 entries x 15                            3,840        3,840
total (K = 16)                                                  about 17,900 about 22,000
=================== =========================================== ============ ============

The budget is 28,000 cycles from the write of the last stored midamble chip to
the end of the matrix set. The testbench's workload run measures it.

Matrix preparation
------------------

Matrix preparation reads one IR word (both antennas of one tap) or one
combined-memory word each cycle, and the two complex MACs take antenna 0 and
antenna 1 of the same term. Entries follow each other with no drain. The
combined responses are formed first, code by code, in order of n. Then, for
each row code ``k``, the row's 31 words are loaded into a row buffer in flops,
the lag-0 entries ``(k, l)`` for ``l = k..K-1`` are formed from 31 reads of
``b_l`` each, and the lag-1 entries ``(k, l)`` for ``l = 0..K-1`` from 15 reads
each. The last write of the set marks it complete.

MAC pipeline
~~~~~~~~~~~~

``che_cmac`` multiplies a 16-bit complex operand (the IR word, or the row
buffer's ``b_k``) by a 12-bit complex one (the code value, or ``b_l``), with or
without conjugating the first, and accumulates into 32 bits. Its latency from
the operand register to the accumulator is three cycles: a product register, a
sum register, then the accumulator. A first-term flag loads the accumulator in
place of adding. Retiming within these stages is allowed.

Clocks and resets
-----------------

============ ============== ===================== ============ =====================================
Clock        Port           func                  shift        Domain
============ ============== ===================== ============ =====================================
``clk_core`` ``clk_core``   8.138 ns (122.88 MHz) 40 ns        everything but the register-port side
``clk_reg``  ``clk_reg``    38.4615 ns (26 MHz)   40 ns        register-port handshake only
============ ============== ===================== ============ =====================================

The clocks are asynchronous. The core clock has a free branch (capture, sample
banks and their write side, JD port, registers, crossing and sequencer) and the
engine gate, placed near the root, below which sit the ring, lane, shadow and
data-out gates. Table writes use gates on the free branch, so writes during DRX
take effect. Release 1.2 adds a gate at the head of each memory-test unit's
clock (Clock gating of the memory test). Every gate is ``sg13g2_slgcp_1``
behind ``che_clock_gate``, with its test enable on ``scan_en``.

In ``shift`` both clock ports take the tester's clock, and scan captures
through the register-port crossing, so its paths are timed there as paths of
one clock. From release 1.4 four delay cells at the root of the ``clk_reg``
tree bring its mean latency to that of ``clk_core`` (Release 1.4 by ECO).

Each domain has its own reset, asserted asynchronously and released through a
two-flop reset synchronizer, which ``scan_mode`` bypasses. The effect of each
reset alone and the minimum lengths are given in the interface document.

Modes
~~~~~

In ``func`` the clocks run at their own periods and ``scan_mode`` and
``scan_en`` are low. In ``shift`` both clock ports run at 25 MHz from the
tester and ``scan_mode`` is high. Eight scan chains are stitched by location.
Every flop is on a chain but the spare flops of release 1.3, which drive
nothing until a metal-only change uses one (Spare cells). The ``clk_reg``
flops share one chain with core flops behind a lockup latch, and no chain
ends on a synchronizer's first stage.

``scan_en`` is high while the tester shifts and low for each capture cycle,
so it is timed in ``shift`` like a chain input. It reaches every scan flop's
multiplexer select and every clock gate's test enable through a buffer tree.
The tester budget counts from the mean arrival of the shift clock at the
block's registers, as the functional budgets do:

=========================================== ========= =========
Ports                                       max (ns)  min (ns)
=========================================== ========= =========
``scan_in[7:0]``, ``scan_en`` in            10.0      0.0
functional inputs, for capture cycles       10.0      0.0
``scan_out[7:0]`` out                       10.0      0.0
=========================================== ========= =========

The maximum of 10 ns is a quarter of the 40 ns shift period. It leaves the
tester's edge placement and the board's wiring, and the rest of the period
goes to the scan-enable tree and the chain's first and last flops. The
minimum of 0 ns assumes that the tester changes its inputs no earlier than
the shift edge reaches the registers, and samples ``scan_out`` before the
next edge, so the first flop of a chain must hold against data that changes
with its own clock edge. The tester drives the functional inputs from the same
clock, and reads no functional output, whose paths are bounded by one shift
period.

Memory test
~~~~~~~~~~~

In release 1.0 the six SRAMs have no test access from the block's ports.
Their BIST ports are tied off in the wrappers, and scan sees each SRAM as a
black box. At chip test you can only reach the arrays through the function:
load the registers, drive a known warm-up through the sample port, and
compare the timing correction and the matrix set with the reference model's.
That run reaches only the words that a warm-up uses, with data set by the
channel. Release 1.1 adds the memory built-in self-test described in the
next section, as a functional change to the 1.0 layout, and release 1.2
stops its clocks outside a test.

Memory built-in self-test
-------------------------

Release 1.1 tests all six SRAMs with a March C- algorithm at the core clock.
You start the test and read its result through the register port (interface
document, Memory test registers). Every selected SRAM runs at the same time,
one operation a cycle, through the macro's own test port, so the functional
pins and their nets are those of release 1.0. The test runs in ``func`` at
122.88 MHz. There is no new mode.

Algorithm
~~~~~~~~~

Each SRAM runs March C- once for each data background. "0" below is the
background word and "1" its complement:

======= ========= ============ =====================
Element Order     Operations   Reads in the element
======= ========= ============ =====================
M0      up        w0           none
M1      up        r0, w1       512
M2      up        r1, w0       512
M3      down      r0, w1       512
M4      down      r1, w0       512
M5      up        r0           512
======= ========= ============ =====================

Up runs from address 0 to 511 and down from 511 to 0. An element's two
operations on one address take two consecutive cycles. The elements follow
each other with no idle cycle, and so do the backgrounds, so one background
takes 10 x 512 = 5,120 cycles.

A word of width W needs log2(W) + 1 backgrounds to reach coupling faults
between bits of one word. Background 0 is all zeros. In background b (1 to 6)
bit i of the word is bit b-1 of the number i, which gives stripes of width
1, 2, 4, 8, 16 and 32 bits. The 512x64 memories run backgrounds 0 to 6. The
512x32 memory runs backgrounds 0 to 5 and keeps its test port idle, with
``A_BIST_EN`` still high, during background 6. The whole test takes
7 x 5,120 = 35,840 operation cycles.

Fault coverage
~~~~~~~~~~~~~~

The test detects, in every word and bit of the array:

- stuck-at faults;
- transition faults, in both directions;
- address decoder faults, where an address reaches no word, another word, or
  several words;
- unlinked inversion, idempotent and state coupling faults between cells of
  different words, and, through the backgrounds, between bits of one word.

It does not detect data retention faults, linked coupling faults,
neighbourhood pattern-sensitive faults, faults in the functional input pins
of each SRAM up to its internal test multiplexer (``A_ADDR``, ``A_DIN``,
``A_MEN``, ``A_WEN``, ``A_REN``, ``A_BM``, ``A_CLK``), or faults in the
bit-mask write path, since ``A_BIST_BM`` is tied to all ones and the function
never masks a write. The data-out path from the array to ``A_DOUT`` and the
data-out register is the one that the function uses, so it is tested.

Structure
~~~~~~~~~

=================================== ===================== ========================================== ===========
Instance                            Module                Function                                   Clock
=================================== ===================== ========================================== ===========
``u_mbist``                         ``che_mbist``         registers, element, background, address,   free core
                                                          operation; registered command
``u_sample_mem.u_smp_collar0``, 1   ``che_mbist_collar``  pin registers, compare and result of a     free core
                                                          sample bank
``u_ir_collar0``, ``u_ir_collar1``  ``che_mbist_collar``  the same, for an impulse-response bank     engine
``u_jd_port.u_comb_collar``         ``che_mbist_collar``  the same, for the combined memory          free core
``u_jd_port.u_corr_collar``         ``che_mbist_collar``  the same, 32 bits wide, for the            free core
                                                          correlation memory
=================================== ===================== ========================================== ===========

The SRAMs are numbered 0 ``u_smp_bank0``, 1 ``u_smp_bank1``, 2 ``u_ir_bank0``,
3 ``u_ir_bank1``, 4 ``u_comb_mem`` and 5 ``u_corr_mem`` in every register
field.

The controller sends one registered command to all six collars each cycle:
test enable, memory enable, write, address, element, background and
polarity. Each collar registers it once more in its pin registers, on its
SRAM's own clock branch, and drives the macro's ``A_BIST_EN``, ``A_BIST_MEN``,
``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR`` and ``A_BIST_DIN`` straight
from them. It builds the data word from the background and the polarity
itself. In each test access ``A_BIST_REN`` is the complement of
``A_BIST_WEN``, and ``A_BIST_BM`` is tied to all ones. Between accesses
``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` are low. A collar whose
SRAM is not selected keeps every test pin low but ``A_BIST_BM``.

A read's data is compared one cycle after the macro samples the read, at the
output of the SRAM's 1.0 data-out register, against the expected word that
the collar rebuilds from the background and polarity, which it delays by two
cycles with the address and element. The collar spans its SRAM's pin edge,
so it registers each byte's result and judges the word one cycle later. The
first mismatch sets the collar's sticky fail flag and holds its address,
element and background. A mismatch
never stops the test, so every SRAM is tested to the end.

The impulse-response banks and their data-out registers sit on the engine
branch, the four other SRAMs on the free core branch. The engine gate's enable
is the OR of the sequencer's enable and the test's busy flag, so the engine
branch runs for the whole test.

Test pins
~~~~~~~~~

``A_BIST_EN`` switches the macro's internal multiplexer for the clock, the
address, the data and the enables, and nothing times it: the Liberty view has
no arc on it and the Verilog model no check. It therefore comes from a
register of its own in each collar, and it changes only with both ports'
memory enables low at the edges on either side of the change. It rises one
cycle before the first test access and falls one cycle after the last. In
``shift``, and whenever ``scan_mode`` is high, ``A_BIST_EN`` and
``A_BIST_MEN`` are held low by a gate behind their registers, as the
functional memory enables are.

``A_BIST_CLK`` is joined to the very net that drives the macro's ``A_CLK``, in
the wrapper and in the layout, where it counts in that leaf's fanout. The
Liberty view times ``A_DOUT`` from ``A_CLK`` alone, so the read in test mode
is timed by that arc, which holds only because both clock pins are on one
net. A check of the layout shows that they share one net on all six macros.

The macro asks for about 1.0 ns of hold at the slow corner and 0.4 ns at the
fast corner on ``A_BIST_DIN`` and ``A_BIST_ADDR``, and 0.36 and 0.17 ns on the
enables. The kit has no falling-edge flip-flop, so a falling-edge launch would
need an inverted clock branch and a lockup latch in each chain. The pin
registers therefore launch on the rising edge, like every other register, and
hold repair puts delay cells between them and the pins. That is about 406
data and address pins, which take about 1,000 delay cells. The pin registers
are scan flops in the ordinary chains.

Timing of a test
~~~~~~~~~~~~~~~~

Let E(s) be the core edge at which the register access that writes
MBIST_CTRL.START is carried out.

=========== ======================================================================
Edge        Event
=========== ======================================================================
E(s)        the test is busy: MBIST_STATUS.BUSY reads 1, DONE and every result clear
E(s+2)      the selected collars raise ``A_BIST_EN``; no test access yet
E(s+4)      the macros sample the first operation (M0, background 0, address 0)
E(s+35,843) the macros sample the last operation (M5, background 6, address 511)
E(s+35,844) the selected collars lower ``A_BIST_EN``
E(s+35,845) the last read's data are compared with the expected word, byte by byte
E(s+35,846) BUSY falls and DONE rises; the fail flags and first failing accesses take the last compare and are final
=========== ======================================================================

BUSY is therefore high for exactly 35,846 cycles, 0.292 ms, within the goal of
40,000. The first failing access of a memory is the first read, in test
order, whose data differ from the expected word in any bit.

While the test is busy the sequencer stays in IDLE. A DRX request is refused
with FLAGS.MBIST_REFUSED, so the sequencer is never changed. Sample words and
strobes are ignored and ``jd_matrix_ready`` stays low, as in IDLE. The test
overwrites all six memories, which IDLE leaves unused, and a warm-up after a
completed test gives the same results, bit for bit, as one after reset.

A core reset stops the test at once. Every collar register clears
asynchronously, so ``A_BIST_EN`` may fall in the middle of an access, and the
memories' contents are then undefined. They hold nothing that the function
reads before writing it. A reset of the register side alone leaves the test
running.

Clock gating of the memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the memory test's 1,013 registers are clocked whether a test
runs or not. They add 7 to 11 mW to every operating phase at the typical
corner, and DRX capture with the engine gate off rises from 5.53 mW to
12.81 mW. Release 1.2 stops their clocks outside a test. Ports, registers,
modes and the timing of a test stay as in release 1.1.

Each of the seven memory-test units has one clock gate, ``u_test_gate``, at
the head of its own clock. It is the 1.0 wrapper ``che_clock_gate``
(``sg13g2_slgcp_1``), and its test enable is ``scan_en``, as on the 1.0
gates, so that shift clocks every scan flop. The gate sits at the unit's tap
on the 1.0 tree, ahead of the delay buffers that release 1.1 put between the
tap and the unit's root, so the wire from the tap to the unit stops as well.
The impulse-response collars hang below the engine gate, so their clock
passes two gates in series.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Unit
     - Gate enable
     - Why the enable is enough
   * - ``u_mbist``
     - ``busy``, or a register write (``acc_en && acc_write``)
     - Between tests the controller's registers change only at a register
       write. SELECT is taken, the refused flag is set or cleared, and
       START is taken at an edge at which busy is still low.
   * - ``u_sample_mem.u_smp_collar0``, ``u_sample_mem.u_smp_collar1``,
       ``u_jd_port.u_comb_collar``, ``u_jd_port.u_corr_collar``
     - ``busy``
     - A collar clears its result one edge after START, when busy is
       already high, and keeps the first failing read at the edge at which
       busy falls, which busy still enables. Between tests its command
       inputs are zero.
   * - ``u_ir_collar0``, ``u_ir_collar1``
     - ``busy``, behind the engine gate
     - As for the other collars. The engine gate's enable is still the OR
       of the sequencer's enable and busy, so the engine branch runs for
       the whole test.

The gate's latch takes the enable while the clock is low. The edge at which
busy falls therefore still reaches the unit, and the next edge is stopped.
After START the collars are clocked from E(s+1) on.

Release 1.1 clocks every unit between tests, so a register that changed
there would keep another value in release 1.2. From the edge at which BUSY
falls, E(s+35,846), the registers of the seven units hold their values
until the next START or register write:

- The controller's command registers are zero from the edge after the last
  operation, and its test enable from the edge after that. Its step
  counters stop with ``running`` low, its drain register is empty, and
  ``busy``, ``done`` and ``clear`` change next at START.
- The collars' pin registers take the zero command one edge later, so
  ``A_BIST_EN`` is low from E(s+35,844).
- The read pipeline behind the pins (``read_memory``, ``read_dout``,
  ``read_compare`` and the address, element and background that travel
  with them) is empty from the fifth edge after the last operation, which
  is the edge at which BUSY falls.
- The fail records hold, because ``clear`` and ``mismatch`` are both 0.

The compare registers of each collar are the only exception. In release 1.2
they keep their last value while the gate is closed, where release 1.1
went on loading them.

=============================== =====================================================
Register                        Why nothing uses it between tests
=============================== =====================================================
``byte_any``, ``byte_all``      They sample the SRAM's data-out register every cycle,
(every collar)                  which changes whenever the function reads that SRAM.
                                Outside a test ``read_compare`` is 0, so
                                ``mismatch`` is 0 and the fail record cannot change.
                                A new test clocks them again from E(s+1), long before
                                the first read reaches the compare stage. The first
                                operation, at E(s+4), is a write of M0, and the first
                                read follows 512 cycles later.
=============================== =====================================================

The gate is latch-based, so its enable is timed as a clock-gating check
against the gate's own clock pin. That pin sees the clock earlier than the
unit's registers by the delay of the unit's tree, and the enable has that
much less time than a register's input would have. Busy is a core-clock
register's output. The register-port write strobe is formed from the
crossing's core-side registers and its held write bit, which comes from the
register side and is stable for the whole access. That bit's path is bounded
like every other path from the register side into the core.

A core reset clears busy asynchronously and closes every gate. Every
memory-test register has an asynchronous reset, so no register needs a
clock edge to reach its reset value. MBIST_STATUS, MBIST_FAIL and SELECT are
read through the register port by combinational selection of register
outputs, so a read needs no clock in the memory-test units either.

The power budgets of release 1.2 hold at the typical corner, 1.20 V 25 C,
for the windows of the power by phase (``make gating-power-phases``). They
are measured with the workload and the windows of releases 1.0 and 1.1, on
the 1.2 netlist and its extracted parasitics.

=================================== =================================================
Window                              Budget for release 1.2
=================================== =================================================
DRX capture, engine gate off        at most 5.81 mW (1.0's 5.53 mW plus 5%)
every other window of release 1.0   at most its 1.0 figure plus 5%
memory test                         at most 97.63 mW (1.1's 96.66 mW plus 1%)
=================================== =================================================

Faults planted in verification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's SRAM model plants one of the faults below in one SRAM, and
the reference model gives each SRAM's result for it. A cell is a bit i of the
word at address a. Each fault acts at the edge at which the macro samples the
access.

=============== ===================================================================
Fault           Behaviour
=============== ===================================================================
stuck-at        cell (a, i) always holds the value v; writes to it are lost
transition      cell (a, i) cannot rise from 0 to 1 (v = 1) or fall from 1 to 0
                (v = 0); a write that would make that change leaves it as it was
aliased         address a2 reaches the word of address a1: a write to either
                address writes that word, a read of either reads it, and the
                word of a2 itself is never reached
coupling        a write that makes the aggressor cell (a1, i) rise from 0 to 1
                then sets the victim cell (a2, j) to v, after the write; a1 and
                a2 differ
bit coupling    the same, with a1 = a2 and i and j different bits of one word
last read       the last test read that the macro samples, M5 of its last
                background at address 511, returns bit i inverted; nothing else
                is changed. It is planted in an impulse-response bank, so that
                the compare after the last read, on the engine branch, is tested.
                Release 1.2 plants it in a sample bank and in one of the JD
                port's memories as well, whose collars' gates close on busy
                alone
=============== ===================================================================

The memories start from an unknown state, so the model starts each word at
zero and the testbench's SRAM model clears its array when the test enable
rises.

Layout of the memory test
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is laid out by ECO on the routed 1.0 database, which the 1.0
flow rebuilds unchanged, so that ports, pins, outline and the place of
every 1.0 cell stay as they are (``make eco-final``, scripts in
``eco/mbist/``). The steps are:

#. The patched RTL is synthesized with ``che_mbist`` and each
   ``che_mbist_collar`` kept whole, so that their ports keep their nets.
#. The fan-in cone of every new register and of every SRAM test pin is
   copied into the 1.0 database, back to the 1.0 registers, ports and
   macro outputs that it reads. New registers keep their names. A test pin
   that stays at a constant keeps its 1.0 tie cell, and the bit-mask tie
   cells flip from low to high in place. The other test pins' tie cells are
   removed, and ``A_BIST_CLK`` joins its macro's ``A_CLK`` net.
#. The three changed 1.0 registers each take one gate in front of their
   1.0 logic, and no 1.0 cell is removed.
#. Every 1.0 cell is locked, and the new cells are placed beside the pins
   that they connect. The collars come to lie along their SRAMs' pin edges
   and the controller on the west side.
#. Each memory-test unit's registers get a clock tree of their own on
   their branch (free or engine), built by the tree builder. Its root taps
   the 1.0 branch at the net whose arrival brings the unit's registers
   nearest the mean latency of the 1.0 leaves, chosen over a few rounds of
   building and timing. A net that clocks an SRAM keeps its 1.0 loads, so
   that every SRAM's clock arrives as in 1.0.
#. Resets and scan enables join their 1.0 buffer trees through one new
   buffer for each unit. The new registers become scan flops and are shared
   out over the eight chains in equal numbers by height, each chain taking
   its share as one run inserted after its nearest core flop.
#. Fanout, slew, setup and hold are repaired with every 1.0 cell kept and
   every 1.0 net that reaches no new cell kept. Hold repair puts the delay
   cells in front of the test pins. Routing, extraction as the final stage
   does it, and repair then alternate until the new paths meet timing.
#. Fill, the final checks, extraction, the GDS and the hand-off views are
   made by the 1.0 flow's own scripts on the ECO's database.

Layout of the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is laid out by ECO on the routed 1.1 database, so that ports,
pins, outline and the place of every 1.1 cell stay as they are. Its patch
and settings are in ``eco/mbist_gating/``. The steps are:

#. The RTL with the 1.1 patch and then the 1.2 patch is synthesized as for
   1.1. The seven gates, their enable logic and the enable's buffers are
   the only new cells, fewer than 100 in all.
#. Each gate is placed at its unit's tap. Its clock pin takes the tap net,
   and its output drives what the tap drove in 1.1.
#. Each unit's latency is brought back towards its 1.1 value, as described
   below. A delay buffer that this removes is listed as an exception of the
   frozen placement, with its reason.
#. The enables are routed from the controller's busy register, with buffers
   where the seven gates need them. Setup and hold are repaired on
   extracted parasitics with every 1.1 cell locked, and the 1.1 flow's
   final stages make the routed database, the fill and the GDS.

The gate adds its own delay to the unit's clock, about 0.2 ns at the slow
corner with the short wire that it drives here. The 1.1 layout meets the
hold that the test pins need (about 1.0 ns at the slow corner and 0.4 ns at
the fast corner on data and address) with delay cells sized for the 1.1
latency, and the compare stage's hold rests on it too. A unit that came
earlier would eat into that margin and need new delay cells in rows that
release 1.1 has filled, while setup at the test pins has nanoseconds to
spare. Each unit is therefore aimed at its own 1.1 latency, 0 to 30 ps late
at the slow corner, and it must not be earlier at either corner.

The gates stage (``eco/mbist_gating/gates.tcl`` and ``tune.tcl``) first
times each unit on global routes with the gate at its 1.1 tap. It then tries
settings in rounds, each made of a 1.0 net of the unit's own branch and the
number of 1.1 buffers that the gate bypasses. A net is tapped at its pin
nearest the buffer that the gate drives, and the gate is placed beside that
pin, so that an earlier net is reached through its own driver's wire and
the gate still drives only a short wire. Each unit keeps the setting that
comes nearest the middle of its window, and a unit that is early is moved
away from its buffer until the longer wire makes up the difference.
``make gating-latency`` compares the result with the 1.1 layout on the
extracted parasitics of both, and fails if a unit is early.

The mean clock latency of each unit's registers, in ns, on the extracted
parasitics of sign-off, is:

=================================== ======== ======== ======== ========
Unit                                1.1 slow 1.2 slow 1.1 fast 1.2 fast
=================================== ======== ======== ======== ========
``u_mbist``                         1.979    2.030    0.713    0.736
``u_sample_mem.u_smp_collar0``      1.956    1.978    0.696    0.709
``u_sample_mem.u_smp_collar1``      1.933    1.948    0.699    0.709
``u_ir_collar0``                    1.883    1.947    0.680    0.704
``u_ir_collar1``                    1.881    1.959    0.680    0.709
``u_jd_port.u_comb_collar``         1.980    2.015    0.716    0.718
``u_jd_port.u_corr_collar``         2.034    2.094    0.736    0.757
=================================== ======== ======== ======== ========

No unit is earlier than in release 1.1. Two units lie inside the window and
five are 35 to 78 ps late at the slow corner, which is open. The 1.0 tree
near the controller and the impulse-response collars has no net that is
earlier by the gate's delay within reach of the unit, and those units had
no delay buffer to remove. A later unit launches its paths later, which
costs setup slack on paths that start in it and gives hold slack on paths
that end in it. The block's setup slack stays positive (Release 1.2 in the
README).

Spare cells
-----------

Release 1.3 adds clusters of spare cells over the core, so that a later
release can correct the logic by changing metal and via layers alone. They
are laid out by ECO on the routed 1.2 database, which keeps the ports, pins,
outline and the place of every 1.2 cell. Each cluster contains the 17 cells
below, about 210 um2 in all.

===== =================== ===================================================
Count Cell                Use
===== =================== ===================================================
2     ``sg13g2_inv_1``    inversions
2     ``sg13g2_nand2_1``  AND and OR logic
2     ``sg13g2_nor2_1``   AND and OR logic
1     ``sg13g2_a21oi_1``  and-or terms
1     ``sg13g2_o21ai_1``  or-and terms
1     ``sg13g2_mux2_1``   selections
1     ``sg13g2_xor2_1``   compares and parity
1     ``sg13g2_buf_4``    a repeater on a wire that an ECO adds
1     ``sg13g2_sdfrbp_1`` a state bit, in the design's scan flop with reset,
                          stitched into a chain by the same metal change
4     ``sg13g2_tielo``    the cluster's 27 tied inputs, at most eight on each
1     ``sg13g2_tiehi``    a constant for a fix
===== =================== ===================================================

Placement
~~~~~~~~~

The clusters lie on a grid over the core whose pitch is at most 200 um in x
and in y. A grid point that falls inside a macro or its 10 um halo moves its
cluster to the nearest free rows outside, on the logic side of the pin
edge of that macro. That side is south of the north SRAM strip, and north of the two
sample banks and of the combined memory on the east edge. Every cluster is
then placed on the free sites nearest its point.

The core, 2,186.4 by 1,447.7 um, is divided into 11 by 8 squares of 198.8
by 181.0 um, the fewest whose sides stay within 200 um, and each square's
middle is a grid point. That gives 88 clusters, of which 22 move out of an
SRAM and its halo: ten under the north strip and four above each of the
south SRAMs and the combined memory. A cluster's cells are placed widest
first, each on the free span nearest the point, with halos and blockages
taken as full. Where the rows are nearly full, the flop, 38 sites wide, can
therefore lie farther from the point than the gates.

The reach of the spares is the largest distance from a standard cell to the
nearest placed cluster, counted as the distance in x plus the distance in y
and measured on the layout (``make spares-check``). A full 200 um grid would
give 200 um. The grid points that would serve the cells along the north
SRAM strip fall inside the strip, however, and a cell at the pin edge of
the strip then lies about 245 um from the nearest cluster. No grid origin at this
pitch does better, and the budget below is set to 250 um for that reason.

The spare cells are fixed in place and left out of every repair, resizing
and buffering step, in this ECO and in every later one. They are not marked
dont_touch, because a later clock tree build stops on a dont_touch flop.
They are on no clock tree and in no scan chain. Each instance is named
``spare_<cluster>_<kind>``, so that a later metal-only ECO can name the
cells that it uses.

Where the metal fill of the 1.3 layout brings a path to negative slack, the
path can be repaired by resizing or buffering the 1.2 cells on it. No 1.2
cell is moved or removed. The ECO fills its routed layout once, extracts it
with that fill taken as ground, and repairs only the paths and nets that then
miss 0.3 ns of setup or a slew or capacitance limit. The final GDS is filled
again after the repair.

Ties
~~~~

Every input of a spare cell is tied low, so that no spare switches. The
cluster's 27 inputs share its four tie-low cells, at most eight loads on
each, which is the library's fanout limit. The reset of the flop is one of
these inputs, and the flop is therefore held in reset. The tie-high drives
nothing and is there for a fix that needs a constant one.

Using a spare cell
~~~~~~~~~~~~~~~~~~

A metal-only change uses a spare cell by cutting the tie connections of the
inputs that it needs and routing the new nets on metal and via layers only.
A spare flop must have its clock, reset, scan data and scan enable moved
together with its data pin, so that it joins a scan chain and leaves reset.
Its reset is moved even where the fix needs no reset, because the tie-low
would otherwise hold the flop in reset.

The unused spare flops are the one exception to full scan. A metal-only
ECO writes a table of the spares that it uses (release 1.3.1, TC_NEW by
metal-only ECO), and the scan-chain walk, the floorplan check and the spare
check read it. A spare flop in the table is a functional flop and must be
on a chain like any other. Each ``spare_*`` flop that is not in the table
and whose output drives nothing is counted as a spare, apart from the
chains. The checks fail on any other flop that is off a chain, on a listed
spare flop that is off its chain, and on a spare whose output is loaded but
which the table does not list. Release 1.3 has no table, so every spare
flop there is counted apart.

Budgets
~~~~~~~

=============== =================================== =============================
Figure          Budget for release 1.3              Release 1.3 (run 27)
=============== =================================== =============================
spare cells     2 to 3% of the 52,752 placed cells  1,496 in 88 clusters, 2.84%
                of release 1.2, which is 70 to 90
                clusters
revision unit   under 60 cells, its OR gates and    33 cells
                tie pairs included
utilization     at most 1 point above the 58.5% of  +0.59 points before the
                release 1.2                         repair against the fill
reach           at most 250 um in x plus y          229.7 um
=============== =================================== =============================

Metal-programmable revision
---------------------------

Release 1.3 adds the read-only register REVISION at 0x000A (interface
document, Revision register). Its fields MAJOR and MINOR give the release,
and METAL gives the metal revision, which a release that changes only metal
and via layers can set.

===================================== ================== ===================================================
Instance                              Module             Function
===================================== ================== ===================================================
``u_revision``                        ``che_revision``   decodes the read of REVISION and drives its read
                                                         data, with no flop
``u_revision.g_metal[n].u_metal_tie`` ``che_metal_tie``  METAL bit n (0 to 3), a tie-high ``u_high`` and a
                                                         tie-low ``u_low`` side by side
===================================== ================== ===================================================

``che_revision`` decodes the core-side read access from the register
crossing (``acc_en``, ``acc_write`` and ``acc_addr``). Its read data is
the value of REVISION during a read of 0x000A and zero otherwise. The crossing
ORs it into the read data in front of its read register,
``u_reg_cdc.core_rdata``, as it does the memory test's read data. The 1.0
read selection in ``che_regs`` is left as it is and reads zero at 0x000A.

MAJOR and MINOR are constants of the release. Each METAL bit comes from a tie
pair, ``che_metal_tie``, in which the bit's net is on one cell and the other
cell's output is left unconnected. In release 1.3 every bit's net is on
``u_low``, and METAL is 0. The pairs are placed beside the read register and
fixed there. Synthesis keeps ``che_revision`` and each tie pair whole, with
both cells of every pair marked dont_touch, so that no constant crosses
their borders and the unused cell remains. The layout keeps the pairs out
of the shared tie nets.

A metal-only release moves the net of a METAL bit to the other cell of its
pair with metal and via shapes alone. METAL therefore counts metal
revisions 1 to 15 on the same base layers.

The testbench does not hold the expected METAL itself. It takes it from the
release's make target (``SPARES_METAL``, 0 for release 1.3), so that the
same bench checks the netlist of a later metal revision once the target
gives that revision's value.

TC_NEW by metal-only ECO
------------------------

Release 1.3.1 adds STATUS.TC_NEW (interface document, Timing correction)
and sets METAL to 1. It changes metal and via shapes on Metal1 to Metal3
alone, on the routed 1.3 layout: no cell is added, removed, moved or
resized, and the ports, pins, outline, base layers and every wire on Via3
and above are those of release 1.3. The ECO uses twelve spare cells of the
clusters nearest the register file, eight of cluster 44 and four of cluster
66, builds the flag and its decodes from them, and moves METAL bit 0 to its
tie-high.

The flag register is ``spare_44_flop``. It takes the free-running core
clock leaf of the read register (``clknet_leaf_53_clk_core``, eight sinks
with the flop), the synchronized core reset from the reset tree's nearest
net with room for a load, and the scan enable from the scan-enable tree's
nearest net with room. It is spliced into scan chain 5 between
``u_reg_cdc.core_rdata[23]`` and ``u_reg_cdc.core_rdata[19]``, two neighbours
on the same leaf, so chain 5 grows from 1,157 to 1,158 flops and the chains
stay within 1,156 to 1,158.

==================== ======== ========================================================
Spare cell           Cell     Function
==================== ======== ========================================================
``spare_44_flop``    sdfrbp_1 TC_NEW
``spare_44_nor2_0``  nor2_1   TC_NEW or ``tc_valid``, inverted
``spare_44_nand2_0`` nand2_1  TC or REVISION read decode with ``acc_en``, inverted
``spare_44_nor2_1``  nor2_1   TC read: the above with address bit 1 low
``spare_44_a21oi``   a21oi_1  next state, (TC_NEW or ``tc_valid``) and not a TC read
``spare_66_nor2_0``  nor2_1   address bits 3 and 2 low
``spare_66_nand2_0`` nand2_1  address bits 15 to 4 low and bit 1 high, inverted
``spare_66_nor2_1``  nor2_1   the above with bit 0 low
``spare_66_nand2_1`` nand2_1  STATUS address, inverted
``spare_44_nand2_1`` nand2_1  ``acc_en`` and TC_NEW, inverted
``spare_44_inv_0``   inv_1    read data bit 6 of release 1.3, inverted
``spare_44_o21ai``   o21ai_1  read data bit 6: the 1.3 bit, or TC_NEW at a STATUS
                              access
==================== ======== ========================================================

The decodes reuse three nets that the 1.1 and 1.3 units already make, and
the connection script proves the function of each over all its inputs
before it uses it: the decode of address bits 15 to 4 low in ``u_mbist``,
the decode of a read of 0x0008 or 0x000A without bit 1 in ``u_revision``,
and ``acc_en``. It also reads the four lowest address bits from the
crossing's address register and ``tc_valid`` from the sequencer's register.
The flag is ORed into bit 6 of the read data in front of the read
register ``u_reg_cdc.core_rdata[6]``, whose data pin is cut from the 1.3
net and moved to the OR, so the held read data changes only at the core's
access.

Besides the tie connections of the used spares' inputs, three connections
are cut: the read register's bit 6 data pin, the scan data pin of
``u_reg_cdc.core_rdata[19]``, and ``u_low`` of METAL bit 0, whose net moves
to ``u_high``. One tie-low of cluster 44, ``spare_44_tielo_1``, is left
without a load. Every unused spare keeps its ties. The connection stage
writes these as a table of used spares, cuts and connections, which the
scan walk, the floorplan check and the spare check read.

The wiring stage routes only the changed nets, on Metal1 to Metal3. It
writes a scratch layout in which every other net is special, with its
wires as special shapes, so that the router holds them. New nets and nets
on Metal1 to Metal3 alone that lose a pin are routed whole. A net that
keeps wires on higher layers keeps every wire, loses only the Via1 and
Metal1 landing of a cut pin, and gains its new pins through a branch that
the router draws to the nearest of its own wires on Metal2 or Metal3. The
new wires are then spliced into the 1.3 layout, each changed net is checked
to join all its pins, and the router's own design rule check runs on the
1.3 and the new layout in the box around the new wires, where the new one
may add no marker. The 1.0 flow's final stages then check, extract and
stream the layout and fill the GDS as for 1.3, and a layer comparison of
the two GDS files (``make tc-new-layers-check``) fails on any change above
Metal3 or on a base layer, fill included. No timing repair runs.

Release 1.4 by ECO
------------------

Release 1.4 keeps the tag and the late flag of the window that the engine
processes in registers of their own (Sequencer), times the register-port
crossing in ``shift``, and reads REVISION 0x00001400. It is a functional ECO
on the routed 1.3.1 layout: every 1.3.1 cell keeps its place and size, and
new cells go into free sites. The ports, pins, outline and the spares that
1.3.1 uses are kept.

The edit stage adds five scan flops (``u_sequencer.window_tag[3:0]`` and
``u_sequencer.window_late``), each with a four-way multiplexer that selects
the current buffer's copy and a two-way multiplexer that loads it when the
D input of ``u_sequencer.buffer_release`` is high, which is exactly the end
of a correlation. An OR gate sets the late flag at every registered strobe.
The selection gates of the set's tag and of the skip test read the buffer
copies on sixteen and four pins. Each of these pins moves to the matching
register, so the selection gives the register's value whatever buffer is
current. The script finds each pin as the one load of a buffer copy's
register outside its hold logic and its scan path, and stops if there is
not exactly one.

Each new flop takes the synchronized core reset of its source register and
the nearest free-running core clock leaf that has fewer than eight sinks.
It joins the scan chain link nearest its source on any chain that it
leaves within two flops of the others, so the chains hold 1,158 to 1,160
flops.

For REVISION the OR gates in front of read data bits 8 and 9 go, with the
buffer that fed bit 9, and an OR gate in front of bit 10 takes the REVISION
read access. METAL bit 0 moves back to its tie-low.

Four cells at the ``clk_reg`` port (``sg13g2_dlygate4sd3_1`` twice,
``sg13g2_dlygate4sd2_1`` and ``sg13g2_buf_8``) drive the tree's two first
buffers. They bring ``clk_reg``'s mean latency to 1.857 ns slow and
0.796 ns fast, against 1.868 and 0.765 ns for ``clk_core`` (run 33), so
the crossing's roughly 1,000 paths into the core and 34 paths out of it
meet hold in ``shift`` without a delay cell on each. In function the two
clocks stay asynchronous and the port budgets count from each clock's own
mean arrival, so nothing at the pins depends on the delay.

The stages then repair the new paths on the global route, route them and
repair setup and hold in function on extracted parasitics, and finally
repair hold in ``shift`` on extracted parasitics, with the 1.3.1 cells
locked and unsized. That last repair pads the register side's paths from
``scan_en``, from the register port and from the core to 0.05 ns with
buffers. The 1.0 flow's final stages check, extract and stream the layout
as for 1.3.1.

Floorplan
---------

The outline is a rectangle of 1.5:1 with the long side south, sized for 52%
utilization (standard cells of the scan netlist plus macros, over the core).
With macros of 0.83 mm2 and scan-netlist cells of about 0.77 mm2 the core is
about 2,150 x 1,430 um. The scripts compute every coordinate from the outline.

Macros block Metal1 to Metal4 and Metal5 runs east-west, so no signal crosses
an SRAM strip north to south. The strips sit on the core's edges, flush, with
their pins facing the logic, in R0 or MX only.

====================================== ===================================== ===========
Macro                                  Place                                 Orientation
====================================== ===================================== ===========
IR bank 0, IR bank 1, correlation mem  north edge, west to east, 20 um apart R0
sample bank 0                          south-west corner                     MX
sample bank 1                          south-east corner                     MX
combined memory                        east edge, about 600 um up            MX
====================================== ===================================== ===========

The 580 um between the sample banks holds the south pin field and the capture
unit. The lanes form an array in the middle band, with the distribution
registers at its south side and the shadow chain leaving north. The tracker
sits north-centre, matrix preparation north-east, the JD port logic south-east
of centre, and the registers, crossing and sequencer on the west side.

The SRAM read path binds: clock to data-out is about 6.5 ns at the slow corner,
plus 5% derate, so each data-out register sits at the pin edge and the SRAM
clock must not arrive later than its register's. The power grid uses Metal1
rails, Metal5 straps east-west and TopMetal1 straps north-south, which are the
block's supply pins. Each SRAM gets its own Metal5 straps over its Metal4
supply bands. TopMetal2 is left to the chip.

Power
-----

While the modem sleeps, the engine gate is off and only the capture unit, the
sample banks' write side, the registers, the JD port and the sequencer are
clocked. The engine gate is on from wake-up, through warm-up and in live
operation. The figures below are from run 07's netlist and extracted
parasitics, with the activity of the testbench's workload split into the
sequencer's phases (``make power-phases``, runs/09-power-phases.rst). SRAM
power comes from the SRAMs' Liberty views, and glitches are not counted.

=================================== ======== =========== ===========
Window                              Cycles   1.20 V 25 C 1.08 V 125 C
=================================== ======== =========== ===========
DRX capture                         269,577  5.53 mW     4.62 mW
DRX capture, engine gate forced on  269,577  32.67 mW    26.27 mW
wake-up                             16       31.02 mW    25.00 mW
warm-up correlation                 8,252    57.58 mW    46.85 mW
warm-up tracking                    1,037    43.94 mW    35.50 mW
warm-up matrix preparation          12,671   56.41 mW    46.40 mW
warm-up wait for live entry         40,327   34.82 mW    27.98 mW
live operation                      168,207  38.06 mW    30.78 mW
=================================== ======== =========== ===========

The engine gate saves 27.1 mW in DRX capture at 1.20 V, 83% of what the
block would draw with the gate forced on. Of the 5.53 mW that remains, the
clock tree takes 2.01 mW and the flops 3.27 mW. Leakage is 0.013 mW at
25 C and 0.065 mW at 125 C. The engine gate stays on while the engine waits
for live entry and between slots in live operation, where the idle engine
draws about 35 mW.
