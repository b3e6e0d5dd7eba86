Sign-off of the final commit with ten faults
============================================

``make signoff SIGNOFF_FLAGS="-j 4 --record"`` ran in a clean checkout of
commit c74eacf beside the folder of the locked limits, with an empty build
folder. Against ``signoff_6.rst`` this commit writes the idle check's toggle
counts before the sign-off run, plants a tenth fault in them, writes the
shift view at TT and adds the mutant proofs. The RTL, constraints and layout
scripts are unchanged. The whole target took 72 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 1039 s
   PASS  slack        42 of 42 items passed, 1237 s
   PASS  ir           2 of 2 items passed, 1489 s
   PASS  drc          3 of 3 items passed, 2743 s
   PASS  mutants      2 of 2 items passed, 2808 s
   PASS  faults       10 of 10 items passed, 533 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pnce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The final DEF and the synthesized netlist have the checksums of
``signoff_6.rst``, so the layout is the same. The GDS differs in its bytes
only, since the stream carries the time it was written. ``runs/signoff.csv``
came out unchanged, and the own checks passed 9 of 9 with the same figures,
the views now in nine cases:

.. code-block:: text

   SLVT share 12.5% (at most 28%): pass
   utilization at RTL freeze 61.87% (62% within 1 point)
   idle 5.534 mW against load 44.802 mW: 12.35% (at most 15%)
   die 314.820 x 198.720 um, 156 cascade pin pairs
   check-views: 9 passed, 0 failed
   abutment-sta: 2 passed, 0 failed
   9 passed, 0 failed

CI (``.ci/run``, with an empty home folder) passed on the same commit in a
clean clone, in 17 minutes, with both mutant proofs:

.. code-block:: text

   prove_mutants: phase_base_reload ... proved in 45 s
   prove_mutants: wake_count_bit1 ... proved in 1 s
   prove_mutants: all 2 proved

The same four mutants survived sign-off's mutation check. Its own proof
stops after about a minute, so it still counts the two that the project's
proofs settle.
