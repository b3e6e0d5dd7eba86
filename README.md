# Pangolin-PNCE

`pnce` is the joint phase-noise and channel estimator of a 5G millimeter-wave
base-station receiver, hardened in ASAP7 as one flat, arrayable hard macro
clocked at 1.6 GHz (625 ps), release 2.2; release 1.2 runs at 1.475 GHz
(678 ps) in the same outline. One instance serves one 200 MHz carrier
(1,584 subcarriers, two layers) received on sixteen ports: it descrambles
DMRS and PTRS, keeps a smoothed channel estimate of every port in sixteen
256x128 SRAMs, solves the common oscillator phase and eight subarray
residuals per symbol together with its neighbours over a west-to-east
cascade, and streams the rotated estimates out as combining weights. Four
instances abut in a row.

<img src="runs/pnce_units_small.png" alt="Placement by unit" width="480"> <img src="runs/pnce_routed.png" alt="Routed layout" width="300">

The placement of release 2.2 coloured by unit (left, full size with its
legend in `runs/pnce_units.png`) and its routed layout (right), run r22a.

**Status: release 2.2 is not signed off.** Release 2.2 repairs one defect
of release 2.1's input side (`runs/release_2_2_runs.rst`): a symbol's
first beat, taken at the port in the cycle in which a cleared `ENABLE`
reached `clk`, waited in the port register, so the symbol took the
configuration written during the pause. Every first beat now starts its
symbol at the next edge and takes the snapshot of the cycle in which it
transferred. Its layout is a new run of the whole flow (r22a), whose
routed-layout repair now trims the clock skew and keeps 6 ps of hold in
hand. No ECO was made on release 2.1's database, so no ECO script of
release 2.1 fell out of use. Its release run of commit `4b8bec3` with the
release bars (`runs/release_2_2.rst`) gave SIGNOFF FAIL on one item only: 30 checks
passed, and the fault check failed on the idle check's planted fault, which
`signoff/pending` lists; the own checks passed 9 of 10. In the workload's
idle window it still draws 16.96% of the loaded window's standard-cell
power at SS at 625 ps, against 15%. That miss and the planted fault of the
idle check, which cannot be shown caught while the check fails, stand in
`signoff/pending`. Seven units also lie far from their floorplan regions
(`make unit-regions`), as one did in release 2.1. Release 1.2 stays signed off at
1.475 GHz (commit `5423490`, `runs/release_1_2.rst`). Paths through the
SRAMs rest on their typical-only timing view, derated by 10%, and the SRAMs
count with an assumed 2.5 mW each, so every figure that includes them is an
estimate. The release notes are in `doc/release_notes.rst`.

## Targets and results

Release 2.2's figures come from its release run of commit `4b8bec3`, whose
final DEF equals that of layout run r22a byte for byte, and from the
project's own scripts on that layout; release 2.1's from its release run.

| Target | Limit | Release 2.2 | Release 2.1 | Source |
|---|---|---|---|---|
| Compute clock, setup at SS with 5% OCV | 625 ps | +2.6 ps slack | +4.8 ps slack | sign-off |
| Hold at FF | >= 0 | +3.1 ps slack | +3.0 ps slack | sign-off |
| Clock insertion delay | <= 380 ps | 358.9 ps SS, 227.4 ps FF | 363.0 ps SS, 234.6 ps FF | `make clock_report` |
| Clock skew, registers and SRAMs | <= 60 ps | 54.6 ps SS, 34.7 ps FF | 56.2 ps SS, 36.0 ps FF | `make clock_report` |
| Cascade edge registers | within 20 ps | 11.0 ps SS, 10.7 ps FF | 17.5 ps SS, 7.8 ps FF | `make clock_report` |
| SLVT share | <= 28% | 8.1% | 9.4% | `make slvt-share` |
| Outline | release 1.1's, at most 63% full | 60.62%, no repair cell in the floorplan | 60.30% | `make outline` |
| Idle standard-cell power at SS | <= 15% of full load | missed: 16.96% (4.49 of 26.46 mW) | missed: 17.33% | `make idle-power` |
| Sign-off power (goal) | <= 87.6 mW | 75.4 mW (leakage 2.202 mW at TT) | 76.6 mW | sign-off `power_mw` |
| Cell area | reported | 14,875 um2 | 14,878 um2 | sign-off `cell_area_um2` |
| Hold cells | reported | 3,489 (SRAM 2,798, input 429, register 34, scan 228) | 4,092 | `make hold-classes` |
| Abutted pair, setup at SS, sum and total | at least 40 ps each | +106.5 ps, +155.7 ps | +130.6 ps, +148.7 ps | `make abutment-skew` |
| Abutted pair, clock skew tolerated | 40 ps either way | 86.2 ps (west later), 112.2 ps (east later) | 82.7 ps, 107.5 ps | `make abutment-skew` |
| Symbol rate (R2) | <= 13,150 cycles | 7,252 cycles | 7,252 cycles | bench, workload |
| First-weight latency (R3) | <= 400 cycles | 231 (one instance), 232 (four chained) | 231, 232 | bench, chain test |
| Local sum after the last beat | one window for every kind | 144 cycles for every kind | 144 cycles | port bench |
| Snapshot of a first beat taken as `ENABLE` falls | that of its transfer cycle | kept: the paused symbol keeps the old values | missed: takes the values written in the pause | port bench, `enable_pause` |
| Die area (goal) | <= 62,562 um2 | 62,561 um2 | 62,561 um2 | sign-off |
| Units in their floorplan regions | `make unit-regions` passes | missed: 7 units far | missed: 1 unit far (slice 6) | `make unit-regions` |

