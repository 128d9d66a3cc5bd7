Run 16: the 1.0 testbench catches its survivors
===============================================

Run 14 left four mutants alive in the 1.0 testbench. Three changed only
SRAM pins: the correlation memory's enable held on (survivors 13 and 91),
and the ``scan_mode`` term of a sample bank's enable removed (survivor 23).
None of them showed at the ports, and the bench may not look inside the
design. The fourth (survivor 93) inverts a bit of a step of the sequencer's
buffer search that, by a reading of the RTL, no input reaches.

A monitor bound to the SRAM macros would have seen the first three, but the
sign-off's design check refuses it::

    fail bench/inside: 2 places where the bench reaches inside the design:
         tb/che_sram_monitor.sv:103 bind RM_IHPSG13_1P_512x64_c2_bm_bist, ...

The bench therefore gained a run, ``test=scan_mode``, that shows the
specification's rule that the memory enables are low while ``scan_mode`` is
high at the ports. It reads a JD word, raises ``scan_mode`` with ``scan_en``
low and reads another word, which a disabled macro must return as the held
first word, for both JD memories. It then enters DRX again and sends four
windows, two of them with noise in chips 60 to 139 while ``scan_mode`` is
high over chips 47 to 156, so that the banks must keep the first round's
chips and the warm-up must match the model again. The run is the twelfth,
the most that a bench may have.

For survivor 93, ``make formal-check`` proves with SymbiYosys, on the real
capture, sequencer and JD port with every other input free, that whenever
the engine waits in live operation with a full buffer, the buffer read next
is full, so the later steps of the search never decide. It takes about
three minutes. ``make test-formal-check`` plants a live entry that restarts
capture one buffer ahead, and the proof then fails with a counterexample.
Both run with the own checks.

``signoff run signoff/rouen_che.toml --only lock,design,bench,coverage,mutants
--record`` on the bench of commit a0b0af5 gave::

    PASS  bench        16 of 16 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 39 s
    PASS  mutants      2 of 2 items passed, 145 s
            note: survivor 93 (control): rtl/che_sequencer.sv:99: bit 0 of 'next_buffer + 2'(k)' inverted ...
    N/A   record       1 figures were written to runs/signoff.csv, not compared

================================= ================== ==================
Figure                            Run 14             Run 16
================================= ================== ==================
bench runs                        11                 12
mutants caught, all               28 of 30 (93.3%)   30 of 30 (100%)
mutants caught, control           18 of 20 (90%)     19 of 20 (95%)
lines covered                     99.801%            99.801%
branches covered                  99.735%            99.735%
``bench_warmup_cycles``           22,003             22,003
================================= ================== ==================

The recorded figure is unchanged, so ``runs/signoff.csv`` is too. The RTL,
layout and configuration of release 1.0 did not change, so the other items
of run 14 stand. Survivor 93 stays a survivor in the sign-off's figures,
because no bench can reach it, and the proof stands in for a test.

Left open: a mutant that only adds SRAM enables while the block is idle,
outside test mode, would still survive, because no port shows it. The
impulse-response banks' ``scan_mode`` term and the sample banks' read path
in test mode are not exercised, since the engine is idle in both test-mode
intervals.
