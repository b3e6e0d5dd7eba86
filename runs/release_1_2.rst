Release 1.2
===========

Release run of ``8cb010b``
--------------------------

``make signoff SIGNOFF_FLAGS="-j 4 --release"`` ran in a clean checkout of
commit ``8cb010b`` beside the folder of the locked limits, with an empty
build folder, on a machine with 15 cores and 48 GB, from 18:40 to 20:05 UTC
on 2026-12-24. It synthesized release 1.2 from ``rtl/``, built it through
the flow to GDS and the repair on the routed layout, wrote its hand-off
views and the idle check's toggle counts and ran sign-off with the release
bars. Sign-off failed its fault check, so the target stopped after 4,918 s
and the own checks did not run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      8 of 8 items passed, 9 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  crossings    11 of 11 items passed, 177 s
   PASS  lvs          7 of 7 items passed, 340 s
   PASS  macros       7 of 7 items passed, 442 s
   PASS  parasitics   3 of 3 items passed, 616 s
   PASS  electrical   13 of 13 items passed, 616 s
   PASS  slack        42 of 42 items passed, 620 s
   PASS  corners      11 of 11 items passed, 620 s
   PASS  bench        16 of 16 items passed, 918 s
   PASS  power        4 of 4 items passed, 1474 s
   PASS  ir           2 of 2 items passed, 1877 s
   PASS  exceptions   3 of 3 items passed, 1932 s
   PASS  constrained  19 of 19 items passed, 1932 s
   PASS  clocks       16 of 16 items passed, 1933 s
   PASS  sdc          21 of 21 items passed, 1934 s
   PASS  coverage     3 of 3 items passed, 2033 s
   PASS  routing      6 of 6 items passed, 2132 s
   PASS  rtl          7 of 7 items passed, 2729 s
   PASS  gatesim      24 of 24 items passed, 3111 s
   PASS  drc          3 of 3 items passed, 3615 s
   PASS  mutants      2 of 2 items passed, 3657 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   ERROR faults       10 of 11 items passed, 526 s
           error final_def_as_floorplan: the command fails without the fault: make[1]: *** [Makefile:223: outline] Error 1
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL pnce (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The outline check, which the planted fault ``final_def_as_floorplan`` must
trip, failed without the fault: release 1.2's synthesis fills release 1.1's
outline to 60.08%, and the check asked 62% within one point. Commit
``5423490`` changes only that check and its fault (README, Open).

Figures of that run: setup +4.123 ps at SS and hold +2.233 ps at FF,
power 72.15 mW (leakage 2.170 mW), cell area 14,628.4 um2, drop 0.617%
(4.32 mV), coverage 99.72% and 99.39%, 26 of 30 mutants (control 100%),
83,553 synthesized cells, 868,344 um of wire, clock latency 300.7 ps and
skew 42.3 ps by sign-off's own measure.

Release run of ``5423490``
--------------------------

The same command in a clean checkout of ``5423490``, beside the locked
limits and with an empty build folder, ran from 20:24 to 22:04 UTC on
2026-12-24 and exited 0 after 6,005 s (100 minutes), with sign-off's
release bars and nothing open:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      8 of 8 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 61 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  crossings    11 of 11 items passed, 173 s
   PASS  macros       7 of 7 items passed, 258 s
   PASS  lvs          7 of 7 items passed, 405 s
   PASS  equiv        6 of 6 items passed, 648 s
   PASS  coverage     3 of 3 items passed, 837 s
   PASS  bench        16 of 16 items passed, 871 s
   PASS  parasitics   3 of 3 items passed, 974 s
   PASS  electrical   13 of 13 items passed, 974 s
   PASS  slack        42 of 42 items passed, 979 s
   PASS  corners      11 of 11 items passed, 980 s
   PASS  power        4 of 4 items passed, 1940 s
   PASS  ir           2 of 2 items passed, 2360 s
   PASS  exceptions   3 of 3 items passed, 2489 s
   PASS  clocks       16 of 16 items passed, 2490 s
   PASS  constrained  19 of 19 items passed, 2490 s
   PASS  sdc          21 of 21 items passed, 2491 s
   PASS  routing      6 of 6 items passed, 2582 s
   PASS  rtl          7 of 7 items passed, 3179 s
   PASS  gatesim      24 of 24 items passed, 3574 s
   PASS  drc          3 of 3 items passed, 4097 s
   PASS  mutants      2 of 2 items passed, 4192 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       11 of 11 items passed, 610 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pnce: 31 passed; not applicable: frozen, antenna, levels

   own checks: 10 passed, 0 failed

The own checks are the scan shift simulation (16 chains), the four-state
check, the SLVT share (5.5%), the outline, the clock report, the idle ratio
(11.98%), the cascade pins, the pins against release 1.1's abstract, the
views (nine cases) and the abutted pair. Its figures equal those of the run
of ``8cb010b`` above, and runs/signoff.csv, written on the working build,
matched them in the record check. Its final DEF and netlist and the SPEF
are byte for byte those of the run of ``8cb010b`` and of the working build
that the run records measured.

Files that are not committed
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - File
     - Bytes
     - SHA-256
   * - ``pnce.v``
     - 19,233,779
     - ``04c111029504e78ab50fdc3a2e4b6f014add94eedf0b72277c0f91e200d1f06f``
   * - ``pnce.spef``
     - 130,867,343
     - ``7bc9db56770532149f97c978a8893697db43716e991a8c15a1a692a6883545b0``
   * - ``pnce.gds``
     - 147,181,208
     - ``b4d5b44b19312a3c21bdc2660d8362213c27ab134dd3b04003bdccfaf933ef05``

The GDS of the two runs differs in its bytes; the DEF it is streamed from
is the same.
