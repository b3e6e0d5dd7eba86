pnce design review
==================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it, and only faults that could be shown with a
failing case were reported. The plan was then changed as stated below, and each
fix is covered by the bench run or flow run named with it. The runs are
described in the *Pangolin-PNCE specification* (Verification), and the last
column gives their result on the RTL as built, with two lanes. Every one of
the twelve bench runs and the chain test passes.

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
     - ``+test=two_slots``, from random register and SRAM start values. It
       checks the zero weights before the first DMRS symbol, then two slots
       bit-exactly against the model. Pass. The bench runs in a two-state
       simulator, so unknown values are covered by the random start only.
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
     - Chain test with a different DMRS position per carrier, a phase ramp
       common to the carriers and the east end reset in mid-slot, every
       weight and total checked against the model. Pass. The bench does not
       compare the phase with the ramp itself, which the vectors only list.
       ``+test=chain_ends``, pass.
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
     - ``+test=idle_gaps`` with gaps of 0 to 31 cycles before each symbol,
       which sweep the cycle in which the gate closes, one gap of 300 cycles
       and a gap inside each symbol, every beat count and weight checked.
       Pass on the RTL. The netlist runs come with sign-off, which has not
       been run.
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
       The write wait is about 5,000 cycles at two lanes, so DMRS beats are
       taken one every two cycles, and a DMRS symbol still ends within the
       symbol period.
     - ``+test=workload`` and ``+test=backpressure`` at the built two lanes
       only, with the latency printed for every symbol. Pass, 7,223 cycles
       per symbol and a worst latency of 223 cycles. Other lane counts are
       covered by the unit bench of the lanes and the output buffer, 2 to 8
       lanes, which passes. The throttle itself is not run at other counts.
       The chain test, paced like the radio, passes with a latency of 220
       cycles.
   * - DR5
     - No ASAP7 scan flop has an asynchronous reset. If ``rst_n`` falls
       100 ps after an edge while a beat is offered, the registered
       ``s_axis_tready`` stays 1, the source counts the beat, and the next
       edge resets the slice and drops it. ``apb_pready`` behaves the same
       under ``presetn``. In an idle window the closed root gates give their
       branches no edge to reset on.
     - medium
     - The compute synchronizer's output drops ``s_axis_tready`` and
       ``m_axis_tvalid`` at once, and the APB one drops ``apb_pready``. Each
       unit resets from its own register two cycles behind the synchronizer
       and opens its root gate from it. The minimum reset length of 40 ns
       covers the gate enables and the reset distribution.
     - ``+test=reset_compute``, ``+test=reset_apb`` and
       ``+test=reset_both``, each sweeping a 40 ns reset through the ``clk``
       period over beat, idle and exchange situations, counting the
       transfers. Pass.
   * - DR6
     - With the scan flop's SS clock-to-output (100 ps) and setup (40 ps), an
       eight-stage 40-bit prefix adder (190 ps in SLVT, 300 ps in RVT), the
       position select and OCV on the two branches, the cascade add takes
       about 530 ps in low-Vt cells and 700 ps in RVT, against 678. The plan
       had said 420 ps and routed the west-to-east run on M7, which runs north
       to south.
     - medium
     - The budget is about 530 ps with a low-Vt Kogge-Stone adder and the
       wire on M4 and M6. Both edge registers are on the ungated branch
       within 20 ps of each other. The clock tree is built without a
       separate branch for them, and the clock report checks the 20 ps.
     - The path report at SS with 5% OCV, from the ``casc_w_sum`` register
       to the ``casc_e_sum`` register with its slack and both clock
       arrivals, in ``make clock_report``: +55.7 ps, with the edge registers
       within 13.2 ps, in the sign-off run of commit a1dabc8
       (``runs/own_checks_3.rst``). Sign-off's slack check, which times
       every path, passed in the same run.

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
     - ``+test=tag_errors`` (missing west sums and totals), pass. The chain
       test resets the east end in the middle of a symbol, pass. Its
       ``+reset_point=late`` run resets the west end 56 cycles after its last
       beat of symbol 2, inside the 113-cycle gap before its sum, and checks
       that no sum for that tag leaves. The east neighbour times out, and the
       west end drops the late total and resyncs. Pass.
   * - A DMRS symbol on one carrier, with no PTRS on the other carriers in
       that symbol, gives D_t = 0. theta is then the previous symbol's phase,
       and recording it as ``ref`` puts the drift since the last measurement
       into every later weight of that carrier.
     - high
     - The anchor bit. With D_t = 0 and anchor_t = 1 the DMRS symbol clears
       ``ref_valid``, and the instance takes up ``ref`` at the next measured
       symbol.
     - Chain test with a different DMRS position per carrier, pass
   * - ``rst_n`` in mid-symbol. After the release the input counts beats from
       the middle of a symbol, so every later sample lands on the wrong
       subcarrier and port.
     - high
     - Resync. After ``rst_n`` the input discards beats through the next
       tlast, and a transfer with start = 1 ends it at once.
     - ``+test=reset_compute``, pass
   * - ``presetn`` alone. The APB side's toggles restart while the ``clk``
       side's keep their state, so whether the next write is seen, or a
       false transfer appears, depends on whether the earlier transfer count
       was odd or even.
     - medium
     - Both sides learn of the other's reset, realign their toggles without a
       transfer, and the APB side resends its whole configuration with
       ``apb_pready`` low.
     - ``+test=reset_apb`` and ``+test=reset_both``, with the reset in each
       ``clk`` cycle of a transfer between clocks. Pass.

