Release 1.2 timed at 625 ps
===========================

Before any change for the 1.6 GHz grade, the routed layout of release 1.2
(commit 5423490, the release run's final DEF) was timed at 625 ps with the
locked budgets, on sign-off's own extraction of that run (``SS.spef`` and
``FF.spef``), one OpenROAD session for each corner:

.. code-block:: text

   LAYOUT_DEF=<release 1.2 build>/layout/results/asap7/pnce/eco/6_final.def \
   PARASITICS=<release 1.2 sign-off>/parasitics/SS.spef CORNER=SS MODE=func \
   COUNT=30 SLACK_BELOW=0 FLOW_HOME=/opt/orfs/flow \
   openroad -exit -no_init -threads 4 scripts/path_report.tcl

The constraints were those of this commit, whose clock defaults to 625 ps
and whose cascade budgets were still 240 ps each way.

.. code-block:: text

   Setup slack at SS (func): endpoints by slack
     below 0           2666
     0 to 10            506
     10 to 20           559
     20 to 50          1920
     50 to 100         3556
     100 and more     30386
     total            39593

Setup misses by 48.9 ps at worst, and 2,666 of 39,593 endpoints fail. Hold
at FF does not depend on the period and keeps +2.2 ps with no endpoint
below zero. The table gives every failing class by start and end unit,
with the depth, cell and wire delay (without the launch clock to output)
and the distance of its worst path.

===================  ================  =================  =========  ==========  =====  ==========  ==========  =============
Class                From              To                 Endpoints  Worst (ps)  Depth  Cells (ps)  Wires (ps)  Distance (um)
===================  ================  =================  =========  ==========  =====  ==========  ==========  =============
ports                port              u_axis_in          10         -46.0       9      270.2       31.0        120.1
ports                port              u_axis_out         5          -39.1       5      100.9       8.3         61.5
ports                port              u_cascade          11         -21.7       5      224.7       89.7        249.4
ports                u_axis_out        port               3          -5.0        2      199.1       9.8         70.3
SRAM read and write  g_slice[0]        u_sram_0           1          -48.9       6      327.4       41.2        99.4
SRAM read and write  g_slice[0]        u_sram_1           1          -35.4       6      320.9       37.3        69.8
SRAM read and write  g_lane[1]         u_sram_11 (macro)  1          -29.8       4      447.4       6.7         70.7
SRAM read and write  u_sram_4 (macro)  g_lane[0]          6          -29.3       5      270.0       79.3        187.7
SRAM read and write  g_lane[1]         u_sram_7           1          -26.4       6      378.1       32.4        240.0
SRAM read and write  u_sram_5 (macro)  g_lane[0]          6          -23.3       5      271.9       72.9        236.2
SRAM read and write  g_lane[1]         u_sram_6 (macro)   2          -22.1       7      430.1       28.9        157.4
SRAM read and write  g_lane[0]         u_sram_5           1          -18.3       5      330.1       30.4        206.1
SRAM read and write  g_lane[0]         u_sram_8           1          -15.8       5      345.1       22.6        107.2
SRAM read and write  g_lane[0]         u_sram_4           1          -15.0       5      332.5       25.9        176.2
SRAM read and write  g_lane[1]         u_sram_2           1          -13.1       6      370.0       22.6        164.7
SRAM read and write  g_lane[1]         u_sram_3           1          -9.2        6      369.0       18.6        134.8
SRAM read and write  u_sram_7 (macro)  g_lane[1]          3          -8.1        4      269.3       50.3        251.0
SRAM read and write  g_lane[0]         u_sram_9           1          -7.6        5      330.9       17.6        77.3
between units        u_axis_in         g_slice[5]         14         -43.9       13     455.9       10.0        47.5
between units        u_axis_in         g_slice[1]         15         -43.3       13     455.9       10.0        47.7
between units        u_cascade         u_solver           20         -42.8       15     467.3       2.1         14.3
between units        u_refgen          g_slice[3]         35         -41.9       18     495.6       23.4        142.8
between units        u_axis_in         g_slice[6]         29         -41.8       13     484.2       6.6         62.4
between units        u_axis_in         g_slice[2]         22         -41.8       13     484.2       6.6         61.9
between units        u_refgen          g_slice[7]         35         -41.3       18     495.6       23.3        143.2
between units        u_axis_in         g_slice[7]         21         -40.8       13     475.1       4.0         38.1
between units        u_refgen          g_slice[5]         21         -40.3       18     518.6       25.0        23.4
between units        u_axis_in         g_slice[3]         42         -40.2       13     475.1       4.0         37.6
between units        u_refgen          g_slice[1]         22         -40.2       18     518.6       25.0        24.1
between units        u_refgen          g_slice[6]         24         -40.2       18     498.2       15.7        91.3
between units        u_refgen          g_slice[2]         25         -39.6       18     506.0       15.3        77.6
between units        u_axis_in         g_slice[0]         26         -39.5       13     464.4       2.3         8.7
between units        u_axis_in         g_slice[4]         27         -39.4       13     464.4       2.3         9.1
between units        u_refgen          g_slice[4]         16         -38.8       16     492.0       21.6        133.3
between units        g_slice[3]        g_lane[1]          6          -38.0       10     440.3       31.0        200.2
between units        u_refgen          g_slice[0]         16         -37.1       16     492.0       21.6        133.5
between units        g_slice[6]        u_axis_out         7          -35.6       7      320.1       46.3        104.3
between units        g_lane[0]         g_slice[2]         1          -23.7       6      411.9       32.5        37.9
between units        g_slice[6]        g_lane[0]          19         -23.3       9      385.5       71.8        168.1
between units        g_slice[0]        g_lane[0]          9          -23.1       9      400.4       40.2        21.5
between units        g_slice[1]        u_solver           1          -7.4        7      398.4       12.4        71.9
between units        top               g_slice[6]         1          -6.5        7      411.0       10.7        1.7
between units        g_slice[5]        g_lane[1]          3          -1.0        6      368.1       30.7        51.4
inside one unit      g_slice[4]        g_slice[4]         210        -47.5       18     492.3       17.8        116.6
inside one unit      g_slice[0]        g_slice[0]         175        -45.8       22     523.9       11.6        78.7
inside one unit      g_lane[0]         g_lane[0]          159        -44.1       17     517.6       3.5         6.5
inside one unit      g_slice[6]        g_slice[6]         169        -44.0       18     511.2       5.1         51.4
inside one unit      g_slice[7]        g_slice[7]         168        -43.9       15     523.8       5.9         19.0
inside one unit      u_refgen          u_refgen           8          -43.7       13     462.6       2.0         7.6
inside one unit      g_slice[2]        g_slice[2]         159        -43.6       16     514.8       2.0         7.4
inside one unit      u_solver          u_solver           402        -43.5       16     493.9       1.5         7.6
inside one unit      g_slice[3]        g_slice[3]         186        -43.5       20     527.3       4.0         13.7
inside one unit      g_slice[1]        g_slice[1]         172        -42.9       16     480.4       2.3         12.0
inside one unit      g_slice[5]        g_slice[5]         176        -42.4       18     538.0       2.0         12.3
inside one unit      g_lane[1]         g_lane[1]          147        -42.4       18     493.7       2.1         14.0
inside one unit      u_axis_out        u_axis_out         3          -42.0       17     505.4       5.0         38.4
inside one unit      u_axis_in         u_axis_in          2          -38.3       14     480.8       1.4         6.4
inside one unit      u_ctrl            u_ctrl             17         -38.0       16     496.3       2.8         20.4
===================  ================  =================  =========  ==========  =====  ==========  ==========  =============

