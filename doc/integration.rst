pnce integration notes
======================

``pnce`` is delivered as a hard macro of 314.820 x 198.720 um. Four instances
abut in a row, west to east, with no channel between them. This note gives
what you need to place, connect and time them. The ports and registers are
specified in the *pnce interface* document, and the design in the
*Pangolin-PNCE specification*.

Hand-off views
--------------

``make handoff`` writes the views into ``build/pnce/handoff/`` from the final
layout:

=======================  ==============================================================
File                     Content
=======================  ==============================================================
``pnce.lef``             abstract with the pins on M4 to M7 and every routing layer
                         blocked over the block
``pnce_SS.lib``,         timing models at SS, TT and FF
``pnce_TT.lib``,
``pnce_FF.lib``
``pnce_shift_SS.lib``,   timing models of the scan shift mode at SS, TT and FF, with
``pnce_shift_TT.lib``,   ``scan_en`` and ``test_mode`` held at 1 and ``clk`` at 100 MHz
``pnce_shift_FF.lib``
``pnce.v``               the final netlist
``pnce.spef``            its parasitics
``pnce.sdc``             the functional constraints with the port budgets resolved
                         against the routed clock tree
``pnce.gds``             the layout
=======================  ==============================================================

Each Liberty view is written in a session of its own, from the constraints
without their driving cell, because the model would otherwise count that
cell's delay into every arc. The views contain no on-chip variation, so you
apply the chip's derate to the ``pnce`` cell as to any other cell. Figures
through an SRAM rest on its typical-only model and are estimates. The kit
has one set of extraction rules, so ``pnce.spef`` and the views use the same
wire parasitics at every corner (156.6 pF of wire capacitance at SS, TT and
FF in the sign-off of ``runs/signoff_7.rst``).
``make check-views`` times every port of the routed block with its
parasitics and of each view under the same constraints, and fails where a
slack differs by more than 10 ps. It compares the functional views twice, at the
port budget and at a heavy point with 60 ps input transitions and 30 fF on
every output, so that their tables are also compared away from the budget,
and the shift views at the budget of the shift mode.

Abutment
--------

``casc_e_sum_X[i]`` and ``casc_w_sum_X[i]`` stand at the same offset and on
the same layer on the east and west edges, and so do ``casc_w_total_X[i]``
and ``casc_e_total_X[i]``. ``make cascade-pins`` checks this on the final
layout. Every cascade pin has its own buffer beside it, so an input loads at
most about 2 fF and an output drives the neighbor's buffer over the short
wire of the abutment, which the port budget of 4 fF covers.

``make abutment-sta`` joins two instances of the view west to east, with one
clock pin feeding both at equal arrival, and checks setup at SS and hold at
FF of the running sum going east and the total coming back west. Your clock
tree must deliver ``clk`` to abutted instances within the skew that this
leaves (see ``runs/handoff_1.rst`` for the slack).

The west end of a chain ignores ``casc_w_sum_*`` and the east end turns its
sum around as the total, so the ends' outer cascade inputs can be tied low.
Each instance learns its place in the chain from ``CTRL.POSITION``.

Power
-----

The block's grid ends in M7 straps, which are also its power pins. The chip's
M8 straps must cross them, every 20 um for each rail as assumed in the static
drop analysis. Routing inside the block uses M1 to M7, so nothing of the chip
may route over it below M8.
