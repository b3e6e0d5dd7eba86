pnce release notes
==================

Each release of ``pnce`` has its section here, the newest first, and a
release record in ``runs/``.

Release 2.2
-----------

Release 2.2 of ``pnce`` repairs one defect of release 2.1's input side. It
keeps release 2.1's grade, outline, pins and LEF abstract. It is not signed
off: the idle window still draws more than 15% of the loaded window's
standard-cell power at SS. Its figures come from layout run r22a
(``runs/release_2_2_runs.rst``) and from its release run
(``runs/release_2_2.rst``).

What changed
~~~~~~~~~~~~

* A symbol's first beat that the port takes in the cycle in which a
  cleared ``ENABLE`` reaches ``clk`` starts its symbol at the next edge, so
  the symbol keeps the snapshot of the cycle in which its first beat
  transferred. Release 2.1 held that beat in the port register until
  ``ENABLE`` was set again, and the symbol took the configuration written
  during the pause. The port bench's ``enable_pause`` runs show both.
* The repair on the routed layout first trims the clock skew over the
  registers and SRAMs to 56 ps at SS, by threshold-voltage swaps at either
  end of the tree, and repairs hold with 6 ps in hand instead of 3.

For the chip
~~~~~~~~~~~~

The integration notes (Release 2.2) list what the chip changes: the first
beat's snapshot, the clock figures of the new layout, and no chain that
mixes release 2.2 with earlier releases.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Release 2.2
     - Release 2.1
   * - 1. Sign-off with the release bars, nothing open
     - not met: the idle ratio and its planted fault are open
     - not met: the same
   * - 2. Idle power at SS, at most 15% of full load
     - missed: 16.96% at 625 ps
     - missed: 17.33% at 625 ps
   * - 3. Sign-off power at most 87.6 mW
     - 75.4 mW (2.202 mW leakage, 14,875 um2, 3,489 hold cells)
     - 76.6 mW (2.217 mW leakage, 14,878 um2, 4,092 hold cells)
   * - 4. Abutted pair, 40 ps of skew on the sum and the total
     - met: 86.2 and 112.2 ps
     - met: 82.7 and 107.5 ps
   * - 5. Views, cascade pins, abutted timing, rate, latency
     - met: views within 10 ps, 156 pin pairs, 7,252 cycles, 231 and 232
     - met: the same

Release run
~~~~~~~~~~~

The release run of commit ``4b8bec3`` with the release bars
(``runs/release_2_2.rst``) gave SIGNOFF FAIL on one item only: 30 checks
passed, among them the rebuilt views, the record, DRC, LVS, slack (setup
+2.6 ps, hold +3.1 ps) and clocks, and the fault check failed on the idle
check's planted fault, which ``signoff/pending`` lists. The own checks then
passed 9 of 10, with the idle ratio failed at 16.96%.

Rebuilding it
~~~~~~~~~~~~~

In a clean checkout of the release commit, with ``build/`` a link to an
empty folder outside it, ``make signoff`` builds release 2.2 to GDS, writes
its views, runs sign-off with ``signoff/pnce_1600.toml`` and then the own
checks.

Release 2.1
-----------

Release 2.1 of ``pnce`` repairs three defects at release 2.0's ports that
a chain built as the interface describes would meet, and makes the repair
on the routed layout fail on its own router violations. It keeps release
2.0's grade, outline and 998 pins. It is not signed off: the idle window
still draws more than 15% of the loaded window's standard-cell power at SS.
Its figures come from layout run r21e (``runs/release_2_1_runs.rst``) and
from its release run (``runs/release_2_1.rst``).

What changed
~~~~~~~~~~~~

* Every symbol's local sum is ready 144 cycles after its last beat is
  taken, whatever its kind and the pacing of its beats. The control hands
  each symbol to the solver 38 cycles after the last beat, when the slices
  have drained. Release 2.0 gave 112 cycles for a plain symbol and up to
  142 for a DMRS symbol, against the 21 cycles of spread that the skew
  bound assumed. The first weight now follows the last beat by 230 or 231
  cycles.
* A symbol's first beat is accepted only once the solver is free:
  ``s_axis_tready`` is low in the cycle after every beat with tlast and
  rises for the next first beat only when the control is idle again, and
  the throttle's beat limit is checked at the port for every beat.
