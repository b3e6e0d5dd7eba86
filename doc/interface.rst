pnce interface
==============

``pnce`` takes samples on a 256-bit AXI4-Stream target and emits combining
weights on a 256-bit AXI4-Stream source, both on ``clk``. Two cascade edges,
also on ``clk``, connect it to the instances to its west and east. Software
configures it through an APB3 target on ``pclk``, which is asynchronous to
``clk``. The arithmetic behind every value below is given in the *Pangolin-PNCE
specification*.

The module has one parameter, ``LANES`` (2 to 8), which sets the number of
rotation lanes and therefore the number of passes per symbol. The block is
built with the default, ``LANES`` = 2.


Ports
-----

The ports appear in the module header in this order: clocks and resets,
``s_axis``, ``m_axis``, ``casc_w``, ``casc_e``, APB and test. A transfer on
either stream takes place at a rising edge of ``clk`` with valid and ready both
high.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 625 ps (678 ps in releases 1.0 to 1.2)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - compute reset, active low, asserted and released at a rising edge
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low, asserted and released at a rising edge
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - eight fields of {I, Q}, field f in bits 32f+31 to 32f
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - beat accepted at this edge
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a symbol
   * - ``s_axis_tuser``
     - in
     - 11
     - ``clk``
     - [3:0] symbol (0 to 13), [10:4] slot (0 to 79), constant over a symbol
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     - lane j in bits 32j+31 to 32j, {I, Q}
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - weight beat offered
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - weight beat taken
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a symbol's weights
   * - ``m_axis_tuser``
     - out
     - 4
     - ``clk``
     - symbol number of the weights
   * - ``m_axis_tkeep``
     - out
     - 32
     - ``clk``
     - bytes 4j+3 to 4j high when lane j carries a weight
   * - ``casc_w_sum_valid``
     - in
     - 1
     - ``clk``
     - running sum from the west neighbor, one-cycle pulse
   * - ``casc_w_sum_tag``
     - in
     - 4
     - ``clk``
     - symbol tag of the sum
   * - ``casc_w_sum_num``
     - in
     - 40
     - ``clk``
     - N, signed
   * - ``casc_w_sum_den``
     - in
     - 24
     - ``clk``
     - D, unsigned
   * - ``casc_w_sum_anchor``
     - in
     - 1
     - ``clk``
     - some instance to the west holds a ``ref`` older than this symbol
   * - ``casc_w_total_valid``
     - out
     - 1
     - ``clk``
     - chain total to the west neighbor, one-cycle pulse
   * - ``casc_w_total_tag``
     - out
     - 4
     - ``clk``
     - symbol tag of the total
   * - ``casc_w_total_num``
     - out
     - 40
     - ``clk``
     - N_t, signed
   * - ``casc_w_total_den``
     - out
     - 24
     - ``clk``
     - D_t, unsigned
   * - ``casc_w_total_phase``
     - out
     - 16
     - ``clk``
     - P_t, the east end's ``theta_prev``
   * - ``casc_w_total_anchor``
     - out
     - 1
     - ``clk``
     - anchor_t, the OR over the chain
   * - ``casc_e_sum_valid``
     - out
     - 1
     - ``clk``
     - running sum to the east neighbor, one-cycle pulse
   * - ``casc_e_sum_tag``
     - out
     - 4
     - ``clk``
     - symbol tag of the sum
   * - ``casc_e_sum_num``
     - out
     - 40
     - ``clk``
     - N, signed
   * - ``casc_e_sum_den``
     - out
     - 24
     - ``clk``
     - D, unsigned
   * - ``casc_e_sum_anchor``
     - out
     - 1
     - ``clk``
     - this instance or one to its west holds an older ``ref``
   * - ``casc_e_total_valid``
     - in
     - 1
     - ``clk``
     - chain total from the east neighbor, one-cycle pulse
   * - ``casc_e_total_tag``
     - in
     - 4
     - ``clk``
     - symbol tag of the total
   * - ``casc_e_total_num``
     - in
     - 40
     - ``clk``
     - N_t, signed
   * - ``casc_e_total_den``
     - in
     - 24
     - ``clk``
     - D_t, unsigned
   * - ``casc_e_total_phase``
     - in
     - 16
     - ``clk``
     - P_t
   * - ``casc_e_total_anchor``
     - in
     - 1
     - ``clk``
     - anchor_t
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - access completes at this edge
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - access refused, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - either
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - either
     - scan chain outputs, tied low in the RTL and driven after stitching

