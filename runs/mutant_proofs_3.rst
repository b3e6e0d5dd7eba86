Release 2.0 survivors: the window proof and the beat count check
================================================================

Release 2.0 changed the input unit, the output buffer, the control block, the
reference generator and the top (commits a6c6157, 6b43353 and 012696d).
Sign-off's mutation check on ``signoff/pnce_1600.toml`` then reports four
survivors:

.. code-block:: text

   survivor 3 (all): rtl/pnce_solver.v:683: 'state == STATE_COMMIT' stuck at 1 as the condition of
     'if (state == STATE_COMMIT) begin', in the logic of u_solver.phase_base
   survivor 13 (all): rtl/pnce_axis_out.v:74: bit 1 of the value after 'if (accept) begin' inverted in
     'if (rst) begin', in the logic of u_axis_out.wake_count (Yosys's $mux, pin A, bit 1 of 2)
   survivor 28 (all): rtl/pnce_slice.v:266: bit 0 of a constant inverted in 'if (rst) begin', in the logic
     of g_slice[0].u_slice.read_arrived
   survivor 94 (control): rtl/pnce_axis_out.v:375: u_axis_out.beats_left[0] stuck at 1 in
     'beats_left + (SYMBOL_BEATS - 16'd1)', in the logic of u_axis_out.beats_more_less

The first three are the proved survivors of ``mutant_proofs_2.rst``. The
``limit_reg`` survivor of the control block is gone, and survivor 94 is new.
The proofs and the lane runs below ran on the working tree over commit
012696d, with the RTL of that commit.

Mutant proofs
-------------

The patches in ``tests/mutants/`` still apply, two of them a line or two
further down, and each still makes the change that sign-off reports. Survivor
13 inverts bit 1 of the next ``wake_count`` in every cycle outside reset,
which is what the patch ``wake_count_bit1`` does. Their title lines still
give the old line numbers (681 and 73).

``make mutant-proofs`` failed in the window part of the ``read_arrived``
proof:

.. code-block:: text

   prove_mutants: read_arrived_reset ... result: PASS by smtbmc yices
   prove_mutants: read_arrived_reset ... window: FAIL after 29 s
   prove_mutants: read_arrived_reset ... FAIL, the assertion at read_arrived_reset_window.sv:84.17-84.96 fails in step 126, ...
   prove_mutants: 1 of 3 not proved

The window part cut out ``pnce_clock_gate`` with the other units, which left
every gated clock free. Since 012696d the input unit's beat registers
(``beat_valid_reg``, ``beat_start_reg``, ``beat_end_reg``) run on the input
gate's clock. In the trace they keep their power-up value (``beat_valid``
and ``beat_end`` are 1111) through about 60 cycles of reset with the input
gate's enable high, which only a clock that never ticks allows, and they reach
slice 0 in its first cycle out of reset. The gate cell would have passed the
clock and cleared them.

``scripts/prove_mutants.sh`` now keeps the root clock gates in the window
part and reads the gate cell there as a latch, open while ``CLK`` is low, and
an AND gate. The SRAM macro stays a black box. The slice part and the other
two proofs are unchanged.

.. code-block:: text

   make mutant-proofs BUILD=/var/cache/pnce/h_mut/pnce
   prove_mutants: phase_base_reload ... equivalence: PASS by smtbmc yices
   prove_mutants: phase_base_reload ... lemmas: PASS by abc pdr
   prove_mutants: phase_base_reload ... proved in 52 s
   prove_mutants: wake_count_bit1 ... result: PASS by abc pdr
   prove_mutants: wake_count_bit1 ... proved in 1 s
   prove_mutants: read_arrived_reset ... result: PASS by smtbmc yices
   prove_mutants: read_arrived_reset ... window: PASS after 543 s
   prove_mutants: read_arrived_reset ... proved in 570 s
   prove_mutants: all 3 proved

The window part still fails on a bad design. On a copy of the RTL whose
configuration crossing resets ``cfg_enable`` to 1, it found a trace in 280 s
in which ``beat_start`` reaches the slices in the seventh open cycle after a
compute reset:

.. code-block:: text

   prove_mutants: read_arrived_reset ... window: FAIL after 280 s
   prove_mutants: read_arrived_reset ... FAIL, the assertion at read_arrived_reset_window.sv:84.17-84.96 fails in step 142, ...

The window part took 347 s in a first run of this proof alone and 543 s in
the run above, within its limit of 1,200 s. ``make mutant-proofs`` now takes
about 10 minutes, against about 7 in ``mutant_proofs_2.rst``.