* ``rst_n`` and ``presetn`` are asserted and released at a rising edge of
  their own clocks (100 ps and 4 ns of input budget). ``s_axis_tready`` and
  ``apb_pready`` are gated from the pins, and ``m_axis_tvalid`` from a
  register that samples ``rst_n``, so each handshake changes only by a path
  timed against its clock, in the block and in the views. The slack gate
  checks those paths.
* ``make eco`` fails on a router violation in the ECO's DRC report and on a
  signal net without a wire, so CI fails with it.
* Sign-off's constant-output and unread-input allowances name only the bits
  that their reasons cover, and the crossing entry from ``presetn`` lists
  the registers that it covers.
* The flow swaps the output unit's clock gate to SLVT, and the repair on the
  routed layout keeps 10 ps of setup in hand and repairs hold once more
  with the test mode's reset bypass open.

For the chip
~~~~~~~~~~~~

The integration notes (Release 2.1) list what the chip changes: the resets
on their own clocks with their budgets, the local sums at one cycle for
every symbol, the first-weight latency of 230 or 231 cycles, the first-beat
rule, and no chain that mixes release 2.1 with earlier releases.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Release 2.1
     - Release 2.0
   * - 1. Sign-off with the release bars, nothing open
     - not met: the idle ratio and its planted fault are open
     - not met: the same
   * - 2. Idle power at SS, at most 15% of full load
     - missed: 17.33% at 625 ps
     - missed: 16.86% at 625 ps
   * - 3. Sign-off power at most 87.6 mW
     - 76.6 mW (2.217 mW leakage, 14,878 um2, 4,092 hold cells)
     - 76.3 mW (2.223 mW leakage, 14,734 um2, 3,505 hold cells)
   * - 4. Abutted pair, 40 ps of skew on the sum and the total
     - met: 82.7 and 107.5 ps
     - met: 90.7 and 108.6 ps
   * - 5. Views, cascade pins, abutted timing, rate, latency
     - met: views within 10 ps, 156 pin pairs, 7,252 cycles, 231 and 232
     - met: views within 10 ps, 156 pin pairs, 7,224 cycles, 225 and 221

Release run
~~~~~~~~~~~

The release run of commit ``333a0a0`` (``runs/release_2_1.rst``) gave
SIGNOFF OPEN: 30 checks passed, among them the rebuilt views, the record,
structure and crossings with the narrowed entries, DRC, LVS, slack (setup
+4.8 ps, hold +3.0 ps) and clocks, and the fault check failed only on the
idle check's planted fault, which ``signoff/pending`` lists. The own checks
then passed 9 of 10, with the idle ratio failed at 17.33%.

Rebuilding it
~~~~~~~~~~~~~

In a clean checkout of the release commit, with ``build/`` a link to an
empty folder outside it, ``make signoff`` builds release 2.1 to GDS, writes
its views, runs sign-off with ``signoff/pnce_1600.toml`` and then the own
checks.

Release 2.0
-----------

Release 2.0 of ``pnce`` is the 1.6 GHz grade: release 1.2's function with
``clk`` at 625 ps, in release 1.1's outline with the same 998 pins, so that
the chip can place it where release 1.2 stood and clock it at 625 or
678 ps. It is not signed off: the idle window draws 16.86% of the loaded
window's standard-cell power at SS, against 15%. Its figures come from run
r20-8 (``runs/release_2_0_runs.rst``), which the release commit builds
again, and from its release run (``runs/release_2_0.rst``).

What changed
~~~~~~~~~~~~

* The constraints run ``clk`` at 625 ps and give the cascade 300 ps in and
  345 ps out, which add up to the period less the setup uncertainty plus
  40 ps, so that an abutted pair tolerates 40 ps of clock skew. Sign-off
  uses ``signoff/pnce_1600.toml`` on the locked 1.6 GHz limits.
* The RTL registers every sample port before any logic, drives
  ``s_axis_tready`` and the weight flags from their own registers, registers
  the beats and reference bits to the slices and the control's throttle
  terms (``runs/paths_625_1.rst`` gives the paths). The first weight comes
  one cycle later (latency 225, chain 221).
* Synthesis gates the cascade's inner registers; its edge registers stay on
  the ungated tree. The input unit's beat copies load on the input gate's
  clock.
* The floorplan's setup repair swaps no threshold voltage and leaves no hold
  cell, and the repair on the routed layout gives SLVT cells back to LVT in
  rounds of falling slack.
* The idle check judges the ratio at SS and reports TT and FF, at 625 or
  678 ps.