Five groups stand out:

- Ports. The sample inputs reach nine cells of logic before their first
  register (``s_axis_tvalid`` to ``u_axis_in.idle_count``, -46.0 ps), and
  ``m_axis_tready`` drives the enable of the output unit's clock gate
  through five cells (-39.1 ps). The east cascade input passes a
  multiplexer 249 um from its pin (-21.7 ps).
- Deep arithmetic inside one unit, 15 to 22 cells and under 30 ps of wire:
  the slices' multiplier-accumulators (``g_mac``, 150 to 210 endpoints in
  each slice), the lane multipliers (``phasor_cos`` to ``k1_nibbles``), the
  CORDIC stages and multiplier of the solver (402 endpoints) and the
  reference generator. This is 2,153 of the 2,666 failing endpoints.
- Between units: the reference generator and the input unit into the slices
  (13 to 18 cells, up to 143 um), the slices into the lanes.
- SRAM paths: the clock-gate enables and write data of the SRAMs and their
  read data into the lanes, up to 251 um apart.
- The cascade: at 625 ps the abutted pair of release 1.2 tolerates 2.7 ps
  of skew on the running sum and 37.7 ps on the total (``make
  abutment-skew`` on ``views/1.2`` at 625 ps), against 55.7 and 90.7 ps at
  678 ps.

First placement at 625 ps
-------------------------

The unchanged RTL was then synthesized, placed and taken through the clock
tree and its repair at 625 ps (run r20-1, ``make cts``, 8 threads).
Synthesis reported the clock missed by 62 ps and listed 32 slice products
(16 x 8 bits, radix 4) with an output time of 672 to 693 ps and three
solver products (19 x 6 bits) at 627 to 649 ps: no choice of cells brings
these under 625 ps, so they need a register stage in the RTL.

=========================  ========  ===========  =================
Stage                      WNS (ps)  TNS (ns)     Failing endpoints
=========================  ========  ===========  =================
placement (ideal clocks)   -170.8    -19.859      938
clock tree and repair      -41.0     -9.797       832
=========================  ========  ===========  =================

At placement the worst class is the slices' SRAM read data into the lanes
(``g_slice[6].lrd_sel_reg`` to ``g_lane[0].buffer_*``, -170.9 ps over
200 um with 133 ps of wire), followed by the input unit into the slices
(-91.6 ps, 159 um) and the slice products (-82 ps). Repair after the tree
buffers the long wires, and what is left is deep logic inside the lanes
(-34.4 ps, 14 cells), the slices (-32.8 ps, 19 cells), the solver
(-17.2 ps, 20 cells) and the east cascade input (-21.2 ps, 245 um). The
RTL changes of release 2.0 follow from these lists.
