Figures of the integration notes
================================

The figures of the integration notes were measured on the layout of commit
``f94b5ca`` (the layout of ``1d65344``, with hold repaired after global route): its final DEF, SPEF and netlist after the ECO, the stitch log of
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

   clock_corners: SS insertion delay 331.1 ps (earliest 296.8 ps, skew 34.2 ps)
   clock_corners: TT insertion delay 247.5 ps (earliest 220.9 ps, skew 26.6 ps)
   clock_corners: FF insertion delay 202.5 ps (earliest 178.0 ps, skew 24.5 ps)

``scripts/view_figures.py`` reads the clock-tree arcs of ``clk`` from the
three functional views:

.. code-block:: text

   pnce_SS.lib clk rise, min_clock_tree_path 260.41 ps at 0 ps to 298.11 ps at 319.263 ps;
       max_clock_tree_path 303.94 ps at 0 ps to 341.51 ps at 319.263 ps
   pnce_TT.lib clk rise, min_clock_tree_path 196.43 ps at 0 ps to 222.29 ps at 319.207 ps;
       max_clock_tree_path 228.61 ps at 0 ps to 254.41 ps at 319.207 ps
   pnce_FF.lib clk rise, min_clock_tree_path 159.26 ps at 0 ps to 177.34 ps at 319.122 ps;
       max_clock_tree_path 187.64 ps at 0 ps to 205.62 ps at 319.122 ps

``scripts/abutment_skew.tcl`` joins two instances of the SS and FF views as
``make abutment-sta`` does, with a clock pin for each, takes the bounds from
the slacks at equal arrival and confirms each by a source latency on the east
instance's clock:

.. code-block:: text

   abutment_skew: equal arrival, sum setup   slack   65.2 ps
   abutment_skew: equal arrival, sum hold    slack  146.2 ps
   abutment_skew: equal arrival, total setup slack   42.4 ps
   abutment_skew: equal arrival, total hold  slack  160.2 ps
   abutment_skew: east clock later by at most 42.4 ps, limited by the total setup at SS
       (worst slack 0.0 ps at the bound, -1.0 ps 1 ps beyond)
   abutment_skew: west clock later by at most 65.2 ps, limited by the sum setup at SS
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

   corner_power: SS load, standard cells 36.65 mW of which leakage 1.172 mW, SRAM model 4.09 mW
   corner_power: SS idle, standard cells 5.78 mW of which leakage 1.574 mW, SRAM model 2.06 mW
   corner_power: SS full load 76.6 mW (standard cells 36.6 mW, 16 SRAMs at 2.5 mW assumed), idle standard cells 5.78 mW
   corner_power: TT load, standard cells 44.69 mW of which leakage 0.164 mW, SRAM model 4.09 mW
   corner_power: TT idle, standard cells 5.51 mW of which leakage 0.219 mW, SRAM model 2.06 mW
   corner_power: TT full load 84.7 mW (standard cells 44.7 mW, 16 SRAMs at 2.5 mW assumed), idle standard cells 5.51 mW
   corner_power: FF load, standard cells 57.37 mW of which leakage 0.103 mW, SRAM model 4.09 mW
   corner_power: FF idle, standard cells 6.95 mW of which leakage 0.137 mW, SRAM model 2.06 mW
   corner_power: FF full load 97.4 mW (standard cells 57.4 mW, 16 SRAMs at 2.5 mW assumed), idle standard cells 6.95 mW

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
from the longest stall. The drop figure (0.58%, 4.03 mV) is the release
sign-off's (``release_1_0.rst``), not measured by these scripts.

The targets, run with ``BUILD`` in a folder of its own and ``FINAL_DEF``,
``FINAL_SPEF``, ``FINAL_NETLIST``, ``HANDOFF_SOURCE``, ``VIEW_DIR`` and
``STITCH_LOG`` on the layout's files, are ``make idle-activity`` and ``make
clock-corners abutment-skew view-figures scan-summary power-feeds corner-power
stall-profile``.
