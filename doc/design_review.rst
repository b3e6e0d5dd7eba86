pnce design review
==================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it, and only faults that could be shown with a
failing case were reported. The plan was then changed as stated below, and each
fix is covered by the bench run or flow run named with it. The runs are
described in the *Pangolin-PNCE specification* (Verification).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The platform's model of ``fakeram_256x128`` ORs each write into the
       old word. From power-up its array is unknown, so every bit written as 0
       stays unknown and the first symbol's weights are unknown. With the
       array at zero, a second DMRS symbol stores old OR new
       (0x0123 | 0x0F00 = 0x0F23).
     - high
     - The project's own simulation model overwrites and returns unknown data
       after a cycle with ``ce_in`` low. Every simulation uses it, and the
       sign-off configuration names it. Weights are zero while ``est_valid``
       is 0.
     - ``+test=two_slots`` from an unknown start state in the four-state
       simulator. It checks the zero weights before the first DMRS symbol,
       then two slots bit-exactly against the model.
   * - DR2
     - Carrier A has DMRS in symbols 2 and 11, carriers B to D only in
       symbol 2, and the phase drifts 0.005 turn per symbol. In symbol 12, A
       measures about 0.005 and the others about 0.050, so the chain's average
       is biased and every carrier rotates 2 to 6 degrees wrong. theta was
       also only the change since the previous symbol, and an instance reset
       alone restarted its reference at 0 (81 degrees wrong in one example).
     - high
     - One origin for the chain. Each instance measures against ``ref`` and
       ``theta_prev``, theta = theta_prev + N/D, the lanes rotate by
       theta + delta_s - ref, and the total carries ``theta_prev``. An
       instance without a valid estimate, ``ref`` or ``theta_prev``
       contributes N = D = 0.
     - Chain test with a different DMRS position per carrier, a known phase
       ramp checked against the ramp and the model, and one instance reset
       in mid-slot. ``+test=chain_ends``.
   * - DR3
     - The input slice sat behind the input clock gate with
       ``s_axis_tready`` at 1 when the gate closed. The first beat after the
       idle window completes at the pin while the slice gets no edge, so the
       symbol arrives one beat short and the ports of every later beat shift.
       Waking the gate straight from ``s_axis_tvalid`` misses the ICG's enable
       setup by 7 to 87 ps. The SRAMs serve both the input side and the lanes,
       so neither root gate can clock them.
     - high
     - The input slice, ``s_axis_tready`` and the wake-up logic are
       ungated, ``s_axis_tready`` is low while the gate is closed, and the
       gate opens through a register. Each SRAM has its own gate, fed from
       the ungated branch.
     - ``+test=idle_gaps`` on the RTL and the netlists, with the first beat
       in the first possible cycle and ``s_axis_tvalid`` rising in the cycle
       the gate closes
   * - DR4
     - If eight lanes synthesize to 93,000 cells, nearest 80,000 picks three
       lanes. A symbol then needs 4,752 lane cycles but arrives every 3,168,
       so the first weight of each later symbol leaves 1,818 cycles after its
       last beat, then 1,584 more per symbol. At two lanes, a DMRS write
       checked against one read address overwrites words that passes 1 to 3
       still read.
     - high
     - A symbol's last beat is not accepted while more than 128 output beats
       of earlier symbols remain or the solver holds an earlier symbol. Each
       SRAM's DMRS writes wait behind the pass that reads that SRAM last.
     - ``+test=workload`` and ``+test=backpressure`` at 2, 3, 4 and 8 lanes,
       with ``latency_cycles`` printed for every symbol
   * - DR5
     - No ASAP7 scan flop has an asynchronous reset. If ``rst_n`` falls
       100 ps after an edge while a beat is offered, the registered
       ``s_axis_tready`` stays 1, the source counts the beat, and the next
       edge resets the slice and drops it. ``apb_pready`` behaves the same
       under ``presetn``. In an idle window the closed root gates give their
       branches no edge to reset on.
     - medium
     - The synchronizer output drops ``s_axis_tready`` and ``apb_pready`` at
       once and opens the root gates. The minimum reset length of 40 ns
       covers the gate enables and the reset distribution.
     - ``+test=reset_compute``, ``+test=reset_apb`` and
       ``+test=reset_both``, each reset at every phase of a beat and of an
       APB access and in an idle window, counting the transfers
   * - DR6
     - With the scan flop's SS clock-to-output (100 ps) and setup (40 ps), an
       eight-stage 40-bit prefix adder (190 ps in SLVT, 300 ps in RVT), the
       position select and OCV on the two branches, the cascade add takes
       about 530 ps in low-Vt cells and 700 ps in RVT, against 678. The plan
       had said 420 ps and routed the west-to-east run on M7, which runs north
       to south.
     - medium
     - The budget is about 530 ps with a low-Vt adder and the wire on M4 and
       M6. Both edge registers hang on one matched ungated branch within
       20 ps.
     - SS timing with 5% OCV after the clock tree, from the ``casc_w_sum``
       register to the ``casc_e_sum`` register, with the slack and both clock
       arrivals recorded in ``runs/``

The plan was reviewed again after these changes, and four more cases were
found:

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - An instance reset after its last beat never sends its sum and never
       forwards the total, so its neighbors wait forever and the chain hangs.
     - high
     - Bounded waits. ``WEST_WAIT`` (160 cycles) and ``TOTAL_WAIT``
       (320 cycles) from the local sum, then the instance's own sum alone or
       the missing-total rule, each counted in ``ERRORS``.
     - Chain test with one instance reset in mid-slot, ``+test=tag_errors``
   * - A DMRS symbol on one carrier, with no PTRS on the other carriers in
       that symbol, gives D_t = 0. theta is then the previous symbol's phase,
       and recording it as ``ref`` puts the drift since the last measurement
       into every later weight of that carrier.
     - high
     - The anchor bit. With D_t = 0 and anchor_t = 1 the DMRS symbol clears
       ``ref_valid``, and the instance takes up ``ref`` at the next measured
       symbol.
     - Chain test with a different DMRS position per carrier
   * - ``rst_n`` in mid-symbol. After the release the input counts beats from
       the middle of a symbol, so every later sample lands on the wrong
       subcarrier and port.
     - high
     - Resync. After ``rst_n`` the input discards beats through the next
       tlast, and a transfer with start = 1 ends it at once.
     - ``+test=reset_compute``
   * - ``presetn`` alone. The APB side's toggles restart while the ``clk``
       side's keep their state, so whether the next write is seen, or a
       false transfer appears, depends on whether the earlier transfer count
       was odd or even.
     - medium
     - Both sides learn of the other's reset, realign their toggles without a
       transfer, and the APB side resends its whole configuration with
       ``apb_pready`` low.
     - ``+test=reset_apb`` and ``+test=reset_both``, with the reset in each
       cycle of a transfer between clocks

The other runs, ``+test=channels``, ``+test=corner_values`` and
``+test=apb_change``, check the arithmetic and the configuration rules and
cover no review case.
