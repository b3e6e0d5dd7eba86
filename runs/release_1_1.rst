Release 1.1
===========

``make signoff SIGNOFF_FLAGS="-j 4 --release"`` ran in a clean checkout of
commit ``8f04980`` beside the folder of the locked limits, with an empty
build folder, on a machine with 15 cores and 48 GB, from 02:41 to 05:29 UTC
on 2026-12-24. It built release 1.0 to GDS, wrote its hand-off views and the
idle check's toggle counts, signed off ``signoff/pnce.toml`` with the
release bars and ran the own checks on that layout. It then applied the
patches of ``eco/`` to a copy of the sources, synthesized the patched RTL,
ran the ECO stage on the routed release 1.0 database of the same build,
wrote the release 1.1 views, signed off ``signoff/pnce_eco.toml`` with the
release bars and ran the own checks on the release 1.1 layout. The whole
target exited 0 after 10,030 s (167 minutes). The code of ``8f04980`` is
that of ``c1abf05``; the commit adds only the ECO run record and documents.

Release 1.0, ``signoff/pnce.toml``
----------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 311 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  slack        42 of 42 items passed, 768 s
   PASS  bench        16 of 16 items passed, 849 s
   PASS  power        4 of 4 items passed, 1370 s
   PASS  coverage     3 of 3 items passed, 1742 s
   PASS  ir           2 of 2 items passed, 1822 s
   PASS  gatesim      24 of 24 items passed, 2576 s
   PASS  rtl          7 of 7 items passed, 3052 s
   PASS  drc          3 of 3 items passed, 3417 s
   PASS  mutants      2 of 2 items passed, 3445 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 686 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pnce: 31 passed; not applicable: frozen, antenna, levels

   own checks: 9 passed, 0 failed

Fifteen passing checks are left out of the excerpt above (size, placement,
design, structure, crossings, parasitics, electrical, corners, grid, macros,
exceptions, constrained, clocks, sdc, routing). Every figure of release 1.0
equals that of its own release run (``release_1_0.rst``): setup +9.485 ps at
SS, hold +12.43 ps at FF, 87.6 mW, drop 0.575%, coverage 99.723% and
99.393%, 26 of 30 mutants, insertion 331.1 ps and skew 34.2 ps at SS, idle
12.35%, the views within 1.0 ps at the budget and 4.6 ps at the heavy point,
and the abutted pair at +65.2 ps (sum) and +42.4 ps (total) setup at SS.

Release 1.1, ``signoff/pnce_eco.toml``
--------------------------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 2 s
   PASS  rebuilt      8 of 8 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  frozen       7 of 7 items passed, 327 s
         note: placement: frozen.except allows 25 changes
   PASS  lvs          7 of 7 items passed, 483 s
   PASS  slack        42 of 42 items passed, 603 s
   PASS  bench        16 of 16 items passed, 1044 s
   PASS  power        4 of 4 items passed, 1270 s
   PASS  coverage     3 of 3 items passed, 1376 s
   PASS  ir           2 of 2 items passed, 1771 s
   PASS  gatesim      24 of 24 items passed, 2486 s
   PASS  rtl          7 of 7 items passed, 2712 s
   PASS  drc          3 of 3 items passed, 3251 s
   PASS  mutants      2 of 2 items passed, 3313 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 564 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pnce-eco: 32 passed; not applicable: antenna, levels

   own checks: 9 passed, 0 failed

The same fifteen checks as above passed and are left out. The lock check
has one item here: none of the 20 locked files (the released RTL and the
limits file) is missing or changed. Release 1.0's second item, that every
locked limits file is included, does not appear among this configuration's
items, and the configuration includes the same limits file.
equiv proves the routed ECO netlist against the resynthesized patched
netlist, and rtl that netlist against the patched RTL, both with
``scan_en`` at 0 and, for rtl, 1,498 of 56,356 compare points resting on
20,000 random cycles rather than a proof, as in release 1.0 (1,519 points
there). The bench, gate-level simulation, coverage and mutation checks ran
the patched testbench and RTL.

