Release 2.0 layout runs
=======================

These runs took the design from release 1.2 to the 1.6 GHz grade: the
compute clock at 625 ps with the locked port budgets, the cascade budgets
derived from the abutted pair (300 ps in, 345 ps out), and the idle ratio
judged at SS. Each ran the whole flow with 8 threads to the repair on the
routed layout (``make eco``). Timing is the flow's own, at SS for setup and
FF for hold; the idle figures are ``make idle-power`` at 625 ps.

Run r20-1: release 1.2's RTL at 625 ps
--------------------------------------

With the first constraints (cascade budgets still 240 ps) the placed design
missed by 170.8 ps and the clock tree's repair left -41.0 ps
(``runs/paths_625_1.rst``). With the derived cascade budgets the same RTL
reached:

==============  ========  ========  =========  ===========
Stage           WNS (ps)  TNS (ns)  Failing    Hold (ps)
==============  ========  ========  =========  ===========
placement       -104.7    -20.470   858        -6.2
clock tree      -5.4      -0.120    40         -40.5
global route    -4.1      -0.020    8          +4.7
detailed route  -17.8     -0.030    3          +0.6
ECO             -17.5     n/a       1,253      +3.4
==============  ========  ========  =========  ===========

Repair closed the deep arithmetic of the slices, lanes and solver that the
first path list showed. What stayed were the weight ports:
``m_axis_tready`` to the output unit's gate enable (-17.8 ps) and
``u_axis_out.port_valid`` to ``m_axis_tvalid`` (-8.4 ps). The repair on the
routed layout swapped every SLVT logic cell to LVT and threshold swaps did
not win the paths back, which left 1,253 failing endpoints. The clock tree
met its bounds (339.0 ps insertion and 47.1 ps skew at SS, cascade edges
16.6 ps).

RTL changes that were tried and not taken
-----------------------------------------

Two further sets of RTL changes were written and verified at placement but
not taken, because r20-1 showed that repair closes their paths and each set
costs cells, cycles or the chain's margin:

* Slices and lanes: the 16 x 8 products split into four 16 x 4 products with
  a register stage, the lane read word registered in the slice, and nine
  smaller changes. About 9,900 more cells, the DMRS local sum two cycles
  later, which takes the chain's last-beat window from 130 to 128 cycles,
  the latency target's own figure. Placed worst classes -27 to -71 ps before
  repair.
* Solver: the 19 x 6 product split into 19 x 3 digits with a register stage,
  the cascade's total registered in the solver, and a registered sum flag.
  Four cycles more latency; the CORDIC and divider changes that were tried
  did not help at placement and were dropped.

Run r20-2: ports registered, cascade inner registers gated
----------------------------------------------------------

The RTL registers the stream ports, the beats and reference bits to the
slices and the control's throttle terms (commit ``a6c6157``), and synthesis
gates the cascade's inner registers. Only SLVT cells with 80 ps of slack
went back to LVT on the routed layout.

==============  ========  ========  =========  ===========
Stage           WNS (ps)  TNS (ns)  Failing    Hold (ps)
==============  ========  ========  =========  ===========
placement       -211.7    -13.064   690        -6.2
clock tree      -8.7      -0.019    7          -47.8
global route    -21.6     -0.039    8          +4.4
detailed route  +2.5      0.000     0          -7.3
ECO             +4.8      0.000     0          +3.1
==============  ========  ========  =========  ===========

Global route overflowed by 308 tracks and detailed routing ended with no
violation. Sign-off's slack, clocks and electrical checks passed on this
layout (setup +6.4 ps at SS, hold +0.3 ps at FF). The clock report first
read 65.7 ps over the cascade edges, because it took six clock gates whose
enables hang on ``casc_w_sum_*`` for edge registers; without them the
registers span 17.4 ps. Those gates existed because the synthesis
exceptions for the edge registers matched nothing (the design review's
case P1).

