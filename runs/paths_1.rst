Worst paths of the final layout
===============================

This record lists the worst setup and hold endpoints of the layout of commit
dcdad80 and the class of path that holds the worst slack. It was made in two
steps. First the sign-off command timed the final DEF in both modes and all
corners:

.. code-block:: text

   signoff run signoff/pnce.toml --only slack --out <folder> -v

   PASS  slack        42 of 42 items passed, 242 s
           pass setup/func/SS: 0.006479 ns (at least 0), s_axis_tvalid to u_axis_in.symbol_open$_DFFE_PP_/D
           pass hold/func/FF: 0.012247 ns (at least 0), g_slice[0].u_slice.g_mac[0].operand_a[13]$_DFF_P_/QN to g_slice[0].u_slice.g_mac[0].operand_a[5]$_DFF_P_/SI

Then ``scripts/path_report.tcl`` timed the final DEF in the ``func`` mode on
sign-off's own extraction (``parasitics/SS.spef`` and ``FF.spef`` of that
run), in one OpenROAD session for each corner with only that corner's
libraries:

.. code-block:: text

   LAYOUT_DEF=build/pnce/layout/results/asap7/pnce/eco/6_final.def \
   PARASITICS=<signoff folder>/parasitics/SS.spef CORNER=SS MODE=func FLOW_HOME=/opt/orfs/flow \
   openroad -exit -no_init -threads 4 scripts/path_report.tcl

Its worst slacks equal sign-off's (+6.5 ps setup at SS, +12.2 ps hold at
FF). The ``shift`` mode has more room (+266.7 ps setup) and the same hold
paths, so it is not listed. Paths into or out of the SRAMs rest on their
typical-only model and are estimates.

Worst setup endpoints at SS
---------------------------

Depth counts the cells after the launch, buffers the buffers and inverters
among them. Cells and wires are the data path's delay in ps, cells with the
launch clock to output. Distance is the Manhattan distance between the two
ends.

==  =====  =================================================================  =======================================================  =========================  =====  =======  ==========  =====  =====  =============
    Slack  Start                                                              End                                                      Units                      Depth  Buffers  Clock to Q  Cells  Wires  Distance (um)
==  =====  =================================================================  =======================================================  =========================  =====  =======  ==========  =====  =====  =============
1   +6.5   ``s_axis_tvalid``                                                  ``u_axis_in.symbol_open$_DFFE_PP_/D``                    port -> u_axis_in via top  8      5        port        272.0  17.3   101.8
2   +11.6  ``s_axis_tlast``                                                   ``u_axis_in.resync$_DFFE_PP_/D``                         port -> u_axis_in via top  7      6        port        269.8  15.0   104.0
3   +11.6  ``s_axis_tvalid``                                                  ``u_axis_in.stall_reg$_SDFF_PP0_/D``                     port -> u_axis_in via top  7      4        port        253.7  17.8   101.1
4   +15.3  ``s_axis_tvalid``                                                  ``u_axis_in.capture_reg$_DFF_P_/D``                      port -> u_axis_in via top  8      4        port        240.6  17.5   104.9
5   +15.5  ``s_axis_tvalid``                                                  ``u_axis_in.pace_count[0]$_DFF_P_/D``                    port -> u_axis_in via top  7      4        port        249.5  17.7   103.3
6   +16.3  ``u_solver.u_cordic.g_stage[12].g_turn.stage_turn[0]$_DFF_P_/QN``  ``u_solver.u_cordic.g_stage[13].stage_x[23]$_DFF_P_/D``  u_solver -> u_solver       15     1        80.3        599.2  2.9    12.4
7   +17.0  ``u_solver.u_cordic.g_stage[12].g_turn.stage_turn[0]$_DFF_P_/QN``  ``u_solver.u_cordic.g_stage[13].stage_x[24]$_DFF_P_/D``  u_solver -> u_solver       16     1        80.3        612.3  3.0    12.2
8   +18.3  ``s_axis_tvalid``                                                  ``u_axis_in.held_full$_DFF_P_/D``                        port -> u_axis_in via top  8      5        port        270.5  17.2   103.0
9   +20.0  ``g_lane[1].u_lane.phasor_cos[13]$_DFF_P_/QN``                     ``g_lane[1].u_lane.k1_nibbles[78]$_DFF_P_/D``            g_lane[1] -> g_lane[1]     15     2        110.6       608.7  3.6    9.2
10  +20.1  ``u_solver.u_cordic.g_stage[12].g_turn.stage_turn[0]$_DFF_P_/QN``  ``u_solver.u_cordic.g_stage[13].stage_x[17]$_DFF_P_/D``  u_solver -> u_solver       15     1        80.3        595.7  3.2    14.8
==  =====  =================================================================  =======================================================  =========================  =====  =======  ==========  =====  =====  =============