The other runs, ``+test=channels``, ``+test=corner_values`` and
``+test=apb_change``, check the arithmetic and the configuration rules and
cover no review case. They pass as well.

Review of release 1.1
---------------------

Release 1.1 changes how the chain sees a restart of its phase origin, so the
change was reviewed like the plan, by working the reset cases through the
specification's sections (Solver, Chain phase origin, Cascade timing), the
interface's sections (Cascade, Resets) and the RTL patch. A first version
marked the east end's first total after its reset. Its review found R1, and
the change was reworked. The reworked change was reviewed again (R2 to R8).
The chain runs named below are those of the chain test of release 1.1 (the
*pnce specification*, Verification), run on the release 1.1 RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a new-origin mark on the east end's first total after its reset, an
       east end held in reset longer than the others' wait sends that first total
       after they have timed out on it. They drop it, take the next, unmarked
       total with ``tp_valid`` = 0 and keep a ``ref`` of the old origin, so the
       hidden restart of release 1.0 returns with an error that grows with uptime.
       The same happens to the west end when it alone has missed a total by skew
       and the east end is then reset inside the next symbol, because the total of
       the new origin has D_t > 0 and the mark cannot be read.
     - high
     - The mark was dropped. An instance that takes a total with ``tp_valid`` = 0
       drops its ``ref``, and middle instances forward totals in reset, so within
       the skew bound a total is only missed after an east-end reset.
     - Chain runs ``+reset_point=held_east`` (the east end held over the totals of
       symbols 2 and 3) and ``+skew=beyond_east`` (the second sequence), pass. Both
       fail on the release 1.0 RTL. The sequence in which the first total after the
       release itself comes late is not run; it takes the same rule.
   * - R2
     - A middle instance reset while the running sum of symbol r passes it loses
       the sum of the instances west of it with its anchor bit. An instance that
       takes a good DMRS symbol at r then sees D_t = 0 and anchor_t = 0 and records
       ``ref`` without the drift since the chain's last measured symbol m. The
       chain averages that ``ref`` with the others' until all have been recorded
       again, so every instance is off by up to (r - m)S for several symbols, where
       the first text stated eps.
     - medium
     - No change to the RTL, since release 1.0 does the same. The specification
       (Recovery after a reset) and the interface (Cascade, Reset of one instance)
       now give the bound eps + (r - m)S, shrinking as the instances record new
       ``ref`` values.
     - Chain run ``+reset_point=middle_sum_dmrs``, pass. Instance 2 is reset while
       the sum of symbol 4 passes it, and both ends take DMRS at 4 and record
       ``ref`` from the phase of symbol 3. Instances 0 and 3 rotate symbol 5 at most
       130 of a 65,536 turn off the ramp. Instance 1 is 326 off at symbol 4, which
       closes on the phase of 3, and 264 at 5. Each is within the model's bound for
       its symbol (604 at most) and within eps + (r - m)S = 670, with S = 414. From
       symbol 6 on every error is within eps. Seed 1 only.
   * - R3
     - The interface row for an east end held back gave eps + S at r only. Every
       symbol whose total does not come closes by the missing-total rule, with
       eps + (t - r + 1)S.
     - low
     - The row now runs from r up to the first total that the instance takes
       after the reset.
     - ``+reset_point=held_east``, whose bounds come from the model, pass
   * - R4
     - ``presetn`` alone at the east end, or a write of ``POSITION``, makes it a
       middle instance for a while. The others time out and, in release 1.1, drop
       ``ref`` at the first total that they take, although the origin restarts only
       if the east end timed out meanwhile. The text said that only a reset of the
       east end makes an instance miss a total.
     - low
     - The specification and the Resets table of the interface name these causes
       and their outcome, which stays within the rows for an east-end reset.
     - Not run. No chain run resets the APB side.
   * - R5
     - The return path's valids have no reset any more. At power-up they settle
       about ten ``clk`` edges after ``rst_n`` asserts, an east end can send a
       total one edge later than the text said, and a single instance forwards its
       own east input in reset, so that input must be tied low as well.
     - low
     - The interface asks for at least 16 ``clk`` edges of ``rst_n`` at power-up
       (40 ns give 59), names the fourth edge for a total at an east end, and has
       both chain ends and a single instance tie their unused valid inputs low.
     - The four-state check of the control outputs after reset on the patched
       RTL, pass (the own checks of the release 1.1 sign-off). Every chain run
       starts from random register values.
   * - R6
     - A release 1.0 instance in a release 1.1 chain neither forwards totals in
       reset nor drops ``ref`` after a missed total, so the hidden restart returns
       for it and, through the chain's average, for the others.
     - low
     - The interface requires every instance of a chain to be of the same
       release.
     - The patched chain runs ``+reset_point=late_east`` and
       ``+reset_point=middle_total`` fail on the release 1.0 RTL, which shows the
       difference. Mixed chains are not run.
   * - R7
     - An instance that holds a ``ref`` but discards symbol t sends
       anchor_own = 0. If the carriers that take a DMRS symbol at t are the only
       others, D_t = 0 and anchor_t = 0, and they record ``ref`` without the drift
       since the last measured symbol, with no reset at all.
     - medium
     - No change to the RTL, since release 1.0 does the same. The specification
       (Chain phase origin) now states the offset and its bound.
     - Chain run ``+discard=dmrs``, pass. Instance 1 holds a ``ref`` and discards
       symbol 4, 168 beats short, while the others take DMRS in it and record
       ``ref`` from the phase of symbol 3. They rotate symbols 5 and 6 at most 123
       of a 65,536 turn off the ramp, and instance 1 at most 272. Each is within the
       model's bound for its symbol (577 at most) and within eps + (t - m)S = 773,
       with S = 517. From symbol 7 on, after the next DMRS symbols, every error is
       within eps. Seed 1 only.
   * - R8
     - ``s_axis_tready`` is low through a reset and the resend, and the input
       then discards beats to the next tlast, so the reset instance's next local
       sum can fall outside the skew bound, which the row for a middle instance
       assumes.
     - low
     - The interface asks the source of a reset instance to bring its symbols
       back within the skew bound, and the row names that condition.
     - Every chain run keeps the bound after its resets, and
       ``+reset_point=held_east`` drops the beats that fall due while the east end
       is held, as the radio would.
   * - R9
     - ``presetn`` alone at a middle instance leaves ``ENABLE`` at 0, so it sends
       no sums and every total averages only the instances east of it until it is
       enabled again. The Resets table called this unaffected.
     - low
     - The Resets table now says so.
     - Not run

