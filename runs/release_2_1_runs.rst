Release 2.1 repairs and layout runs
===================================

Release 2.1 repairs three defects at release 2.0's ports, which a chain
built as the interface describes would meet, and closes a gap in CI. Each
layout run below ran the whole flow with 8 threads to the repair on the
routed layout (``make eco``); r21e repeated only that repair on r21d's
routed database. Timing is the flow's own, at SS for setup and FF for hold,
unless a line names sign-off.

The local sums
--------------

The control handed a symbol to the solver once every slice reported its
pipeline empty. After a beat that completes DMRS group 395, the smoother
still runs the jobs of groups 394 and 395, 12 cycles each, and the
multiplier pipeline and the last SRAM write follow, so a DMRS symbol's
local sum came up to 30 cycles after that of a plain symbol, where the
cascade's skew bound allows 21. The control now counts from the cycle in
which the port took the last beat and hands every symbol over 38 cycles
after it, when every kind of symbol has drained.

The port bench (``tests/port_tb.sv``, one instance at ``POSITION`` 3)
measures the local sum as the cycle in which the total leaves west, less 4,
less the cycle of the last beat's transfer. Its run ``+test=local_sum
+pace=back_to_back`` gave, on release 2.0's RTL (commit ``4ebf48d``) and on
release 2.1's:

===============================================  ============  ===========
Symbol                                           Release 2.0   Release 2.1
===============================================  ============  ===========
plain, or PTRS with an early last PTRS carrier   112           144
PTRS, ``PTRS_OFFSET`` 23 with ``PTRS_DENSE``     131           144
good DMRS                                        138           144
DMRS cut short by tlast on beat 1,000            124           144
DMRS cut short on beat 3,164 or 3,165            142           144
two beats                                        117           144
one beat, right behind a good symbol             306 to 322    144
resync symbol after ``rst_n``                    113           144
===============================================  ============  ===========

The longest drain, a DMRS symbol cut short on the beat that completes group
395, gave 142; release 2.1 hands over two cycles after that drain ends. The
other three paces of the run (radio, random and a gap before the last beat)
give 144 for all 21 symbols on release 2.1.

In the chain test, the case where the west end's DMRS symbol ends 129 cycles
after the others (``+burst=west``) counted a west time-out at the east end
and lost three carriers from the total; the case where the east end's ends
128 cycles after the west end's with instance 2 in reset (``+burst=east``)
made the west end time out on the total and drop its ref. Both pass on
release 2.1.

The first beat
--------------

The port register took a symbol's first beat in the cycle after the previous
symbol's last beat, while that symbol was still in the solver, and the
control took the symbol's snapshot only when the beat moved on. A
``DMRS_MASK`` write begun after the first beat was accepted therefore still
changed the symbol (run ``late_write``: all 6,336 weight beats zero), and a
one-beat symbol behind a good one gave its local sum 322 cycles after its
beat (run ``one_beat``). The port now sees ``s_axis_tvalid`` and
``s_axis_tlast`` of the current cycle: after a beat with tlast
``s_axis_tready`` is low in the next cycle, and it rises for the next first
beat only when the control is idle again. Both runs pass on release 2.1.

The resets
----------

The handshakes were gated with the reset synchronizers' outputs, which
clear asynchronously, and the resets had only a maximum delay. The resets
are now asserted and released at an edge of their own clock, with input
delays (``rst_n`` 100 ps, ``presetn`` 4 ns), and gate the handshakes from
the pin (``m_axis_tvalid`` through a register that samples ``rst_n``). The
slack gate's reset rows on release 2.0's layout:

.. code-block:: text

   check_slack: reset path rst_n -> s_axis_tready slow setup is timed from none, not against clk
   check_slack: reset path rst_n -> s_axis_tready fast hold is not timed
   check_slack: reset path rst_n -> rst_seen_n slow setup is not timed
   check_slack: reset path rst_n -> rst_seen_n fast hold is not timed
   check_slack: reset path presetn -> apb_pready slow setup is timed from none, not against pclk
   check_slack: reset path presetn -> apb_pready fast hold is not timed
   4 passed, 6 failed

