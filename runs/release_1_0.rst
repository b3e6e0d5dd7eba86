Release 1.0
===========

``make signoff SIGNOFF_FLAGS="-j 4 --release"`` ran in a clean checkout of
commit ``f94b5ca`` beside the folder of the locked limits, with an empty
build folder, on a machine with 15 cores and 48 GB. It built the layout to
GDS and the ECO, wrote the hand-off views and the idle check's toggle counts,
ran the sign-off with the release bars, and then the own checks. The whole
target took 83 minutes. Against ``signoff_7.rst`` this commit repairs hold
after global route, lets each SRAM gate drive its macro
(``hold_repair_1.rst``), asserts the last-beat throttle in the bench, and
compares the committed views with the rebuilt ones.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 10 s
   PASS  coverage     3 of 3 items passed, 524 s
   PASS  slack        42 of 42 items passed, 767 s
   PASS  bench        16 of 16 items passed, 1158 s
   PASS  power        4 of 4 items passed, 1958 s
   PASS  ir           2 of 2 items passed, 2194 s
   PASS  drc          3 of 3 items passed, 3249 s
   PASS  mutants      2 of 2 items passed, 3292 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 622 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pnce: 31 passed; not applicable: frozen, antenna, levels

   own checks: 9 passed, 0 failed

The record check compared the run's figures with ``signoff.csv``, whose
eight layout figures (die, core and cell area, wire length, power, period,
setup and hold slack) were renewed after the hold repair by a run of the
slack, clocks, electrical, power, placement and routing checks of the same
layout. signoff/pending is empty, and the testbench has no open item.

Figures
-------

.. code-block:: text

   setup/func/SS   +9.485 ps   u_axis_in.held_data[17] to g_slice[0].u_slice.odd_z[16]
   hold/func/FF    +12.43 ps   u_solver.u_cordic.g_stage[9] stage_turn[0] to stage_y[13] (scan link)
   power           87.6 mW on test=workload at TT (SRAMs at 2.5 mW each, assumed)
   drop/VDD        0.509 % (3.56 mV)     drop/VSS   0.575 % (4.03 mV)
   coverage        lines 99.723 %, branches 99.393 %
   mutants         26 of 30 caught (86.667 %), control 20 of 20
   die             314.820 x 198.720 um = 62,561 um2 (goal at most 62,562)
   synthesized     95,670 cells; final layout 112,795 standard cells, 16,164 um2
   SLVT share 11.9% (at most 28%): pass
   utilization at RTL freeze 61.87% (62% within 1 point)
   insertion delay 331.1 ps SS, 202.5 ps FF; skew 34.2 ps SS, 24.5 ps FF
   cascade edges 14.7 ps SS, 6.3 ps FF; cascade add (DR6) +77.6 ps
   idle 5.512 mW against load 44.630 mW: 12.35% (at most 15%)
   die 314.820 x 198.720 um, 156 cascade pin pairs
   check-views: 9 passed, 0 failed (worst 1.0 ps at the budget, 4.6 ps at the heavy point)
   abutment-sta: sum +65.2 ps setup (SS), +146.2 ps hold (FF);
                 total +42.4 ps setup (SS), +160.2 ps hold (FF)
   bench: symbol rate 7,223 cycles, first-weight latency 223 cycles

Paths through the SRAMs rest on their typical-only view, derated by 10%, and
the SRAMs count with an assumed 2.5 mW each, so the slack, power and drop
figures that include them are estimates.

Checksums
---------

The views committed in ``views/`` equal the rebuilt ones (the rebuilt
check). The files that are not committed, from this run's build folder:

.. code-block:: text

   pnce.gds    163,743,668 bytes  02030597f954355b620ff374dca4f87575b8dd992dfce4dcc67f448a9da78a1e
   pnce.spef   150,713,047 bytes  33fd0541b6845adf0a7ee4189067328d57bd5d7e9ef138674b64ab8cc629a8a9
   pnce.v       22,170,532 bytes  6fc6c1f52f7a78531508e25e6a6d59052b6614ac52381a2213c671bc4045a65c
   6_final.def 147,713,016 bytes  2863f731e70616e25223eda399f88a5d42c62eed6c2c4c91dee0a4cea1e8faa4
   synthesis    21,431,371 bytes  0ee17a8ec45a9824b154077d020be0454861f4a74dda0f6b35adfa9e56461b07

   views/pnce.lef          6484f02fe88780b6a646a5b9e1323b4e5331a03aed3e090e03a81972281d2408
   views/pnce.sdc          02484f19d7ac681d9a8d75e608b813e93245d170f996be970dd55024fd9ae036
   views/pnce_SS.lib       b55b328407d5fecf76c2cad820d1f0d6ed83975b7956245dfbaf0201d393f544
   views/pnce_TT.lib       182ed6055c98850f291c246c578ee57377eacfa79657d5da0d8bf90612638084
   views/pnce_FF.lib       164dd7f80ed08ded64eb1f74548cc61cac8d963206e2486fa5b89114a0c3971f
   views/pnce_shift_SS.lib 62a6f742e40dd84eebed4427f1fa22c3b0cef24f36ee4cc05bfe55853b16b298
   views/pnce_shift_TT.lib fcd40d6581b7b58d8f6ddc74456b74aeccc5e0d29b741ac9a287c8e892c1bab0
   views/pnce_shift_FF.lib cc98f09511585213ad448c8d7da9f7a4f32a904a4b872379296565a11114b345

The final DEF is byte-identical to the one that the working build of the same
flow wrote, so the layout repeats. The GDS stream carries the time it was
written, so its bytes differ between runs. The netlist (22 MB) is not
committed, since the repository holds no netlists.

CI (``.ci/run`` in a clean clone, with an empty home folder) passed on
commit ``f6cb0bb``, whose RTL, constraints, flow and views are those of
``f94b5ca``, with all three mutant proofs, the six chain runs, the flow
through detailed routing, equivalence and the slack gate:

.. code-block:: text

   prove_mutants: read_arrived_reset ... proved in 213 s
   prove_mutants: all 3 proved
   flow-ci: routed without a router violation
   check_slack: fast hold WNS 6.7 ps, met

What was not run or stays open
------------------------------

The later commits up to the README's own are documents, pictures and the
mutant proof script only; the RTL, constraints, flow and views are those of
``f94b5ca``. The mutation check still counts four survivors: three are proved
equivalent at the ports by ``make mutant-proofs``, and the ``limit_reg`` bit 2
mutant changes only stall timing (``mutant_proofs_2.rst``). The open and weak
items of the design are listed in ``doc/release_notes.rst``.