Beat count mutant
-----------------

``beats_left`` counts the weight beats that the output buffer still owes. It
rises by a symbol's beats (ceil(8/``LANES``) x 1,584) when the buffer takes a
phasor set and falls by one a cycle after each beat leaves. When both happen
in one cycle it takes ``beats_more_less``. The mutant sets bit 0 of
``beats_left`` in that sum, so a take that meets an even count while a beat
leaves makes the count one too high. Nothing brings it back before a compute
reset.

The mutant shows at the output buffer's own ports, so it cannot be proved
equivalent there. At the block's ports ``out_beats_left`` reaches only the
control block's throttle, which compares it with 1,584 (the DMRS write
limit) and with 128 (the last-beat throttle). An excess of d beats holds a
last beat while 128 - d to 128 beats are owed and moves the DMRS stalls,
which changes ``s_axis_tready`` timing and ``STALLS`` only, and the
specification leaves those free. Every further take that meets an even count
of its own adds one, though. After 129 of them the count never falls below
129, so the last beat of every later symbol waits for good and the input
hangs. That needs 129 such takes without a compute reset, which the locked
testbench does not reach. This was worked out from the RTL and was not
simulated at the top level.

The lane unit testbench (``tests/unit/pnce_lane_unit_tb.sv``, which holds
the output buffer and the lanes) now follows the owed beats itself and
compares ``out_beats_left`` with them in every cycle. It counts a symbol's
beats from the edge before the phasor handshake and a beat until the second
edge after its transfer. It also reports how many phasor sets were taken while
a beat left, with an odd and with an even count owed. A fourth setting,
``+refuse=0 +hold=0 +tail=1``, holds ``m_axis_tready`` low in the first cycle
that the buffer waits for the phasor set of every second symbol, so that the
takes meet both counts. That run fails when it misses either count.

.. code-block:: text

   -- +refuse=0 +hold=0 +tail=1      (LANES=2, real RTL)
   phasors taken while a beat leaves: 2 with an odd count owed, 2 with an even one
   31680 beats checked, 0 errors
   BENCH PASS

   -- +refuse=0 +hold=0 +tail=1      (LANES=2, mutant)
   %Error: pnce_lane_unit_tb.sv:277: Assertion failed in pnce_lane_unit_tb: out_beats_left is 6338,
     wants 6337 (3 symbols taken, 12671 beats counted out)

The mutant was applied to a copy of the RTL under ``/var/cache/pnce/h_mut/``
and the lane runner run there for every lane count:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lane runs (7 lane counts)
     - Real RTL
     - Mutant
   * - Before, three settings
     - not run
     - 2 of 3 fail at two lanes (end check, ``beats left 1``), other
       lane counts not run
   * - After, four settings
     - 28 of 28 pass
     - 24 of 28 fail, the tail run at every lane count

``make unit-tests`` passes with the new bench:

.. code-block:: text

   make unit-tests
   36 passed, 0 failed
   28 passed, 0 failed

The tail run met both counts at every lane count (at eight lanes 3 odd and
1 even, at two lanes 2 and 2). Before the change the bench saw the mutant only
through its end check
(``output side not idle at the end: busy 0, beats left 1``). The tail run
now catches it at every lane count, a few cycles after the take.

Sign-off's count
----------------

Sign-off's mutation check runs only the locked testbench, and a unit bench
of another top cannot count there, so the check still reports survivor 94
and its count does not change. Sign-off was not run again for this record.
The survivor list above comes from the mutation run that reported the four
survivors, whose report gives 90 % for the full draw and 95 % for the control
draw. By the input hashes in that report, its ``pnce.v`` and
``pnce_axis_in.v`` differed from those of 012696d.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Survivor
     - Before
     - After
   * - 3, ``phase_base`` load stuck at 1 (solver)
     - proved at its module
     - proved at its module
   * - 13, ``wake_count`` bit 1 inverted (output buffer)
     - proved at its module
     - proved at its module
   * - 28, ``read_arrived`` reset value (slice 0)
     - window part fails on a free gated clock
     - proved at the slice and on the design
   * - 94, ``beats_left`` bit 0 stuck at 1 in ``beats_more_less``
     - new, seen only by the lane bench's end check
     - caught by the lane bench's count check and tail run, still a
       sign-off survivor

Not run: sign-off's mutation check after these changes, and a top-level run
that reaches the hang of survivor 94. The lane runs of the mutant before the
bench change covered two lanes only.
