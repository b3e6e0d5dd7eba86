Sign-off of the frozen RTL
==========================

``make signoff SIGNOFF_FLAGS="-j 4 --record"`` ran in a clean checkout of
commit d43319e, with an empty build folder. It built the frozen RTL
(commit 02333bf) through synthesis, the floorplan, placement, the clock tree,
routing, GDS and the ECO, ran the whole sign-off on the ECO's database and
then the own checks. The flow took about 6 minutes on four threads and the
sign-off run 48 minutes. It is the first whole run that passed:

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

==============================  ====================  ===============================================
Figure                          Value                 Note
==============================  ====================  ===============================================
Setup slack, SS, func           +14.6 ps              shift mode +227.1 ps
Hold slack, FF                  +12.0 ps              SS +30.2 ps, TT +18.4 ps
Clock latency and skew          310.7 ps, 19.2 ps     sign-off's figures over the registers
Power, workload load window     87.6 mW               44.1 mW in the SRAMs at the assumed 2.5 mW each
Static drop, worst rail         0.76% (5.3 mV)        at the chip's M8 crossings
Cells                           95,670 synthesized    114,111 in the final netlist
Utilization, final              64.6%                 61.9% at RTL freeze
Lines and branches              99.7%, 99.4%
Mutants caught                  86.7%, control 100%
==============================  ====================  ===============================================

Three mutants survived: the solver's ``phase_base`` reload, bit 2 of the
throttle's beat limit and bit 1 of the output side's wake count. They are
the listed weaknesses of the design review; the other two drawn in earlier
runs are caught since the negative-mean case was added.

This run's layout still had the cascade port buffers where placement had
left them, up to 200 um inside the block. The hand-off views written from it
failed the abutment check (``handoff_1.rst``), so the next layout places
them beside their pins, and ``signoff_4.rst`` records the sign-off of that
layout. The figures of ``runs/signoff.csv`` were written by this run and
renewed by the next one.