Five of the ten start at ``s_axis_tvalid`` or ``s_axis_tlast``, on the north
edge, and end about 100 um away in the input slice. The others are deep
arithmetic inside one unit: a CORDIC stage of the solver (15 cells, 6 of them
full adders, after a drive-1 flop with 80 ps of clock to output) and a lane
multiplier.

Worst hold endpoints at FF
--------------------------

==  =====  ========================================================  ==========================================================  ========================  =====  =======  ==========  =====  =====  =============
    Slack  Start                                                     End                                                         Units                     Depth  Buffers  Clock to Q  Cells  Wires  Distance (um)
==  =====  ========================================================  ==========================================================  ========================  =====  =======  ==========  =====  =====  =============
1   +12.2  ``g_slice[0].u_slice.g_mac[0].operand_a[13]$_DFF_P_/QN``  ``g_slice[0].u_slice.g_mac[0].operand_a[5]$_DFF_P_/SI``     g_slice[0] -> g_slice[0]  0      0        28.5        28.5   0.1    0.6
2   +12.4  ``g_slice[7].u_slice.job_active$_DFFE_PP_/QN``            ``g_slice[7].u_slice.job_prime$_DFFE_PP_/SI``               g_slice[7] -> g_slice[7]  0      0        28.7        28.7   0.1    1.4
3   +12.5  ``g_slice[4].u_slice.operand_b[3]$_DFF_P_/QN``            ``g_slice[4].u_slice.operand_b[2]$_DFF_P_/SI``              g_slice[4] -> g_slice[4]  0      0        29.8        29.8   0.2    0.7
4   +12.5  ``g_slice[4].u_slice.m2_valid$_DFF_P_/QN``                ``g_slice[4].u_slice.m2_smooth$_DFF_P_/SI``                 g_slice[4] -> g_slice[4]  0      0        29.0        29.0   0.1    0.5
5   +12.7  ``g_slice[4].u_slice.operand_b[12]$_DFF_P_/QN``           ``g_slice[4].u_slice.operand_b[11]$_DFF_P_/SI``             g_slice[4] -> g_slice[4]  0      0        29.2        29.2   0.3    1.5
6   +12.7  ``g_slice[6].u_slice.operand_b[5]$_DFF_P_/QN``            ``g_slice[6].u_slice.g_mac[0].partial_high[0]$_DFF_P_/SI``  g_slice[6] -> g_slice[6]  0      0        28.6        28.6   0.1    1.5
7   +12.7  ``g_slice[4].u_slice.next_ref[1]$_DFFE_PP_/QN``           ``g_slice[4].u_slice.even_z[1]$_DFFE_PP_/SI``               g_slice[4] -> g_slice[4]  0      0        28.5        28.5   0.1    0.8
8   +12.8  ``u_axis_out.out_data[16]$_DFF_P_/QN``                    ``u_axis_out.out_data[21]$_DFF_P_/SI``                      u_axis_out -> u_axis_out  0      0        27.0        27.0   0.1    0.3
9   +12.8  ``g_slice[2].u_slice.operand_b[8]$_DFF_P_/QN``            ``g_slice[2].u_slice.g_mac[1].operand_a[2]$_DFF_P_/SI``     g_slice[2] -> g_slice[2]  0      0        28.4        28.4   0.2    3.2
10  +13.0  ``u_solver.request_y[44]$_DFFE_PP_/QN``                   ``u_solver.request_y[42]$_DFFE_PP_/SI``                     u_solver -> u_solver      0      0        31.3        31.3   0.1    0.6
==  =====  ========================================================  ==========================================================  ========================  =====  =======  ==========  =====  =====  =============

All ten are scan links from a flop's QN straight into its neighbor's SI,
within 3.2 um, with no cell between them. Their slack is the flop's clock to
output against the skew between neighbors, and all of them sit just above the
flow's 10 ps hold margin, which is where the repair left them.