The idle check failed at SS with 20.00% (5.51 of 27.57 mW): TT 13.29%,
FF 12.89%. Against release 1.2 at 625 ps (4.09 mW idle at SS), leakage had
risen from 1.18 to 2.24 mW, because 21,555 logic cells were SLVT (5,229 in
release 1.2), and the ungated clock tree had grown from 104 to 143 buffers
(2.12 to 2.71 mW). The registers that clock in idle fell from 1.20 to
0.98 mW with the cascade's inner registers gated.

Experiments on r20-2's routed layout, each timed and measured by the idle
check's own script at SS:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Change
     - Idle at SS
     - Setup after
   * - none
     - 20.00%
     - +4.8 ps
   * - every SLVT logic cell to LVT, timing not kept
     - 16.26%
     - not kept
   * - fill and decap cells to RVT
     - 20.00%
     - unchanged
   * - ``repair_timing -recover_power 100``
     - no cell changed
     - +4.8 ps
   * - LVT cells with 100 ps of slack to RVT (on r20-1)
     - leakage under 2% lower
     - unchanged
   * - SLVT to LVT in rounds of 80, 40, 20 and 10 ps, taken back below a
       5 ps margin
     - 17.77%
     - +4.6 ps

Leakage at SS thus follows the SLVT cells, not LVT against RVT, and the
rounds recover most of it with the slack kept. The rest of the idle power
is the ungated clock tree and the registers on it.

Run r20-3: beat copies on the input gate, recovery in rounds
-------------------------------------------------------------

The input unit's four beat copies load on the input gate's clock, the
synthesis exceptions name the edge registers as the kept hierarchy spells
them, and the routed layout's repair recovers SLVT cells in rounds
(commits ``f433cc4`` to ``012696d``).

==============  ========  ========  =========  ===========
Stage           WNS (ps)  TNS (ns)  Failing    Hold (ps)
==============  ========  ========  =========  ===========
placement       -127.2    -17.243   878        -6.4
clock tree      -10.1     -0.028    6          -45.8
global route    -8.0      -0.036    7          +5.0
detailed route  -0.6      -0.001    1          -2.7
ECO             +1.6      0.000     0          +3.4
==============  ========  ========  =========  ===========

The repair moved 13,400 SLVT cells to LVT. Sign-off's slack and electrical
checks passed (setup +3.8 ps at SS, hold +3.7 ps at FF). The clock tree:
334.7 and 207.0 ps insertion, 42.5 and 30.4 ps skew, cascade edges 11.4 and
8.5 ps. The abutted pair from this layout's views tolerates 94.1 ps of skew
with the west clock later and 111.9 ps with the east clock later (sum setup
+135.1 ps, total setup +150.2 ps), and the views agree with the block
within 10 ps in all nine cases.

The idle check still failed at SS: 18.19% (4.75 of 26.11 mW; TT 13.22%, FF
12.97%). Leakage fell to 1.52 mW, but the ungated tree kept 142 buffers
(2.30 mW of the 2.64 mW clock network), and the registers on it drew
1.05 mW. Of the 480 or so registers that clock in idle, 335 were the
cascade's edge registers, which loaded in every cycle and so had no enable
to gate.

Run r20-5: every cascade register gated
---------------------------------------

