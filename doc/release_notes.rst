pnce 1.0 release notes
======================

Release 1.0 of ``pnce``, the joint phase-noise and channel estimator of the
5G millimeter-wave receiver, is the hard macro at commit ``f94b5ca``: one
instance per 200 MHz carrier, two lanes, 314.820 x 198.720 um in ASAP7, clocked
at 1.475 GHz. Four instances abut in a row. Its release run is
``runs/release_1_0.rst``, and every figure below comes from that run unless
it names another record.

What the release contains
-------------------------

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
-------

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
-------------------------------------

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
-------------------------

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
-------------

Install the programs that ``tools/README.rst`` lists, make ``build/`` a link
to a folder outside the checkout, and run::

    make signoff SIGNOFF_FLAGS="-j 4 --release"

in a clean checkout of ``f94b5ca``. It builds the layout to GDS and the ECO,
writes the hand-off views, runs the sign-off with the release bars and then
the project's own checks. The run took 83 minutes on a machine with
15 cores and 48 GB.
