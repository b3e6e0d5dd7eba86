First full sign-off
===================

This was the first whole ``signoff run signoff/pnce.toml`` on a routed GDS of
``pnce`` at two lanes (commit 32977f5, layout rebuilt by ``make flow-ci gds
eco`` on eight threads, sign-off on four cores). It took 46 minutes and
ended with 22 checks passed, ``SIGNOFF FAIL``, and the failures below. The
block is not signed off.

Verdicts
--------

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  crossings    1 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  parasitics   0 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
   ERROR record       0 of 1 items passed

Figures
-------

=============================  =================  ======================
Figure                         Value              Limit
=============================  =================  ======================
Setup slack, SS, func          +2.9 ps            >= 0
Hold slack, FF                 +4.7 ps            >= 0
Clock latency, SS              303.6 ps           380 ps (project)
Clock skew                     26.5 ps            60 ps (project)
Port skew                      9.9 ps             5% of the period
Router violations              0                  0
Utilization                    65.0%              62% (project)
Synthesized cells              96,764             160,000 ceiling
Placed cells                   117,855
Core                           60,435 um2
Symbol cycles, workload        7,223              13,150
Latency cycles, workload       223                400
=============================  =================  ======================

Failures and causes
-------------------

``parasitics``, ``power`` and ``ir``. The extracted parasitics did not match
the netlist on the 36 scan port nets (``the parasitics do not fit the layout
(net scan_out\[8\]_buffer not found)``), so power and static drop never ran.
The scan stitch step had named its port buffers and their inner nets after
the port, with the bit index inside the name. They are now named without
brackets (``scan_out_8_buffer``), in commit 36a4728.

``structure``. The 216 constant outputs are the data and keep bits of lanes 2
to 7 of the weight stream, tied low at two lanes, and the 18 unread inputs
are the byte-offset address bits and the unused high bits of narrow
registers. Both are as the interface specifies, and are now allowed with
that reason.

``crossings``. No crossing was listed yet. The configuration now lists the
handshake toggles, the reset state that each side takes from the other, the
held configuration and status words, and the root register of the reset
distribution, each with its reason.

``mutants``. 25 of the 30 drawn mutants were caught, one short of the bar
of 26. The lane saturation and cascade carry survivors of the earlier draw
are caught now, and so is the test-mode bypass of the APB reset. The
bypass of the compute reset, the solver's ``phase_base`` load, a bit of the
throttle limit and two reset values that no port shows within a short run
still survive, and are listed in ``signoff/pending``.

``record``. ``runs/signoff.csv`` is written only by a run with ``--record``,
which waits for a run without failures.

Not run or not judged
---------------------

The deck ran on 128 of the die's 640 windows, and 83,495 markers in 15 rules
that stock ASAP7 blocks also break were not judged. LVS traced metal and
vias to the cells' pins, since ASAP7 has no LVS deck. Every path through an
SRAM rests on its typical-only view and is an estimate. The idle-power
ratio of the specification is not measured by sign-off and has no own check
yet.
