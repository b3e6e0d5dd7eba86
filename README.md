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

<img src="runs/pnce_routed.png" alt="Routed layout" width="480">

**Status: signed off.** The RTL is frozen at commit `02333bf`. `make
signoff` in a clean checkout of commit `c74eacf`, on a newly set-up
machine, built it to GDS, gave SIGNOFF PASS in both modes with the locked
limits compared and ten planted faults caught, and all nine of the
project's own checks passed (`runs/signoff_7.rst`). Its figures are exactly
those of the earlier runs of commits `a1dabc8`, `49bcfd4` and `9b95833`
(`runs/signoff_4.rst` to `runs/signoff_6.rst`, `runs/own_checks_3.rst`), and
all figures below come from the run of `c74eacf` unless the row names
another source. Paths through the SRAMs rest on their typical-only timing
view, derated by 10%, and the SRAMs count with an assumed 2.5 mW each, so
every figure that includes them is an estimate. Known weaknesses of the
design stay listed below.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS with 5% OCV | 678 ps | +6.5 ps slack | sign-off |
| Hold at FF | >= 0 | +12.2 ps slack | sign-off |
| Clock insertion delay | <= 380 ps | 328.3 ps SS, 205.1 ps FF | `make clock_report` |
| Clock skew, registers and SRAMs | <= 60 ps | 26.5 ps SS, 24.5 ps FF | `make clock_report` |
| Cascade edge registers | within 20 ps | 13.2 ps SS, 5.5 ps FF | `make clock_report` |
| Cascade add, SS (DR6) | >= 0 | +55.7 ps | `make clock_report` |
| SLVT share | <= 28% | 12.5% | `make slvt-share` |
| Static IR drop per rail | <= 3% | 0.58% (estimate) | sign-off |
| Full-load power, workload | | 87.8 mW, 44.1 mW of it in the SRAMs (estimate) | sign-off |
| Idle standard-cell power | <= 15% of full load | 12.35% (5.53 of 44.80 mW) | `make idle-power` |
| Utilization at RTL freeze | 62% | 61.9% (final layout 64.7%) | `make outline` |
| Outline | 1.6:1, wider than tall | 1.584:1, die 314.820 x 198.720 um | `make outline` |
| Cells | about 80,000 | 95,670 synthesized at two lanes | sign-off |
| Symbol rate (R2) | <= 13,150 cycles | 7,223 cycles | bench, workload |
| First-weight latency (R3) | <= 400 cycles | 223 (one instance), 220 (four chained) | bench, chain test |
| Cascade pins matched (E3) | all | 156 pairs | `make cascade-pins` |
| Views against the routed block (E2) | within 10 ps | worst 1.0 ps at the port budget and 4.3 ps at a heavy point, 994 port bits at SS, TT and FF; shift views 1.0 ps at SS, TT and FF | `make check-views` |
| Two abutted instances (E3) | setup and hold met | sum +50.7 ps setup (SS), +145.5 ps hold (FF); total +56.1 and +153.7 ps | `make abutment-sta` |
| Scan chains | 16, full scan | 16 chains shift correctly | `make scan-sim` |
| Coverage, lines and branches | 90% | 99.7%, 99.4% | sign-off |

## RTL freeze

The RTL is frozen at commit `02333bf`. Its synthesis gives 95,670 cells at
the slow corner, 17,877 of them flops, and 14,626 um2 of standard cells once
the scanned flops are counted as scan flops, beside 22,472 um2 of SRAMs. At
62% utilization (standard cells, taps and SRAMs over the core) and 1.6:1
this gives a core of 310.500 x 194.400 um (60,361 um2) and, with a 2.16 um
margin, a die of 314.820 x 198.720 um (62,561 um2). The floorplan holds the
design at 61.9% of that core. A later change to `rtl/` needs a reason from a
report, a review or a failing test, named in its commit.

## What is closed and what is open

Closed: the frozen RTL at two lanes with its bit-exact model, the
self-checking testbench (twelve runs, and three chain runs of four
instances with a reset in mid-symbol and, at either end, between a last beat
and the cascade's answer), sign-off of
the routed layout in both modes with every check passed, the project's own
checks of scan, clocks, utilization and outline, SLVT share, idle power and
cascade pins, equivalence of the routed netlist to the RTL, and the hand-off
views of both modes with their check and the abutted pair.

Open, or known weak (details in `doc/design_review.rst`):

- an east-end reset after its last beat leaves the other instances on the
  old phase origin, and the first symbol after it is rotated about 5 degrees
  wrong in the chain run that covers it; clearing `ref_valid` on a missing
  total was tried and left two symbols unrotated instead, so the rule stands
  as specified;
- after a west time-out, whether an instance further east takes the late
  sum depends on the carriers' skew, which the specification does not bound;
- four mutants survive the bench in the sign-off runs: two are proved
  equivalent at their own module (`make mutant-proofs`), one differs at its
  slice but is argued by hand, not proved, to be hidden at the ports by the
  reset timing, and one changes only stall timing, which the specification
  leaves free;
- the cell count (95,670) is above the planned 80,000, which the
  specification allows to move; hold repair and the clock tree add about
  three points of utilization after RTL freeze;
- the functional views are checked at two operating points, the port
  budget and one heavier point, and the shift views at the budget only.

## Using the repository

You need the tools that `tools/README.rst` lists (synthesis, layout,
simulation and equivalence), OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Yosys, SymbiYosys with Yices, Python 3 and the installed sign-off
command `signoff`, which is the project's sign-off. The test command, which
CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, the unit testbenches, the mutant proofs,
sign-off's function checks with mutants and coverage, the three chain runs,
the flow at full size through detailed routing, sign-off's early constraint
check on the placed layout, equivalence of the routed netlist and the slack
gate. `make signoff`
builds everything from a clean checkout to GDS and the ECO, writes the
hand-off views, runs the whole sign-off and then `make own-checks`. The
sign-off run also plants a fault in the input of every own check
(`signoff/pnce.faults.toml`) and expects that check to fail.
Make `build/` a link to a folder outside the checkout before you start, because a
full build writes several gigabytes. `make handoff` writes the views for the
chip, described in `doc/integration.rst`.

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/`, `tests/` | the testbench, the chain test, unit testbenches, the generated vectors, the test faults and the mutants to prove |
| `model/` | the bit-exact reference model and the vector generator |
| `constraints/` | the SDC of both modes |
| `flow/` | floorplan, power grid, scan, clock tree, routing, ECO and hand-off scripts |
| `scripts/` | the own checks, the mutant proofs and the generators they use |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, a record of each decisive run, sign-off figures and the layout pictures |
