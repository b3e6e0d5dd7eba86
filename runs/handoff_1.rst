Hand-off views and the abutted pair
===================================

``make handoff check-views abutment-sta`` first ran on the final database of
the sign-off run of commit d43319e (``signoff_3.rst``). The views agreed with
the routed block within 0.9 ps at every port and corner, but two instances
timed from them missed setup at SS:

.. code-block:: text

   SS, west to east, running sum setup: slack -13.5 ps
   SS, east to west, total setup: slack -28.0 ps

A flat run of the same pair in the timer, with both netlists and the
block's parasitics, met with +19.3 ps and +110.3 ps, and hold at FF was
73 ps better in the views than flat. The cause was in the layout. Placement
and repair had left the cascade port buffers deep inside the block, so the
cascade input pins loaded up to 21 fF of wire (``casc_w_sum_num[14]`` met its
first cell 101 um from the pin) and outputs drove up to 200 um to their pins.
The views are checked at the port budget's 4 fF and an ideal input slew,
and between two instances they were far outside that point.

The flow now moves each cascade port's buffer, or the inverter that
timing-driven placement made of it, beside its pin after global placement,
keeps it from repair and fixes it after legalization
(``flow/cascade_buffers.tcl``). A trial layout of the same RTL gave:

=======================================  ===============  ===============
Figure                                   Buffers inside   Beside the pins
=======================================  ===============  ===============
Largest cascade pin capacitance          48.6 fF          1.7 fF
Farthest cascade buffer from its pin     about 200 um     5.2 um
Views against the routed block, worst    0.9 ps           1.0 ps
Pair, sum west to east, setup SS         -13.5 ps         +50.7 ps
Pair, total east to west, setup SS       -28.0 ps         +56.1 ps
Pair, sum west to east, hold FF          +142.6 ps        +145.5 ps
Pair, total east to west, hold FF        +169.5 ps        +153.7 ps
Routed block, setup SS and hold FF       +10.2, +12.4 ps  +7.1, +12.5 ps
=======================================  ===============  ===============

The views carry no on-chip variation, so a top applies its derate to the
``pnce`` cell as to any other cell; with the derate taken off the pair, the
differences rose to 16 to 40 ps. Each corner's view is written in a session
of its own, and from the constraints without their driving cell.

Not checked: the views at loads and slews other than the port budget's, the
shift mode (no view is written for it), and paths through the SRAMs, which
rest on their typical-only model and are estimates. One SPEF serves all
three corners.