* The new pipeline and clocking were reviewed (the design review, Review of
  release 2.0 pipeline and clocking, P1 to P6).

For the chip
~~~~~~~~~~~~

The integration notes (Release 2.0) list what the chip changes: the clock
period, one cycle more latency, the sample port register, the chain window
in ns, no mixing of releases in one chain, and an abutted pair that
tolerates 90.7 ps of skew.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Release 2.0
     - Release 1.2
   * - 1. Sign-off with the release bars, nothing open
     - not met: the idle ratio and its planted fault are open
     - met at 678 ps
   * - 2. Idle power at SS, at most 15% of full load
     - missed: 16.86% at 625 ps, 17.29% at 678 ps
     - missed: 16.35% at 678 ps
   * - 3. Sign-off power at most 87.6 mW
     - 76.3 mW (leakage 2.223 mW, cell area 14,734 um2, 3,505 hold cells)
     - 72.2 mW (2.170 mW, 14,628 um2, 4,211)
   * - 4. Abutted pair, 40 ps of skew on the sum and the total
     - met: 90.7 and 108.6 ps
     - 2.7 and 37.7 ps at 625 ps
   * - 5. Views, cascade pins, abutted timing, rate, latency
     - met: views within 10 ps, 156 pin pairs, 7,224 cycles, 225 and 221
     - met at 678 ps

Power rises by 4.1 mW over release 1.2, because the clock runs 8% faster
and more cells are SLVT (10.0% against 5.5%), which also raises leakage.
Hold cells fall by 706, most of them on the SRAM inputs, and cell area
rises by 106 um2 with the new registers. Target 2 missed in five attempts;
the best closed figure is r20-8's, and run r20-5 met 14.92% at 625 ps with
the cascade's edge registers gated but missed setup.

What is open or estimated
~~~~~~~~~~~~~~~~~~~~~~~~~

The README lists the open items: the idle ratio, thin margins (setup
+0.1 ps, hold +1.4 ps in sign-off, cascade edges 19.1 ps against 20 ps),
run-to-run variation of the closure at 625 ps, six units off their
floorplan regions, the SRAM-input hold cells, and chains mixing releases,
which are ruled out and not run. SRAM timing and power are estimates.

Release run
~~~~~~~~~~~

The release run of commit ``98434dd`` (``runs/release_2_0.rst``) gave
SIGNOFF FAIL: 30 checks passed, among them the rebuilt views, the record,
DRC, LVS, slack and clocks, and the fault check failed on the idle fault and
on two planted faults that no longer fitted the design. Those two were
mended in ``19b6862`` and ``0b3b5a9``; the fault check alone then gives 10
of 11, with the idle fault open, and the own checks 9 of 10, with the idle
ratio failed.

Rebuilding it
~~~~~~~~~~~~~

In a clean checkout of the release commit, with ``build/`` a link to an
empty folder outside it, ``make signoff SIGNOFF_FLAGS="-j 4 --release"``
builds release 2.0 to GDS, writes its views, runs sign-off with
``signoff/pnce_1600.toml`` and then the own checks.

Release 1.2
-----------

Release 1.2 of ``pnce`` is a new implementation of release 1.1's function,
with the same outline and the same 998 pins, so that it drops into the chip
in release 1.1's place. It recovers what release 1.1's layout still carried:
hold cells, cell area, power and leakage, and the abutted pair's tolerance
of clock skew. Its release run is ``runs/release_1_2.rst``, of commit
``5423490``, and every figure below comes from that run or from the
project's own scripts on its layout, unless it names another record.

What changed
~~~~~~~~~~~~

* The function is release 1.1's. ``rtl/`` holds it, with the release 1.1
  patches folded into ``rtl/``, ``model/`` and ``tests/``, and the build has
  no ECO stage for it. The specification and the interface describe release
  1.1's behaviour as the design's.
* Synthesis infers 981 clock gates for the register groups that load under
  one enable, outside the cascade unit, so that the registers' clock pins no
  longer toggle while they hold. Their test enables are on ``scan_en``.
* The clock tree has SLVT trunks and branches, with LVT buffers at each
  tree's root and at the sink clusters, and each SRAM's gate takes its clock
  one tree level early (the specification, Clocks, gating and wake-up).
* Hold repair keeps 5 ps in hand at global route and 3 ps on the routed
  layout, margins taken from the correlation of the flow's estimates with
  sign-off, and pads nothing beyond the margin. The kit's delay cells are
  free for it.
