Release 1.1 ECO
===============

Release 1.1 fixes the chain's hidden restart of its phase origin (the
*pnce specification*, Chain phase origin) as a functional ECO on the routed
release 1.0 database. The RTL change is ``eco/1_rtl.patch``, which make
applies to a copy of ``rtl/`` in the build folder, and the ECO stage is
``eco/eco_function.tcl``. This record is of the ECO as committed in
``79cb5cf``, run by ``make eco-layout`` on the release 1.0 database of the
same build.

Logic difference
----------------

``make eco-synth`` synthesizes the patched RTL with the release's script and
settings (77,638 gates against 77,770). ``make eco-logic`` compares the two
netlists register by register. Random simulation (8 x 4,096 patterns) and
the equivalence tool's list of differing points agree on three registers,
none added or removed:

=============================  =======================  =========================
Register                       Change                   Cells in the new cone
=============================  =======================  =========================
``u_cascade.total_valid``      no reset while it        4
                               forwards a total
``u_cascade.return_valid``     no reset                 1
``u_solver.restart``           also set while           60
                               ``tp_valid`` is 0
=============================  =======================  =========================

The 65 cells have 43 leaves, all register outputs or ports of the release
database.

The stage
---------

The stage reads the release 1.0 ``6_final.odb``, removes the fill, creates
the 65 cells with names that begin ``eco_1_1_`` and moves the three D pins to
them. Each cell is placed at the mean of its neighbours, weighted by one over
the fanout of the joining net and four times more toward its loads, and each
leaf is taken from the nearest point of its buffer tree. The 25 cells that
then drive nothing are removed. Legalization moves only the new cells (every
start cell locked), by at most 2.5 um. The 184 nets whose pins changed are
taken off and routed again incrementally, and the repair of design, setup and
hold, limited to new cells, changed nothing. Detailed routing went from 30
violations in its first pass to 9, 4, 2 and 0. The technology has no antenna
rules, so the antenna loop did not run.

=====================================  ==============  ==============
Figure                                 Release 1.0     Release 1.1
=====================================  ==============  ==============
Setup, SS, the stage's extraction      +5.2 ps         +5.2 ps
Hold, FF, the stage's extraction       +12.6 ps        +12.6 ps
Setup at ``total_valid``, SS           +100.6 ps       +88.8 ps
Setup at ``restart``, SS               +144.5 ps       +136.1 ps
Hold at ``return_valid``, FF           +54.0 ps        +34.6 ps
Router violations                      0               0
Setup, SS, sign-off                    +9.5 ps         +9.5 ps
Hold, FF, sign-off                     +12.4 ps        +12.4 ps
Cells added, removed (sign-off)        n/a             65, 25
Nets rerouted (sign-off)               n/a             200
Standard-cell area                     16,164 um2      16,166 um2
Power, TT, workload (estimate)         87.6 mW         87.6 mW
Static IR drop (estimate)              0.575%          0.575%
Abutted total, setup at SS             +42.4 ps        +24.5 ps
=====================================  ==============  ==============

A first version of the stage placed each new cell at the plain mean of its
neighbours and removed the repair buffer that carried ``casc_e_total_valid``
toward the old cone. The reset and configuration nets pulled the
``total_valid`` cone 30 um away from its register, the port's own buffer
drove the long wire, and the abutted total's setup slack in
``make abutment-sta`` fell from +42.4 ps to +14.7 ps. The fanout weights,
the pull toward the loads and the reuse of the leaf's buffer tree brought the
port path back to +87.8 ps at SS against +100.9 ps in release 1.0, so the
remaining loss of about 13 ps comes from the new cone's one more gate term.

The sign-off rows come from ``signoff run signoff/pnce_eco.toml --only
bench,size,placement,routing,power,ir,slack,clocks,electrical,parasitics,constrained,exceptions,frozen,goals
--record`` on this layout, which passed all fourteen checks and wrote the
configuration's figures to ``runs/signoff.csv``. frozen passed 7 of 7 items
(ports, netlist apart from the listed cells, clock tree, placement, pins,
pin order, outline), with the 25 removed cells excepted. The goals hold the
ECO to the synthesized difference: at most 65 cells added and 25 removed,
and at most 200 nets rerouted. The last was set when the first version of
the stage rerouted 192 nets, and the committed stage reroutes exactly 200,
so it has no margin.

``make eco-own-checks`` passed 9 of 9 on this layout: 16 scan chains shift,
26 control outputs are known after reset, SLVT 11.9%, utilization 61.87%,
clock insertion 331.1 ps and skew 34.2 ps at SS as in release 1.0, idle
power 12.35% of full load, 156 matched cascade pins, the views within
1.0 ps at the budget and 4.6 ps at the heavy point, and no miss in the
abutted pair. The abutted total's setup slack at SS is +24.5 ps against
+42.4 ps in release 1.0, so two abutted release 1.1 instances tolerate
24.5 ps of clock skew between them where release 1.0 tolerated 42.4 ps.
Most of the loss is the longer path from ``casc_e_total_valid`` to
``total_valid``.

.. image:: pnce_eco_1_1.png
   :width: 600

The changed cells on the layout, from ``make eco-changes``: the 65 added
cells red and the 25 removed ones blue. The ``restart`` cone sits in the
solver below the spine, the ``total_valid`` and ``return_valid`` cones on
the spine toward the east edge. No start cell moved and none was resized.

Checks run on this layout
-------------------------

``make eco-chain``, the thirteen chain runs of the patched sources, and
``make eco-bench``, their twelve bench runs, pass. Sign-off's mutation check
on the patched RTL caught 26 of 30 and 20 of 20, with the same four
survivors as release 1.0, and its coverage check passed. The four faults of
the ECO's configuration are caught: the release 1.0 restart rule and a reset
return path in the copy fail ``+reset_point=late_east`` and
``+reset_point=middle_total``, a moved pin fails frozen, and a taller
committed LEF fails rebuilt. The whole sign-off of this layout, with DRC,
LVS, gate-level simulation and equivalence to the RTL, is in the release
record of release 1.1.
