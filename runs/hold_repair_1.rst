Hold repair by path class
=========================

This record splits the cells that the layout of commit dcdad80 added after
synthesis, and finds why it needed 11,721 hold buffers. The final database
(``eco/6_final.def`` with the flow's ``6_final.spef``) was read in one
OpenROAD session with the FF libraries alone, timed in the layout mode of the
constraints (no ``SIGNOFF_MODE``, so ``scan_en`` is free as in the flow), and
compared with the synthesized netlist and the database before the ECO:

.. code-block:: text

   FINAL_DEF=build/pnce/layout/results/asap7/pnce/eco/6_final.def \
   BASE_DEF=build/pnce/layout/results/asap7/pnce/base/6_final.def \
   SYNTH_NETLIST=build/pnce/synth/pnce.v \
   PARASITICS=build/pnce/layout/results/asap7/pnce/eco/6_final.spef \
   WORK_DIR=<scratch folder> FLOW_HOME=/opt/orfs/flow \
   openroad -exit -no_init -threads 4 scripts/hold_classes.tcl

Figures that involve the SRAMs rest on the typical-only ``fakeram_256x128``
model and are estimates.

Cells added after synthesis
---------------------------

Each cell that is not in the synthesized netlist is sorted by its name and
master. Leakage is the unconditional figure of each cell's TT Liberty.

===================================  =======  ==========  ============
Kind                                 Cells    Area (um2)  Leakage (uW)
===================================  =======  ==========  ============
synthesized standard cells           95,670   13,323.3    235.5
removed or remapped by repair        -1,866   -174.1      -10.2
scan swap, sizing and Vt swaps                +1,339.5    -39.8
clock tree                           621      163.6       5.0
port buffers                         571      45.2        0.3
cascade port buffers                 90       6.7         0.1
scan port buffers                    20       1.5         0.1
tie cells                            4        0.2         0.0
setup repair                         7,562    605.5       41.0
slew and load repair                 178      19.4        2.7
hold buffers, tree and global route  10,997   932.3       1.8
hold buffers, ECO                    724      42.2        0.04
final, without taps and fill         114,571  16,305.2    236.5
taps                                 8,612    251.1       0
fill and decap                       129,796  17,608.1    0
===================================  =======  ==========  ============

The ECO added hold buffers only, and resized 1,523 cells. Hold buffers are
10% of the final cells and 6% of their area, but under 1% of their leakage,
since they are RVT buffers of drive 2 and 4 and delay cells. The leakage
belongs to the setup repair, which swapped cells to SLVT.

Hold buffers by path class
--------------------------

Each hold buffer is followed through further hold buffers to the pins that
it serves and is counted with its worst one. The path class comes from both
ends of that pin's worst hold path. To get the slack before repair, the
session removed the 11,721 hold buffers by name (``remove_buffers`` with the
explicit list, and a check that each went), estimated the 16,594 nets that
the removal joined from placement, and read the extracted wires of every
other net, the clock tree included, from a copy of the SPEF without those
nets. Hold was then timed at FF once more.

=====================  =======  ======  ==========  =========  =======  ========  ======  ======  ====  ============  ======
Class                  Buffers  In ECO  Area (um2)  Endpoints  Below 0  Below 10  Worst   Median  Skew  Across gates  Served
=====================  =======  ======  ==========  =========  =======  ========  ======  ======  ====  ============  ======
SRAM inputs            7,740    211     649.8       2,208      2,025    2,099     -26.2   -17.5   26.3  100%          46.3
scan shift (QN to SI)  3,214    448     260.6       17,873     149      963       -12.9   +5.0    28.3  88%           34.1
input ports            574      24      49.5        382        16       96        -7.5    +5.0    n/a   n/a           38.9
register to register   192      41      14.4        17,486     1        1         -0.5    -0.5    34.8  0%            39.7
scan enable            1        0       0.1         17,662     0        0         +24.6                               39.4
clock crossings        0        0       0           0
clock gate enables     0        0       0           22         0        0         +101.8
output ports           0        0       0           285        0        0         +52.9
=====================  =======  ======  ==========  =========  =======  ========  ======  ======  ====  ============  ======

Slacks are in ps at FF. Worst is over all endpoints of the class before
repair, median over those below the flow's 10 ps margin, and skew is their
median capture minus launch clock arrival. Across gates is the share of those
whose two registers hang behind different clock gates. Served is the median
slack, as built, of the endpoints that hold buffers serve. The worst of each
class as built is +26.6 ps (SRAM inputs), +12.5 (scan shift), +27.6 (input
ports) and +16.6 (register to register). Leakage per class is in the log;
the SRAM class draws 1.3 uW.

The buffers came in three rounds:

==================  ============  ==================  ==================
Round               Hold buffers  Endpoints repaired  Parasitics
==================  ============  ==================  ==================
after clock tree    8,497         3,266               placement estimate
after global route  2,501         456                 global routes
ECO                 724           1                   extraction
==================  ============  ==================  ==================

Causes
------

**SRAM inputs.** The macro model asks 50 ps of hold on every input at every
corner, and the SRAM is clocked after the registers that write it. The worst
pin before repair shows why:

.. code-block:: text

   g_slice[4].u_slice.word1[8]/CLK   166.0 ps  (behind u_gate_input, early)
   u_sram_9.u_macro/clk              197.0 ps  (behind u_sram_9.u_gate, late)
   clock reconvergence pessimism      -6.0 ps  (only the root buffer is shared)
   uncertainty 8.0 ps, library hold time 50.0 ps

The writers hang behind the input root gate and the SRAM behind its own gate
on a leaf of the ungated tree, so the two branches share only the root
buffer. Of the 31 ps between them about 13 ps is nominal skew and about
18 ps the 5% early and late derate on the unshared branches. With the 8 ps
uncertainty and the 10 ps margin, a pin needs about 45 ps of added delay,
and 3.5 buffers a pin were put in. The requirement itself is sound as long as
the model stands. The excess is not: as built, the SRAM pins have a median
hold slack of 46 ps where 10 ps was asked. Part of it comes from the round
after the clock tree, which repaired on placement estimates. On those the
tree's skew read worse than extracted (one measured pair: 39 ps against
16.5 ps), and the later rounds cannot take buffers out. Repairing hold only
after global route saved 838 buffers (run B below), so most of the excess
has a cause that this run did not find.

