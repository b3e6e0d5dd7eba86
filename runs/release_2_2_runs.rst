Release 2.2 repair and layout runs
==================================

Release 2.2 repairs one defect of release 2.1's input side: a symbol's
first beat could be accepted at the port and still take the configuration
written after it. Each layout run below ran the whole flow with 8 threads
to the repair on the routed layout (``make eco``). Timing is the flow's
own, at SS for setup and FF for hold, unless a line names sign-off. No ECO
was made on release 2.1's database, so no ECO script of release 2.1 fell
out of use.

The first beat and ENABLE
-------------------------

The port decides ``s_axis_tready`` a cycle ahead, so it can take a
symbol's first beat in the cycle in which a cleared ``ENABLE`` reaches
``clk``. The held register's take readiness was gated with ``ENABLE``, so
that first beat waited in the port register, and the control and the
reference generator took the symbol's snapshot when the beat moved on,
after ``ENABLE`` was set again. A field written during the pause then
applied to a symbol whose first beat had been accepted before the write
began. The held register now takes a first beat in the cycle after its
transfer whatever ``ENABLE`` does, and the snapshot follows in the cycle
after that. The port opens for a first beat only while the control is
idle, no symbol end is due and no first beat is held, and those terms
still hold in the transfer cycle, so no other stall leaves a first beat in
the port register.

The port bench's new run ``+test=enable_pause`` (two ``pclk`` phases)
holds the source until the input side is idle, times the write that clears
``ENABLE`` from the configuration request so that ``ENABLE`` reaches
``clk`` in the cycle in which symbol 3's first beat transfers, and fails
if the two cycles differ. ``SCRAMBLING_ID`` and ``DMRS_MASK`` are written
during the pause. A monitor in every port run requires the snapshot event
two cycles after each first beat's transfer. On release 2.1's RTL (commit
``6bdab2d``):

.. code-block:: text

   ERROR dut at 13576.4 ns: first beat of symbol 3 transferred in cycle 21685, and no in_sym_start followed in cycle 21687
   first beat of symbol 3 transferred in cycle 21685, cfg_enable first read 0 in cycle 21685
   in_sym_start for the first beat that transferred in cycle 21685 came in cycle 22166, 479 cycles late
   ERROR dut at 17533.9 ns: own total of input symbol 3: num fff570a000 den 004000 anchor 1, expected 0000272000 004000 1
     output symbol 3 (tuser 3): 6336 of 6336 beats differ

The run's own check that the transfer and the fall of ``ENABLE`` share a
cycle was seen to fail, with both seeds, in a scratch copy of the bench
that released the source one cycle late. Both runs pass on release 2.2's
RTL (commit ``bcfcf48``), where symbol 3's
total carries num 2,564,096 as the model gives, and the monitor holds in
the other nine port runs. The bench's 38 runs and the input unit's bench
pass too, with 7,252 cycles per symbol and a latency of 231 cycles as in
release 2.1.

Layout runs
-----------

=====  ============================================  ===========  ==========  ==========  ============
Run    Change                                        Setup (ps)   Hold (ps)   Skew, SS    Sign-off
=====  ============================================  ===========  ==========  ==========  ============
r22    repaired RTL, release 2.1's flow              +1.6         +3.1        61.0 ps     +2.6, -0.2
r22a   skew trimmed to 56 ps, hold repaired to 6 ps  +2.0         +6.1        54.6 ps     +2.6, +3.1
=====  ============================================  ===========  ==========  ==========  ============

The sign-off column gives the slack check's setup at SS and hold at FF.
Both runs share the layout up to the routed database (setup +8.8 ps after
detailed routing), whose figures equal release 2.1's within a few
picoseconds.

r22 missed the 60 ps skew bound over registers and SRAMs at SS. The latest
registers were nine ``job_group`` registers of slice 1 behind an RVT clock
gate at the end of a long leaf (363.9 ps), and the earliest the SRAMs of
ports 6 and 7 (303.0 and 302.9 ps), whose gates stand one tree level up.
Its sign-off also missed hold at FF by 0.2 ps on an SRAM write input:

.. code-block:: text

   fail hold/func/FF: -0.000172 ns (at least 0), g_slice[4].u_slice.word1[120]$_DFFE_PP_/QN to u_sram_9.u_macro/wd_in[120]

The flow read that path at +3.8 ps. Sign-off read the SRAM's clock 1.1 ps
later, the data 1 ps earlier and the reconvergence credit 2 ps smaller. On
r22, 51 endpoints had less than 6 ps of hold at FF in the flow, 9 of them
at SRAM inputs.

The repair on the routed layout now trims the skew first
(``flow/clock_trim.tcl``): in rounds, each driver within 1 ps of the
latest register goes to SLVT and the gate of the earliest SRAM to RVT,
which keeps every footprint and wire, until the skew is within 56 ps. It
then repairs hold with 6 ps in hand instead of 3. On r22a:

.. code-block:: text

   clock_trim: round 1, registers and SRAMs 303.0 to 364.0 ps, skew 61.0 ps (target 56.0)
   clock_trim: g_slice\[1\].u_slice.clockgate$_75 ICGx2_ASAP7_75t_R -> ICGx2_ASAP7_75t_SL
   clock_trim: u_sram_7.u_gate.u_icg ICGx4_ASAP7_75t_L -> ICGx4_ASAP7_75t_R
   clock_trim: round 2, registers and SRAMs 303.0 to 360.3 ps, skew 57.3 ps (target 56.0)
   clock_trim: clkbuf_0_g_slice_2__u_slice__00905_ BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
   clock_trim: clkbuf_0_g_slice_2__u_slice__00906_ BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
   clock_trim: clkbuf_0_g_slice_2__u_slice__00907_ BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
   clock_trim: u_sram_6.u_gate.u_icg ICGx4_ASAP7_75t_L -> ICGx4_ASAP7_75t_R
   clock_trim: round 3, registers and SRAMs 304.2 to 358.8 ps, skew 54.5 ps (target 56.0)

The worst setup path at sign-off on r22a runs from slice 6, which stands
far from its floorplan region, to lane 0 (+2.6 ps).

If neither end can be swapped, the trim says so and stops, and the clock
report then fails on the skew.

Sign-off of r22a with ``--only`` and ``--record`` passed size, placement,
structure, bench, crossings, electrical, slack, power, routing, exceptions,
clocks, constrained, sdc and goals, and renewed ``runs/signoff.csv``. The
own checks pass 9 of 10, with the idle ratio failed at 16.96%.

======================  ==================  ==================
Figure                  r22a                release 2.1 (r21e)
======================  ==================  ==================
Setup, SS (sign-off)    +2.6 ps             +4.8 ps
Hold, FF (sign-off)     +3.1 ps             +3.0 ps
Power (``power_mw``)    75.40 mW            76.62 mW
Leakage, TT             2.202 mW            2.217 mW
Cell area               14,875 um2          14,878 um2
Synthesized cells       85,120              83,119
Hold cells              3,489               4,092
Clock insertion, SS     358.9 ps            363.0 ps
Clock skew, SS          54.6 ps             56.2 ps
Cascade edges, SS       11.0 ps             17.5 ps
SLVT share              8.1%                9.4%
Idle ratio, SS          16.96%              17.33%
Units far from region   7                   1
======================  ==================  ==================

The new netlist placed differently: seven units now lie far from their
floorplan regions (``make unit-regions``), against one in r21e. No
placement setting changed between the two releases.
