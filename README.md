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

**Status: release 1.2 in progress, not signed off; release 1.1 signed off.**
Release 1.2 is a new implementation of release 1.1's function, with the same
outline and pins, that recovers hold cells, area and power. The head builds
it from `rtl/`, which now holds release 1.1's function, but no sign-off run
of it has been made, its views are not written, and `signoff/pending` lists
what is open. Its first runs (`runs/hold_recovery_1.rst`) cut the final hold
buffers from 10,033 to 2,936 with the outline and all 998 pins equal to
release 1.1's abstract (`make check-pins`); its power, area and abutment
figures are not measured yet. The figures below are release 1.1's.

Release 1.1 is a functional ECO on
the routed release 1.0 layout that fixes the chain's hidden restart of its
phase origin after an east-end reset. Its release run is of commit `8f04980`:
`make signoff SIGNOFF_FLAGS="-j 4 --release"` in a clean checkout, with an
empty build folder, rebuilt release 1.0 to GDS and gave SIGNOFF PASS for it
(31 checks, the locked RTL and limits compared, eleven planted faults
caught), ran the ECO on that database and gave SIGNOFF PASS for release 1.1
(32 checks, the frozen check of pins, outline, clock tree and placement
among them, four planted faults caught), each with the release bars and
nothing open, and all nine of the project's own checks passed on both
layouts, in 167 minutes (`runs/release_1_1.rst`). Every figure below comes
from that run and is the same for both releases unless its row says
otherwise. Release 1.0 is commit `f94b5ca` (`runs/release_1_0.rst`), and
its DEF, SPEF, netlist and views rebuild byte for byte from the same
checkout, with the same figures. Paths through the SRAMs rest on their
typical-only timing view, derated by 10%, and the SRAMs count with an
assumed 2.5 mW each, so every figure that includes them is an estimate. The
release notes are in `doc/release_notes.rst`.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS with 5% OCV | 678 ps | +9.5 ps slack | sign-off |
| Hold at FF | >= 0 | +12.4 ps slack | sign-off |
| Clock insertion delay | <= 380 ps | 331.1 ps SS, 202.5 ps FF | `make clock_report` |
| Clock skew, registers and SRAMs | <= 60 ps | 34.2 ps SS, 24.5 ps FF | `make clock_report` |
| Cascade edge registers | within 20 ps | 14.7 ps SS, 6.3 ps FF (1.1: 6.4 ps FF) | `make clock_report` |
| Cascade add, SS (DR6) | >= 0 | +77.6 ps | `make clock_report` |
| SLVT share | <= 28% | 11.9% | `make slvt-share` |
| Static IR drop per rail | <= 3% | 0.58% (estimate) | sign-off |
| Full-load power, workload |  | 87.6 mW at TT, about 44 mW of it in the SRAMs (estimate) | sign-off |
| Idle standard-cell power | <= 15% of full load | 12.35% (5.51 of 44.63 mW) | `make idle-power` |
| Utilization at RTL freeze | 62% | 61.9% | `make outline` |
| Outline | 1.6:1, wider than tall | 1.584:1, die 314.820 x 198.720 um | `make outline` |
| Die area (goal) | <= 62,562 um2 | 62,561 um2 | sign-off |
| Cells | about 80,000 | 95,670 synthesized at two lanes, 112,795 in the layout (1.1: 95,538 and 112,835) | sign-off |
| Symbol rate (R2) | <= 13,150 cycles | 7,223 cycles | bench, workload |
| First-weight latency (R3) | <= 400 cycles | 223 (one instance), 220 (four chained) | bench, chain test |
| Scan chains | 16, full scan | 16 chains shift correctly | `make scan-sim` |
| Coverage, lines and branches | 90% | 99.7%, 99.4% | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 20 of 20; three of the four survivors proved hidden | sign-off, `make mutant-proofs` |

## Exit criteria

| Criterion | Result | Run |
|---|---|---|
| E1, sign-off passes at the accepted lane count (two) | SIGNOFF PASS, release bars, nothing open: release 1.0 31 checks, release 1.1 32 checks | `runs/release_1_1.rst`, commit `8f04980` |
| E2, the Liberty views and the LEF abstract agree with the routed block's STA within 10 ps on every port | 994 port bits at SS, TT and FF: worst 1.0 ps at the port budget, 4.6 ps at a heavy point; shift views 1.0 ps; committed views of both releases equal the rebuilt ones | `make check-views`, sign-off rebuilt; `runs/release_1_1.rst` |
| E3, matched cascade pins, and STA of two abutted instances from the views meets setup and hold | 156 pin pairs; release 1.0: sum +65.2 ps setup (SS), +146.2 ps hold (FF), total +42.4 ps and +160.2 ps, abutted clocks may differ by 42.4 ps; release 1.1: sum +66.8 ps, total +24.5 ps setup, holds unchanged, abutted clocks may differ by 24.5 ps | `make cascade-pins`, `make abutment-sta`; `runs/release_1_1.rst`, `runs/integration_1.rst` |
| E4, the sustained workload shows R2 and R3 with four instances chained, and the idle window gives the power ratio | 7,223 cycles per symbol, latency 223 (one instance) and 220 (four chained), idle 12.35% of full load | bench and chain test, `make idle-power`; `runs/release_1_1.rst` |

