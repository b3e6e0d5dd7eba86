Sign-off with the cascade buffers at the pins
=============================================

``make signoff SIGNOFF_FLAGS="-j 4 --record"`` ran in a clean checkout of
commit a1dabc8, with an empty build folder. The RTL is the frozen one
(commit 02333bf), and the only change to the layout since ``signoff_3.rst``
is the cascade port buffers beside their pins (``handoff_1.rst``). The flow
took about 7 minutes on four threads, the sign-off run 47 minutes, and the
views and own checks another 20. The run passed, and its figures are the
ones in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pnce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ====================  =====================  ===============================
Figure                          This run              ``signoff_3.rst``      Note
==============================  ====================  =====================  ===============================
Setup slack, SS, func           +6.5 ps               +14.6 ps               shift mode +266.7 ps
Hold slack, FF                  +12.2 ps              +12.0 ps               SS +31.0 ps, TT +19.3 ps
Clock latency and skew          294.9 ps, 24.1 ps     310.7 ps, 19.2 ps      sign-off's figures
Power, workload load window     87.8 mW               87.6 mW                44.1 mW in the SRAMs
Clock tree power                12.1 mW               11.9 mW
Static drop, worst rail         0.58% (4.1 mV)        0.76% (5.3 mV)         at the chip's M8 crossings
Cells                           114,571 final         114,111 final          95,670 synthesized
Utilization, final              64.7%                 64.6%                  61.9% at RTL freeze
Lines and branches              99.7%, 99.4%          99.7%, 99.4%
Mutants caught                  86.7%, control 100%   86.7%, control 100%
==============================  ====================  =====================  ===============================

Four mutants survived this draw: the three of ``signoff_3.rst`` and the
reset value of ``read_arrived`` in a slice. All four are listed weaknesses
of the design review.

Setup lost 8 ps against the run without the buffers at the pins. The worst
path is still inside the block, and the cascade add that crosses it has
+55.7 ps at SS (``own_checks_3.rst``). The router had no violation after the
detailed route or the ECO, and DRC and LVS found none on the merged GDS.

Not run here: the shift mode's views and any check of the views at loads
other than the port budget's. ``runs/signoff.csv`` was written by this run;
the next whole run compares its figures against it.