Slack histogram
---------------

===============  ===============  ===============  ==============
Slack at SS      Setup endpoints  Hold at FF       Hold endpoints
===============  ===============  ===============  ==============
below 0 ps       0                below 0 ps       0
0 to 10 ps       1                0 to 10 ps       0
10 to 20 ps      7                10 to 20 ps      932
20 to 50 ps      1,199            20 to 50 ps      24,853
50 to 100 ps     3,338            50 to 100 ps     11,710
100 ps and more  34,081           100 ps and more  761
total            38,626           total            38,256
===============  ===============  ===============  ==============

Only eight setup endpoints lie below 20 ps. By the units at both ends:

====================================================  =========  ==========
Start -> end, below 20 ps at SS                       Endpoints  Worst (ps)
====================================================  =========  ==========
input port -> ``u_axis_in``                           6          +6.5
``u_solver`` -> ``u_solver`` (CORDIC stage 12 to 13)  2          +16.3
====================================================  =========  ==========

The worst path class
--------------------

The input ports of the sample stream hold the worst slack. The path from
``s_axis_tvalid`` to ``u_axis_in.symbol_open``, step by step:

=========================================================  ============  ==========  ============
Step of the worst path at SS                               Cell          Delay (ps)  Arrival (ps)
=========================================================  ============  ==========  ============
mean clock arrival, the budget's reference                               318.8       318.8
input delay of ``s_axis_tvalid``                                         300.0       618.8
port and wire                                                            8.2         627.0
``hold21605``, hold buffer at the port                     BUFx4, RVT    45.2        672.2
``input706``, port buffer                                  BUFx6f, SLVT  22.6        694.8
``u_axis_in._0885_``                                       AND2x2, SLVT  37.2        732.0
``u_axis_in._0886_``                                       INVx1, SLVT   22.7        754.6
``u_axis_in._0891_``                                       NOR2x1, SLVT  21.5        776.1
``hold21753``                                              BUFx4, RVT    61.3        837.4
``u_axis_in._0925_``                                       AO32x1, LVT   39.0        876.4
``hold22584``                                              BUFx2, RVT    31.7        908.1
required at ``u_axis_in.symbol_open`` (clock at 279.0 ps)                            914.6
=========================================================  ============  ==========  ============

Its four logic cells take 120 ps and the wire 17 ps. Three hold buffers add
138 ps, more than the logic, and the input register's clock counts 40 ps
before the mean arrival that the 300 ps budget counts from (10 ps of skew and
30 ps of the early and late derate). Those buffers were put in before routing,
on estimates, and are not needed: the endpoint keeps +54.8 ps of hold at FF as
built.

To gain 30 ps on this class, take the surplus hold buffers off the
``s_axis_tvalid`` and ``s_axis_tlast`` cones. A scratch session on the final
database removed ``hold21605``, ``hold21753`` and ``hold22584`` by name,
estimated the joined nets from placement and kept the rest of sign-off's
extraction, one corner a session:

===========================  =================  ================  ================  ===============
Endpoint                     Setup SS as built  Setup SS without  Hold FF as built  Hold FF without
===========================  =================  ================  ================  ===============
``u_axis_in.symbol_open``    +6.5               +49.7             +54.8             +24.1
``u_axis_in.resync``         +11.6              +11.6             +43.6             +30.3
``u_axis_in.stall_reg``      +11.6              +47.9             +42.8             +29.1
``u_axis_in.capture_reg``    +15.3              +31.6             +36.9             +23.6
``u_axis_in.pace_count[0]``  +15.5              +51.6             +52.8             +42.9
``u_axis_in.held_full``      +18.3              +97.9             +41.1             +33.1
===========================  =================  ================  ================  ===============

Five of the six gain 16 to 80 ps and keep at least 23.6 ps of hold. ``resync``
does not move, because its path from ``s_axis_tlast`` runs through four hold
buffers of its own (``hold21606`` to ``hold21608`` and ``hold21752``, 147 ps
at SS), which must go the same way. In the flow this is what the change
proposed in the record *Hold repair by path class* does: with hold repaired
after global route and the SRAM gates changed, the input port paths were no
longer the worst at that stage, and setup rose from +0.7 to +10.7 ps there.
Wire, distance and Vt leave little to take: the wire is 17 ps over 102 um, the
logic is SLVT but for the AO32, and the north pins sit above the input slice.
Pipelining ``s_axis_tvalid`` into a register before the handshake logic would
end the class, but the RTL is frozen, and it is not needed for 30 ps.

