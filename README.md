# Pangolin-PNCE

`pnce` is the joint phase-noise and channel estimator of a 5G millimeter-wave
base-station receiver, hardened in ASAP7 as one flat, arrayable hard macro
clocked at 1.6 GHz (625 ps), release 2.0; release 1.2 runs at 1.475 GHz
(678 ps) in the same outline. One instance serves one 200 MHz carrier
(1,584 subcarriers, two layers) received on sixteen ports: it descrambles
DMRS and PTRS, keeps a smoothed channel estimate of every port in sixteen
256x128 SRAMs, solves the common oscillator phase and eight subarray
residuals per symbol together with its neighbours over a west-to-east
cascade, and streams the rotated estimates out as combining weights. Four
instances abut in a row.

<img src="runs/pnce_units_small.png" alt="Placement by unit" width="480"> <img src="runs/pnce_routed.png" alt="Routed layout" width="300">

The placement of release 2.0 coloured by unit (left, full size with its
legend in `runs/pnce_units.png`) and its routed layout (right), run r20-8.

**Status: release 2.0 is not signed off.** Its layout closes timing at
625 ps in sign-off (setup +0.1 ps at SS, hold +1.4 ps at FF, release run),
meets the power goal, the clock, skew, SLVT and outline bars and the
abutted pair's 40 ps, and keeps release 1.1's outline and all 998 pins. It
misses one target: in the workload's idle window it draws 16.86% of the
loaded window's standard-cell power at SS at 625 ps (17.29% at 678 ps), against
15%, after five attempts
(`runs/release_2_0_runs.rst`). That miss and the planted fault of the idle
check, which cannot be shown caught while the check fails, stand in
`signoff/pending`. The release run of commit `98434dd` (`runs/release_2_0.rst`,
82 minutes from a clean checkout) passed 30 checks, the rebuilt views and
the record among them, and failed the fault check: on the idle fault, and
on two planted faults that no longer fitted the design, mended in `19b6862`
and `0b3b5a9`, after which the fault check alone gives 10 of 11 with the
idle fault open and the own checks 9 of 10. No whole release run of the
head has been made. Release 1.2 stays signed off at
1.475 GHz (commit `5423490`, `runs/release_1_2.rst`). Paths through the
SRAMs rest on their typical-only timing view, derated by 10%, and the SRAMs
count with an assumed 2.5 mW each, so every figure that includes them is
an estimate. The release notes are in `doc/release_notes.rst`.

## Targets and results

Release 2.0's figures come from its release run of commit `98434dd`, whose
final DEF equals that of run r20-8 (commit `fcbad01`) byte for byte, and
from the project's own scripts on that layout; release 1.2's from its
release run.

| Target | Limit | Release 2.0 | Release 1.2 | Source |
|---|---|---|---|---|
| Compute clock, setup at SS with 5% OCV | 625 ps (1.2: 678 ps) | +0.1 ps slack | +4.1 ps slack | sign-off |
| Hold at FF | >= 0 | +1.4 ps slack | +2.2 ps slack | sign-off |
| Clock insertion delay | <= 380 ps | 342.4 ps SS, 218.2 ps FF | 339.2 ps SS, 220.3 ps FF | `make clock_report` |
| Clock skew, registers and SRAMs | <= 60 ps | 43.3 ps SS, 37.2 ps FF | 46.1 ps SS, 43.7 ps FF | `make clock_report` |
| Cascade edge registers | within 20 ps | 19.1 ps SS, 13.3 ps FF | 14.9 ps SS, 8.7 ps FF | `make clock_report` |
| SLVT share | <= 28% | 10.0% | 5.5% | `make slvt-share` |
| Outline | release 1.1's, at most 63% full | 60.18%, no repair cell in the floorplan | 60.1% | `make outline` |
| Idle standard-cell power at SS | <= 15% of full load | missed: 16.86% at 625 ps (4.59 of 27.25 mW), 17.29% at 678 ps | missed: 16.35% at 678 ps | `make idle-power` |
| Sign-off power (goal) | <= 87.6 mW | 76.3 mW | 72.2 mW | sign-off `power_mw` |
| Leakage, TT | reported | 2.223 mW | 2.170 mW | sign-off `leakage_power_mw` |
| Cell area | reported | 14,734 um2 | 14,628 um2 | sign-off `cell_area_um2` |
| Hold cells | reported | 3,505 (SRAM 2,833, input 478, scan 161, register 33) | 4,211 | `make hold-classes` |
| Abutted pair, setup at SS, sum and total | at least 40 ps each | +105.7 ps, +145.8 ps | +55.7 ps, +90.7 ps (at 678 ps) | `make abutment-skew` |
| Abutted pair, clock skew tolerated | 40 ps either way | 90.7 ps (west later), 108.6 ps (east later) | 55.7 ps, 90.7 ps | `make abutment-skew` |
| Symbol rate (R2) | <= 13,150 cycles | 7,224 cycles | 7,223 cycles | bench, workload |
| First-weight latency (R3) | <= 400 cycles | 225 (one instance), 221 (four chained) | 223, 220 | bench, chain test |
| Die area (goal) | <= 62,562 um2 | 62,561 um2 | 62,561 um2 | sign-off |
| Units in their floorplan regions | `make unit-regions` passes | missed: 6 units far | missed: 7 units far | `make unit-regions` |

