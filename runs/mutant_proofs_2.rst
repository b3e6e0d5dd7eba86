Last-beat check and the read_arrived proof
==========================================

Two of the four mutants that survived ``mutant_proofs_1.rst`` were taken up
again: bit 2 of the control block's ``limit_reg`` stuck at 1, and the reset
value of ``read_arrived`` in slice 0 inverted. Everything below ran on the
working tree over commit e3675e2, with the RTL unchanged.

Last-beat check
---------------

The testbench now counts, on every run, the weight beats that the accepted
good symbols still owe (ceil(8/LANES) x 1,584 per symbol, minus the beats
seen on ``m_axis``). A last beat taken with more than 128 owed is a
``$error``. The ``+test=backpressure +seed=3`` run also offers a last beat with
exactly 128 owed and then one with 129, with ``m_axis_tready`` held low. The
directed case went into that run because sign-off allows twelve runs at most
and the bench has twelve. Symbols 3 to 5 of the workload carry it:

.. code-block:: text

   last beat of symbol 4 taken at cycle +1 from 128 weight beats owed
   last beat of symbol 5 offered with 129 weight beats owed: held for 300 cycles
   last beat of symbol 5 taken at cycle +4 from 128 weight beats owed
   13 good last beats taken, at most 128 weight beats owed at one

The other runs take their last beats with at most 124 owed. All twelve runs
and the six chain runs pass. The twelve runs take 8.9 s together, against the
40 s of the design's description.

Each check was run once on a copy of the RTL with a fault:

.. code-block:: text

   TAIL_BEATS 129:        fail +test=backpressure, 11 runs pass
     %Error: pnce_agent.sv:903: Assertion failed in pnce_tb.agent.owed_count: last beat of symbol 5
     taken with 129 weight beats of earlier symbols owed, more than 128
   limit_reg bit 5 at 1:  fail 11 of 12 runs
     %Error: pnce_agent.sv:903: Assertion failed in pnce_tb.agent.owed_count: last beat of symbol 1
     taken with 3167 weight beats of earlier symbols owed, more than 128
   limit_reg bit 2 at 1:  pass 12 of 12 runs (the surviving mutant)

The check does not catch the ``limit_reg`` mutant, because the mutant never
moves the last-beat limit. That limit is 3,167, whose bit 2 is already set.
The mutant only raises the DMRS write limit, from 16 to 20 beats and from
16w to 16w + 4 beats. A slice writes word a only after the odd subcarrier of
group 2a + 2 has arrived (beat 16a + 20 or later), so both limits let the
same words be written. The weights are the same, and only the stall cycles
move (51,880 against 51,896 in the workload, 7,221 against 7,223 cycles per
symbol). The specification leaves the stall timing free, so the mutant stays
a survivor.

read_arrived proof
------------------

The mutant starts a stray correlation run on stale data in the first open
cycle of the input clock gate after a compute reset. The run ends within 18
open cycles. The proof has two parts, and ``scripts/prove_mutants.sh`` runs
both:

1. At the slice, both copies are equivalent while no ``beat_valid``,
   ``beat_start``, ``beat_end`` or ``corr_take`` comes in the first 20 open
   cycles after each reset. The correlation sums, which have no reset, are
   compared once a ``beat_start`` has cleared them. The harness
   (``tests/mutants/read_arrived_reset_harness.sv``) also assumes resets of at
   least four cycles, an open gate after each reset cycle and, because the
   reset registers power up unknown, two free cycles before the power-up
   reset.
2. On the unmutated design, with ``clk`` at 678 ps and ``pclk`` edges 28 to 31
   half-periods of ``clk`` apart, both resets asserted at power-up and every
   reset at least 40 ns, in functional mode, everything that the first part
   assumes holds, and ``sym_valid`` comes only after that clearing
   ``beat_start``. The slices, solver, reference generator, cascade, lanes,
   output buffer and SRAMs are cut out, their outputs free.

.. code-block:: text

   prove_mutants: read_arrived_reset ... 4 cells of the mutant share their result
   prove_mutants: read_arrived_reset ... 77 nets probed
   prove_mutants: read_arrived_reset ... 550 flop bits merged, 279 merged on speculation, 412 paired for the proof, 0 unpaired
   prove_mutants: read_arrived_reset ... harness tests/mutants/read_arrived_reset_harness.sv, quiet for 20 open cycles after a reset
   prove_mutants: read_arrived_reset ... result: PASS by smtbmc yices
   prove_mutants: read_arrived_reset ... window tests/mutants/read_arrived_reset_window.sv on the whole design, limit 1200 s
   prove_mutants: read_arrived_reset ... window: PASS after 321 s
   prove_mutants: read_arrived_reset ... proved in 357 s
   prove_mutants: all 3 proved

The slice part is a k-induction of depth 4. The harness states the stray
run cycle by cycle and which pipeline registers agree once it is over, and
the mutant's multipliers take the original's product while their inputs
agree. Without these, both engines ran out of time. The window part is PDR
and took 229 to 352 s. ``make mutant-proofs`` now proves three mutants in
7 minutes 14 and 7 minutes 24 seconds in two runs, where it took under a minute
before.

Both parts fail on a bad input. With a quiet time of 12 open cycles the slice
part fails in 10 s, because the stray run is still going. On a copy of the RTL
whose configuration crossing resets ``cfg_enable`` to 1, the window part fails
with a trace, in 20 s and in a second run 275 s:

.. code-block:: text

   prove_mutants: read_arrived_reset ... window: FAIL after 275 s
   prove_mutants: read_arrived_reset ... FAIL, the assertion at read_arrived_reset_window.sv:84.17-84.96 fails in step 274, ...

The window is 21 open cycles long. Drafts of the window part with 26 and 40
open cycles, which differed from the final one only in the power-up cycles,
found traces after 23 and 21 minutes in which the first ``beat_start`` comes
in the 22nd open cycle after a compute reset. Through the script, 24 open
cycles and a copy of the RTL whose ``rst_n`` leaves ``cfg_enable`` as it was
both ran out of time (1,200 and 1,500 s), which fails the script as well.

What the proof leaves to inspection: the solver reads the sums only at its
hand-over and after it (``accept``, ``measured`` and the local state), and it
is reset together with the slices. Test mode, the shift clocks and other clock
ratios are not covered.

Sign-off's mutation check
-------------------------

.. code-block:: text

   signoff run signoff/pnce.toml --only design,bench,mutants --out /var/cache/pnce/h2/mutants -v -j 3
   PASS  design       14 of 14 items passed, 25 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  mutants      2 of 2 items passed, 522 s
           pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The draw and the survivors are those of ``mutant_proofs_1.rst``. Sign-off's
own proof stops after about a minute, so it still counts the three mutants
that the project's proofs settle.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Survivor
     - Before
     - After
   * - ``phase_base`` load stuck at 1 (solver)
     - proved at its module
     - proved at its module
   * - ``wake_count`` bit 1 inverted (output buffer)
     - proved at its module
     - proved at its module
   * - ``read_arrived`` reset value (slice 0)
     - counterexample at the slice, port argument by hand
     - proved at the slice and on the design
   * - ``limit_reg`` bit 2 stuck at 1 (control)
     - open
     - open, changes stall timing only
   * - Caught by sign-off
     - 26 of 30, control 20 of 20
     - 26 of 30, control 20 of 20