The idle ratio at SS was never met: release 1.0 idled at 15.8%, release
1.2 at 16.35% at 678 ps, release 2.0 at 16.86% and release 2.1 at 17.33%.
Release 2.2's repair changes no clock gating. Its ratio is 0.37 points
below release 2.1's, with 603 fewer hold cells; the split of that change
was not analysed. Where the idle power goes, and what was tried, is in
`runs/release_2_0_runs.rst`: the clock keeps running in idle through the
ungated tree to the cascade's edge registers, the input unit's port and
wake-up logic and the control, and the registers on that tree and SLVT
leakage make up most of the rest.

## Exit criteria

| Criterion | Result | Run |
|---|---|---|
| E1, sign-off passes | not passed: SIGNOFF FAIL with the release bars, 30 checks passed; the fault check failed only on the idle ratio's planted fault, which is listed | `runs/release_2_2.rst`, commit `4b8bec3` |
| E2, the Liberty views and the LEF abstract agree with the routed block's STA within 10 ps on every port | nine cases at SS, TT and FF, both modes, within 10 ps | `make check-views`, run r22a |
| E3, matched cascade pins, and STA of two abutted instances from the views meets setup and hold | 156 pin pairs; sum +106.5 ps setup (SS), +112.2 ps hold (FF); total +155.7 ps and +86.2 ps | `make cascade-pins`, `make abutment-sta`, `make abutment-skew`, run r22a |
| E4, the sustained workload shows R2 and R3 with four instances chained, and the idle window gives the power ratio | 7,252 cycles per symbol, latency 231 (one instance) and 232 (four chained); idle 16.96% at SS, missed | bench and chain test at 625 ps, `make idle-power`, run r22a |

## RTL freeze

The RTL of release 2.2 is release 2.0's (frozen at commit `012696d`) with
the repairs of commits `7f63718` (local sums at one cycle, first beats only
once the solver is free), `7843733` (reset handshakes gated from the pins)
and `bcfcf48` (a first beat starts its symbol at the next edge whatever
`ENABLE` does). Synthesis gives 85,136 cells, 18,285 of them registers. The
outline is release 1.1's: core 310.500 x 194.400 um, die 314.820 x
198.720 um, which the layout fills to 60.62%. A later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit.

## What is closed and what is open