* The scan chains are stitched by clock net within each strip, so that few
  shift links join flops behind different gates.
* The repair on the routed layout swaps every SLVT logic cell to LVT and
  lets threshold swaps bring back only those that setup needs.
* The outline is release 1.1's, fixed rather than derived from the
  synthesized area, and ``make check-pins`` compares the layout's outline
  and pins with release 1.1's abstract in CI.
* The chain test runs the stale-reference cases R2 and R7 of release 1.1's
  review (fifteen chain runs).
* The new clocking was reviewed case by case (the design review, Review of
  release 1.2 clocking, CK1 to CK11).

For the chip
~~~~~~~~~~~~

The integration notes (Release 1.2) list what the chip changes: the files
and the figures. The LEF abstract is byte for byte release 1.1's. The
Liberty views carry new clock arcs, the hand-off SDC names other reference
registers, and two abutted release 1.2 instances tolerate 55.7 ps of clock
skew between them, where release 1.1 instances tolerated 24.5 ps. The
function, the registers and the reset rules are unchanged.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Goal
     - Release 1.2
     - Release 1.1
   * - Hold cells (``make hold-classes``)
     - at most 5,016
     - 4,211
     - 10,033
   * - Cell area (sign-off)
     - at most 15,842.5 um2
     - 14,628.4 um2
     - 16,165.8 um2
   * - Standard-cell power at the workload, TT
     - at most 42.40 mW
     - 28.18 mW
     - 44.63 mW
   * - Sign-off power, leakage
     - at most 87.6 mW, 2.226 mW
     - 72.2 mW, 2.170 mW
     - 87.6 mW, 2.226 mW
   * - Abutted pair, setup at SS, sum and total
     - at least 40 ps each
     - +55.7 ps, +90.7 ps
     - +66.8 ps, +24.5 ps
   * - Units in their floorplan regions
     - ``make unit-regions`` passes
     - missed, 7 units far
     - 4 units far

Hold cells by path class:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Release 1.2
     - Release 1.1
   * - SRAM inputs
     - 3,690
     - 6,572
   * - Scan shift
     - 126
     - 2,828
   * - Input ports
     - 363
     - 531
   * - Register to register
     - 32
     - 101
   * - Scan enable
     - 0
     - 1
   * - Total
     - 4,211
     - 10,033

The power saving at the workload, 16.45 mW at TT, splits by kind of cell
(``make power-split`` on both layouts):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Release 1.2
     - Release 1.1
     - Saving
   * - Registers, their clock pins behind the new gates
     - 11.52 mW
     - 25.69 mW
     - 14.17 mW
   * - Clock tree and gates
     - 11.19 mW
     - 12.29 mW
     - 1.10 mW
   * - Other logic, sizing and threshold
     - 5.40 mW
     - 6.44 mW
     - 1.04 mW
   * - Hold cells
     - 0.07 mW
     - 0.21 mW
     - 0.14 mW

By threshold voltage the standard cells leak 0.107 mW at TT, against
0.164 mW in release 1.1: SLVT 0.060 mW (0.127), LVT 0.039 mW (0.027) and
RVT 0.009 mW (0.010).

Units in their floorplan regions stay open after three attempts: a spine
region (``runs/placement_1.rst``) and two fences of the far units
(``runs/unit_regions_2.rst``) each missed setup or the clock bounds. The
centre of the floorplan is over-subscribed, and fencing one unit pushes the
unfenced ones out. Seven units sit away from the floorplan's intent, the
reference generator, slices 0, 1, 3 and 5, control and the APB registers.
The best figure is release 1.1's four.

Release figures
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.1
     - Release 1.2
   * - Compute clock, setup at SS with 5% OCV
     - 678 ps
     - +9.5 ps slack
     - +4.1 ps slack
   * - Hold at FF
     - >= 0
     - +12.4 ps slack
     - +2.2 ps slack
   * - Clock insertion delay, skew at SS
     - <= 380 ps, <= 60 ps
     - 331.1 ps, 34.2 ps
     - 339.2 ps, 46.1 ps
   * - Cascade edge registers at SS
     - within 20 ps
     - 14.7 ps
     - 14.9 ps
   * - Abutted pair, hold at FF, sum and total
     - >= 0
     - +146.2 ps, +160.2 ps
     - +135.2 ps, +119.2 ps
   * - SLVT share
     - <= 28%
     - 11.9%
     - 5.5%
   * - Static IR drop per rail
     - <= 3%
     - 0.58% (estimate)
     - 0.62% (estimate)
   * - Idle standard-cell power
     - <= 15% of full load
     - 12.35%
     - 11.98%
   * - Cells, synthesized
     - about 80,000
     - 95,538
     - 83,553
   * - Symbol rate (R2), first-weight latency (R3)
     - <= 13,150, <= 400 cycles
     - 7,223, 223 cycles
     - 7,223, 223 cycles
   * - Coverage, lines and branches
     - 90%
     - 99.7%, 99.4%
     - 99.7%, 99.4%
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