**Scan shift.** The chains are stitched by place, so 88% of the links that
needed repair run between flops behind different clock gates (for example a
slice register into a lane register), with a median skew of 28 ps against a
clock-to-QN of about 30 ps. Sign-off times these checks in both modes (its
worst hold, +12.2 ps, is a QN to SI link), so the repair is needed. The same
over-repair shows: the served endpoints have a median of 34 ps.

**Input ports.** A minimum input delay of 0 counts from the mean clock
arrival. Some input registers of ``u_axis_in`` are clocked up to 20 ps after
the mean, and the budget takes the full 5% early and late derate over the
insertion with no reconvergence credit. Before repair only 16 endpoints were
below 0 and 96 below the margin, yet 574 buffers went in, and their endpoints
sit at a median of 39 ps. Three of them lie on the worst setup path of the
layout (see the record *Worst paths of the final layout*).

**Register to register, scan enable and the rest.** The functional paths
needed 192 buffers, mostly inside the lanes. ``scan_en`` reaches the SE pins
only in the layout mode, since both sign-off modes hold it constant, and it
needed one buffer. The constraints cut hold between ``clk`` and ``pclk``,
which is right for the toggle handshake, so the crossings needed none.

**The margin.** The flow repairs to 10 ps above the 8 ps uncertainty. The
margin alone brought 74 SRAM pins, 80 input paths and 814 scan links into
repair, and the ECO put in 724 buffers and resized 1,523 cells to lift one
endpoint from +9.0 to +12.5 ps, on extracted wires that sign-off matched
within 0.3 ps.

Fixes tried
-----------

Each change was made in a clone of the repository with its own build folder,
which took the synthesis and the databases up to placement from this build,
and ran ``make grt`` on four threads, one run at a time. The figures are at
global route, as the flow's stage report gives them (setup at SS, hold at FF,
with the global-route estimate), and the cell counts come from
``scripts/hold_classes.tcl`` on the stage DEF without parasitics.

