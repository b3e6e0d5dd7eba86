Sign-off of the fixes
=====================

After the first full sign-off (``signoff_1.rst``), the scan port buffers were
renamed, the crossings listed and the constant and unread ports allowed
(commit 36a4728). The layout was rebuilt from a clean build folder with
``make flow-ci gds eco BUILD=build/pnce2`` and the checks that had failed
were run again on it with ``signoff run signoff/pnce.toml -D
build=build/pnce2 --only ...``. This is not a whole run, so its verdict is
only PARTIAL.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    11 of 11 items passed
           note: listed with a reason, and not verified: other/presetn, other/rst_n

============================  ===============  ========================================
Figure                        Value            Note
============================  ===============  ========================================
Setup slack, SS               +2.9 ps          same as the first run
Hold slack                    +12.5 ps         with the renamed buffers
Power, workload load window   88.9 mW          44.1 mW of it in the sixteen SRAMs
Clock tree power              12.2 mW
Static drop, worst rail       0.74% (5.2 mV)   290 and 261 feed points at M8 crossings
============================  ===============  ========================================

The drop is fed at the points where the chip's M8 straps, assumed every
20 um for each rail, cross the block's M7 straps (``signoff/pnce.sources.toml``,
written by ``scripts/power_sources.py``). The SRAMs count with the assumed
2.5 mW each, so power and drop are estimates. The first crossings attempt
let one entry take every raw ``presetn`` path, which failed the synchroniser
rule on ``u_apb.cfg_inflight``; the entries were reordered and the APB
registers' reset through their synchroniser listed on its own.

Not run here: the other checks of a whole run. The next whole ``make
signoff`` run is what can turn these into a sign-off.