frozen compared the layout with the routed release 1.0 DEF of the same
build: no port, pin shape, pin order, outline, clock tree or placement
change, apart from the 25 listed cells that the ECO removes. The goals
read:

.. code-block:: text

   cells_added      65 (at most 65)
   cells_removed    25 (at most 25)
   nets_rerouted   200 (at most 200)
   cells_resized     0, cells_moved 0

The four faults of the ECO's configuration were caught: the release 1.0
restart rule in the copy fails ``+reset_point=late_east``, a reset return
path fails ``+reset_point=middle_total``, a moved pin fails frozen, and a
taller committed LEF fails rebuilt.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   logic difference  3 registers (u_cascade.total_valid, u_cascade.return_valid,
                     u_solver.restart), 65 cells in the new cones, 43 leaves
   ECO stage         65 added, 25 removed, 184 nets with changed pins routed
                     again; detailed routing 30, 9, 4, 2, 0 violations
   setup/func/SS   +9.485 ps   u_axis_in.held_data[17] to g_slice[0].u_slice.odd_z[16]
   hold/func/FF    +12.43 ps   u_solver.u_cordic.g_stage[9] stage_turn[0] to stage_y[13] (scan link)
   power           87.6 mW on test=workload at TT (SRAMs at 2.5 mW each, assumed)
   drop/VDD        0.509 % (3.56 mV)     drop/VSS   0.575 % (4.03 mV)
   coverage        lines 99.722 %, branches 99.39 %
   mutants         26 of 30 caught (86.667 %), control 20 of 20, the four survivors of release 1.0
   die             314.820 x 198.720 um = 62,561 um2 (goal at most 62,562)
   synthesized     95,538 cells; final layout 112,835 standard cells, 16,166 um2
   SLVT share 11.9% (at most 28%): pass
   utilization at RTL freeze 61.87% (62% within 1 point)
   insertion delay 331.1 ps SS, 202.5 ps FF; skew 34.2 ps SS, 24.5 ps FF
   cascade edges 14.7 ps SS, 6.4 ps FF; cascade add (DR6) +77.6 ps
   idle 5.513 mW against load 44.631 mW: 12.35% (at most 15%)
   scan            16 chains shift; 26 control outputs known after reset
   die 314.820 x 198.720 um, 156 cascade pin pairs
   check-views: 9 passed, 0 failed (worst 1.0 ps at the budget, 4.6 ps at the heavy point)
   abutment-sta: sum +66.8 ps setup (SS), +146.2 ps hold (FF);
                 total +24.5 ps setup (SS), +160.2 ps hold (FF)
   bench: symbol rate 7,223 cycles, first-weight latency 223 cycles

The abutted total's setup slack of +24.5 ps, against +42.4 ps in release
1.0, is the one figure that the ECO moves for the chip (``eco_1_1.rst``,
and the integration notes, Release 1.1). Paths through the SRAMs rest on
their typical-only view, derated by 10%, and the SRAMs count with an assumed
2.5 mW each, so the slack, power and drop figures that include them are
estimates.

Checksums
---------

The views committed in ``views/`` and ``views/1.1/`` equal the rebuilt ones
(the rebuilt check of each configuration). The files that are not
committed, from this run's build folder:

.. code-block:: text

   release 1.0
   pnce.gds     163,743,668 bytes  e794709e4c1fa57de55724bc5c4e1c7983a6ca061e12c25d9d26e820f11bb4c8
   pnce.spef    150,713,047 bytes  33fd0541b6845adf0a7ee4189067328d57bd5d7e9ef138674b64ab8cc629a8a9
   pnce.v        22,170,532 bytes  6fc6c1f52f7a78531508e25e6a6d59052b6614ac52381a2213c671bc4045a65c
   6_final.def  147,713,016 bytes  2863f731e70616e25223eda399f88a5d42c62eed6c2c4c91dee0a4cea1e8faa4
   synthesis     21,431,371 bytes  0ee17a8ec45a9824b154077d020be0454861f4a74dda0f6b35adfa9e56461b07

   release 1.1
   pnce.gds     163,811,062 bytes  168834eec3c8d9c1bd791e2fb10f6596d10929f59d5b3ac2c827b2c651b5ef07
   pnce.spef    150,744,314 bytes  c6a7406e728494f2abc5e8f159ad2d608fffb0721bb76a9bbd838470352a7318
   pnce.v        22,175,973 bytes  d3fb9caaf057b03c8dccb8796dbcb29a929e88ded1a1167adb7c84af91abac2a
   6_final.def  147,765,462 bytes  8fe21e4cef46735ae5d7644c58e2f329c1b01910aa00591f39849f1467d98d7a
   synthesis     21,399,309 bytes  a34983b74bc1fb2e57ab93834108027b544136c482bf27a86ef26ea32c869496

   views/1.1/pnce.lef          16116b3519923929d66e92ab9984b342ec3dfa8cbdc3f1299d698f2321931b1b
   views/1.1/pnce.sdc          bec7ed9f4d4e02c952c7c652f4eb4a8e8c8fae41cb83b239d5a7e517fd31b326
   views/1.1/pnce_SS.lib       bf09f32307670a81d51610ec8d4b4663a0ddb3af8df301b59eec964bc9d1bc78
   views/1.1/pnce_TT.lib       a8505fd699f3fca0754e03f97fff8d422d6bab14eae81644b09d2ec142fb6624
   views/1.1/pnce_FF.lib       247b43483bf230e8a6bb3b89a3641f989d3702b3628d315610364ab383389b86
   views/1.1/pnce_shift_SS.lib 12d82b486ef4ecbf8bd4f638482cf80a551c5b3876bf8095be801a1400c488ea
   views/1.1/pnce_shift_TT.lib d499b66430deee04dda3c2a17ca4b9a1a430feb9dcaf4ccd151b708630937b4e
   views/1.1/pnce_shift_FF.lib 7197467b417a80de9c781d78b166733961f98a63509ee1113c4a1b8974b1bc12

The release 1.0 DEF, SPEF, netlist and synthesized netlist are
byte-identical to those of ``release_1_0.rst``, written on another machine,
so release 1.0 rebuilds exactly from this checkout. Its GDS stream carries
the time it was written, so its bytes differ from that record's. The
release 1.1 views compared equal to those committed from an earlier build
of the same stage, so the ECO's views repeat as well.

CI
--

After the release run, ``.ci/run`` ran in another clean clone of
``8f04980`` with an empty home folder, alone on the same machine, and exited
0 after 1,693 s (28 minutes, within the 30 that CI allows, with two to
spare). Excerpts:

.. code-block:: text

   prove_mutants: read_arrived_reset ... proved in 326 s
   prove_mutants: all 3 proved
   SIGNOFF PARTIAL pnce (not signed off): 5 passed      (lock, design, bench, coverage, mutants)
   flow-ci: routed without a router violation
   check_slack: slow setup WNS 5.2 ps, met
   check_slack: fast hold WNS 6.7 ps, met
   PASS chain_tb reset_point=all (6.1 s)                (13 of 13 chain runs of release 1.1)
   ECO result: 65 cells added, 25 removed, 184 nets rerouted, 0 router violations
   eco-flow-ci: routed without a router violation
   SIGNOFF PARTIAL pnce-eco (not signed off): 5 passed  (the ECO's early check: lock,
                                                         placement, exceptions, constrained, sdc)

``make equiv`` proved the routed netlist equivalent to the RTL (exit 0).
The PARTIAL verdicts are those of ``--only`` and ``--early`` runs, which
sign nothing off; the whole sign-off is the release run above.

What was not run or stays open
------------------------------

Nothing is open in ``signoff/pending`` for either configuration. The run
does not cover the chain's reset cases that the design review lists as not
run (R2 and R7 with a stale ``ref``, R4 and R9 on the APB side, R6 with
mixed releases). The mutation check still counts four survivors, 26 of 30,
exactly at the bar; three are proved equivalent at the ports by ``make
mutant-proofs``, and the ``limit_reg`` bit 2 mutant is not. The goals of
the ECO stand at their maximum, so the ECO has no margin on cells or nets.
The open and weak items of the design are listed in
``doc/release_notes.rst``.
