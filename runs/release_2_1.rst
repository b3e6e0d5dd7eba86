Release 2.1 run
===============

The release run of release 2.1 was made in a clean checkout of commit
``333a0a0``, beside the locked limits, with ``build/`` a link to an empty
folder:

.. code-block:: text

   make signoff

It built the design from ``rtl/`` to GDS, wrote the views, ran the idle
activity, sign-off with ``signoff/pnce_1600.toml`` and the own checks, in
6,440 s, part of them with a CI run beside it. Its final DEF equals run
r21e's byte for byte, so every figure of that run holds for the release
layout.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 9 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  placement    4 of 4 items passed, 68 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  crossings    9 of 9 items passed, 199 s
   PASS  lvs          7 of 7 items passed, 429 s
   PASS  electrical   13 of 13 items passed, 1377 s
   PASS  parasitics   3 of 3 items passed, 1379 s
   PASS  slack        48 of 48 items passed, 1385 s
   PASS  corners      11 of 11 items passed, 1385 s
   PASS  macros       7 of 7 items passed, 1409 s
   PASS  bench        16 of 16 items passed, 1564 s
   PASS  coverage     3 of 3 items passed, 1950 s
   PASS  rtl          7 of 7 items passed, 2015 s
   PASS  power        4 of 4 items passed, 2060 s
   PASS  ir           2 of 2 items passed, 2489 s
   PASS  routing      6 of 6 items passed, 2877 s
   PASS  exceptions   3 of 3 items passed, 2946 s
   PASS  clocks       16 of 16 items passed, 2947 s
   PASS  constrained  19 of 19 items passed, 2947 s
   PASS  sdc          21 of 21 items passed, 2948 s
   PASS  gatesim      24 of 24 items passed, 3665 s
   PASS  drc          3 of 3 items passed, 4732 s
   PASS  mutants      2 of 2 items passed, 4868 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   OPEN  faults       10 of 11 items passed, 361 s
   PASS  record       21 of 21 items passed, 0 s

   figures: ... power_mw=76.616 period_ns=0.625 setup_slack_ns=0.004788 hold_slack_ns=0.003018 ...
   SIGNOFF OPEN pnce_1600 (not signed off): 30 passed; open: faults; not applicable: frozen, antenna, levels

Everything that failed is on the pending list: the fault check passed 10 of
its 11 planted faults, and the eleventh, ``idle_window_at_full_load``,
cannot be shown caught while the idle check fails without it. Structure
(7 of 7) and crossings (9 of 9) passed with the narrowed allowances and the
``presetn`` crossing's list of registers. Mutants caught 26 of 30 (86.7%)
and 18 of 20 in control logic (90%). Besides the four survivors of release
2.0, a new one survived in control logic: mutant 106, ``port_transfer``
stuck at 1 as the condition of ``first_next``, which the locked testbench
does not reach (see below).

The own checks then passed 9 of 10:

.. code-block:: text

   own-checks: idle-ratio FAILED
   idle_power: SS idle 4.775 mW, load 27.560 mW, ratio 17.33%
   idle_power: TT idle 3.987 mW, load 32.454 mW, ratio 12.28%
   idle_power: FF idle 5.023 mW, load 41.923 mW, ratio 11.98%
   check-views: 9 passed, 0 failed
   abutment-sta: 2 passed, 0 failed
   9 passed, 1 failed

so ``make signoff`` ended with an error, as the open idle ratio requires.

Survivor 106 lets ``first_next`` follow ``s_axis_tlast`` in every cycle, so
a first beat offered right after a last beat no longer waits for the
control. The port bench catches it: with the mutation written into a copy
of the RTL, ``late_write`` (both seeds) and ``one_beat`` fail, and the other
six port runs pass:

.. code-block:: text

   FAIL port_tb test=late_write (0.3 s)
       ERROR dut at 2392.9 ns: first beat of symbol 2 transferred in cycle 3822, while the control still held plain symbol 1 of 3168 beats, whose last beat transferred in cycle 3819
   FAIL port_tb test=one_beat (0.2 s)
       ERROR dut at 5497.8 ns: first beat of symbol 4 transferred in cycle 8782, while the control still held PTRS symbol 3 of 1 beats, whose last beat transferred in cycle 8779

The port bench is not one of sign-off's benches, so the mutation check
still counts mutant 106 as a survivor.

