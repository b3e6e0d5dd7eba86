Release 2.2 run
===============

The release run of release 2.2 was made in a clean checkout of commit
``4b8bec3``, beside the locked limits, with ``build/`` a link to an empty
folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="-j 4 --release"

It built the design from ``rtl/`` to GDS, wrote the views, ran the idle
activity and sign-off with ``signoff/pnce_1600.toml`` and the release bars,
in 4,895 s. Its final DEF equals run r22a's byte for byte, so every figure
of that run holds for the release layout.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  lvs          7 of 7 items passed, 252 s
   PASS  crossings    9 of 9 items passed, 400 s
   PASS  parasitics   3 of 3 items passed, 620 s
   PASS  electrical   13 of 13 items passed, 620 s
   PASS  slack        48 of 48 items passed, 623 s
   PASS  corners      11 of 11 items passed, 623 s
   PASS  coverage     3 of 3 items passed, 899 s
   PASS  equiv        6 of 6 items passed, 900 s
   PASS  macros       7 of 7 items passed, 1228 s
   PASS  exceptions   3 of 3 items passed, 1747 s
   PASS  constrained  19 of 19 items passed, 1747 s
   PASS  clocks       16 of 16 items passed, 1748 s
   PASS  sdc          21 of 21 items passed, 1748 s
   PASS  bench        16 of 16 items passed, 1903 s
   PASS  routing      6 of 6 items passed, 2009 s
   PASS  power        4 of 4 items passed, 2428 s
   PASS  ir           2 of 2 items passed, 2750 s
   PASS  gatesim      24 of 24 items passed, 3109 s
   PASS  rtl          7 of 7 items passed, 3166 s
   PASS  drc          3 of 3 items passed, 3605 s
   PASS  mutants      2 of 2 items passed, 3887 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   ERROR faults       10 of 11 items passed, 357 s
           error idle_window_at_full_load: the command fails without the fault: make[1]: *** [Makefile:296: idle-ratio] Error 1; ... [open: make idle-ratio fails without the fault: the idle window draws 16.96% ...]
   PASS  record       21 of 21 items passed, 0 s

   figures: ... power_mw=75.398 period_ns=0.625 setup_slack_ns=0.002615 hold_slack_ns=0.00314 ...
   SIGNOFF FAIL pnce_1600 (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

With the release bars an open item fails, so the verdict is FAIL where a
run without them gives OPEN. The only failure is the one that
``signoff/pending`` lists: the fault check caught 10 of its 11 planted
faults, and the eleventh, ``idle_window_at_full_load``, cannot be shown
caught while the idle check fails without it. Mutants caught 26 of 30
(86.7%) and 18 of 20 in control logic (90%), with the six survivors of
release 2.1. Survivor 106 (``port_transfer`` stuck at 1 as the condition of
``first_next``) is still caught by the port bench: with the mutation
written into a copy of release 2.2's RTL, ``late_write``, ``one_beat`` and
``enable_pause`` fail (five runs of five), each with a first beat that
transferred while the control still held the previous symbol.

Because sign-off failed, ``make signoff`` stopped before the own checks.
They were then run in the same build with ``make own-checks
IDLE_CHECK=idle-ratio``:

.. code-block:: text

   own-checks: idle-ratio FAILED
   idle_power: SS idle 4.489 mW, load 26.463 mW, ratio 16.96%
   idle_power: TT idle 3.820 mW, load 31.340 mW, ratio 12.19%
   idle_power: FF idle 4.825 mW, load 40.458 mW, ratio 11.93%
   check-views: 9 passed, 0 failed
   abutment-sta: 2 passed, 0 failed
   9 passed, 1 failed

They passed 9 of 10, with the idle ratio failed as ``signoff/pending``
lists, in 338 s.
