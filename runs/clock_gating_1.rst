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

Not done
--------

* Power was measured on r4, r5, g1 and g5 only.
* Runs g10 and g11 were stopped after the clock-tree stage.