After reset every valid, ready and error output (``s_axis_tready``,
``m_axis_tvalid``, ``casc_e_sum_valid``, ``casc_w_total_valid``,
``apb_pready``, ``apb_pslverr``) is known. Data, tag, keep, last and user
outputs are meaningful only with their valid, and ``apb_prdata`` only in a
completing read.


Sample stream
-------------

A symbol is 1,584 subcarriers of two beats each, 3,168 beats in all. Beat 2k
carries ports 0 to 7 of subcarrier k and beat 2k+1 carries ports 8 to 15. Each
32-bit field holds {I[15:0], Q[15:0]} with I in the upper half. Every byte of
``s_axis_tdata`` is valid, and there is no ``tkeep`` on this stream.

The block reads ``s_axis_tuser`` of a symbol's first beat for its symbol
number and slot, which set the symbol's kind and its reference sequence. It
reads ``s_axis_tuser[3:0]`` of the tlast beat for the tag of a discarded
symbol. The source should hold ``s_axis_tuser`` constant over a symbol.

A symbol ends at its tlast beat:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Stream
     - Outcome
   * - tlast on beat 3,167
     - good symbol, counted in ``SYMBOLS``
   * - tlast on an earlier beat
     - symbol discarded, one framing error
   * - no tlast on beat 3,167
     - beats discarded through the next tlast, symbol discarded, one framing
       error
   * - symbol begun in resync (after ``rst_n``)
     - symbol discarded through its tlast, no error counted

A discarded symbol still takes part in the cascade with a zero contribution,
and it emits no weights. A DMRS symbol that ends with a framing error clears
``est_valid``, because it may have overwritten some estimates. Other discarded
symbols leave ``est_valid`` unchanged.

``s_axis_tready`` falls while ``rst_n`` is asserted, while ``CTRL.ENABLE`` is
0, while the input clock gate wakes up, in every second cycle of a DMRS
symbol, after every beat with tlast until the solver is free again, and under
the input throttle. The specification (Input pacing and throttle) gives each
condition. ``s_axis_tready`` comes from a register and is decided a cycle
ahead, so the block can take one more beat before the pacing and
``ENABLE`` stalls. A first beat taken so still starts its symbol with the
snapshot of the cycle in which it transferred, and ``ENABLE`` holds the
symbol from its second beat on. After a beat with tlast and under the throttle it is low
in the next cycle, so a symbol's first beat is accepted only once the solver
is free, and a beat that the throttle holds is never taken early. When
``s_axis_tvalid`` wakes the input, ``s_axis_tready`` rises at the second edge
after it. The exact stall
cycles are free, and ``STALLS`` counts them. At two lanes a DMRS symbol can
stall for about 5,000 cycles near its start, so a source that delivers at the
radio's rate must be able to hold about 1,200 beats.


Weight stream
-------------

Every good symbol emits ceil(8/``LANES``) passes of 1,584 beats each, in
symbol order. Lane j of pass q carries the weights of subarray q*``LANES``+j,
one per beat, in the order given in the specification (Lanes and output
order). Each weight is {I[15:0], Q[15:0]}.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Value
   * - ``m_axis_tkeep``
     - bytes 4j+3 to 4j high for every lane j with a subarray in the pass.
       The other lanes' bytes are low and their ``tdata`` bits are 0.
   * - ``m_axis_tuser``
     - the symbol number (``s_axis_tuser[3:0]`` of its first beat)
   * - ``m_axis_tlast``
     - high on the last beat of the last pass only

At two lanes a symbol has four passes, 6,336 beats, and ``m_axis_tkeep`` is
0x000000FF on every beat.

A good symbol for which ``est_valid`` is 0 (before the first DMRS symbol after
``rst_n``, for example) emits all its beats with the usual ``tkeep``,
``tuser`` and ``tlast``, and every weight is zero.

