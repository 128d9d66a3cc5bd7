Run 24: power by phase of release 1.2
=====================================

``make gating-power-phases`` splits release 1.2's activity into the windows
of runs 09 and 19, with the same workload and memory-test runs, on the 1.2
netlist and its extracted parasitics. The layout is run 23's (commit
ba3b4c2), which the record run 25 rebuilt with the same netlist. Releases
1.0 and 1.1 are typed in from runs 09 and 19, since the build held no power
report of theirs. ``scripts/power_budget.py`` judges each window against
the specification's budgets for 1.2 (specification, Clock gating of the
memory test), at the typical corner, 1.20 V 25 C::

    window                                 cycles  1.0 typ 1.0 slow  1.1 typ 1.1 slow  1.2 typ 1.2 slow   budget   margin
    reset and register set-up                1321     4.93     4.05    12.21     9.92     5.05     4.16     5.18     0.13
    DRX capture                            269577     5.53     4.62    12.81    10.51     5.62     4.71     5.81     0.19
    wake-up                                    16    31.02    25.00    41.72    33.65    31.34    25.29    32.57     1.23
    warm-up correlation                      8252    57.58    46.85    68.68    55.83    58.15    47.35    60.46     2.31
    warm-up tracking                         1037    43.94    35.50    54.96    44.42    44.40    35.91    46.14     1.74
    warm-up matrix preparation              12671    56.41    46.40    67.86    55.70    57.27    47.17    59.23     1.96
    warm-up wait for live entry             40327    34.82    27.98    45.70    36.78    35.11    28.24    36.56     1.45
    live operation                         168207    38.06    30.78    49.05    39.67    38.46    31.14    39.96     1.50
    DRX capture, engine gate forced on     269577    32.67    26.27    43.44    34.99    32.96    26.54    34.30     1.34
    memory test, START to BUSY falling      35846       --       --    96.66    78.10    96.69    78.13    97.63     0.94
    workload, length-weighted              501408    21.02    17.09    30.01    24.36    21.26    17.30       --       --
    10 of 10 budgeted windows within their budget at the typical corner

Every budget is met. DRX capture with the engine gate off falls from
12.81 mW in 1.1 to 5.62 mW, 0.09 mW above 1.0. Most of what is left over
1.0 is in the clock network (2.098 mW against 2.007 mW in DRX capture), in
the gates' clock pins and the tap wires ahead of them, which still toggle.
The budget of "DRX capture, engine gate forced on" is taken as that of a
1.0 window, its 1.0 figure plus 5%. The engine gate again saves 27.34 mW
(82.9%) in DRX capture, against 83.1% in 1.0.

Each run also logs every rising edge of the seven gated clocks, and
``scripts/check_gate_toggles.py`` holds them to their windows (design
review MG-3). The collars' clocks rise only inside the memory-test window,
the controller's there and at the register writes::

    workload: register writes: 46
      u_mbist                            46          0         46        0        0
      u_sample_mem.u_smp_collar0          0          0          0        0        0
    mbist: memory-test window from 2429193 to 294143941 ps
      u_mbist                         35847      35846          1        0        0
      u_sample_mem.u_smp_collar0      35846      35846          0        0        0
    PASS gate toggles: 2 runs, every gated clock rises only where its enable allows

With ``u_smp_collar0``'s gate enable moved onto the controller's enable in
a copy of the netlist (``make test-gating-toggle-check``), that collar's
clock rises 46 times outside the window in the workload run, and the check
fails with ``FAIL gate toggles``. On the 1.1 netlist, which has no gates,
it stops before any run.

Not covered: the simulation has no delays, so a glitch on an enable is not
seen. The power runs hold one register write in the memory-test run and 46
in the workload, and no second test; the MG-1 run of the testbench covers
two tests in a row. In this run the budget table reported a window over its
budget without failing the target. Since run 26 a window over its budget
fails ``make gating-power-phases`` unless ``signoff/pending`` lists it as
``power_<window>``, and ``make test-gating-power-budget`` shows it on a copy
of the report with DRX capture at 5.90 mW::

    OVER BUDGET DRX capture: 5.9000 mW, budget 5.81 mW, not listed in signoff/pending as power_drx_capture
    FAIL power budget: 1 window(s) over budget and not listed as pending: drx_capture
    OPEN DRX capture: 5.9000 mW, budget 5.81 mW, listed in build/eco/mbist_gating/power/bad_budget/pending as power_drx_capture
    PASS power budget: 9 of 10 windows within budget, 1 listed as pending

The full run took 871 s with four one-thread simulations at a time.
