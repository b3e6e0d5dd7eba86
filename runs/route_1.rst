First global route
==================

This run took the two-lane RTL of the first clock tree (78,229 cells) through
global and detailed routing on M2 to M7, to judge the congestion before the
detailed route was started.

Congestion
----------

With the stock reserve of 25% on every layer, the global route ended with 560
tracks over the adjusted capacity on 534 edges, none over the real capacity.
555 of those tracks were on horizontal edges: 293 on M6, 184 on M4 and 78 on
M2, against 5 on all vertical layers. The congestion map, binned by 20 um,
puts them in the corridor between the SRAM rows from x = 100 to 200 um, and
at the south edge below the spine where the weight pins leave:

.. code-block:: text

        y   overflow by 20 um column, x = 0 .. 300 um
      120    0    0    0    0    0   18   10    0    1   24    0    0 ...
      100    0    0    0    0    0   26   68    0   18  103    0    2 ...
       80    0    0    0    0    0    1   93    0   24   75    0    0 ...
        0    0    0    3    0    0    5    4    0    0   84    0    0 ...

Over the SRAMs only M5 to M7 are free, and M6 is the only horizontal layer
among them, so the west-to-east nets gather in the corridor on M2, M4 and M6.
The vertical layers were used to 16 to 26% of their capacity.

Fix
---

The reserve on M4 and M6 was lowered to 15%, and M2 kept 25% for pin access
(``flow/global_route.tcl``, read before global routing only, so placement is
unchanged). The adjustment was chosen once from this map and not swept.

=================  ===============  ===============
Figure             Before           After
=================  ===============  ===============
Overflow (tracks)  560              177
M4 / M6 overflow   184 / 293        67 / 87
Setup WNS at SS    -15.2 ps         -8.1 ps
Setup TNS at SS    -1.525 ns        -0.178 ns
=================  ===============  ===============

Detailed routing then ended with no router violation, after five passes,
in under half a minute on eight threads. Timing on extracted wires at SS was
-3.4 ps on 11 endpoints, all from ``m_axis_tready`` to ``u_axis_out``
(``fifo_count``), and hold at FF was +6.4 ps.

Not checked
-----------

The router's estimate of what detailed routing can fill grew from 0.4% to
3.7% of the die above its capacity with the lower reserve, but detailed
routing closed. The tool's congestion tables are in
``tools/logs/global_route_congestion.txt``.