The cascade's edge registers were made to load only with their valid pulses
(the outgoing sum when it is sent, the total with its valid, the returned
total with the total's valid), and synthesis gated every unit's registers:
1,033 gates over 11,111 bits (commits ``1ed9c42`` and ``c21aa45``). Only 18
of the cascade's registers then clocked in idle.

==============  ========  ========  =========  ===========
Stage           WNS (ps)  TNS (ns)  Failing    Hold (ps)
==============  ========  ========  =========  ===========
placement       -138.1    -12.371   744        -6.3
clock tree      -44.7     -11.456   882        -48.3
global route    -39.0     -5.314    663        +2.5
detailed route  -30.1     -2.891    409        -0.1
ECO             -22.9     n/a       374        +3.4
==============  ========  ========  =========  ===========

The idle check passed at 625 ps: 14.92% at SS (4.05 of 27.16 mW; TT 9.71%,
FF 9.45%), with the registers on the ungated tree down to 0.50 mW. Timing
did not close. The total's valid pin drives the enables of the total
register's gates 228 um from the east pins (-28.8 ps), the slices'
multiplier-accumulators missed by up to 30.1 ps where r20-2 and r20-3 had
closed them, and the cascade edges spread 23.4 ps at SS against 20 ps. At
678 ps the same split of idle power gives about 15.3%, since leakage does
not scale with the clock. Both changes were taken back (commits ``22aa304``
and ``e34ed68``), and release 2.0 is built as in r20-3.

Runs r20-6 to r20-8: the floorplan's own repair
------------------------------------------------

Back on r20-3's design, the own checks showed one more miss: ``make
outline`` found two hold cells in the floorplan. The floorplan stage's setup
repair, run on a netlist without wires or a clock tree, had padded two ends
with hold cells, and the same repair had swapped 22,880 cells to SLVT. A
hold margin of -1000 ps for that repair (r20-6) changed nothing: the
repair still padded the two ends, and the layout came out byte for byte as
r20-3's. Without threshold swaps in that repair (r20-7), and with a hook
that takes the two hold cells out before the scan swap (r20-8), the layout
became as follows. r20-7 and r20-8 wrote the same final DEF byte for byte,
so the two floorplan hold cells had not reached r20-7's final layout
either:

==============  ========  ========  =========  ===========
Stage           WNS (ps)  TNS (ns)  Failing    Hold (ps)
==============  ========  ========  =========  ===========
placement       -97.6     -9.724    567        -6.3
clock tree      -11.6     -0.051    7          -41.9
global route    -10.7     -0.091    22         +5.0
detailed route  +2.1      0.000     0          -2.1
ECO             +3.6      0.000     0          +3.2
==============  ========  ========  =========  ===========

The repair on the routed layout moved 14,919 SLVT cells to LVT, and 9,477
of 95,158 cells stay SLVT (10.0%). The clock tree: 342.4 and 218.2 ps
insertion, 43.3 and 37.2 ps skew, cascade edges 19.3 and 13.4 ps. The
outline check passes (60.18% of the frozen outline, no repair cell in the
floorplan). At 625 ps the idle window drew 16.86% at SS on that layout
(4.59 of 27.25 mW; TT 11.79%, FF 11.48%; at 678 ps 17.29% at SS), with
the ungated clock network
at 2.42 mW and leakage at 1.62 mW. Release 2.0 is built as in r20-8.

Run r20-9: every cascade register gated, on r20-8's flow
--------------------------------------------------------

r20-5's cascade changes (valid-loaded edge registers, every register gated)
on top of r20-8's flow, in a scratch checkout. The routed-layout repair
ended at -9.9 ps with 194 failing endpoints: the total's valid into the
gates of the total register at -11.1 ps (222 um from the east pins) and
about 3 ps on the deep paths of the slices, lanes and solver. The cascade
edges spread 22.5 ps at SS. The idle ratio came out at 16.10% at SS at
625 ps (4.18 of 25.99 mW), since the clock network kept 2.52 mW and
leakage 1.59 mW: gating the cascade's edges alone does not reach 15% on
this flow. Not taken.

Where the idle target stands
----------------------------

Five attempts missed the idle ratio at SS: r20-2 (20.00%), r20-3 (18.19%
at 625 ps, 18.60% at 678 ps), r20-5 (14.92% at 625 ps, but setup -22.9 ps
after repair and the cascade-edge bound missed), r20-8 (16.86% at 625 ps,
17.29% at 678 ps) and r20-9 (16.10%, setup -9.9 ps). The best figure on a
layout that closes timing is r20-8's. What limits it is the clock that
keeps running in idle: the ungated tree to the cascade's edge registers, the
input unit's port and wake-up logic and the control, and the registers on
it (3.7 of r20-3's 4.7 mW, 3.5 of r20-8's 4.6 mW), beside SLVT leakage
that a 625 ps layout needs. Gating the cascade's edges works for power, as
r20-5 shows, though r20-9 shows it is not enough alone, and it needs the
total's valid to reach its gates early, for
example through a capture register at the east pins, which the three
cycles of a hop allow, and margin in the slices' products, for which the
split multipliers of the slice changes above were written.