The reworked change came out right in these cases, which the chain runs
cover, all passing on the patched RTL: the east end reset inside a symbol
(``+seed=1``), after its last beat (``+reset_point=late_east``) and held
over two totals (``+reset_point=held_east``), a middle instance while a sum
and while a total passes (``+reset_point=middle_sum`` and
``+reset_point=middle_total``), the east end and then a middle instance
while the first total of the new origin passes it
(``+reset_point=east_then_middle``), a middle instance and then the east end
(``+reset_point=middle_then_east``), and all four instances together
(``+reset_point=all``). In each, every instance's rotation error stays within
the bound that the model gives, and no bound depends on the time since the
chain started.

Review of release 1.2 clocking
------------------------------

Release 1.2 changes the clock structure: synthesis infers clock gates below
the RTL's gates, the tree is built of SLVT buffers, and each SRAM's gate
takes its clock one tree level early. The hold, setup, scan and abutment
cases were worked through the specification's clocking section (Clocks,
gating and wake-up) on the final layout of commit ``884cd39`` (run g5 of the
run record *Clock gating 1*), timing every endpoint with the flow's
extraction and the block's constraints in the functional, shift and layout
modes, tracing clock depth, test enables and cascade port registers in the
netlist, and timing two abutted copies of the routed netlist flat. Sign-off,
the equivalence check and the scan simulation were not run for the review.
The last column says where each case stands on the release 1.2 layout.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Case
     - Failing case or finding
     - Severity
     - Fix
     - Covered by
   * - CK1
     - Hold at FF between registers at different gate depths, into and out
       of the SRAMs and at the ports. No endpoint of 39,224 is below 0 in
       the functional or the shift mode. The worst is +1.2 ps on a scan link,
       +1.4 ps on an SRAM write, +1.3 ps from an ungated register to one two
       gates deep.
     - none
     - None needed.
     - Sign-off's slack check, every release run.
   * - CK2
     - The clocking section said that the SRAM clock runs ahead of its
       writers, so its hold needs few added cells. Hold compares the SRAM's
       late clock with the writers' early clock, and by that measure the SRAM
       came 4.3 to 27.8 ps after its writers at FF, since the writers hang
       below a root gate and an inferred gate. The SRAM inputs still took
       3,161 of the 4,783 hold buffers.
     - medium
     - The specification now states the lead both ways and gives the SRAM
       inputs' hold cells against the gate at its leaf. ``make sram-slack``
       prints both measures.
     - ``make sram-slack`` and ``make hold-classes`` on the release layout.
   * - CK3
     - Enable checks of the 1,004 clock gates. Every enable is timed and none
       is held constant. Worst setup +56.5 ps for an inferred gate and
       +31.9 ps for an RTL gate, worst hold +62.1 ps.
     - none
     - None needed.
     - Sign-off's slack check (gating).
   * - CK4
     - Scan. Every gate's and every scan flop's test enable traces to
       ``scan_en``, each chain holds one clock and only rising-edge flops, and
       shift-mode hold is met (+1.2 ps).
     - none
     - None needed.
     - ``make scan-sim``, all 16 chains.
   * - CK5
     - Both sign-off modes hold ``scan_en`` constant, so the switch from
       capture to shift into the gates' test enables and the flops' scan
       enables is timed only by the flow (+49.9 ps hold).
     - low
     - The integration notes ask for ``scan_en`` to settle one shift period
       before the first shift edge.
     - Not timed by sign-off. Still weak.
   * - CK6
     - Abutment. All 314 registers at the cascade ports are in the cascade
       unit and ungated, within 9.8 ps of each other at SS and 10.4 ps at
       FF. The cascade add has +68.3 ps.
     - none
     - None needed.
     - ``make clock_report``.
   * - CK7
     - The clock report bounded only the 142 registers of the running sum at
       the cascade edges, not the 172 of the return path.
     - low
     - The report now takes all 314.
     - ``make clock_report``.
   * - CK8
     - The integration notes and ``views/`` still gave release 1.0's clock
       figures. Release 1.2 moves the cascade edges about 25 ps earlier and
       the earliest arrival to an SRAM. Flat timing of two abutted instances
       still met the sum by +70.3 ps and the total by +124.6 ps at SS.
     - medium
     - Views rebuilt and committed for release 1.2, and the integration
       notes give its clock figures and abutment bounds (Release 1.2).
     - ``make check-views``, ``make abutment-sta``, ``make abutment-skew``
       and sign-off's rebuilt check.
   * - CK9
     - The early SRAMs set the early end of the skew (273.0 against 283.3 ps
       for the registers), so the lead spends 10.3 ps of the 60 ps skew
       bound, which the specification did not say.
     - low
     - The specification says that the SRAMs count in the skew bound.
     - ``make clock_report``.
   * - CK10
     - SLVT tree. SLVT was 24.7% of the cells against 28%, and the clock-pin
       slew at TT at most 41.8 ps.
     - none
     - The release layout has LVT leaves and recovers SLVT logic cells.
     - ``make slvt-share``, sign-off's clocks check.
   * - CK11
     - The clocking text did not define the lead, gave the LVT tree's 383 ps
       without its run, and left out the 785 registers that hang behind an
       inferred gate only.
     - low
     - The section names the run record and gives the register counts by
       gate depth.
     - Text only.

