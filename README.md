# Pangolin-PNCE

`pnce` is the joint phase-noise and channel estimator of a 5G millimeter-wave
base-station receiver, hardened in ASAP7 as one flat, arrayable hard macro
clocked at 1.475 GHz (678 ps). One instance serves one 200 MHz carrier
(1,584 subcarriers, two layers) received on sixteen ports: it descrambles
DMRS and PTRS, keeps a smoothed channel estimate of every port in sixteen
256x128 SRAMs, solves the common oscillator phase and eight subarray
residuals per symbol together with its neighbours over a west-to-east
cascade, and streams the rotated estimates out as combining weights. Four
instances abut in a row.

<img src="runs/pnce_units_small.png" alt="Placement by unit" width="480"> <img src="runs/pnce_routed.png" alt="Routed layout" width="300">

The placement coloured by unit (left, full size with its legend in
`runs/pnce_units.png`) and the routed layout (right).

**Status: release 1.2 signed off** (SIGNOFF PASS with the release bars and nothing open, 31 checks, all 11 planted faults caught, own checks 10 of 10, in 100 minutes from a clean checkout of commit `5423490`). A first release run of `8cb010b`, the same layout, failed only sign-off's fault check, because the outline check failed without its planted fault (see Open). Release 1.2 is a
new implementation of release 1.1's function, drop-in for the chip with the
same outline and all 998 pins equal to release 1.1's abstract, that recovers
hold cells, area and power. Synthesis infers clock gates below the RTL's
gates, the clock tree is built anew with the SRAM clocks one level early,
the scan chains are stitched by clock net, and the repair on the routed
layout gives back the SLVT cells that timing does not need. Its release run
is of commit `5423490` (`runs/release_1_2.rst`), and every release
1.2 figure below comes from that run or from the project's own scripts on
its layout. Releases 1.0 and 1.1 were signed off in the run of commit
`8f04980` (`runs/release_1_1.rst`). Paths through the SRAMs rest on their
typical-only timing view, derated by 10%, and the SRAMs count with an
assumed 2.5 mW each, so every figure that includes them is an estimate. The
release notes are in `doc/release_notes.rst`.

## Targets and results

| Target | Limit | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Compute clock, setup at SS with 5% OCV | 678 ps | +4.1 ps slack | +9.5 ps slack | sign-off |
| Hold at FF | >= 0 | +2.2 ps slack | +12.4 ps slack | sign-off |
| Clock insertion delay | <= 380 ps | 339.2 ps SS, 220.3 ps FF | 331.1 ps SS, 202.5 ps FF | `make clock_report` |
| Clock skew, registers and SRAMs | <= 60 ps | 46.1 ps SS, 43.7 ps FF | 34.2 ps SS, 24.5 ps FF | `make clock_report` |
| Cascade edge registers | within 20 ps | 14.9 ps SS, 8.7 ps FF (all 314) | 14.7 ps SS, 6.4 ps FF (142 of the sum) | `make clock_report` |
| Cascade add, SS (DR6) | >= 0 | +67.1 ps | +77.6 ps | `make clock_report` |
| SLVT share | <= 28% | 5.5% | 11.9% | `make slvt-share` |
| Static IR drop per rail | <= 3% | 0.62% (estimate) | 0.58% (estimate) | sign-off |
| Idle standard-cell power | <= 15% of full load | 11.98% (3.38 of 28.18 mW) | 12.35% (5.51 of 44.63 mW) | `make idle-power` |
| Die area (goal) | <= 62,562 um2 | 62,561 um2 | 62,561 um2 | sign-off |
| Cells, synthesized and in the layout | about 80,000 | 83,553 synthesized, 95,624 placed | 95,538 and 112,835 | sign-off, `make hold-classes` |
| Symbol rate (R2) | <= 13,150 cycles | 7,223 cycles | 7,223 cycles | bench, workload |
| First-weight latency (R3) | <= 400 cycles | 223 (one instance), 220 (four chained) | the same | bench, chain test |
| Scan chains | 16, full scan | 16 chains shift correctly | the same | `make scan-sim` |
| Coverage, lines and branches | 90% | 99.7%, 99.4% | 99.7%, 99.4% | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 | sign-off |

Release 1.2's own targets, each measured on both layouts by the same
command:

| Target | Goal | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| 1. Hold cells | at most half of release 1.1's | 4,211 (42%) | 10,033 | `make hold-classes` |
| 2. Cell area | at most 98% of release 1.1's | 14,628.4 um2 (90.5%) | 16,165.8 um2 | sign-off goal `cell_area_um2` |
| 3. Standard-cell power at the workload, TT | at least 5% below release 1.1's | 28.18 mW (-36.9%) | 44.63 mW | `make idle-power`, `make power-split` |
| 3. Sign-off power and leakage | no higher than release 1.1's | 72.2 mW, 2.170 mW | 87.6 mW, 2.226 mW | sign-off figures `power_mw` (a goal) and `leakage_power_mw` |
| 4. Abutted pair, setup at SS, sum and total | at least 40 ps each | +55.7 ps, +90.7 ps | +66.8 ps, +24.5 ps | `make abutment-sta` |
| 5. Units in their floorplan regions | `make unit-regions` passes | missed: 7 units far | 4 units far | `make unit-regions` |