## RTL freeze

The RTL is frozen at commit `02333bf`. Its synthesis gives 95,670 cells at
the slow corner, 17,877 of them flops, and 14,626 um2 of standard cells once
the scanned flops are counted as scan flops, beside 22,472 um2 of SRAMs. At
62% utilization (standard cells, taps and SRAMs over the core) and 1.6:1
this gives a core of 310.500 x 194.400 um (60,361 um2) and, with a 2.16 um
margin, a die of 314.820 x 198.720 um (62,561 um2), which the locked limits
hold as a goal. The floorplan holds the design at 61.9% of that core. The
final layout has 112,795 standard cells. A later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit.

## What is closed and what is open

Closed: the frozen RTL at two lanes with its bit-exact model, the
self-checking testbench (twelve runs, with the last-beat throttle asserted in
every run) and six chain runs of four instances (resets in mid-symbol and
between a last beat and the cascade's answer, and the carrier skew at its
bound and one cycle past it, with the rotation after a reset checked against
its specified bound), sign-off of the routed layout in both modes with the
release bars, the project's own checks of scan, clocks, utilization and
outline, SLVT share, idle power, cascade pins, views and the abutted pair,
equivalence of the routed netlist to the RTL, and the hand-off views,
committed in `views/` and compared with the rebuilt ones at every sign-off.

Closed in release 1.1: the fix of the hidden restart, now part of `rtl/`,
`model/` and `tests/`, specified in the specification and the interface,
reviewed case by case (the design review's Review of release 1.1, R1 to
R9), and tested by thirteen chain runs, seven of them new (the east end held
over two totals, a middle instance reset while a sum and while a total
passes, resets in consecutive symbols in both orders, all four together, and
the skew beyond its bound at the east end); the functional ECO that
implemented it on the routed release 1.0 database (three registers, 65 cells
added, 25 removed, 200 nets routed again, no router violation, setup and
hold as in release 1.0, `runs/eco_1_1.rst`); its sign-off with the frozen
check; and its views, committed in `views/1.1/`.

Open, or known weak (details in `doc/design_review.rst`):

- release 1.0 keeps the hidden restart: an east-end reset between its
  last beat and its total leaves the other instances on the old phase
  origin, with a rotation error that grows with the time since the chain
  started, so a chain of release 1.0 may reset its east end alone only
  inside a symbol; release 1.1 fixes it;
- release 1.1 lengthens the path from `casc_e_total_valid` by about 13 ps,
  so two abutted release 1.1 instances tolerate 24.5 ps of clock skew
  between them where release 1.0 tolerated 42.4 ps;
- in release 1.1, after an east-end restart every instance rotates by 0
  until the chain measures the next symbol (an error bounded by the spacing
  of the DMRS symbols, not by uptime), and any missed total drops that
  instance's `ref`, also when the origin did not move;
- the reset cases R2 and R7 (a stale `ref` recorded while a middle instance
  is reset or a carrier discards a symbol), resets of the APB side alone
  and chains that mix releases are bounded or ruled out in the documents
  but not run;
- the ECO's goals on cells added and removed and on nets routed again stand
  at their maximum (65, 25 and 200), so the ECO has no margin on them;
- four mutants survive the bench in sign-off's mutation check: three are proved
  to change no output at the ports (`make mutant-proofs`), and one (bit 2 of
  the control block's limit register) changes only stall timing, which the
  specification leaves free;
- four units (the reference generator, slices 0 and 1 and the solver) sit
  away from the floorplan's intent and `make unit-regions` fails on them; a
  spine region for them missed setup and the clock tree's bounds, so the
  placer's choice stands (`runs/placement_1.rst`); in the release 1.2 flow
  nine units are off, and two fenced placements of the far units either
  missed setup at global route or broke the skew and cascade-edge bounds
  (`runs/unit_regions_2.rst`);
- in release 1.1 the SRAM inputs keep a median hold slack of about 45 ps
  where 10 ps is asked; most of that surplus came from the repair's padding
  beyond the margin, which the release 1.2 flow turns off
  (`runs/hold_recovery_1.rst`);
- the cell count (95,670, and 95,538 in release 1.1) is above the planned
  80,000, which the specification allows to move;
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
flow at full size through detailed routing, sign-off's early constraint
check on the placed layout, equivalence of the routed netlist and the slack
gate. In a clean checkout, `make signoff` builds the design from `rtl/` to
GDS, writes the hand-off views, runs the whole sign-off and then `make
own-checks`. Each sign-off run also plants faults, in the input of every own
check and in a committed view (`signoff/pnce.faults.toml`), and expects each
to be caught. Make `build/` a link to a folder outside the checkout before
you start, because a full build writes several gigabytes.

`make handoff` writes the views for the chip and `make views` copies those
that are committed into `views/`. The views of release 1.1 are committed in
`views/1.1/` (see `doc/integration.rst`). `make layout-pictures`,
`make unit-regions`, `make hold-classes`, `make path-report` and
`make integration-figures` write the pictures and the figures of the run
records.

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

Releases 1.0 and 1.1 are rebuilt from their release commits, not from the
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
