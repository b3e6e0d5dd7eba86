Sign-off with the locked limits compared and the faults planted
===============================================================

``make signoff SIGNOFF_FLAGS="-j 4 --record"`` ran in a clean checkout of
commit 9b95833, with an empty build folder, on a newly set-up machine. This
time the checkout stood beside the folder of the locked limits, so the lock
check compared them, and the faults stage planted the nine faults of
``signoff/pnce.faults.toml`` in copies of the build. The RTL, constraints and
layout scripts are those of ``signoff_5.rst``. The whole target took 72
minutes, of which the flow to GDS, the ECO and the views took 6.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 937 s
   PASS  slack        42 of 42 items passed, 975 s
   PASS  mutants      2 of 2 items passed, 3179 s
   PASS  drc          3 of 3 items passed, 3214 s
   PASS  faults       9 of 9 items passed, 38 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pnce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``runs/signoff.csv``, written again by ``--record``, came out byte for byte
unchanged, and the own checks passed 9 of 9 with the figures of
``own_checks_3.rst``. The run read these layout files:

.. code-block:: text

   6_final.def  sha256 99c7c4222d1f138701555dd66132bd62b108f1a42751a59e81029567b2128fdc
   6_final.gds  sha256 b3ed3873578df4b735b50edc8d58996aea82e617501183985e203981889cf6cf
   pnce.v       sha256 0ee17a8ec45a9824b154077d020be0454861f4a74dda0f6b35adfa9e56461b07

=================================  ===========================  ================
Figure                             This run                     ``signoff_5.rst``
=================================  ===========================  ================
Setup slack, SS, func              +6.5 ps                      +6.5 ps
Hold slack, FF                     +12.2 ps                     +12.2 ps
Power, workload load window        87.8 mW                      87.8 mW
Static drop, worst rail            0.58%                        0.58%
Lines and branches                 99.7%, 99.4%                 99.7%, 99.4%
Mutants caught                     86.7%, control 100%          86.7%, control 100%
Locked limits                      compared, 2 of 2             not compared
Faults planted                     9 of 9 caught                not run
Own checks                         9 of 9 passed                9 of 9 passed
=================================  ===========================  ================

The same four mutants survived: the solver's ``phase_base`` update with its
commit condition stuck at 1, bit 2 of the control block's ``limit_reg``
stuck at 1, bit 1 of the output stage's ``wake_count`` reset value, and the
reset value of ``read_arrived`` in slice 0.

CI (``.ci/run``, with an empty home folder) passed on the same commit in a
clean clone, in 15 minutes.

Idle-power fault
----------------

Commit 2cc5505 splits the idle-power check so that the toggle counts are
written before the sign-off run, and adds a tenth fault that copies the
loaded window's counts over the idle window's. In the same checkout, with the
Makefile and fault list of that commit, ``signoff run signoff/pnce.toml
--only faults`` caught all ten in 718 s. The planted fault made the check
read:

.. code-block:: text

   idle 44.802 mW against load 44.802 mW: 100.00% (at most 15%)
   idle power: FAIL

Shift view at TT
----------------

Commit 28fff5b adds the shift mode's view at TT. In the same checkout,
``make handoff check-views`` wrote it and passed all nine cases. The worst
difference of the TT shift view is 0.8 ps (``apb_prdata[30]``, setup).

Not run here: a whole sign-off with the tenth fault and the TT shift view,
which needs another 72-minute run.
