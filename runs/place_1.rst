First placement
===============

This run took the first complete RTL of ``pnce`` (eight lanes) through
synthesis at 678 ps, the floorplan, scan insertion and placement, to size the
block and to show the RTL owners their longest paths. Timing is after global
and detailed placement, with estimated wires and ideal clocks.

Size and outline
----------------

Synthesis gave 108,156 cells, 21,285 of them registers, and 16,594 cells (15%)
are SLVT. The outline follows from the synthesized area at 62% utilization,
counting the scan flops that replace the plain ones and the taps:

==========================  ===========
Item                        Area (um2)
==========================  ===========
Standard cells              15,385
Scan flops, added           1,551 (21,281 flops)
SRAMs                       22,472 (16)
Core, 320.004 x 200.880 um  64,282
==========================  ===========

The placed design fills 63.1% of the core, taps, port buffers and repair
included. Each channel and the spine are 37.3 um wide, and the corridor
between the SRAM rows is 32.9 um high, so the block is about 10% wider and
taller than the 292 x 182 um of the plan. The cell count is 1.35 times the planned
80,000.

=============  =========  =======
Unit           Instances  Cells
=============  =========  =======
g_lane         8          38,312
g_slice        8          37,662
u_solver       1          16,650
u_axis_out     1          5,986
top level      1          4,007
u_cascade      1          1,444
u_apb          1          1,318
u_refgen       1          920
u_ctrl         1          859
u_axis_in      1          779
u_sram         16         207
others         5          12
total                     108,156
=============  =========  =======

Scan
----

All 21,281 flops without an asynchronous reset became scan flops after the
floorplan, and were stitched by place after global placement. Chains 0 to 14
hold 1,403 or 1,404 clk flops each, chain 15 holds the 234 pclk flops, and the
four flops of the two reset synchronisers stay off the chains. Each chain ends
near the north edge. ``make check_floorplan`` passed all ten checks.

Timing
------

======================  ============
Figure                  Value
======================  ============
Setup WNS               -140.8 ps
Setup TNS               -208.0 ns
Hold WNS                +28.5 ps
Placement overflow      0.099
======================  ============

The failing endpoints, grouped by the unit at each end:

==========================  =========  ==========  ================================================
Start -> end                Endpoints  Worst (ps)  Worst path
==========================  =========  ==========  ================================================
u_axis_out -> u_axis_out    120        -140.8      ``fifo_read[1]`` to ``out_data[115]``
rst_n -> u_axis_out         1,373      -130.9      reset pin to ``beat[9]``
g_lane -> g_lane            829        -123.9      ``estimate[19]`` to ``k2_low[24]``
g_lane -> u_axis_out        19         -98.9       ``g_lane[4] beat[0]`` to ``credits[1]``
u_axis_in -> u_axis_in      2          -94.9       ``next_index[2]`` to ``capture_reg``
u_axis_in -> g_slice        26         -93.8       ``ptrs_next[1]`` to ``access_address[3]``
u_solver -> u_solver        125        -87.2       CORDIC ``prep_x[1]`` to ``stage_turn`` of stage 0
g_slice -> g_slice          698        -78.0       ``mac[14]`` to ``u_acc_p.middle[13]``
rst_n -> g_lane             1,420      -54.2       reset pin to ``beat[9]``
scan_en -> g_slice          323        -48.3       enable of ``estimate1[29]``
==========================  =========  ==========  ================================================

The paths inside ``u_axis_out``, ``g_lane`` and the CORDIC's first stage are
logic that the RTL must split, because repair after the clock tree recovers
tens of picoseconds at most. The reset paths start at the pin and pass the
synchroniser's asynchronous clear, so they carry the one-period bound of the
constraints. They and the ``scan_en`` paths are high-fanout nets that the
clock-tree step and its repair still have to buffer, and are expected to
close there.

Not checked
-----------

The clock tree, routing and sign-off were not run, so insertion delay, skew,
hold with real clocks and DRC are open. The shift mode leaves the registers
behind clock gates untimed in this timer, because their test enable is held
at 1. The SRAMs have only a typical timing view, so every path through them
is an estimate.
