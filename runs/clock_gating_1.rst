Clock gating 1
==============

Release 1.2 must draw at least 5% less standard-cell power at the workload
than release 1.1 (44.631 mW at TT, the load figure of the idle check). The
first release 1.2 flow (run r4 of *Hold recovery 1*) reached 44.054 mW, only
1.3% less: its hold cells drew 0.08 mW and the clock pins of the 17,877
registers 25.7 mW. Run r5 of that record had shown that clock gates
inferred by synthesis cut the registers' share to 11.1 mW, but it missed
the skew and cascade-edge bounds. These runs find why, and take the gates.

Every run is the whole flow from synthesis to the repair on the routed
layout, with four threads, from its own worktree and build folder.
Synthesis gates each group of at least four register bits that load under
one enable with an ``ICGx2`` gate, and the flow connects the gates' test
enables to ``scan_en``. The outline is release 1.1's in every run.

Causes found
------------

* Cascade edges. The west input registers of the cascade unit load under
  ``casc_w_sum_valid``, so r5 gave them gates, and part of the west edge
  hung behind a gate (286.4 to 354.4 ps at SS). With the cascade unit left
  out of gating (g1) the two edges lie within 7.6 ps.
* Insertion delay. Below a root gate of the RTL an inferred gate makes a
  register two gates deep, and at SS the inferred gate and the buffer that
  the tree puts behind it add about 50 ps. With the LVT tree of release 1.1
  the insertion delay reached 383.4 ps against 380 (g1). Gates of at most
  ten bits (g3, g4) meant more gates and a deeper tree above them, and
  401.7 ps. Larger LVT buffers (g6) gave 369.0 ps. SLVT buffers of the same
  sizes (g5) gave 328.5 ps.
* SRAM clock level. With each SRAM gate back at its leaf buffer (g2) the
  skew fell to 35.9 ps, but the SRAM inputs took 3,932 hold cells instead of
  2,894 and the total of 5,261 broke the target of 5,016. The SRAM gates
  stay one tree level up.
* Tree builder's skew bound. At 20 ps (g8) and at 15 ps (g9) the tree came
  out the same, with the west cascade edge spread to 20.1 ps at SS, and
  setup at -0.4 ps after the repair. The bound stays at 30 ps.
* Threshold voltage of the inferred gates. LVT (g10) and SLVT (g11) gates
  gave a skew of 69.9 and 83.0 ps at the clock-tree stage, and both runs
  were stopped there. The gates stay RVT.

Runs
----

========================================  ======  ======  =======  ===========  ===========  ===========  =========
Run (final layout)                        Hold    Setup   Hold FF  Insertion    Skew         Cascade      Power
                                          cells   SS                SS           SS / FF      edges        (mW)
========================================  ======  ======  =======  ===========  ===========  ===========  =========
r4: no inferred gates (commit ed216dd)    2,936   +0.2    +1.3     338.8        59.2 / 41.7  4.0 / 6.9    44.054
r5: inferred gates, LVT tree              4,055   +3.8    +1.2     368.6        67.0 / 41.5  68.0 / 39.4  27.166
g1: r5 without the cascade unit           4,244   +16.5   +1.2     383.4        57.2 / 35.3  7.6 / 6.6    29.112
g2: g1, SRAM gates at the leaf            5,261   +4.9    +1.1     386.5        35.9 / 26.3  9.1 / 5.7    n/a
g3: g1, at most ten bits a gate           5,522   +7.3    +1.3     401.7        57.5 / 37.2  24.0 / 14.4  n/a
g4: g2, at most ten bits a gate           5,311   -9.9    +1.2     402.6        35.5 / 27.8  16.2 / 10.7  n/a
g5: g1, SLVT tree (taken)                 4,783   +2.3    +1.2     328.5        55.5 / 33.1  9.6 / 10.3   28.439
g6: g1, LVT tree up to BUFx24             4,472   +5.4    +1.5     369.0        52.6 / 39.5  11.6 / 12.8  n/a
g8: g5, tree skew bound 20 ps             4,691   -0.4    +1.2     339.3        47.8 / 37.3  20.1 / 10.8  n/a
========================================  ======  ======  =======  ===========  ===========  ===========  =========

Hold cells are counted by name (``hold<N>``) in the final DEF. Setup and
hold are the flow's worst slack after the repair on the routed layout,
insertion and skew come from the clock report, in ps. Power is the
standard-cell power of the idle check's load window at TT. Run g9 (tree
skew bound 15 ps) gave the same tree as g8 and is not listed. The bounds
are 380 ps insertion, 60 ps skew and 20 ps over both cascade edges.

