Figures of the integration notes
================================

The figures of the integration notes were measured on the layout of commit
``dcdad80``: its final DEF, SPEF and netlist after the ECO, the stitch log of
its placement and the hand-off views that ``make handoff`` wrote from it.
``make idle-activity`` ran the workload on the final netlist once more for
the toggle counts, and the testbench ran the workload in RTL for the stall
profile. Each figure below is a line of a script's output, and the make
targets that run the scripts are listed at the end.

Clock
-----

``scripts/clock_corners.tcl`` reads the layout with its parasitics at SS, TT
and FF and takes the rising arrival of ``clk`` at the 17,657 clock pins of the
registers and SRAMs. Its SS and FF figures equal those of ``make
clock_report``:

.. code-block:: text

   clock_corners: SS insertion delay 328.3 ps (earliest 301.7 ps, skew 26.5 ps)
   clock_corners: TT insertion delay 247.5 ps (earliest 224.8 ps, skew 22.7 ps)
   clock_corners: FF insertion delay 205.1 ps (earliest 180.6 ps, skew 24.5 ps)

``scripts/view_figures.py`` reads the clock-tree arcs of ``clk`` from the
three functional views:

.. code-block:: text

   pnce_SS.lib clk rise, min_clock_tree_path 259.7 ps at 0 ps to 297.42 ps at 319.249 ps;
       max_clock_tree_path 301.34 ps at 0 ps to 338.94 ps at 319.249 ps
   pnce_TT.lib clk rise, min_clock_tree_path 195.83 ps at 0 ps to 221.71 ps at 319.192 ps;
       max_clock_tree_path 228.65 ps at 0 ps to 254.44 ps at 319.192 ps
   pnce_FF.lib clk rise, min_clock_tree_path 159.1 ps at 0 ps to 177.21 ps at 319.106 ps;
       max_clock_tree_path 190.18 ps at 0 ps to 208.18 ps at 319.106 ps

``scripts/abutment_skew.tcl`` joins two instances of the SS and FF views as
``make abutment-sta`` does, with a clock pin for each, takes the bounds from
the slacks at equal arrival and confirms each by a source latency on the east
instance's clock:

.. code-block:: text

   abutment_skew: equal arrival, sum setup   slack   50.7 ps
   abutment_skew: equal arrival, sum hold    slack  145.5 ps
   abutment_skew: equal arrival, total setup slack   56.1 ps
   abutment_skew: equal arrival, total hold  slack  153.7 ps
   abutment_skew: east clock later by at most 56.1 ps, limited by the total setup at SS
       (worst slack 0.0 ps at the bound, -1.0 ps 1 ps beyond)
   abutment_skew: west clock later by at most 50.7 ps, limited by the sum setup at SS
       (worst slack 0.0 ps at the bound, -1.0 ps 1 ps beyond)

Sample source
-------------

``scripts/stall_profile.sh`` binds a monitor (``scripts/stall_monitor.sv``)
into the testbench and runs the workload as ``tests/run_bench.sh`` does. The
monitor counts every cycle with ``s_axis_tvalid`` high and ``s_axis_tready``
low against the beat that waits. Its total equals the ``STALLS`` register:

.. code-block:: text

   dut: SYMBOLS 14 ERRORS 00000000 STALLS 51896 (source: 44352 beats, 51896 stall cycles)
   stall_profile: symbol 2 (number 2), 8094 stall cycles, longest 4732 before beat 16
   stall_profile: symbol 3 (number 3), 3266 stall cycles, longest 3044 before beat 3167
   stall_profile: symbol 11 (number 11), 8095 stall cycles, longest 4733 before beat 16
   stall_profile: symbol 13 (number 13), 3241 stall cycles, longest 3044 before beat 3167
   stall_profile: 14 symbols, 51896 stall cycles, 3706 per symbol, longest 4733 cycles before beat 16 of symbol 11
   stall_profile: a source at one beat every 4.15 cycles holds 1141 beats over the longest stall