What is open or estimated
~~~~~~~~~~~~~~~~~~~~~~~~~

The items of release 1.1 below stand, but for the abutted pair's skew
bound, which release 1.2 restores, and for R2 and R7, which now run in the
chain test within their bounds. Release 1.2 adds:

* Units in their floorplan regions, above.
* The early SRAM clock still comes after the writers' early clock, so the
  SRAM inputs keep 3,690 of the 4,211 hold cells (CK2).
* Sign-off holds ``scan_en`` constant in both modes, so the switch from
  capture to shift into the clock gates is timed only by the flow (CK5).
* The skew bound between a release 1.1 and a release 1.2 instance was not
  measured. Keep a chain at one release.
* The timing margins are thinner by design: hold repair keeps 3 ps on the
  routed layout instead of padding to 10 ps, and the threshold recovery
  gives back setup slack for leakage. Sign-off's setup slack falls from
  +9.5 to +4.1 ps at SS and its hold slack from +12.4 to +2.2 ps at FF.
* The outline check now asks at most 63% of the frozen outline instead of
  62% within one point, since release 1.2's synthesis fills release 1.1's
  outline to 60.1%. The utilization at RTL freeze (61.9%) is release 1.0's
  record.

Rebuilding it
~~~~~~~~~~~~~

In a clean checkout of ``5423490``, with ``build/`` a link to an empty
folder outside it, ``make signoff SIGNOFF_FLAGS="-j 4 --release"`` builds
release 1.2 to GDS, writes its views, signs it off and runs the own checks.
The release run is recorded in ``runs/release_1_2.rst``.

Release 1.1
-----------

Release 1.1 of ``pnce`` is a functional ECO on the routed release 1.0
database. It fixes the chain's hidden restart of its phase origin: in
release 1.0 a reset of the east end between its last beat and its total
left every other instance on the old origin, with a rotation error that grew
with the time the chain had run. In release 1.1 an instance that takes a
total after missing one drops its ``ref``, and a middle instance or a west
end forwards totals while it is in reset, so a reset of any one instance at
any time keeps every rotation error within the bounds of the *pnce
interface* document (Cascade, Reset of one instance), none of which grows
with uptime. Its release run is ``runs/release_1_1.rst``, of commit
``8f04980``, and every figure below comes from that run unless it names
another record.

What changed
~~~~~~~~~~~~

* At the release commit the RTL change was the patch ``eco/1_rtl.patch``,
  with the model, bench and chain-test changes in ``eco/2_model.patch`` and
  ``eco/3_tests.patch``, which make applied to a copy of the sources in the
  build folder. The sources have since taken these changes into ``rtl/``,
  ``model/`` and ``tests/``, and the build applies no patch.
* Three registers change: ``u_cascade.total_valid`` (no reset while it
  forwards a total), ``u_cascade.return_valid`` (no reset) and
  ``u_solver.restart`` (also set while ``tp_valid`` is 0).
* The ECO stage of the release commit implemented their new cones on the
  routed release 1.0 database that ``make`` rebuilt: 65 cells added, 25
  removed, 200 nets routed again, no router violation. The outline, every
  pin, the clock tree and the place of every other cell are unchanged, which
  sign-off's frozen check confirms (``runs/eco_1_1.rst``).
* The specification (Chain phase origin, Recovery after a reset) and the
  interface (Cascade, Resets) give the new rule. The specification's
  Release history and the interface's Differences from release 1.0 say what
  release 1.0 does. The design review has a section of its own for the change (R1 to
  R9).
* The chain test has thirteen runs, seven of them new: the east end held
  over two totals, a middle instance reset while a sum and while a total
  passes, the east end and a middle instance in consecutive symbols in both
  orders, all four together, and the carrier skew beyond its bound at the
  east end.