The idle ratio at SS was never met: release 1.0 idled at 15.8% (5.78 of
36.6 mW) and release 1.2 at 16.35% at 678 ps and 16.01% at 625 ps, by the
check as it now stands. Release 1.1 is release 1.0's layout with 65 cells
changed and was not measured at SS. Until release 1.2 the check read TT
only, where every release passed (release 1.2: 11.98%).

Where the idle power goes, and what was tried, is in
`runs/release_2_0_runs.rst`: the clock keeps running in idle through the
ungated tree to the cascade's edge registers, the input unit's port and
wake-up logic and the control, and the registers on that tree and SLVT
leakage make up most of the rest. Gating the cascade's edge registers met
14.92% (run r20-5) but broke setup and the cascade-edge bound, so it was
taken back.

## Exit criteria

| Criterion | Result | Run |
|---|---|---|
| E1, sign-off passes | not passed: SIGNOFF FAIL on the fault check (30 checks passed); after the fault fixes only the idle ratio's planted fault stays open | `runs/release_2_0.rst`, commit `98434dd` |
| E2, the Liberty views and the LEF abstract agree with the routed block's STA within 10 ps on every port | nine cases at SS, TT and FF, both modes, within 10 ps | `make check-views`, run r20-8 |
| E3, matched cascade pins, and STA of two abutted instances from the views meets setup and hold | 156 pin pairs; sum +105.7 ps setup (SS), +108.6 ps hold (FF); total +145.8 ps and +90.7 ps | `make cascade-pins`, `make abutment-sta`, `make abutment-skew`, run r20-8 |
| E4, the sustained workload shows R2 and R3 with four instances chained, and the idle window gives the power ratio | 7,224 cycles per symbol, latency 225 (one instance) and 221 (four chained); idle 16.86% at SS, missed | bench and chain test at 625 ps, `make idle-power` |

## RTL freeze

The RTL of release 2.0 is frozen at commit `012696d`. It changes release
1.2's RTL where the paths at 625 ps needed it (`runs/paths_625_1.rst`):
every sample port goes into a register before any logic, the weight flags
come from their own registers, the beats and reference bits to the slices
are registered, and the control registers its throttle terms (commits
`a6c6157`, `6b43353` and `012696d`). The function at the ports is release
1.2's, and the locked testbench passes unchanged at 625 ps. Synthesis gives
82,474 cells, 18,276 of them registers. The outline is release 1.1's: core
310.500 x 194.400 um, die 314.820 x 198.720 um, which the layout fills to
60.18%. A later change to `rtl/` needs a reason from a report, a review or
a failing test, named in its commit.

## What is closed and what is open

Closed: the 1.6 GHz grade's constraints (the cascade's budgets derived from
the abutted pair), the RTL changes at the ports, the layout at 625 ps with
positive setup and hold in sign-off, the hand-off views, the review of the
new pipeline and clocking (the design review's P1 to P6), the idle check at
SS with TT and FF beside it, and the comparison of the layout's outline and
pins with release 1.1's abstract.

Open, or known weak (details in `doc/design_review.rst` and
`runs/release_2_0_runs.rst`):

- the idle ratio at SS (16.86% at 625 ps and 17.29% at 678 ps against
  15%), and with it sign-off's planted
  fault of the idle check; five attempts missed, and the two that came near
  15% missed setup;
- the margins are thin: setup +0.1 ps at SS and hold +1.4 ps at FF in
  sign-off, and the cascade edges spread 19.1 ps against 20 ps;
- at 625 ps the closure varies from run to run: the slices' products, which
  synthesis builds at 672 to 693 ps, closed in runs r20-2, r20-3 and r20-8
  but missed by 30 ps in r20-5; split multipliers were written and not
  taken (`runs/release_2_0_runs.rst`);
- units in their floorplan regions: six units far (release 1.2: seven);
- the SRAM inputs keep 2,833 of the 3,505 hold cells (CK2);
- sign-off holds `scan_en` constant in both modes, so the switch from
  capture to shift into the clock gates is timed only by the flow (CK5);
- chains that mix release 2.0 with release 1.x are ruled out in the
  interface and not run; resets of the APB side alone are bounded but not
  run;
- four mutants survive the locked bench in sign-off's mutation check: three
  are proved to change no output at the ports (`make mutant-proofs`), and
  the fourth, new in release 2.0 (survivor 94, the output unit's owed-beat
  count), is caught by the lane unit bench (`runs/mutant_proofs_3.rst`);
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

On commit `cadbe5b`, `.ci/run` in a clean clone with an empty `HOME`
passed in 1,208 s on this machine. It runs the model's self-test, the unit testbenches, the mutant proofs,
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
that are committed into `views/`. The views of releases 1.1 and 1.2 are committed in
`views/1.1/` and `views/1.2/` (see `doc/integration.rst`). `make layout-pictures`,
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
| `views/` | the hand-off views that the chip reads, generated by `make handoff`; those of releases 1.1 and 1.2 in `views/1.1/` and `views/1.2/` |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `runs/` | the run table, a record of each decisive run, sign-off figures and the layout pictures |

## Earlier releases

`make signoff` at the head builds release 2.0 and signs it off with
`signoff/pnce_1600.toml`. Release 1.2 is rebuilt from its release commit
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