``m_axis_tvalid`` can drop between beats. While ``m_axis_tvalid`` is high and
``m_axis_tready`` low, ``tdata``, ``tkeep``, ``tuser`` and ``tlast`` hold
their values.


Cascade
-------

Four instances abut in a row, west to east, and ``CTRL.POSITION`` tells each
where it stands:

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Value
     - Position
     - Behavior
   * - 0
     - middle
     - adds the west sum to its own, sends the result east, forwards every
       total from the east to the west
   * - 1
     - west end
     - ignores ``casc_w_sum_*`` and sends its own sum east at once
   * - 2
     - east end
     - uses its combined sum as the total, holds ``casc_e_sum_valid`` low,
       ignores ``casc_e_total_*`` and sends its total west
   * - 3
     - single
     - both ends at once

Every valid is a pulse of exactly one cycle, and every input and output is
registered at the pins. The tag is the symbol number of a good symbol, or
``s_axis_tuser[3:0]`` of the tlast beat of a discarded one. An instance has at
most one exchange open at a time, because its solver takes one symbol at a
time. The neighbors' symbols must be aligned within 128 cycles for the latency
target, and their local sums within the bound that Timing and skew gives.

Running sum
~~~~~~~~~~~

When the local sum (N, D, anchor) of tag t is ready, a west end or a single
instance uses it alone at once. Any other instance waits for a west sum of tag
t for at most ``WEST_WAIT`` = 160 cycles from that moment, and combines the
two::

   num    = N_west + N              (40 bits)
   den    = D_west + D              (24 bits)
   anchor = anchor_west | anchor_own

The wait covers the 160 cycles that follow the cycle in which the local sum
is ready. If no west sum of tag t has been used by then, the instance sends
its own sum alone in the next cycle and counts a west time-out. A west end or
a middle instance sends the result east as a pulse with tag t. The add takes
exactly one cycle from the west input register to the east output register.

The west input register takes every west sum on arrival, whatever its tag,
and holds it until it is used or dropped:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Outcome
   * - A west sum arrives while no local sum waits
     - held
   * - A west sum arrives while a held one was never used
     - the new one is held, the old one is dropped and counted
   * - A local sum of tag t becomes ready, or waits, with a held sum of tag t
     - the held sum is added and sent at once
   * - A local sum of tag t becomes ready, or waits, with a held sum of
       another tag
     - the held sum is dropped and counted, and the wait goes on
   * - A west sum arrives after its symbol timed out
     - held, then dropped and counted when the next local sum is ready

Because a newer sum replaces an older one, a sum of the right tag followed by
one of another tag before the local sum is ready is lost. Both are counted as
dropped, and the symbol then times out. A west end or a single instance
ignores every west sum and counts nothing.

An east end or a single instance keeps the result as the chain's total, with
``phase`` = its own ``theta_prev`` (0 while its ``tp_valid`` is 0). It uses
that total itself at once and also sends it west on ``casc_w_total_*``.

Total
~~~~~

Every pulse on ``casc_e_total_*`` is registered at the east edge and appears
unchanged on ``casc_w_total_*`` two cycles later, whatever its tag, in the
middle and west-end positions, also while the instance is in reset. Every
instance acts as a middle one from its reset until its configuration has been
resent, so tie ``casc_e_total_valid`` of the east end and of a single instance
low, and ``casc_w_sum_valid`` of the west end and of a single instance. A
symbol waits for its total from the moment its local sum is ready. The
instance takes the total whose tag equals that symbol's tag if it arrives
within ``TOTAL_WAIT`` = 320 cycles. A total with another tag, or one that
arrives while no symbol waits (after a time-out, for example), is dropped
and counted as a dropped tag. On a time-out the instance counts a total
time-out and closes the symbol by the missing-total rule of the
specification (Solver).

Timing and skew
~~~~~~~~~~~~~~~

The local sum of a symbol is ready 144 cycles after the cycle in which the
symbol's last beat is taken, for every kind of symbol and any pacing of its
beats.
With c the cycle in which an instance's local sum of tag t is ready, and every
pulse counted in the cycle in which it is on the pins:

* a west end sends its sum east in cycle c + 2;
* a west sum that arrives in cycle p is used when p <= c + 159, and the
  combined sum leaves in cycle max(c, p) + 2;
* a middle instance or an east end without such a west sum times out and
  sends its own sum alone in cycle c + 162, and a west sum of tag t that
  arrives later is held and then dropped;
* an east end or a single instance sends its total west two cycles after the
  cycle in which it would send the sum east by these rules, and the total
  leaves each instance to the west two cycles after it arrives;
* a total of tag t that arrives in cycle q is taken when c <= q <= c + 319.

After a west time-out, an instance h hops east of the one that timed out
takes the late sum only if its own local sum was ready at least 2h + 1 cycles
later than that instance's, and if every instance between them took it.
Otherwise it times out as well and sends its own sum alone, which restarts the
rule from there.

The integration must keep the local sums of each tag within 151 cycles of each
other at the four instances. Within that skew, every west sum arrives in time
when no sum is lost, and after a west time-out anywhere in the chain every
instance that is not in reset still takes the total. The *pnce specification*
derives the bound (Cascade timing). Last beats of a symbol within 130 cycles of
each other meet it with 21 cycles to spare, whatever the DMRS positions.

The windows are counted in ``clk`` cycles, so they are shorter in time at the
faster grade:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Window
     - Cycles
     - At 625 ps
     - At 678 ps
   * - Local sums of one tag
     - 151
     - 94.4 ns
     - 102.4 ns
   * - Last beats of one symbol
     - 130
     - 81.3 ns
     - 88.1 ns

The chain test's run ``skew=bound`` places the four local sums of a tag 0,
39, 107 and 151 cycles apart, at the edge of the window, and passes at
625 ps; ``skew=beyond`` and ``skew=beyond_east`` place them outside it.

A chain must not mix this release with earlier ones. The local sums of
earlier releases are ready after other delays from the last beat, between 111
and 142 cycles depending on the kind of symbol and its pacing, and no chain
test has run such a mix. Release 1.x instances also meet only the 678 ps
grade.

Reset of one instance
~~~~~~~~~~~~~~~~~~~~~

A reset of one instance changes the weights of the others only through the
cascade. The table gives, for each instance, the symbols whose rotation
differs from normal operation and a bound on the rotation error. The error
is phi_s less the change of the oscillator's common phase since the DMRS
symbol whose estimates the instance holds. Normal operation keeps it within
eps, which depends on noise and on the subarrays' own phases, in every symbol
that the chain measures. S is the largest change of the common phase between
consecutive symbols, r is the symbol whose exchange the reset disturbs, and d
is the instance's own latest DMRS symbol. A symbol that no instance measures
adds S for each symbol since the last measured one, in normal operation as
well, and the bounds below leave that out. The *pnce specification* derives
them (Chain phase origin).