* The hand-off views of the release 1.1 layout are committed in
  ``views/1.1/``, beside those of release 1.0. The LEF abstract is unchanged.

For the chip
~~~~~~~~~~~~

The integration notes (Release 1.1) list what the chip changes: the files,
the reset rule (any instance may now be reset alone at any time, and every
instance of a chain must be of release 1.1), at least 16 ``clk`` edges of
``rst_n`` at power-up, and one timing margin. The abutted total's setup
slack at SS falls from +42.4 ps to +24.5 ps, so two abutted release 1.1
instances tolerate 24.5 ps of clock skew between them, where release 1.0
instances tolerated 42.4 ps.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.0
     - Release 1.1
   * - Compute clock, setup at SS with 5% OCV
     - 678 ps
     - +9.5 ps slack
     - +9.5 ps slack
   * - Hold at FF
     - >= 0
     - +12.4 ps slack
     - +12.4 ps slack
   * - Clock insertion delay, skew at SS
     - <= 380 ps, <= 60 ps
     - 331.1 ps, 34.2 ps
     - 331.1 ps, 34.2 ps
   * - Abutted pair, setup at SS, sum and total
     - >= 0
     - +65.2 ps, +42.4 ps
     - +66.8 ps, +24.5 ps
   * - Abutted pair, hold at FF, sum and total
     - >= 0
     - +146.2 ps, +160.2 ps
     - +146.2 ps, +160.2 ps
   * - Static IR drop per rail
     - <= 3%
     - 0.58% (estimate)
     - 0.58% (estimate)
   * - Full-load power, workload at TT
     -
     - 87.6 mW (estimate)
     - 87.6 mW (estimate)
   * - Idle standard-cell power
     - <= 15% of full load
     - 12.35%
     - 12.35%
   * - Cells, synthesized and in the layout
     - about 80,000
     - 95,670, 112,795
     - 95,538, 112,835
   * - Standard-cell area
     -
     - 16,164 um2
     - 16,166 um2
   * - Symbol rate (R2), first-weight latency (R3)
     - <= 13,150, <= 400 cycles
     - 7,223, 223 cycles
     - 7,223, 223 cycles
   * - Coverage, lines and branches
     - 90%
     - 99.7%, 99.4%
     - 99.7%, 99.4%
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - Cells added and removed, nets routed again (goals)
     - 65, 25, 200
     - n/a
     - 65, 25, 200

What is open or estimated
~~~~~~~~~~~~~~~~~~~~~~~~~

The items of release 1.0 below stand, except the hidden restart, which this
release fixes. Release 1.1 adds:

* The abutted pair's skew bound falls to 24.5 ps (above).
* The ECO's goals stand at their maximum. The cells added and removed
  (65 and 25) are the synthesized difference, and the goal on the nets that
  the ECO routes again (at most 200) was set from a first version of the
  stage, which routed 192, while the committed stage routes exactly 200.
* After an east-end restart every instance rotates by 0 until the chain
  measures the next symbol, an error of eps + (t - d)S for that stretch,
  bounded by the spacing of the DMRS symbols and not by uptime. Any missed
  total drops that instance's ``ref``, also when the origin did not move.
* A middle instance reset while a sum passes, with a DMRS symbol at another
  instance in that symbol, and a carrier that discards a symbol, can record
  a ``ref`` off by the drift since the last measured symbol (R2 and R7).
  Both are bounded in the specification and are not run, and neither is a
  reset of the APB side alone (R4, R9) or a chain that mixes releases (R6).

Rebuilding it
~~~~~~~~~~~~~

In a clean checkout of ``8f04980``, with ``build/`` a link to a folder
outside it, ``make signoff SIGNOFF_FLAGS="-j 4 --release"`` builds release
1.0 to GDS, signs it off and runs the own checks, then runs the ECO on that
database, writes the release 1.1 views, signs off ``signoff/pnce_eco.toml``
and runs the own checks on the release 1.1 layout. The run took
167 minutes on a machine with 15 cores and 48 GB.

Release 1.0
-----------

Release 1.0 of ``pnce``, the joint phase-noise and channel estimator of the
5G millimeter-wave receiver, is the hard macro at commit ``f94b5ca``: one
instance per 200 MHz carrier, two lanes, 314.820 x 198.720 um in ASAP7, clocked
at 1.475 GHz. Four instances abut in a row. Its release run is
``runs/release_1_0.rst``, and every figure below comes from that run unless
it names another record.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