Run g5 is commit ``884cd39``. Its figures on the same layout:

* ``make hold-classes``: 4,783 hold buffers, of them SRAM inputs 3,161,
  scan shift 1,034, input ports 400 and register to register 188.
* ``make idle-power``: 28.439 mW at the load window, idle 3.487 mW,
  12.26% (at most 15%).
* Sign-off with ``--only slack,clocks,electrical``: every item passed,
  setup +10.3 ps at SS and hold +1.4 ps at FF, 16 clock items.
* Sign-off's equivalence check and the flow's equivalence of the final
  netlist to the RTL (with the hints that synthesis writes) passed, and
  the scan shift simulation passed on all 16 chains.

Hold cells and leakage
----------------------

Run g5 met the hold-cell and power targets, but its standard cells leaked
0.335 mW at TT against release 1.1's 0.164 mW, so sign-off's leakage
(2.398 mW with the SRAMs, against 2.226 mW) was over. Three causes, each
taken in turn on g5's flow:

* Scan order (s1). 98% of the scan links that took hold cells joined flops
  behind different clock gates. Stitching each strip's flops group by group
  by clock net cut the links between clock nets from 7,916 to 1,362 of
  17,857, the scan shift hold cells from 1,034 to 94 and all hold cells
  from 4,783 to 2,957. The later repairs then took fewer SLVT cells (SLVT
  share 24.7% to 19.1%). Routed wire grew 1.5%.
* SLVT logic left by setup repair (v1, v2). The repair on the routed
  layout now swaps every SLVT logic cell to its LVT twin and lets threshold
  swaps alone bring back those that setup needs, with 10 ps in hand. The
  LVT twins are about a third slower, so a path of 18 swapped cells lost
  112 ps; an own greedy swap by cell slack could not take enough back and
  was dropped. v2 also drove the sink clusters with LVT buffers. Its
  standard cells leaked 0.179 mW, of it 0.101 mW in the clock tree.
* SLVT roots behind the clock gates (v3). The tree builder put a
  ``BUFx16f`` SLVT root below each of the 855 gated subtrees. With LVT
  ``BUFx12f`` roots the standard cells leaked 0.107 mW.

A last run kept 3 ps of hold in hand on the routed layout instead of 1 ps,
after sign-off missed hold by 0.46 ps at one input port of v3 (commit
``fa708b1``).

=====================================  ======  ======  =======  ===========  ===========  ===========  =========  =========
Run (final layout)                     Hold    Setup   Hold FF  Insertion    Skew         Cascade      Power      Leakage
                                       cells   SS                SS           SS / FF      edges        (mW)       (mW)
=====================================  ======  ======  =======  ===========  ===========  ===========  =========  =========
g5 (commit 884cd39)                    4,783   +2.3    +1.2     328.5        55.5 / 33.1  9.6 / 10.3   28.439     2.398
s1: g5, scan order by clock net        2,957   +7.4    +1.2     319.5        44.5 / 35.4  8.3 / 9.0    n/a        n/a
v1: s1, SLVT logic to LVT              n/a     -1.6    +1.2     319.5        44.5 / 35.4  8.3 / 9.1    n/a        n/a
v2: v1, LVT sink-cluster buffers,      3,112   +6.7    +1.8     310.3        41.9 / 31.9  11.8 / 7.6   28.922     2.242
    10 ps kept by the swaps
v3: v2, LVT roots (commit 3e4dfc4)     4,206   +3.3    +2.1     339.1        46.1 / 43.7  14.9 / 8.7   28.177     2.170
v3 with 3 ps of hold (fa708b1)         4,211   +3.3    +3.6     339.2        46.1 / 43.7  14.9 / 8.7   n/a        n/a
=====================================  ======  ======  =======  ===========  ===========  ===========  =========  =========

Leakage is sign-off's at TT over all instances, the SRAMs' 2.062 mW
included. Run v1 set no margin for the threshold swaps and missed setup.
The LVT roots of v3 made the gated registers later against the SRAMs, so
the SRAM inputs took 3,690 hold cells instead of 2,578, still within the
target. Sign-off's slack check gave setup +8.2 ps and hold +1.6 ps on v2,
+4.2 ps and -0.46 ps on v3, and +4.1 ps and +2.2 ps with 3 ps of hold.

Not done
--------

* Power was measured on r4, r5, g1 and g5 only.
* Runs g10 and g11 were stopped after the clock-tree stage.
* Run s1 and the greedy threshold swap were not measured for power.