On r21e all six are timed against their own clocks and met (table below).

The ECO stage's route
---------------------

``make eco`` now fails on a router violation in the ECO's own DRC report or
on a signal net without a wire in its database. Seen to fail on copies of a
good ECO with one violation added to the report, with the router's
19-violation report of a moved cell, and with one net's wire destroyed; it
passes on r21e (103,806 nets).

Layout runs
-----------

=====  ==================================================  ===========  =========  ==========
Run    Change                                              Setup (ps)   Failing    Hold (ps)
=====  ==================================================  ===========  =========  ==========
r21    first constraints: ``presetn`` 4 ns on ``pclk``     -3,583.7     3,737      +3.2
r21b   ``presetn`` into ``clk`` bounded by one period      -28.3        1,232      +2.4
r21c   synthesis without ``presetn``'s input delay         -26.1        5          +3.3
r21d   ``rst_n`` at 100 ps, SLVT gate of the output unit   +4.0         0          +4.6
r21e   r21d's repair again, 10 ps of setup in hand and     +7.5         0          +4.6
       hold repaired with the test mode's bypass open
=====  ==================================================  ===========  =========  ==========

In r21 the synthesis tool timed ``presetn``'s path into the compute side's
synchroniser, through the synchroniser's test-mode bypass, against the
625 ps bound of the crossings, missed it by 3.4 ns, declared the clock out
of reach and relaxed every path. With that crossing bounded by one ``pclk``
period (r21b) it still took the status registers' required time from their
``clk``-to-``pclk`` bound for ``presetn``'s path and relaxed the clock
(434 ps short). The synthesis script now leaves ``presetn``'s input delay to
layout and sign-off (r21c), which gives the netlist of the release before it
(32 ps short in synthesis). r21c missed on two port paths: ``rst_n`` to
``s_axis_tready`` at 150 ps of input budget (-16.2 ps), and
``m_axis_tready`` to the output unit's clock-gate enable (-26.1 ps), where
the RVT gate's setup time decides. At 100 ps for ``rst_n`` and with that one
gate in SLVT, r21d closed in the flow.

Sign-off of r21d (``--only``) then missed setup at SS by 2.1 ps on a
cascade input, whose budget hangs on the register nearest the clock's mean
arrival, which the flow and sign-off pick on their own, and hold in shift
mode by 13.5 ps at FF from ``rst_n`` to ``rst_root``, a path that only the
test mode's bypass opens and that the layout, with ``test_mode`` held at 0,
did not see. The repair on the routed layout now keeps 10 ps of setup in
hand and repairs hold once more with ``test_mode`` at 1 (r21e).

Sign-off of r21e with ``--only`` passed slack in 48 of 48 items (setup
+4.8 ps at SS, hold +3.0 ps at FF), and clocks, power, routing, placement,
size, bench and goals; r21d's run passed structure, crossings, electrical,
sdc, constrained and exceptions, which the ECO does not change. r21e's own
checks pass 9 of 10, with the idle ratio failed at 17.33% (r21d: 17.18%).

======================  ==================  ==================
Figure                  r21e                release 2.0
======================  ==================  ==================
Setup, SS (sign-off)    +4.8 ps             +0.1 ps
Hold, FF (sign-off)     +3.0 ps             +1.4 ps
Power (``power_mw``)    76.62 mW            76.26 mW
Leakage, TT             2.217 mW            2.223 mW
Cell area               14,878 um2          14,734 um2
Hold cells              4,092               3,505
Clock insertion, SS     363.0 ps            342.4 ps
Clock skew, SS          56.2 ps             43.3 ps
Cascade edges, SS       17.5 ps             19.1 ps
SLVT share              9.4%                10.0%
Idle ratio, SS          17.33%              16.86%
======================  ==================  ==================