* The RTL, frozen at commit ``02333bf``, its bit-exact model and the
  vector generator, and the self-checking testbench with twelve runs and six
  chain runs of four instances.
* The specification, the interface, the design review and the integration
  notes (``doc/``).
* The constraints of the functional and the scan shift mode, and the flow
  from synthesis through scan, clock tree, routing, the ECO stage and the GDS.
* The hand-off views that the chip reads, committed in ``views/``: the LEF
  abstract, the Liberty views of both modes at SS, TT and FF and the hand-off
  SDC. Sign-off compares them with the ones that it has just rebuilt. The
  GDS, the SPEF and the netlist are rebuilt by ``make signoff`` and are
  identified by size and SHA-256 in the release record.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Figure
     - Limit
     - Release 1.0
   * - Compute clock, setup at SS with 5% OCV
     - 678 ps
     - +9.5 ps slack
   * - Hold at FF
     - >= 0
     - +12.4 ps slack
   * - Clock insertion delay
     - <= 380 ps
     - 331.1 ps SS, 202.5 ps FF
   * - Clock skew, registers and SRAMs
     - <= 60 ps
     - 34.2 ps SS, 24.5 ps FF
   * - Cascade edge registers
     - within 20 ps
     - 14.7 ps SS, 6.3 ps FF
   * - Cascade add at SS (DR6)
     - >= 0
     - +77.6 ps
   * - SLVT share
     - <= 28%
     - 11.9%
   * - Static IR drop per rail
     - <= 3%
     - 0.58% (estimate)
   * - Full-load power, workload at TT
     - 
     - 87.6 mW (estimate)
   * - Idle standard-cell power
     - <= 15% of full load
     - 12.35%
   * - Die area
     - <= 62,562 um2
     - 62,561 um2
   * - Cells
     - about 80,000
     - 95,670 synthesized, 112,795 in the layout
   * - Symbol rate (R2)
     - <= 13,150 cycles
     - 7,223 cycles
   * - First-weight latency (R3)
     - <= 400 cycles
     - 223 cycles
   * - Coverage, lines and branches
     - 90%
     - 99.7%, 99.4%
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 20 of 20

Closure work since the first sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Hold is repaired once, after global route, and each SRAM's clock gate
  drives its macro. That removed 1,688 of 11,721 hold buffers and 1,776
  cells, and setup at SS rose from +6.5 to +9.5 ps
  (``runs/hold_repair_1.rst``).
* The chain's recovery after one instance's reset and the bound on the skew
  between carriers are specified, and the chain test checks both.
* The testbench asserts the last-beat throttle on every run and tests it at
  128 and 129 owed beats.
* The die-area goal of the locked limits (at most 62,562 um2) holds at
  62,561 um2.

What is open or estimated
~~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAMs have a typical-only timing view, derated by 10% at every corner,
  and count with an assumed 2.5 mW each. Every figure that includes them is
  an estimate.
* The kit has one set of extraction rules, so every corner uses the same
  wire parasitics.
* An east-end reset between its last beat and its total leaves the other
  instances on the old phase origin, with a rotation error that grows with
  the time since the chain started. The interface therefore allows a reset
  of the east end alone only inside a symbol.
* Four mutants survive the testbench in sign-off's mutation check (26 of 30
  caught). Three are proved to change no output at the ports by ``make
  mutant-proofs``, and the fourth (bit 2 of the control block's limit
  register) changes only stall timing, which the specification leaves free.
* Four units (the reference generator, slices 0 and 1 and the solver) sit
  away from the floorplan's intent. A region that held them to the spine
  made setup and the clock tree miss their targets, so the placer's choice
  stands (``runs/placement_1.rst``).
* The SRAM inputs keep a median hold slack of about 45 ps where 10 ps is
  asked, and the cause of that surplus is not found.
* 95,670 synthesized cells against the planned 80,000, which the
  specification allows to move.

Rebuilding it
~~~~~~~~~~~~~

Install the programs that ``tools/README.rst`` lists, make ``build/`` a link
to a folder outside the checkout, and run::

    make signoff SIGNOFF_FLAGS="-j 4 --release"

in a clean checkout of ``f94b5ca``. It builds the layout to GDS and the ECO,
writes the hand-off views, runs the sign-off with the release bars and then
the project's own checks. The run took 83 minutes on a machine with
15 cores and 48 GB.