Review of release 2.0 pipeline and clocking
-------------------------------------------

Release 2.0 registers the stream ports, the beats and reference bits to the
slices and the throttle's terms, and runs ``clk`` at 625 ps. Its RTL (commit
``a6c6157``) was read against the specification and the interface and worked
through ordinary operation, stalls on both streams, the last-beat throttle,
the wake-up of the input gate and each reset. The bench's 12 runs and the
chain test's 15 runs were run at 625 ps on that RTL and on the RTL of
``41e0f57`` for comparison, the input unit's unit bench on three seeds, and a
directed testbench of the input unit (not in the repository) for the cases
that the bench does not isolate. The synthesis log and netlist of a flow run
of the same RTL with the committed synthesis script were read, not rerun.
Layout, static timing, the abutted timing, sign-off and the equivalence check
were not run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Case
     - Failing case or finding
     - Severity
     - Fix or status
     - Run and result
   * - P1
     - The west cascade input register is clock gated, although the
       specification keeps both cascade edges on the ungated branch.
       Synthesis warns that no register matches any of the four exception
       patterns (``u_cascade.west_*``, ``east_*``, ``total_*``,
       ``return_*``), and its gating summary keeps a multiplexer for no
       register. The 69 bits of ``west_tag``, ``west_num``, ``west_den`` and
       ``west_anchor`` hang behind six inferred gates whose enable is the
       ``casc_w_sum_valid`` pin itself, the port-to-gate-enable path that DR3
       ruled out. ``east_*``, ``total_*`` and ``return_*`` stay on ``clk``
       only because they load in every cycle.
     - high
     - Fixed in ``f433cc4``: the patterns are written as the kept
       hierarchy spells them (``u_cascade/west_*``), synthesis then gives
       1,004 gates over 10,794 bits and no warning, and a synthesis log that
       names an unmatched exception fails the build.
     - Read: synthesis of ``a6c6157`` with the committed script, four
       unmatched patterns, 1,011 gates over 10,872 bits, west register on
       six gates. Not timed.
   * - P2
     - When ``CTRL.ENABLE`` rises while ``s_axis_tvalid`` is held high and
       the input gate has closed, ``s_axis_tready`` is high for one cycle
       while ``gate_input_en`` is still low. The port's next ready follows
       ``cfg_enable``, but the wake-up term uses the delayed
       ``enable_seen``. This happens after every ``rst_n`` alone with a
       waiting source, and after any enable from 0. The beat waits in the
       ungated port register, so none is lost, but the specification says
       that ``s_axis_tready`` is low while the gate is closed and rises only
       once the gated logic has its clock.
     - low
     - Fixed: ``active`` uses ``cfg_enable``, as release 1.2 did, and
       ``enable_seen`` serves the stall count only. The directed test then
       shows no cycle with ready high and the gate closed, and the bench's
       12 runs, the chain test's 15 runs and the input unit's bench pass.
     - Directed test, ENABLE rising after 40 cycles of ``s_axis_tvalid``:
       one cycle with ready high and the gate closed. Wake-up from
       ``s_axis_tvalid``: none, ready at the second edge as the interface
       says.
   * - P3
     - Cycle and clock figures that release 2.0 made wrong. The interface
       still gives ``clk`` as 678 ps in its port table. In the specification
       the workload's first weights follow the last beat by 198 or 199 cycles
       and 225 for DMRS (197, 198 and 223 written), the workload takes 7,224
       cycles a symbol (7,223 written twice), the chain test's ``+seed=1``
       and ``+reset_point=late`` give 221 and 215 (220 written for both), the
       measured gap of ``+reset_point=late`` is 114 cycles (113 written), and
       ``+reset_point=late_east`` gives 215 (214 written). The value written
       for ``+reset_point=late`` was already 214 on ``41e0f57``.
     - medium
     - Fixed in ``012696d``: the figures follow the bench and chain test
       at 625 ps (7,224 cycles, latencies 198, 199 and 225, chain runs 221
       and 215, gap 114 cycles) and the port table gives 625 ps.
     - Bench and chain test at 625 ps on both commits, all 27 runs pass on
       each.
   * - P4
     - The specification and the constraints say that a pair meeting the
       cascade budgets tolerates 40 ps of skew either way. The 645 ps of
       input plus output budget gives that on setup only. The minimum
       delays stay at 0, so on hold two instances that each just meet their
       constraints leave the pair about 8 ps, because each side's check keeps
       its own 8 ps of uncertainty and the pair needs it once. No failing
       pair is known, since the abutted timing of the integration record had
       146 ps of hold slack on the sum.
     - low
     - Stands, with the abutted timing run. The limits bound each port's
       minimum delay at 0, so the hold side rests on the abutted timing:
       ``make abutment-skew`` on the views of run r20-8 gives 108.6 ps of
       hold slack on the sum and 90.7 ps on the total at FF.
     - Budget arithmetic only. Abutted timing not run.
   * - P5
     - The clocking section still gives release 1.2's gating figures (981
       gates over 10,464 bits, 17,641 registers on ``clk``), and says that
       the cascade's edge registers keep their multiplexers (see P1).
     - low
     - Fixed: the clocking section gives release 2.0's 1,004 gates over
       10,794 bits of 18,276 registers.
     - Read the synthesis log of ``a6c6157``.
   * - P6
     - Port register and held register across stalls and resets. A beat held
       in the port register by ``ENABLE`` at 0 is kept and later taken, and
       cleared by ``rst_n``, with nothing reaching the slices after the
       reset. ``s_axis_tready`` comes from a register gated only by the
       reset synchronizer's output. No last beat was taken with more than
       128 weight beats owed. ``STALLS`` equals the stall cycles that the
       source counts (51,920 in the workload against 51,896 on
       ``41e0f57``, a difference that the specification leaves free). A
       wake-up from ``s_axis_tvalid`` costs two stall cycles. The weight
       stream's new flags are the old ones worked out for both levels of
       ``m_axis_tready``, checked by hand term by term.
     - none
     - None needed.
     - Bench (12 runs) and chain test (15 runs) pass at 625 ps, unit bench
       of the input unit passes 3 of 3 seeds, directed reset of a held beat
       passes.