Symbols 2 and 11 are the workload's DMRS symbols. The source is back to back
and the sink always ready, so every other symbol stalls before its last beat
by the throttle.

Power
-----

``scripts/corner_power.tcl`` reads the layout with its parasitics at one
corner a session, puts the toggle counts of each window on the nets, and
counts the 16 SRAMs at the assumed 2.5 mW each in place of their model's own
figure:

.. code-block:: text

   corner_power: SS load, standard cells 36.88 mW of which leakage 1.249 mW, SRAM model 4.09 mW
   corner_power: SS idle, standard cells 5.89 mW of which leakage 1.674 mW, SRAM model 2.06 mW
   corner_power: SS full load 76.9 mW (standard cells 36.9 mW, 16 SRAMs at 2.5 mW assumed), idle standard cells 5.89 mW
   corner_power: TT load, standard cells 44.87 mW of which leakage 0.177 mW, SRAM model 4.09 mW
   corner_power: TT idle, standard cells 5.54 mW of which leakage 0.235 mW, SRAM model 2.06 mW
   corner_power: TT full load 84.9 mW (standard cells 44.9 mW, 16 SRAMs at 2.5 mW assumed), idle standard cells 5.54 mW
   corner_power: FF load, standard cells 57.58 mW of which leakage 0.111 mW, SRAM model 4.09 mW
   corner_power: FF idle, standard cells 6.97 mW of which leakage 0.147 mW, SRAM model 2.06 mW
   corner_power: FF full load 97.6 mW (standard cells 57.6 mW, 16 SRAMs at 2.5 mW assumed), idle standard cells 6.97 mW

At TT the standard cells come within 0.2% of ``make idle-power`` (44.802 and
5.534 mW in ``own_checks_3.rst``). That check reads the typical libraries by a
wider pattern, which also takes the kit's FAKE flop libraries, and the
difference was not analysed further. The feed points of the drop analysis come from
``scripts/power_sources.py`` on the final DEF:

.. code-block:: text

   power_sources: VDD, 29 M7 straps, 290 feed points
   power_sources: VSS, 29 M7 straps, 261 feed points

Pins and scan
-------------

``scripts/view_figures.py`` gives the pin table by edge, the M7 power pins
(29 straps a rail, 0.544 um wide at a pitch of 10.8 um) and the routing
blockage, which covers the whole block on each of M1 to M7.
``scripts/scan_summary.tcl`` reads the chain lengths from the stitch log and
the clock of each chain's last flop from the layout:

.. code-block:: text

   scan_summary: chain  0, 1175 flops, clk
   scan_summary: chain  1, 1176 flops, clk
   scan_summary: chain 15,  234 flops, pclk
   scan_summary: shift mode, clk period 10000 ps, 100 MHz
   scan_summary: shift mode, pclk period 10000 ps, 100 MHz
   scan_summary: 16 chains, 17873 flops

Chains 1 to 14 hold 1,176 flops each, on ``clk``.

Checks and what was not measured
--------------------------------

``scripts/abutment_skew.tcl`` failed with views that could not be read, and
``scripts/view_figures.py`` failed on a copy of the abstract without its
blockage. Neither the insertion delay nor the skew bound counts the chip's
own tree or derate. The power at SS and FF reuses the toggle counts of the
TT cell models that the simulation runs, and the leakage is that of the
standard cells only. The stall profile is that of one workload with a source
back to back, not of a source at the radio's rate, whose buffer is derived
from the longest stall. The drop figure (0.58%, 4.1 mV) is the sign-off's of
``signoff_7.rst``, not measured again.

The targets, run with ``BUILD`` in a folder of its own and ``FINAL_DEF``,
``FINAL_SPEF``, ``FINAL_NETLIST``, ``HANDOFF_SOURCE``, ``VIEW_DIR`` and
``STITCH_LOG`` on the layout's files, are ``make idle-activity`` and ``make
clock-corners abutment-skew view-figures scan-summary power-feeds corner-power
stall-profile``.