Target 5 stays open after three attempts (`runs/placement_1.rst`,
`runs/unit_regions_2.rst`): a spine region and two fences of the far units
each broke setup or the clock bounds, because the centre of the floorplan
is over-subscribed and fencing one unit pushes the unfenced ones out. The
best figure is release 1.1's four units far.

## Exit criteria

| Criterion | Result | Run |
|---|---|---|
| E1, sign-off passes at the accepted lane count (two) | SIGNOFF PASS, release bars, nothing open: 31 checks, 11 planted faults caught, own checks 10 of 10 | `runs/release_1_2.rst`, commit `5423490` |
| E2, the Liberty views and the LEF abstract agree with the routed block's STA within 10 ps on every port | nine cases at SS, TT and FF, both modes, all within 10 ps; committed views equal the rebuilt ones | `make check-views`, sign-off rebuilt |
| E3, matched cascade pins, and STA of two abutted instances from the views meets setup and hold | 156 pin pairs; sum +55.7 ps setup (SS), +135.2 ps hold (FF); total +90.7 ps and +119.2 ps; abutted clocks may differ by 55.7 ps | `make cascade-pins`, `make abutment-sta`, `make abutment-skew` |
| E4, the sustained workload shows R2 and R3 with four instances chained, and the idle window gives the power ratio | 7,223 cycles per symbol, latency 223 (one instance) and 220 (four chained), idle 11.98% (3.38 of 28.18 mW) of full load | bench and chain test, `make idle-power` |

## RTL freeze

The RTL is frozen at commit `02333bf`. Its synthesis gives 95,670 cells at
the slow corner, 17,877 of them flops, and 14,626 um2 of standard cells once
the scanned flops are counted as scan flops, beside 22,472 um2 of SRAMs. At
62% utilization (standard cells, taps and SRAMs over the core) and 1.6:1
this gives a core of 310.500 x 194.400 um (60,361 um2) and, with a 2.16 um
margin, a die of 314.820 x 198.720 um (62,561 um2), which the locked limits
hold as a goal. The floorplan holds the design at 61.9% of that core. The
release 1.0 layout has 112,795 standard cells. Release 1.2 keeps that
outline for the chip, and its synthesis with clock gates gives 83,553 cells
(60.1% of the core). A later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit.

## What is closed and what is open

Closed: the frozen RTL at two lanes with its bit-exact model, the
self-checking testbench (twelve runs, with the last-beat throttle asserted in
every run) and fifteen chain runs of four instances, sign-off of the routed
layout in both modes with the release bars, the project's own checks of
scan, clocks, utilization and outline, SLVT share, idle power, cascade pins,
pins against release 1.1's abstract, views and the abutted pair,
equivalence of the routed netlist to the RTL, and the hand-off views,
committed in `views/` and compared with the rebuilt ones at every sign-off.

Closed in release 1.1: the fix of the hidden restart of the chain's phase
origin, now part of `rtl/`, `model/` and `tests/`, reviewed case by case
(the design review's Review of release 1.1, R1 to R9) and tested by the
chain runs.

Closed in release 1.2: the recovery of hold cells (10,033 to 4,211), cell
area, standard-cell power at the workload (44.63 to 28.18 mW) and leakage,
with the abutted pair's skew bound back above 40 ps (55.7 ps); the stale
reference cases R2 and R7 of release 1.1's review, now run in the chain
test within their bounds (worst 326 and 272 of a 65,536 turn against 670
and 773); the review of the new clocking (the design review's Review of
release 1.2 clocking, CK1 to CK11); and the comparison of the layout's
outline and pins with release 1.1's abstract, in CI (`make check-pins`,
seen to fail on a pin moved by one database unit with `make pin-faults`).
The run records are `runs/hold_recovery_1.rst`, `runs/clock_gating_1.rst`
and `runs/release_1_2.rst`.

Open, or known weak (details in `doc/design_review.rst`):

- units in their floorplan regions (target 5 of release 1.2): seven units
  sit away from the floorplan's intent, four in release 1.1; three region
  attempts missed setup or the clock bounds, so the placer's choice stands
  (`runs/placement_1.rst`, `runs/unit_regions_2.rst`);
- the early SRAM clock still comes after the writers' early clock, which
  hang two gates deep, so the SRAM inputs keep 3,690 of the 4,211 hold
  cells (CK2);
