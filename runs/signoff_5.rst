Sign-off repeated on a new machine, with more view checks
=========================================================

``make signoff SIGNOFF_FLAGS="-j 4 --record"`` ran in a clean checkout of
commit 49bcfd4, with an empty build folder, on a newly set-up machine. The
RTL and the layout's scripts are those of ``signoff_4.rst``. Since then the
view check also compares the functional views at a heavy point (60 ps input
transitions, 30 fF on every output), and the chain test has a third run.
The whole target took 73 minutes.

The final DEF and netlist are byte for byte equal to those of a separate
build of the same commit in the working tree, and the recorded figures in
``runs/signoff.csv`` came out unchanged, so the build repeats exactly at four
threads.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1324 s
   PASS  ir           2 of 2 items passed, 1762 s
   PASS  drc          3 of 3 items passed, 3366 s
   PASS  mutants      2 of 2 items passed, 3397 s
   SIGNOFF PASS pnce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checkout stood outside the folder that holds the locked limits, so the
lock check had nothing to compare. ``signoff run signoff/pnce.toml --only
lock`` in the working tree at the same commit passed (2 of 2 items).

=================================  ===========================  ================
Figure                             This run                     ``signoff_4.rst``
=================================  ===========================  ================
Setup slack, SS, func              +6.5 ps                      +6.5 ps
Hold slack, FF                     +12.2 ps                     +12.2 ps
Power, workload load window        87.8 mW                      87.8 mW
Static drop, worst rail            0.58%                        0.58%
Lines and branches                 99.7%, 99.4%                 99.7%, 99.4%
Mutants caught                     86.7%, control 100%          86.7%, control 100%
Own checks                         9 of 9 passed                9 of 9 passed
Views, worst difference (budget)   1.0 ps                       1.0 ps
Views, worst difference (heavy)    4.3 ps (SS, s_axis_tdata)    not run
=================================  ===========================  ================

The same four mutants survived, in the solver, the control block, the
output stage and a slice.

Shift views
-----------

Commit 6de532b adds timing views of the shift mode at SS and FF. In the same
checkout, moved to that commit, ``make handoff check-views`` wrote them and
compared all eight cases with the routed block:

.. code-block:: text

   check_views: SS, func mode, heavy point, 0 port figures differ by more than 10.0 ps
   check_views: SS, shift mode, budget point, 0 port figures differ by more than 10.0 ps
   check_views: FF, shift mode, budget point, 0 port figures differ by more than 10.0 ps
   check-views: 8 passed, 0 failed

The worst difference of the shift views is 1.0 ps at SS and 0.6 ps at FF.
A copy of the SS functional view with the arcs of ``casc_e_sum_num[0]``
moved by 20 ps failed at both points, and a copy of the shift view at SS
with ``scan_out[3]`` moved by 20 ps failed as well
(``tests/faults/shift_arc.py``).

Not run here: the abutted pair in the shift mode, which the chip's scan
stitching decides, and the views at TT in the shift mode.
