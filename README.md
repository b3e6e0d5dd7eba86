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

![Routed layout](runs/pnce_routed.png)

**Status: not signed off.** The block is routed to GDS at full size with two
rotation lanes, and the testbench, equivalence and the project's own checks
pass, but the sign-off run still has open items (listed below and in
`signoff/pending`). The RTL is not frozen yet.

## Targets and results

Figures come from the layout of commit `32977f5` and the first full
sign-off run on it (`runs/signoff_1.rst`), unless the row names another
source; the own checks ran on the same layout (`runs/own_checks_1.rst` and
`make clock_report`). Paths through the
SRAMs rest on its typical-only timing view, derated by 10%, so every figure
that includes them is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS with 5% OCV | 678 ps | +2.9 ps slack | sign-off |
| Hold at FF | >= 0 | +4.7 ps slack | sign-off |
| Clock insertion delay | <= 380 ps | 333.5 ps SS, 203.0 ps FF | `make clock_report` |
| Clock skew, registers and SRAMs | <= 60 ps | 28.9 ps SS, 19.1 ps FF | `make clock_report` |
| Cascade edge registers | within 20 ps | 18.0 ps SS, 10.6 ps FF | `make clock_report` |
| Cascade add, SS (DR6) | >= 0 | +75.8 ps | `make clock_report` |
| SLVT share | <= 28% | 13.1% | `make slvt-share` |
| Static IR drop per rail | <= 3% | 0.74% (estimate, SRAMs at 2.5 mW) | sign-off, `runs/signoff_2.rst` |
| Full-load power, workload | | 88.9 mW, 44.1 mW of it in the SRAMs | sign-off, `runs/signoff_2.rst` |
| Idle standard-cell power | <= 15% of full load | not measured yet | open |
| Utilization | 62% | 62.6% placed, 64.7% final | `make check_floorplan`, `make outline` |
| Outline | 1.6:1, wider than tall | 1.584:1 (315.2 x 198.7 um die) | `make outline` |
| Cells | about 80,000 | 96,780 synthesized at two lanes | `make synth` |
| Symbol rate (R2) | <= 13,150 cycles | 7,223 cycles | bench, workload |
| First-weight latency (R3) | <= 400 cycles | 223 (one instance), 220 (four chained) | bench, chain test |
| Scan chains | 16, full scan | 16 chains shift correctly | `make scan-sim` |

## What is closed and what is open

Closed: the bit-exact reference model, the full-size RTL at two lanes, the
self-checking testbench (twelve runs and the four-instance chain test), the
floorplan with SRAM rows flush with the north and south edges and pins by
side, scan insertion, the clock tree, routing without router violations,
setup at SS and hold at FF in the flow's own timing, equivalence of the
routed netlist to the RTL, and the project's own checks of clocks, scan, SLVT
share and outline.

Open, each with its figure in `signoff/pending`:

- the first full run failed on parasitics, power and drop (scan port buffer
  names), on unlisted crossings and on unlisted constant ports; after the
  fixes of commit 36a4728 these checks pass on a rebuilt layout
  (`runs/signoff_2.rst`), but no whole run has confirmed them yet;
- the mutation check caught 25 of 30 drawn mutants in that run, one short
  of the bar; with the test of the compute reset's test-mode bypass added
  since, a mutants-only run passes the bar, and four mutants of all logic
  and two of control logic still survive (solver state decodes, a bit of the
  throttle limit, two reset values that no port shows in a short run);
- a chain scenario with one instance reset between its last beat and its
  sum is not in the chain test yet;
- utilization is 65.0% in the final layout against 62%, because hold repair
  adds about 12,000 buffers to the 62.6% of the placed design;
- the idle-power ratio has no measurement yet;
- the cell count (96,780 at the smallest accepted lane count) is above the
  planned 80,000, an estimate that the specification allows to move;
- RTL freeze, coverage exclusions and the hand-off views (Liberty at three
  corners, LEF, the two-instance abutment check) are not done.

## Using the repository

You need the tools that `tools/README.rst` lists (synthesis, layout,
simulation and equivalence), OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Python 3 and the installed sign-off command `signoff`, which is
the project's sign-off. The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, the unit testbenches, sign-off's function
checks with mutants, the chain test, the flow at full size through detailed
routing, sign-off's early constraint check on the placed layout, equivalence
of the routed netlist and the slack gate. `make signoff` builds everything
from a clean checkout to GDS and the ECO, runs the whole sign-off and then
`make own-checks`. Make `build/` a link to a folder outside the checkout
before you start, because a full build writes several gigabytes.

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/`, `tests/` | the testbench, the chain test, unit testbenches and the generated vectors |
| `model/` | the bit-exact reference model and the vector generator |
| `constraints/` | the SDC of both modes |
| `flow/` | floorplan, power grid, scan, clock tree, routing and ECO scripts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface and design review |
| `runs/` | the run table, a record of each decisive run and the layout pictures |