- sign-off holds `scan_en` constant in both modes, so the switch from
  capture to shift into the clock gates is timed only by the flow (CK5);
- the timing margins are thinner by design: setup +4.1 ps at SS and hold
  +2.2 ps at FF in sign-off, where release 1.1 had +9.5 and +12.4 ps;
- the outline check (`make outline`) now asks at most 63% of the frozen
  outline, where it asked 62% within one point, since release 1.2's
  synthesis fills release 1.1's outline to 60.1%; the planted fault of
  that check now trips its new criterion that the floorplan holds no
  clock-tree or hold cell, and its utilization bound was seen to fail by
  hand on a floorplan with larger flops and inverters (67.2%);
- release 1.0 keeps the hidden restart; in release 1.1 and 1.2, after an
  east-end restart every instance rotates by 0 until the chain measures the
  next symbol (an error bounded by the spacing of the DMRS symbols, not by
  uptime), and any missed total drops that instance's `ref`, also when the
  origin did not move;
- resets of the APB side alone and chains that mix releases are bounded or
  ruled out in the documents but not run, and the skew bound between a
  release 1.1 and a release 1.2 instance was not measured;
- four mutants survive the bench in sign-off's mutation check: three are
  proved to change no output at the ports (`make mutant-proofs`), and one
  (bit 2 of the control block's limit register) changes only stall timing,
  which the specification leaves free;
- the cell count (83,553 synthesized in release 1.2, 95,538 in release 1.1)
  is above the planned 80,000, which the specification allows to move;
- one set of extraction rules serves every corner, and the functional views
  are checked at two operating points, the shift views at the budget only.

## Using the repository

You need the tools that `tools/README.rst` lists (synthesis, layout,
simulation and equivalence), OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Yosys, SymbiYosys with Yices, Python 3 and the installed sign-off
command `signoff`, which is the project's sign-off. `make check-programs`
names any that is missing. The test command, which CI runs through
`.ci/run`, is

    make ci

It runs the model's self-test, the unit testbenches, the mutant proofs,
sign-off's function checks with mutants and coverage, the chain runs, the
flow at full size through detailed routing and the repair on the routed
layout, the comparison of its pins and outline with release 1.1's abstract
and its planted fault, sign-off's early constraint check on the placed
layout, equivalence of the final netlist and the slack gate. In a clean checkout, `make signoff` builds the design from `rtl/` to
GDS, writes the hand-off views, runs the whole sign-off and then `make
own-checks`. Each sign-off run also plants faults, in the input of every own
check and in a committed view (`signoff/pnce.faults.toml`), and expects each
to be caught. Make `build/` a link to a folder outside the checkout before
you start, because a full build writes several gigabytes.

`make handoff` writes the views for the chip and `make views` copies those
that are committed into `views/`. The views of release 1.1 are committed in
`views/1.1/` (see `doc/integration.rst`). `make layout-pictures`,
`make unit-regions`, `make hold-classes`, `make power-split`,
`make sram-slack`, `make path-report` and `make integration-figures` write
the pictures and the figures of the run records.

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/`, `tests/` | the testbench, the chain test, unit testbenches, the generated vectors, the test faults and the mutants to prove |
| `model/` | the bit-exact reference model and the vector generator |
| `constraints/` | the SDC of both modes |
| `flow/` | floorplan, power grid, scan, clock tree, routing, ECO, hand-off and picture scripts |
| `scripts/` | the own checks, the mutant proofs, the report scripts and the generators they use |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, its planted faults, the locked limits and the open items |
| `views/` | the hand-off views that the chip reads, generated by `make handoff`; those of release 1.1 in `views/1.1/` |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `runs/` | the run table, a record of each decisive run, sign-off figures and the layout pictures |

## Earlier releases

`make signoff` at the head builds release 1.2. Releases 1.0 and 1.1 are rebuilt from their release commits, not from the
current sources. Both were signed off in one run of commit `8f04980`. In a
clean checkout of that commit, with `build/` a link to an empty folder
outside it, run

    make signoff SIGNOFF_FLAGS="-j 4 --release"

It builds release 1.0 through the flow to GDS, writes its views and signs it
off with `signoff/pnce.toml`. It then applies the functional ECO of release
1.1 to that routed database, with the RTL, model and test patches in `eco/`
of that commit, writes the release 1.1 views and signs that layout off with
`signoff/pnce_eco.toml`. The own checks run on both layouts. The run record
*Release 1.1* gives the commit, the command, the figures of that run and the
checksums of the files that are not committed. Release 1.0 was first signed
off from commit `f94b5ca` by the same command (the run record
*Release 1.0*), and the run of `8f04980` rebuilt its DEF, SPEF and netlists
byte for byte.