Known weaknesses
----------------

These were found while testing the as-built RTL. None has a fix in the RTL
at freeze. The first is fixed in release 1.1, whose review, tests and layout
added the last five.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Weakness
     - Status
   * - A reset of the east end after its last beat makes every other instance
       time out on the total, which clears ``tp_valid``. The next total then
       comes back with the phase origin restarted and is taken up without the
       restart check, so each instance keeps a ``ref`` of the old origin. In
       the chain run ``+reset_point=late_east``, instances 0 and 1 rotate
       symbol 3 by 0xff1d where the phase ramp gives about 0x02e8, 974 of a
       65,536 turn (5.3 degrees) off. The error is the common phase gathered
       since the chain's origin was set, so it grows with the time the chain
       has run and has no bound once that nears half a turn (100 symbols at
       0.005 turn per symbol).
     - The specification (Chain phase origin) and the interface document
       (Cascade, Reset of one instance) now state the recovery after a reset
       of any one instance and bound the rotation error by eps + kS, with S
       the largest phase step between symbols and k counted from the solver's
       rules. The interface requires the east end to be reset alone only
       inside a symbol, and all four instances together otherwise. Every chain
       run measures the rotation of every weight symbol against the ramp and
       checks it against the bound that the model gives for that instance and
       symbol, besides the bit-exact check. Pass in all six chain runs, and a
       copy of the vectors with the recovery term left out of the bound fails
       at symbols 2 and 3. Release 1.0 keeps the hidden restart, because its
       RTL is frozen. Release 1.1 fixes it (Review of release 1.1): an
       instance that takes a total after missing one drops its ``ref``, and
       a middle instance forwards totals while it is in reset. In the patched
       ``+reset_point=late_east`` every instance is within the bound from its
       first measured symbol after the restart on, and no bound depends on
       the time since the chain started. Fixed in release 1.1, weak in
       release 1.0.
   * - After a west time-out, an instance further east takes the late west
       sum only if its own local sum became ready at least three cycles
       after the instance that timed out (five at the east end). Otherwise it
       times out as well, so the chain's outcome depends on the skew between
       carriers.
     - The interface document (Cascade, Timing and skew) now gives the cycle
       of every sum and total from the cycles in which the local sums are
       ready, so the outcome follows from the skew, and bounds the skew at
       151 cycles, within which every instance takes the total after any west
       time-out. The reference model predicts the outcome from the same
       skews. The runs ``+skew=take``, ``+skew=bound`` and ``+skew=beyond``
       set the local sums three and two cycles apart for the late sum, and
       151 and 152 cycles apart for the total, and pass against the model,
       with the west end timing out on the total only beyond the bound. The
       outcome still varies with a few cycles of skew, but each outcome is
       specified and the weights stay within the rotation bound, so this is
       no longer weak.
   * - Four mutants of the mutation check survive the bench. Three change
       nothing at the ports. The load condition of the solver's
       ``phase_base`` stuck at 1 and bit 1 of the output stage's next
       ``wake_count`` inverted are equivalent at their own module. The
       inverted reset value of ``read_arrived`` in slice 0 starts a stray
       correlation run on stale data after a compute reset, which ends within
       18 open cycles of the input gate. No beat and no hand-over reaches a
       slice in the first 21 open cycles after that reset, because the
       configuration must first be resent through the ``pclk`` crossing, and
       the next symbol's first beat clears the sums before the solver reads
       them. The fourth, bit 2 of the control block's ``limit_reg`` stuck at
       1, leaves the last-beat limit alone (3,167 has bit 2 set) and raises
       the DMRS write limit by four beats. A word is written only after the
       odd subcarrier two groups on, so the same words are written and only
       ``s_axis_tready`` timing and ``STALLS`` change (51,880 against 51,896
       stall cycles in the workload), which the specification leaves free.
     - ``make mutant-proofs`` proves the first three in CI. For
       ``read_arrived`` it proves equivalence at the slice while no
       ``beat_valid``, ``beat_start``, ``beat_end`` or ``corr_take`` comes in
       the first 20 open cycles after a reset, with the sums compared once a
       ``beat_start`` has cleared them, and then on the whole design, with
       both clocks and the specification's reset rules in functional mode,
       that these inputs stay quiet that long and that ``sym_valid`` waits
       for that ``beat_start``. That the solver reads the sums only from its
       hand-over on is by inspection. Every bench run checks that no last
       beat is taken with more than 128 weight beats owed, and
       ``+test=backpressure`` offers a last beat at 128 and at 129. Neither
       catches the ``limit_reg`` mutant, which stays open. Sign-off's mutation
       check, whose own proof stops after about a minute, still counts all
       four as survivors, 26 of 30 caught (``runs/mutant_proofs_2.rst``).
   * - Four units sit away from the floorplan's intent in the final layout:
       the reference generator and the solver off the spine, and slices 0
       and 1 one channel east of their SRAMs. The flow gives the standard
       cells no placement region, and the timing-driven placer pulls them
       toward their lanes and the cascade.
     - ``make unit-regions`` reports each unit against its intended region
       and fails on these four. A region that held the solver, reference
       generator, control and APB to the spine was taken through the flow and
       missed setup (-21.4 ps at SS) and the clock tree's insertion and skew
       bounds, so it was not taken (the run record of the placement by
       unit). The placement stands because it meets every timing target.
       Still weak.
   * - The SRAM inputs keep a median hold slack of about 45 ps as built,
       where the flow asks 10 ps above the uncertainty, so about a third of
       their 6,572 hold buffers may be surplus.
     - Repairing hold only after global route and letting each SRAM gate
       drive its macro removed 1,688 hold buffers (the run record of hold
       repair by path class). The cause of the remaining surplus was not
       found. Still weak.
   * - After an east-end restart whose total has D_t = 0, every instance
       drops its ``ref`` and rotates by 0 until an instance takes a DMRS
       symbol and the chain measures the next symbol, so the error is
       eps + (t - d)S for that stretch. In the patched
       ``+reset_point=late_east`` instance 1 is 1,026 of a 65,536 turn off at
       symbol 4, where release 1.0 was about 100 off in that symbol.
     - Release 1.1. Bounded by the spacing of the DMRS symbols and within the
       interface's bound, and it does not grow with the time the chain has
       run. Still weak.
   * - In release 1.1 any missed total, after a wrong tag or a skew beyond
       the bound as well, drops that instance's ``ref``, also when the origin
       did not move.
     - Rule 2 takes it up again at the next symbol that the chain measures,
       within the bound eps + (t - d)S (``+skew=beyond``). Still weak.
   * - A middle instance reset while a running sum passes it loses that sum's
       anchor bit, and a DMRS symbol at another instance in the same symbol
       may record a ``ref`` off by the drift since the chain's last
       measurement (R2). A carrier that discards a symbol sends no anchor
       either (R7).
     - Both in releases 1.0 and 1.1, with the bound that the specification
       now gives. Not run. Still weak.
   * - The release 1.1 ECO lengthens the path from ``casc_e_total_valid`` to
       ``total_valid`` by about 13 ps at SS, so the abutted total's setup
       slack falls from +42.4 ps to +24.5 ps.
     - Placing the new cones toward their loads and reusing the repair buffer
       on the port's net recovered 10 ps of it (``runs/eco_1_1.rst``). The
       integration notes give 24.5 ps as the skew that two abutted release
       1.1 instances tolerate. Still weak.
   * - The release 1.1 ECO meets its goals with no margin: 65 cells added
       and 25 removed, the synthesized difference, and 200 nets routed again
       against a goal of at most 200, which was set when a first version of
       the stage routed 192. A change that makes the router move one more
       neighbouring net fails the goal.
     - The release run of release 1.1 passed the goals at these figures
       (``runs/release_1_1.rst``), on a release 1.0 layout that rebuilt byte
       for byte. Still weak.