.. list-table::
   :header-rows: 1
   :widths: 22 22 30 26

   * - Reset
     - Instances
     - Symbols
     - Rotation error
   * - Any one instance
     - the reset instance
     - from the reset to its next good DMRS symbol
     - zero weights
   * -
     - the reset instance, when the total of that DMRS symbol has D_t = 0 and
       anchor_t = 1
     - from the DMRS symbol to its first measured symbol, which re-acquires
       ``ref``
     - eps + (t - d)S
   * - Another instance than the east end, while a total passes it, with its
       local sum of the next symbol ready within the skew bound
     - every other instance
     - none
     - eps
   * - Another instance than the east end, while the running sum of r passes
       it
     - every instance that takes a good DMRS symbol at r, and through the
       chain's average every other instance
     - from r on, shrinking as the instances record new ``ref`` values
     - eps + (r - m)S, where m is the last symbol before r that the chain
       measured
   * - The east end, so that every other instance times out on the total of
       r (a reset between its last beat of r and its total, or one that holds
       it back beyond the others' wait)
     - every other instance
     - from r up to the first total that it takes after the reset
     - eps + (t - r + 1)S
   * - The east end, at any time
     - every other instance, which sees the restart of the origin at the
       first total that it takes after the reset
     - from that total up to the first symbol that it measures with D_t > 0,
       or its next good DMRS symbol
     - eps + (t - d)S, and eps from then on

Any instance may be reset alone at any time. When several instances are reset,
in the same symbol or in consecutive ones, each instance takes the rows of
every reset. After a reset, the source of the reset instance must bring its
symbols back within the skew bound of the others (Timing and skew), because
the input holds ``s_axis_tready`` low through the reset and the resend and
then discards beats up to the next tlast.

Differences from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All instances of a chain must be of the same release. A release 1.0 instance
in reset ignores the totals that arrive at its east edge instead of
forwarding them, and after a missed total it takes the next one without the
restart check, so it keeps its ``ref``.

In a chain of release 1.0 two rows of the table above differ. A reset of
another instance than the east end while the total of symbol r passes it
makes every instance west of it time out on that total, with eps + S at r.
An east-end reset that makes every other instance time out on the total of r
hides the restart from them, and their error from the first total that they
take on is eps + (r + 1 - o)S, where o is the first symbol after the east
end's previous reset. With o the symbol at which the chain started, the
bound grows with the time that it has run, and with S at 0.005 turn there is
no bound after about 100 symbols. In a chain of release 1.0 you must
therefore reset the east end alone only inside a symbol. Assert ``rst_n``
after the east end has taken the symbol's first beat, and release it in time
for its local sum of that symbol to meet the skew bound. Where a reset of the
east end can fall at any other time, reset all four instances together.


Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x504E4345
     - [31:0] the characters PNCE
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``, [2:1] ``POSITION`` (0 middle, 1 west end, 2 east
       end, 3 single)
   * - 0x008
     - ``DMRS_MASK``
     - RW
     - 0x0004
     - [13:0] bit n set for a DMRS symbol n
   * - 0x00C
     - ``PTRS_MASK``
     - RW
     - 0x0000
     - [13:0] bit n set for a PTRS symbol n
   * - 0x010
     - ``PTRS_CFG``
     - RW
     - 0
     - [5:0] ``PTRS_OFFSET``, [8] ``PTRS_DENSE`` (every 24 subcarriers,
       else every 48)
   * - 0x014
     - ``SCRAMBLING_ID``
     - RW
     - 0
     - [15:0]
   * - 0x018
     - ``SMOOTH_C0``
     - RW
     - 0x0000
     - [15:0] signed, 16384 = 1.0, weight of group m-1
   * - 0x01C
     - ``SMOOTH_C1``
     - RW
     - 0x4000
     - [15:0] signed, weight of group m
   * - 0x020
     - ``SMOOTH_C2``
     - RW
     - 0x0000
     - [15:0] signed, weight of group m+1
   * - 0x024
     - ``LAMBDA``
     - RW
     - 0x0100
     - [15:0] unsigned, prior precision
   * - 0x028
     - ``WEIGHT_SHIFT``
     - RW
     - 0
     - [5:0] right shift of the PTRS power
   * - 0x030
     - ``STALLS``
     - RO
     - 0
     - [31:0] cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low
       while ``ENABLE`` is 1, wraps
   * - 0x034
     - ``SYMBOLS``
     - RO
     - 0
     - [31:0] good symbols taken, wraps
   * - 0x038
     - ``ERRORS``
     - RO
     - 0
     - [7:0] framing errors, [15:8] west time-outs, [23:16] total time-outs,
       [31:24] dropped west sums and totals, each saturating at 255

Unused bits read 0, and writes to them are ignored. A write to a RO or
unmapped address, or a read of an unmapped address, completes with
``apb_pslverr`` = 1, changes nothing, and reads 0. The status registers are
kept in ``clk`` and are cleared by ``rst_n`` only.

``apb_pready`` is high in the first access cycle for every access except a
write to a RW register. It is also low while ``presetn`` is asserted, and
while the crossing realigns and resends after either reset (Resets).
A write to a RW register updates the register and then sends the whole
configuration, all RW fields and a start bit, to ``clk`` by a toggle handshake
with held data. ``apb_pready`` stays low until the acknowledge returns, so
the write completes only once ``clk`` has the new set. The start bit is 1 when
the write sets ``CTRL.ENABLE`` from 0 to 1, and it ends resync at once. Every
such write is a transfer, even one that rewrites the same value.

The status registers cross from ``clk`` to ``pclk`` the same way, over and
over. A read returns a value that ``clk`` held within the nine ``pclk``
cycles before the access completes.

Configuration changes during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input side takes a snapshot of the configuration in ``clk`` when a
symbol's first beat is accepted, and the whole symbol, through the solver and
the lanes, uses that snapshot:

* A symbol whose first beat is accepted after the write completes takes the
  new value.
* A symbol whose first beat was accepted before the write began keeps the old
  value to its last weight.
* A symbol whose first beat is accepted while the write waits for its
  acknowledge takes either the old or the new set, and never a mix. The order
  is free, so write between symbols when you need to know which symbol
  changes.

Clearing ``ENABLE`` in mid-symbol pauses the input. The symbol continues with
its own snapshot when you set ``ENABLE`` again. Set ``ENABLE`` from 0 to 1
only at a symbol boundary of the stream if the input may be in resync, since
the next beat is then taken as a first beat.

Write ``CTRL.POSITION`` only while the chain is idle, with no symbol between
its first beat and its weights. The cascade reads ``POSITION`` directly rather
than from the snapshot, so a change while an exchange is in flight leaves the
outcome of that exchange undefined.


Resets
------

Each reset must be asserted and released at a rising edge of its own clock,
from a register in the chip, and must last at least 40 ns: ``rst_n`` reaches
the pin within 100 ps of the ``clk`` edge, and ``presetn`` within 4 ns of the
``pclk`` edge. At power-up, assert both together. ``rst_n`` gates
``s_axis_tready`` straight from the pin, so the port takes no beat at the
first edge after the assertion. ``m_axis_tvalid`` falls at the first edge at
which ``rst_n`` is low, and a weight offered before it can still transfer at
that edge. ``presetn`` gates ``apb_pready`` straight from the pin. Each of
these paths is timed against its own clock, in the block and in the hand-off
views, and no transfer is accepted or offered while the logic behind the port
is in reset. The compute side's registers, the
cascade's sum valids among them, return to their reset values at the third rising
edge of ``clk`` after ``rst_n`` asserts, and leave reset after the fourth edge
that follows its release. The return path of the cascade totals has no reset
(Cascade, Total), so at power-up keep ``rst_n`` asserted for at least 16
rising edges of a running ``clk``, which lets the returned totals of all four
instances settle. The APB side's registers reset at the first rising
edge of ``pclk`` after ``presetn`` asserts.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Port
     - ``rst_n`` alone
     - ``presetn`` alone
   * - ``s_axis``
     - ``s_axis_tready`` is low while ``rst_n`` is asserted and until the
       configuration has been resent. The input is then in resync and
       discards beats through the next tlast.
     - Beats offered between ``presetn`` asserting and the end of the
       realignment may or may not be accepted, and every beat accepted is kept.
       Then ``ENABLE`` is 0 and ``s_axis_tready`` stays low. The symbol in
       progress continues intact when you set ``ENABLE`` again.
   * - ``m_axis``
     - ``m_axis_tvalid`` falls at the first edge at which ``rst_n`` is low
       and stays low until the first good symbol after the reset. The
       weights not yet transferred are lost.
     - Unaffected. Symbols already taken emit their weights.
   * - cascade
     - A pulse that arrives in the first two cycles after ``rst_n`` asserts
       can still be held or forwarded, and a pulse can leave until the third
       edge (at an east end or a single instance, a total until the fourth).
       From then until the cascade leaves reset, no sum leaves and arriving
       sums are ignored, but totals that arrive at the east edge are
       forwarded west as usual. After the release no symbol waits for a
       west sum or a total. Totals registered at the east edge before the
       fourth edge after the release are only forwarded, and from that edge
       on each is also counted as a dropped tag.
     - ``POSITION`` returns to 0 (middle) in ``clk``, so at a chain end the
       outcome of an exchange in flight is undefined, as for any change of
       ``POSITION`` in flight. At the east end, the others time out until
       ``POSITION`` and ``ENABLE`` are written again and drop ``ref`` at the
       first total that they take, and the origin restarts only if the east
       end itself timed out meanwhile. A middle instance with ``ENABLE`` at 0
       sends no sums, so until it is enabled again every total averages only
       the instances east of it.
   * - APB
     - The reset reaches the APB side's synchronizer two ``clk`` cycles
       after ``rst_n`` asserts. ``apb_pready`` falls within three ``pclk``
       edges of that and stays low until the resend is acknowledged,
       so an access can still complete in those first edges. A later access
       waits and then completes. The registers keep their values.
     - ``apb_pready`` is low while ``presetn`` is asserted, and an access in
       progress is abandoned. After the release the registers hold their
       reset values, and the first access waits until the reset values have
       reached ``clk``.

When both resets are asserted together, each side behaves as in its own
column, and the input stays in resync until the write that sets ``ENABLE``
sends start = 1. The source must then resume at a symbol boundary.

A beat that transferred at the last edge before ``rst_n`` asserted is
discarded with the rest of its symbol, because the input is in resync
afterwards. The source
counts a beat as taken exactly when it saw ``s_axis_tvalid`` and
``s_axis_tready`` high at a rising edge, so the beats it counts equal the beats
the block took, and none is taken twice.

A write that is waiting for its acknowledge when ``rst_n`` asserts completes
after the resend, and ``clk`` then holds the whole APB configuration including
the written value. The resend carries start = 0, so the start bit of such a
write is lost and does not end resync. Whether the start bit of a write that
begins after ``rst_n`` asserts and before the resend is acknowledged ends
resync is free. A write caught by ``presetn`` is lost
with the other register values, and you must repeat it.


Test ports
----------

In functional mode ``scan_en`` and ``test_mode`` must be 0, and ``scan_in``
is ignored. In shift mode both are 1, both clocks run at 10 ns, and chain i
shifts from ``scan_in[i]`` to ``scan_out[i]``. ``test_mode`` connects
``rst_n`` and ``presetn`` straight to the logic, bypassing the synchronizers.
``scan_en`` holds every clock gate open. Set it at least one shift period
before the first shift edge, so that every gate is open when the chains
start to shift.


Conflicts
---------

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - A lane read and an input-side access to the same SRAM in one cycle
     - The input side wins, and the lane reads again in the next cycle. The
       prefetch hides the delay, and the weights and their timing on
       ``m_axis`` are unaffected.
   * - A DMRS write to word a and an earlier symbol's pending lane read of
       word a
     - The write waits and the input stalls. The earlier symbol's weights use
       the old estimates.
   * - A write to a RW register and a symbol's first beat
     - As in Configuration changes during traffic. A symbol never mixes two
       sets.
   * - Two APB accesses
     - Cannot meet. APB carries one transfer at a time, and a write's wait
       holds the bus.
   * - A status read and a counter event in ``clk``
     - Order free. An event within a few ``pclk`` cycles of the read may or
       may not be in the value read.
   * - A west sum and the symbol that waits for one
     - As in Running sum. A newer west sum replaces the held one, which is
       counted as dropped.
   * - A total and the symbol that waits for one
     - As in Total. Every total is forwarded west, whether taken or dropped.
   * - Backpressure on ``m_axis`` and beats on ``s_axis``
     - No weight or sample is lost. Once more than 128 output beats wait, or
       the solver still holds a symbol, the next symbol's last beat stalls. A
       stall long enough to delay this instance's exchange beyond
       ``WEST_WAIT`` or ``TOTAL_WAIT`` makes its neighbors time out, so the
       sink must take weights at the carrier's rate.
   * - A beat or a weight beat and the assertion of ``rst_n``
     - As in Resets. Neither stream transfers once ``rst_n`` is asserted. A
       beat taken at the edge before is discarded with its symbol, and a
       weight beat taken then counts as delivered.
   * - An APB access and the assertion of ``presetn``
     - An access that completed at that edge stands, but a write is then
       lost to the reset. Any later access waits.
