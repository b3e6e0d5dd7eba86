Proofs of the surviving mutants
===============================

Four mutants survive sign-off's mutation check, which gives each proof about
a minute on the whole design. ``scripts/prove_mutants.sh`` proves a mutant at
its own module instead, against the patch in ``tests/mutants/``, with both
copies started from one arbitrary state and the reset held in the first
cycle. ``make mutant-proofs`` runs the two that hold, at commit c74eacf:

.. code-block:: text

   prove_mutants: phase_base_reload ... 1368 flop bits merged, 2073 merged on speculation, 16 paired for the proof, 0 unpaired
   prove_mutants: phase_base_reload ... equivalence: PASS by smtbmc yices
   prove_mutants: phase_base_reload ... lemmas: PASS by abc pdr
   prove_mutants: phase_base_reload ... proved in 37 s
   prove_mutants: wake_count_bit1 ... result: PASS by abc pdr
   prove_mutants: wake_count_bit1 ... proved in 2 s
   prove_mutants: all 2 proved

The same script, given the other two, fails on both with a counterexample and
exits with 1:

.. code-block:: text

   prove_mutants: dmrs_limit_bit2 ... FAIL, not equivalent, found in 1 s
   prove_mutants: dmrs_limit_bit2 ... rst in steps 0 to 1: 11
   prove_mutants: dmrs_limit_bit2 ... step 1: in_beat_limit is 0x10, 0x14 with the mutant
   prove_mutants: read_arrived_reset ... FAIL, not equivalent, found in 6 s
   prove_mutants: read_arrived_reset ... rst in steps 0 to 6: 1111001
   prove_mutants: read_arrived_reset ... step 6: done is 0x1, 0x0 with the mutant
   prove_mutants: 2 of 2 not proved

The ``limit_reg`` mutant raises the input's beat limit by four beats, which
changes only the stall timing at the ports. The ``read_arrived`` mutant lets
a ``beat_end`` right after the reset start a correlation run on stale data,
which the slice's ``done`` shows. Why the ports cannot show it is argued by
hand in the design review (Known weaknesses) and is not proved.

Not run: a proof at the top level of the design.