The next class, the CORDIC stage at +16.3 ps, loses its time at the
rotation direction: ``stage_turn[0]`` is an ``SDFHx1`` LVT flop whose 80 ps
clock to output feeds an ``INVx2`` that fans out to 13 cells (41 ps), ahead
of a ripple of six full adders. A stronger SLVT flop, or a copy of the flop
for each half of the word, is where 30 ps would come from.

Not done
--------

The hold buffers were removed in a scratch session only, with their joined
nets estimated, so the gains above are estimates until a layout with them
out is routed and signed off. The flop change in the CORDIC stage was not
timed.

The final layout
----------------

After hold repair moved to global route (commit ``1d65344``), the port
paths into ``u_axis_in`` lost their surplus hold buffers, and the worst port
endpoint now has +19.9 ps. ``make path-report`` on the new layout, with the
extraction of a sign-off run of its slack check (worst +9.5 ps setup at SS,
+12.4 ps hold at FF):

.. code-block:: text

         Slack Launch   ClkQ  Cells  Wires Depth Bufs   Dist  Units
     1     9.5  313.5   95.0  597.0    1.6    16    2   14.5  u_axis_in -> g_slice[0]  held_data[17] -> odd_z[16]
     2    13.3  314.5  109.8  603.9    2.6    15    3    3.9  g_lane[1] -> g_lane[1]   phasor_cos[13] -> k1_nibbles[74]
     3    13.5  314.5  109.8  615.7    3.2    15    2    9.2  g_lane[1] -> g_lane[1]   phasor_cos[13] -> k1_nibbles[78]
     4    15.2  313.5   95.0  590.8    1.6    16    2   13.7  u_axis_in -> g_slice[4]  held_data[17] -> odd_z[16]
     5    16.3  314.5  109.8  612.5    3.3    15    2    9.6  g_lane[1] -> g_lane[1]   phasor_cos[13] -> k1_nibbles[79]
     6    18.2  318.5   77.3  571.6   12.3    20    4   56.7  g_slice[6] -> g_slice[6] m2_power -> u_acc_p.carry_middle
     7    18.6  316.7  114.5  605.2    1.8    13    1    4.0  g_slice[0] -> g_slice[0] partial_high[16] -> mac[33]
     8    19.0  313.5   95.0  570.3    1.6    16    3   13.7  u_axis_in -> g_slice[0]  held_data[17] -> odd_z[14]
     9    19.2  327.2   62.5  604.5    2.8    16    2    6.8  g_slice[2] -> g_slice[2] operand_b[3] -> partial_low[13]
    10    19.2  313.5   95.0  586.8    1.6    16    3   13.8  u_axis_in -> g_slice[4]  held_data[17] -> odd_z[17]

   Setup slack at SS (func): endpoints by slack
     below 0              0
     0 to 10              1
     10 to 20            12
     20 to 50          1262
     50 to 100         2986
     100 and more     34365

The ten worst hold endpoints at FF are again direct QN to SI links inside
one unit, from +12.4 to +12.9 ps, with depth 0 and under 0.3 ps of wire.

The worst class is now the input register's held sample into the odd-group
sum of slices 0 and 4 (``odd_z``), partly synthesized at the top level. It
is pure logic: 16 cells, under 2 ps of wire over 14.5 um. The launch flop is
an RVT ``SDFHx1`` (95 ps from clock to QN), and five RVT ``AO32`` and
``AO21`` cells in the carry chain take 40 to 51 ps each, where their SLVT
twins take about 25 to 30 ps. Swapping those six cells to SLVT would gain
about 60 ps at a few nW of leakage, well inside the 28% SLVT share (12.5%
today); a prefix form of that sum, as the RTL's own adder module gives,
would shorten it further. The next class, the lane's ``phasor_cos`` into
the nibble products, starts at a drive-1 flop with 110 ps to its output and
fans out to the multiplier; a stronger or duplicated launch flop is where
30 ps would come from. Neither change was made or timed.