=================================  ============  =======  ==========  ============  =======  ========
Run at global route                Hold buffers  Cells    Area (um2)  Leakage (uW)  Hold FF  Setup SS
=================================  ============  =======  ==========  ============  =======  ========
layout of commit dcdad80           10,997        113,847  16,278.8    236.7         +10.1    +0.7
A: SRAM gates one tree level up    10,385        113,312  16,204.2    232.9         +10.1    -3.3
B: hold repair after global route  10,159        112,980  16,228.8    231.4         +10.1    +5.9
C: chains ordered by clock gate    13,747        116,462  16,436.8    234.3         +10.5    -0.3
D: SRAM gate without its buffer    10,356        113,018  16,225.5    213.0         +10.0    -0.5
B and D                            9,307         112,069  16,134.4    219.9         +10.0    +10.7
B and D with a 5 ps margin         8,680         111,442  16,042.8    219.7         +7.2     +10.7
=================================  ============  =======  ==========  ============  =======  ========

Run A moved each SRAM gate onto the net that feeds its leaf buffer. That
loaded the upper tree, and the clock report after the tree missed the
insertion bound (381.3 ps) and the skew bound (81.3 ps). Run C ordered each
chain's flops by clock gate before place. The chains then wandered across
their strips, needed 2,750 more hold buffers and missed the insertion bound
(380.0 ps). Both were dropped. The leakage figures move mostly with the setup
repair's Vt choices, not with the hold buffers.

Proposed fix
------------

Runs B and D together:

- ``flow/cts_repair.tcl`` repairs setup only (``repair_timing_helper
  -setup``). Hold is repaired once, after global route, where the estimate
  is close to extraction (the worst SRAM pin read +27.5 ps at global route
  and +28.6 ps extracted).
- ``flow/sram_clock_gates.tcl``, new and sourced before that repair, removes
  the buffer that the tree builder puts behind each SRAM gate (by name, 16 of
  them) and makes the gate an ``ICGx4_ASAP7_75t_L`` that drives the macro
  pin. The SRAMs then arrive 5 ps earlier at FF and 8 to 11 ps earlier at SS
  on the placement estimate, and the clock report still meets its bounds
  (insertion 363.1 ps, skew 33.1 ps at SS). The SRAM inputs had 71.9 ps of
  setup at SS to give.

At global route this saves 1,690 hold buffers (15%) and 1,778 cells, and
setup ends 10 ps better, because the hold repair no longer loads paths that
later turn out to need no delay. The 5 ps margin saves another 627 buffers,
but it is not proposed: sign-off has not seen it, and the stages after
global route need room for their estimate error.

The fix in the layout
---------------------

Runs B and D were taken into the flow at commit ``1d65344`` and through
detailed routing and the ECO. ``make hold-classes`` on that final layout:

=================================  ============  =======  ==========  ============
Final layout                       Hold buffers  Cells    Area (um2)  Leakage (uW)
=================================  ============  =======  ==========  ============
commit ``dcdad80``                 11,721        114,571  16,305.2    236.5
commit ``1d65344``                 10,033        112,795  16,163.9    219.7
saved                              1,688         1,776    141.3       16.8
=================================  ============  =======  ==========  ============

.. code-block:: text

   Class                  Buffers   ECO     Area  Endpoints Below 0   Worst  Built
   SRAM inputs               6572    33    581.0      2208    1997   -21.2   26.0
   input ports                531     9     45.5       385       4    -2.8   27.6
   register to register       101    41      6.8     17483       -    10.1   20.1
   scan enable                  1     0      0.1     17662       -    25.5   46.6
   scan shift                2828   643    213.4     17873     133   -16.1   12.6

The SRAM class fell from 7,740 to 6,572 buffers, and its worst pin before
repair from -26.2 to -21.2 ps. Sign-off's slack of the new layout, from a
run of the slack, clocks, electrical, power, placement and routing checks,
is +9.5 ps setup at SS and +12.4 ps hold at FF, against +6.5 and +12.2 ps.
The scan shift class gained 643 ECO buffers, since the global-route round
now leaves its links nearer the margin. The surplus on the SRAM pins (a
median of 45 ps where 10 ps was asked) remains, and its main cause is still
not found.

Not done
--------

The SRAM hold requirement
comes from a placeholder model, so the SRAM figures are estimates. The slack
before repair is an estimate for the joined nets, which were estimated from
placement, and it is timed in the layout mode only.