Closed: the repair of release 2.2, with the port bench's `enable_pause`
runs, which fail on release 2.1's RTL and pass on release 2.2's; the three
port repairs of release 2.1 with their runs; the slack gate's rows for the
reset paths; the route check of the repair on the routed layout; the
narrowed sign-off allowances; the 1.6 GHz grade's constraints; the layout at
625 ps with positive setup and hold in sign-off and the clock skew within
its bound; the hand-off views; the review of the pipeline and clocking (the
design review's P1 to P6); the idle check at SS with TT and FF beside it;
and the comparison of the layout's outline and pins with release 1.1's
abstract.

Open, or known weak (details in `doc/design_review.rst`,
`runs/release_2_0_runs.rst`, `runs/release_2_1_runs.rst` and
`runs/release_2_2_runs.rst`):

- the idle ratio at SS (16.96% at 625 ps against 15%), and with it
  sign-off's planted fault of the idle check; release 2.0's five attempts
  missed, and the two that came near 15% missed setup;
- the margins are thin: setup +2.6 ps at SS and hold +3.1 ps at FF in
  sign-off, and the insertion delay 358.9 ps against 380 ps at SS; the
  clock skew (54.6 ps against 60 ps) holds only because the routed-layout
  repair trims it, and sign-off read an SRAM input's hold 4 ps below the
  flow, so that repair keeps 6 ps of hold in hand;
- the closure at 625 ps varies from run to run: release 2.2's change of a
  few gates moved synthesis by about 2,000 cells, and its layout needed the
  skew trim and the larger hold margin in the routed-layout repair;
- the `enable_pause` runs pause a PTRS symbol and change it through
  `SCRAMBLING_ID` only, from an idle input, at two `pclk` phases; a paused
  DMRS symbol, the other snapshot fields and a first beat taken while the
  input is still busy are not run, and the runs reach into the RTL by name
  to time the write;
- at the first two edges after `rst_n` asserts, before the input unit's
  reset, the port register still captures an offered beat that did not
  transfer at the port (two per reset in the port bench); the reset clears
  it before it reaches the slices;
- the locked testbench asserts the resets between clock edges, which the
  interface no longer allows; the handshakes still fall at once there;
- units in their floorplan regions: seven units lie far from their
  regions (the reference generator, slices 0, 1, 3 and 5, the control and
  the APB registers; release 2.1: slice 6 only);
- the SRAM inputs keep 2,798 of the 3,489 hold cells (CK2);
- sign-off holds `scan_en` constant in both modes, so the switch from
  capture to shift into the clock gates is timed only by the flow (CK5);
- chains that mix release 2.2 with earlier releases are ruled out in the
  interface and not run; resets of the APB side alone are bounded but not
  run;
- six mutants survive the locked bench in release 2.2's sign-off, which
  still passes the mutation bars (26 of 30, 18 of 20 in control logic):
  three are proved to change no output at the ports (`make mutant-proofs`),
  survivor 94 (the output unit's owed-beat count) is caught by the lane unit
  bench (`runs/mutant_proofs_3.rst`), survivor 106 (`port_transfer`
  stuck at 1 as the condition of `first_next`) is caught by the port bench's
  `late_write`, `one_beat` and `enable_pause` runs (`runs/release_2_2.rst`),
  and survivor 4 (`limit_reg[2]` stuck at 1) was found in release 1.0 to
  move only stall timing, which the specification leaves free;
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

On commit `f74e8b3`, `.ci/run` in a clean clone with an empty `HOME`
passed in 1,683 s on this machine; after it only documents changed.
It runs the model's
self-test, the unit testbenches, the mutant proofs, sign-off's function
checks with mutants and coverage, the chain runs and the port bench's runs, the
flow at full size through detailed routing and the repair on the routed
layout, the comparison of its pins and outline with release 1.1's abstract
and its planted fault, sign-off's early constraint check on the placed
layout, equivalence of the final netlist and the slack gate with its reset paths. `make eco`
itself fails on a router violation or an unrouted net in the routed-layout
repair. In a clean checkout, `make signoff` builds the design from `rtl/` to
GDS, writes the hand-off views, runs the whole sign-off and then `make
own-checks`. Each sign-off run also plants faults, in the input of every own
check and in a committed view (`signoff/pnce.faults.toml`), and expects each
to be caught. Make `build/` a link to a folder outside the checkout before
you start, because a full build writes several gigabytes.

`make handoff` writes the views for the chip and `make views` copies those
that are committed into `views/`. The views of releases 1.1, 1.2, 2.0 and
2.1 are committed in `views/1.1/`, `views/1.2/`, `views/2.0/` and
`views/2.1/` (see
`doc/integration.rst`). `make layout-pictures`,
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
| `views/` | the hand-off views that the chip reads, generated by `make handoff`; those of releases 1.1, 1.2, 2.0 and 2.1 in `views/1.1/`, `views/1.2/`, `views/2.0/` and `views/2.1/` |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `runs/` | the run table, a record of each decisive run, sign-off figures and the layout pictures |

## Earlier releases

`make signoff` at the head builds release 2.2 and signs it off with
`signoff/pnce_1600.toml`. Release 2.1 is rebuilt from its release commit
`333a0a0` by the same command. Release 2.0 is rebuilt from its release commit
`98434dd` by the same command. Release 1.2 is rebuilt from its release commit
`5423490` by the same command, which signs it off with `signoff/pnce.toml`.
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
