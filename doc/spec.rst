Pangolin-PNCE specification
===========================

``pnce`` estimates the channel and the phase noise of one 200 MHz carrier in a
5G millimeter-wave base-station receiver. The carrier has 1,584 subcarriers at
120 kHz spacing and two layers, and it is received on sixteen ports from eight
dual-polarized subarrays. For every OFDM symbol the block takes the sixteen
ports' samples from a 256-bit AXI4-Stream, keeps a smoothed DMRS channel
estimate of both layers for each port, measures the phase on the PTRS
subcarriers, and emits the estimates, rotated by that phase, as combining
weights on a second 256-bit stream. The baseband places four instances in a
row, one per carrier, and they share the oscillator's common phase through a
cascade that runs west to east and back.

The block is hardened in ASAP7 as one flat hard macro clocked at 1.6 GHz
(625 ps). A layout that meets these timing targets also meets those of the
1.475 GHz grade (678 ps), because the port budgets are the same in ps. Its
ports, registers and stream formats are specified in the *pnce
interface* document. All arithmetic is fixed point and bit-exact to the
reference model in ``model/``.

The RTL is built with two rotation lanes (``LANES`` = 2). The RTL was frozen
at commit ``02333bf`` (see Floorplan). A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, named in its commit. Two
such changes were made: the rule by which the chain detects a restart of its
phase origin (Chain phase origin), which release 1.1 introduced, and the
registers that release 2.0 adds for 625 ps at the stream ports, before the
slices and in the control (Input pacing and throttle, Clocks, gating and
wake-up). The RTL of release 2.0 is frozen at commit ``012696d`` (Release
history).


Data flow
---------

Samples arrive subcarrier by subcarrier, two beats per subcarrier, so a symbol
is 3,168 beats. The input side descrambles them, writes DMRS estimates into
the SRAMs and correlates PTRS subcarriers against the stored estimates. When a
symbol's last beat has been taken, the solver turns the correlations into one
phase per subarray, exchanges sums with the neighbors, and hands eight phasors
to the rotation lanes, which read the SRAMs again and stream the weights out.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Work
   * - Input slice
     - ``pnce_axis_in``
     - Register slice on ``s_axis_*``, beat parity, symbol and slot tags,
       framing, resync, DMRS beat pacing, wake-up of the input clock gate
   * - Reference generator
     - ``pnce_refgen``
     - Gold sequence from slot, symbol and scrambling ID, with the 1,600-step
       advance done by a constant jump
   * - Subarray slice (x8)
     - ``pnce_slice``
     - Descrambling, DMRS estimate of both layers, smoother, SRAM writes and
       reads, PTRS correlation and power, on two multiplier-accumulators
   * - SRAM wrapper (x16)
     - ``pnce_sram``
     - One ``fakeram_256x128`` per port, with its own clock gate
   * - Solver
     - ``pnce_solver``
     - Per-symbol weighted least squares, common phase, residuals, phasors
   * - Cascade
     - ``pnce_cascade``
     - Edge registers and the one-cycle add
   * - Rotation lanes (x ``LANES``)
     - ``pnce_lane``
     - Rotation of the stored estimates by the subarray's phasor
   * - Output buffer
     - ``pnce_axis_out``
     - Lane words into ``m_axis_*`` beats
   * - Control
     - ``pnce_ctrl``
     - Configuration snapshot, symbol sequencing, throttle, root clock
       enables, status counters
   * - APB registers
     - ``pnce_apb``
     - APB3 target on ``pclk`` and the crossings to ``clk``

Every macro and special cell is behind a wrapper: ``pnce_sram``,
``pnce_clock_gate`` (ASAP7 ICG with test enable), ``pnce_sync`` (two-flop
synchronizer) and ``pnce_reset_sync``.


Numbers
-------

Values are two's complement unless they are called unsigned. ``>>>`` is an
arithmetic right shift, which rounds toward minus infinity. ``sat16(x)`` clamps
to [-32768, 32767]. Where a result is rounded, it is rounded half up, as
``(x + 2^(n-1)) >>> n``.
A complex value is written {I, Q}, and wherever it is packed into 32 bits, I is
in the upper half. A phase is 16 bits of a turn (65536 is one turn) and is taken
modulo 2^16. Where a phase is used as a signed number it lies in
[-32768, 32767].


Beats, fields and ports
-----------------------

Beat 2k of a symbol carries ports 0 to 7 of subcarrier k, and beat 2k+1
carries ports 8 to 15. Field f of a beat (bits 32f+31 to 32f) is port f in
the even beat and port f+8 in the odd beat. Subarray s owns ports 2s and 2s+1.
Channel k (k = 0 to 3) holds the slices and lanes of subarrays k and k+4,
which take fields 2k and 2k+1 of both beats.

The kind of a symbol follows from its symbol number (``s_axis_tuser[3:0]`` of
its first accepted beat) and the configuration in force for it:

* A DMRS symbol has its bit set in ``DMRS_MASK``.
* A PTRS symbol has its bit set in ``PTRS_MASK`` and clear in ``DMRS_MASK``.
  DMRS wins where both are set.
* Every other symbol is plain, including symbol numbers 14 and 15.

The configuration in force is a snapshot of every register field, taken in
``clk`` when the symbol's first beat is accepted. The input side, the solver
and the lanes all use that snapshot for the symbol, so a register write never
splits a symbol. The *pnce interface* document states which symbol takes a
write.

A symbol is good when it ends with its tlast on beat 3,167. Every symbol that
ends, good or not, gives exactly one solver pass and one cascade exchange.
Only a good symbol gives weights.


Reference sequence
------------------

DMRS and PTRS use the Gold sequence c(n) of 3GPP *NR; Physical channels and
modulation*, section 5.2.1, with Nc = 1600::

   x1(0) = 1, x1(1..30) = 0
   x2(i) = bit i of c_init
   x1(n+31) = x1(n+3) ^ x1(n)
   x2(n+31) = x2(n+3) ^ x2(n+2) ^ x2(n+1) ^ x2(n)
   c(n) = x1(n+1600) ^ x2(n+1600)

   c_init = (2^17 * (14*slot + symbol + 1) * (2*SCRAMBLING_ID + 1) + 2*SCRAMBLING_ID) mod 2^31

Slot and symbol are taken from ``s_axis_tuser`` of the symbol's first beat as
they are, without a range check. Reference symbol n (n = 0 to 791) is
``rI(n) = 1 - 2*c(2n)`` and ``rQ(n) = 1 - 2*c(2n+1)``. Subcarrier k uses
reference n = k >> 1, in DMRS and in PTRS symbols alike.

The reference generator jumps x2 over the first 1,600 steps with a constant
GF(2) matrix and uses the constant value of x1 at step 1,600. It has the
first reference bits ready within eight cycles of a symbol's first beat, and
the input side delays the samples to match.


DMRS estimate
-------------

In a DMRS symbol, sample y of port p at subcarrier k is descrambled without
scaling::

   zI = yI*rI + yQ*rQ
   zQ = yQ*rI - yI*rQ

z lies in [-65536, 65536] and is carried with 18 bits, because the corner
``yI = yQ = -32768`` with ``rI = rQ = -1`` gives 65536.

DMRS type 1 uses the even subcarriers, and the OCC pair at subcarriers 4m and
4m+2 separates the two layers. With z0 = z(4m) and z2 = z(4m+2), group m
(m = 0 to 395) gives, for I and Q separately::

   h0[m] = sat16((z0 + z2 + 2) >>> 2)      layer 0
   h1[m] = sat16((z0 - z2 + 2) >>> 2)      layer 1

Odd subcarriers are not used in a DMRS symbol.

The smoother works per port, per layer and per component, with the signed
16-bit coefficients ``SMOOTH_C0`` to ``SMOOTH_C2`` (16384 is 1.0)::

   e[m] = sat16((C0*h[m-1] + C1*h[m] + C2*h[m+1] + 8192) >>> 14)

At the band edges the end group is repeated, so h[-1] = h[0] and
h[396] = h[395]. With the reset coefficients (0, 1.0, 0) the smoother passes
the estimate through unchanged.


SRAM contents and access
------------------------

Each port has one ``fakeram_256x128`` (single port, 16.72 x 84.0 um). Word a
(a = 0 to 197) holds groups 2a and 2a+1 of both layers of that port:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 31:0
     - e, layer 0, group 2a, {I, Q}
   * - 63:32
     - e, layer 1, group 2a, {I, Q}
   * - 95:64
     - e, layer 0, group 2a+1, {I, Q}
   * - 127:96
     - e, layer 1, group 2a+1, {I, Q}

Words 198 to 255 are never written and never read. Estimates are written only
by a DMRS symbol that is accepted outside resync.

``est_valid`` tells whether the SRAMs hold a usable estimate. It is kept by the
input side, becomes 1 when a DMRS symbol ends with exactly 3,168 beats, and is
cleared by ``rst_n`` and by a DMRS symbol that ends with a framing error, since
that symbol may have overwritten some words. A discarded plain or PTRS symbol
leaves it unchanged. Each symbol carries the value of ``est_valid`` after its
own end into the solver and the lanes. While it is 0 the correlator uses
h = 0 and the lanes emit zero weights, so the unknown SRAM contents after
power-up never reach an output.

One port per SRAM is enough because the accesses are sparse:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Rate in one SRAM
   * - Estimator write
     - one word every 16 beats of a DMRS symbol
   * - Correlator read
     - one word for each PTRS subcarrier (every 48 or 96 beats)
   * - Lane read
     - one word every 8 cycles while a pass reads that SRAM

The input side has fixed priority. A lane read that meets an input-side access
in the same cycle is refused and is asked again in the next cycle. Each lane
prefetches two words from each of its SRAMs, so a refused read, which can
happen at most once in 16 cycles, never starves the rotation. Read data is
valid in the cycle after the read and is captured in that cycle only.

A DMRS symbol overwrites estimates that earlier symbols' weights still need.
In each SRAM the write of word a therefore waits until the lane pass that
reads that SRAM last for every earlier symbol with weights has read word a.
This holds also for an earlier symbol that is still in the solver and whose
passes have not started. The wait stalls the input (``s_axis_tready`` low).
The lanes of a symbol start only after that symbol's last write, which the
solver's latency guarantees.

The platform's Verilog model of the macro ORs each write into the old word. The
project's own model in ``tb/`` overwrites, and returns unknown read data after a
cycle with ``ce_in`` low. Every simulation and the sign-off bench use it. The
macro has only a typical timing view, so it is derated by 10% and every figure
that rests on it is an estimate.


PTRS correlation
----------------

The PTRS subcarriers of a symbol are ``k = PTRS_OFFSET + j*S`` for j >= 0 and
k < 1584, with S = 24 when ``PTRS_DENSE`` is set and 48 otherwise. For
subarray s, each PTRS subcarrier k, and each port p of the subarray, z is the
descrambled sample of port p (as in the DMRS estimate) and h is the stored
estimate of port p, layer 0, group k >> 2::

   cI_s += zI*hI + zQ*hQ
   cQ_s += zQ*hI - zI*hQ
   P_s  += hI*hI + hQ*hQ

The sums are exact, with cI and cQ in 42 bits and P in 40 bits unsigned. In a
DMRS or plain symbol, in a discarded symbol, or with ``est_valid`` = 0, every
c_s and P_s is 0.

This correlation has a known limitation. The stored estimate h belongs to the
whole group, that is to the middle of subcarriers 4m and 4m+2, while the PTRS
sample sits at subcarrier k. With a delay spread of tau samples (FFT size
2048) the channel's phase slope therefore biases the measured phase by about
-tau * ((k mod 4) - 1) / 2048 of a turn. S is a multiple of 4, so k mod 4
equals ``PTRS_OFFSET`` mod 4 for every PTRS subcarrier, and the bias is the
same in every symbol. It is zero for a linear-phase channel only when
``PTRS_OFFSET`` is 1 modulo 4. With an even offset, the usual NR placement, the
phases carry a constant bias of about tau / 2048 of a turn, which the block
does not correct. Use an offset of 1 modulo 4 where the allocation allows it.


Solver
------

The solver runs one pass per symbol, in symbol order. Its state is reset by
``rst_n``:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - State
     - Reset
     - Meaning
   * - ``theta_prev``
     - 0
     - the chain's common phase of the previous symbol (16 bits)
   * - ``tp_valid``
     - 0
     - ``theta_prev`` came from the chain
   * - ``ref``
     - 0
     - the common phase that the stored estimates carry (16 bits)
   * - ``ref_valid``
     - 0
     - ``ref`` is on the chain's present origin

Local terms
~~~~~~~~~~~

For each subarray s::

   arg_s = ATAN2(cI_s, cQ_s)                      0 when cI_s = cQ_s = 0
   x_s   = (arg_s + ref - theta_prev) mod 2^16    signed
   w_s   = min(P_s >> WEIGHT_SHIFT, 2^32 - 1)
   g_s   = 0                                      when w_s + LAMBDA = 0
         = min(65535, floor(w_s * 65536 / (w_s + LAMBDA)))   otherwise
   a_s   = (LAMBDA * g_s + 4096) >> 13

The instance contributes ``N = sum a_s*x_s`` and ``D = sum a_s`` only when the
symbol is a good PTRS symbol and ``est_valid``, ``ref_valid`` and
``tp_valid`` are all 1. Otherwise it sends N = D = 0. It also sends its own
anchor bit::

   anchor_own = est_valid & ref_valid & tp_valid & good & (symbol is not DMRS)

Common phase and residuals
~~~~~~~~~~~~~~~~~~~~~~~~~~

The cascade returns, for the symbol's tag, the chain's total N_t and D_t, the
phase P_t and the anchor bit anchor_t. The solver then proceeds in this
order::

   if tp_valid = 0 or P_t != theta_prev:  ref_valid := 0
   mean    = 0                                          when D_t = 0
           = sat16(floor((N_t + floor(D_t/2)) / D_t))   otherwise
   theta   = (P_t + mean) mod 2^16
   delta_s = (g_s * (x_s - mean) + 32768) >>> 16        contributing symbol only, else 0

The division is a floor division of the signed N_t. Then the rotation phi_s
of the symbol's weights and the new ``ref`` are chosen by the first rule that
applies:

1. A good DMRS symbol. If D_t > 0 or anchor_t = 0, then ``ref := theta`` and
   ``ref_valid := 1``. Otherwise ``ref_valid := 0``. In both cases phi_s = 0
   for every s, because the new estimates already carry this symbol's phase.
2. A symbol that is not DMRS, with ``ref_valid`` = 0, ``est_valid`` = 1,
   D_t > 0 and a local sum of P_s above 0. The instance takes up the origin
   again with ``ref := (theta - ATAN2(sum cI_s, sum cQ_s)) mod 2^16``,
   ``ref_valid := 1``, delta_s = 0 and phi_s = theta - ref for every s.
3. Any other symbol. With ``ref_valid`` = 1, ``phi_s = (theta + delta_s - ref)
   mod 2^16``. With ``ref_valid`` = 0, phi_s = 0.

Finally ``theta_prev := theta`` and ``tp_valid := 1``.

When no total arrives in time, the missing-total rule applies instead. mean = 0,
theta = theta_prev, delta_s = 0, and phi_s = theta_prev - ref if ``ref_valid``
is 1, else 0. A good DMRS symbol clears ``ref_valid`` first, so its phi_s is 0.
``theta_prev`` is left as it is and ``tp_valid := 0``, so the next total that
the instance takes restarts its ``ref`` (Chain phase origin).

A discarded symbol enters the solver with c_s = P_s = 0 and is otherwise
treated like any other symbol. It emits no weights. A good symbol whose
``est_valid`` is 0 emits all its weight beats with zero data.

Widths
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Value
     - Width
     - Note
   * - cI_s, cQ_s
     - 42, signed
     - sums of the correlator
   * - P_s
     - 40, unsigned
     -
   * - sum cI_s, sum cQ_s
     - 45, signed
     - re-acquisition only
   * - arg_s, x_s, theta, ref, phi_s
     - 16
     - phases
   * - w_s
     - 32, unsigned
     - saturates at 2^32 - 1
   * - g_s
     - 16, unsigned
     - 65535 at most, also with LAMBDA = 0
   * - a_s
     - 19, unsigned
     -
   * - N
     - 38, signed
     - sign-extended to 40 on the cascade
   * - D
     - 22, unsigned
     - zero-extended to 24 on the cascade
   * - N_t, D_t
     - 40 signed, 24 unsigned
     - chain of four
   * - x_s - mean
     - 17, signed
     -
   * - delta_s
     - 17, signed
     - only bits 15:0 matter in phi_s
   * - cos, sin
     - 16, signed
     - about 16384 = 1.0

ATAN2
~~~~~

ATAN2 is a CORDIC in vectoring mode, 16 iterations, with internal x and y of
25 bits signed and the angle table::

   A = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

For inputs cI, cQ of up to 45 bits::

   L  = bit length of (|cI| | |cQ|)
   sh = max(0, L - 22)
   x = cI >>> sh,  y = cQ >>> sh,  z = 0
   if x < 0:  x = -x,  y = -y,  z = 32768
   for i = 0..15:
       if y >= 0:  (x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])
       else:       (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i])
   result = z mod 2^16

Small inputs are not scaled up, so a weak correlation gives a coarse angle.
For example ATAN2(1, 0) is 63738, not 0. This is intended, and the model does
the same. ATAN2(0, 0) is 0.

SINCOS
~~~~~~

SINCOS is a CORDIC in rotation mode with the same table, z of 17 bits signed
and a start value of 9949, which makes the gain-corrected amplitude about
16384::

   if phi (signed) in [-16384, 16383]:  x = 9949,  z = phi
   else:                                x = -9949, z = (phi - 32768) mod 2^16, signed
   y = 0
   for i = 0..15:
       if z >= 0:  (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i])
       else:       (x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])
   cos = x,  sin = y

SINCOS(0) is (16383, 4).

Rotation
~~~~~~~~

Each lane rotates an estimate e by its subarray's phasor::

   wI = sat16((eI*cos - eQ*sin + 8192) >>> 14)
   wQ = sat16((eI*sin + eQ*cos + 8192) >>> 14)


Chain phase origin
------------------

A phase measured by one carrier is only comparable with another carrier's if
both use the same origin. Every instance of the chain therefore holds the same
``theta_prev``, the chain's common phase of the previous symbol. It measures
each subarray's phase against ``ref``, the common phase of the DMRS symbol
whose estimates it has stored, because those estimates carry that phase. The
chain averages x_s, and each instance rotates its weights by
theta + delta_s - ref. Carriers with DMRS in different symbols still agree,
and a wrap at half a turn never splits the average.

The origin of the chain is kept by the east end. The total that returns from
the east carries the east end's ``theta_prev`` as P_t, and every instance takes
it up as its own. When an instance with ``tp_valid`` = 1 sees a P_t that
differs from its own ``theta_prev``, the east end has restarted its origin
(after its own reset, for example). The instance then drops its ``ref``,
because ``ref`` belongs to the old origin, and takes it up again by rule 2 at
the next PTRS symbol that the chain measures.

An instance also drops its ``ref`` when it takes a total while its
``tp_valid`` is 0, that is, after it has missed a total. The totals pass a
middle instance and a west end also while they are in reset (Cascade timing),
so every instance that is not in reset takes the same totals. Within the skew
bound, an instance that is not in reset therefore misses a total only when
the east end did not send it in time, because the east end was reset, or
because ``presetn`` or a write of ``POSITION`` took it out of its position for
a while. In the last case the origin may be the old one, and the instances
take up ``ref`` again by rule 2 at the first symbol that the east end
measures. Its
``theta_prev`` then belongs to the old origin and the next P_t to the new
one, and no comparison could tell that from a normal step. An instance that
takes the first total after the east end's reset with ``tp_valid`` = 1 sees
the restart by the phase check. If P_t equals its ``theta_prev`` all the
same, both origins give the previous symbol the same phase and its ``ref``
stays right.

The anchor bit keeps a DMRS symbol from recording a wrong ``ref``. It is the
OR of anchor_own over the chain, and anchor_own is 1 in an instance that holds
a ``ref`` from an earlier symbol and is able to measure this one. If a DMRS
symbol's total has D_t = 0, nobody measured the phase of this symbol, so theta
is only the previous symbol's phase. With anchor_t = 0 no carrier that could
measure this symbol holds an older ``ref``, the origin is taken as free, and
``ref := theta`` is recorded. With anchor_t = 1 the recorded ``ref`` would be
off by the drift since the last measurement, so ``ref_valid`` is cleared and
the instance re-acquires at the next measured symbol. A carrier that holds a
``ref`` but discards this symbol sends anchor_own = 0, so the recorded ``ref``
can then be off by the drift since the chain's last measured symbol m. The
chain averages it with the others' ``ref`` values until they have all been
recorded again, with k up to t - m in the meantime.

Recovery after a reset
~~~~~~~~~~~~~~~~~~~~~~

An instance that was reset alone comes back with ``est_valid``, ``ref_valid``
and ``tp_valid`` at 0. Its weights are zero until its next good DMRS symbol. It
contributes nothing, takes up P_t from the first total it receives, and takes
up ``ref`` at that DMRS symbol or, when the anchor bit forbids that, at the
first measured symbol after it.

The other instances see the reset through the cascade, in one of two ways:

* A reset of an instance other than the east end leaves the origin as it is.
  If the reset falls between the instance's last beat of a symbol and its sum,
  its east neighbor times out on the west sum, and the total of that symbol
  averages fewer carriers. The anchor bit of the lost sum is lost with it, so
  an instance that takes a good DMRS symbol r then may record ``ref`` without
  the drift since m, the last symbol that the chain measured. The chain
  averages that ``ref`` with the others', and the offset shrinks as the
  instances record new ``ref`` values but has no fixed end (k = r - m). Totals
  still pass the instance while it is in reset, so the instances west of it
  take them as usual.
* A reset of the east end restarts the origin at its first total after the
  reset. When the reset falls inside a symbol and the exchange of that symbol
  still completes, the others see P_t = 0 against their ``theta_prev``. When
  it makes the others time out on the total of symbol r, they close r and
  every later symbol whose total does not come in time by the missing-total
  rule, and drop ``ref`` at the first total that they take. This happens when
  the reset falls after the east end's last beat of r and before its total
  leaves, or when it holds the east end back beyond the others' wait. Either
  way every instance takes ``ref`` up again on the new origin, by rule 2 at
  the first symbol that the chain measures with D_t > 0 or by rule 1 at its
  next good DMRS symbol.

The rotation error of subarray s in symbol t is phi_s less the change of the
oscillator's common phase Phi since the DMRS symbol d whose estimates the
instance holds, Phi(t) - Phi(d). In normal operation it stays within a small
error eps that comes from noise and from each subarray's own phase, not from the
solver. Apart from that noise, every phase that the solver keeps is a
difference of Phi at two symbols. After symbol m, theta is Phi(m) - Phi(o),
where o is the symbol of the chain's first exchange after the east end's last
reset, and ``ref`` is Phi(d) - Phi(o). In normal operation
phi_s = theta - ref + delta_s gives Phi(t) - Phi(d), and the origin cancels. A
rule that uses the phase of an older symbol leaves a term Phi(a) - Phi(b), and
so does a ``ref`` on another origin than theta. With S the largest change of
Phi between consecutive symbols, such a term is at most S times the number of
symbols it spans, so the rotation error is at most eps + kS:

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Rotation of symbol t
     - k
   * - theta of symbol t and ``ref`` on the same origin
     - 0
   * - theta of an older symbol m, after a missing total or a total with
       D_t = 0
     - t - m
   * - phi_s = 0 because ``ref_valid`` is 0
     - t - d

No k in the table depends on the time since the chain started. The *pnce
interface* document gives the outcome of each reset at the ports (Cascade,
Reset of one instance). The reference model follows every phase of the
solver as such a weighted sum of Phi beside its value, and the chain vectors
carry the bound eps + kS of every instance and symbol, with S taken from the
phase ramp.


Cascade timing
--------------

The cascade's protocol, its tags and its time-outs are specified in the *pnce
interface* document (Cascade). The running sum travels east. In each instance
the west input register, the 40-bit and 24-bit add with the position select,
and the east output register form exactly one cycle, so one hop from an east
output register to the neighbor's east output register takes two cycles. The
total returns west through two registers per instance, so that hop takes two
cycles as well. Both are within the three cycles per hop that the requirements
allow (R4). A middle instance or a west end keeps forwarding totals while it
is in reset.

Each hop between abutted instances joins one instance's output path to its
neighbor's input path within one period. The cascade's input and output
budgets therefore add up to the period less the setup uncertainty plus the
clock skew that the chip may leave between two neighbors: 625 - 20 + 40 =
645 ps, given as 300 ps in and 345 ps out. An instance that meets these
budgets leaves an abutted pair at least 40 ps of skew either way, on the
running sum and on the total. The budgets are above the limits' floor of
240 ps, which alone would leave the pair no skew at 625 ps.

The waits are bounded, so that a neighbor that stops (after a reset in
mid-exchange, for example) never hangs the chain. The skew that they allow is
measured between the cycles in which the instances' local sums of one tag are
ready (c_0 to c_3, west to east). In normal operation a sum that instance j
sends in cycle c_j + 2 reaches the east end's west input in cycle
c_j + 6 - 2j, which must be no later than c_3 + 159, the last cycle that
``WEST_WAIT`` (160 cycles) covers. Instance j may therefore lag the east end by
up to 153 + 2j cycles, and the west end by up to 153. After a west time-out
anywhere in the chain, the east end sends its total by cycle c_3 + 164, and it
reaches the west end's east input after two more hops, in cycle c_3 + 168. ``TOTAL_WAIT`` (320 cycles)
takes it up to cycle c_0 + 319, so the east end may lag the west end by up to
151 cycles. The interface requires the local sums within 151 cycles of each
other. Every symbol's local sum is ready 144 cycles after its last beat is
taken, whatever its kind and the pacing of its beats (Input pacing and
throttle), so last beats within 130 cycles meet the bound with 21 cycles to
spare, and so do the 128 cycles that the latency target asks for.


Lanes and output order
----------------------

Lane j serves the subarrays s with s mod ``LANES`` = j, one per pass. Pass q
(q = 0 to ceil(8/LANES) - 1) serves subarray q*LANES + j and emits 1,584
beats. Within a pass, weight i of a subarray is taken in this order, from
the outermost loop to the innermost::

   word a = 0..197,  port p = 2s, 2s+1,  group g = 2a, 2a+1,  layer 0, 1
   w = ROT(e of port p, layer, group g; phi_s)

so ``a = i >> 3``, ``p = 2s + ((i >> 2) & 1)``, ``g = 2a + ((i >> 1) & 1)`` and
the layer is ``i & 1``. The lanes run in lockstep, and a symbol's weights
start only after the previous symbol's weights are complete, so the output
stream is in symbol order. The beat format is in the *pnce interface* document
(Weight stream).


Input pacing and throttle
-------------------------

The input takes one beat per cycle in PTRS and plain symbols, and one beat
every two cycles in a DMRS symbol. Each slice has two multiplier-accumulators,
one per port, which the smoother and the correlator share. The smoother needs
12 products per port for each group, and a group arrives every 8 beats, so a
DMRS symbol is paced to 16 cycles per group. The correlator uses the first
multiplier-accumulator only, and its 12 products per PTRS subcarrier fit
easily at one beat per cycle.

The input side handles one symbol at a time. After a symbol's last beat the
slices drain, the symbol's correlations go to the solver, and the next
symbol's first beat is accepted only once the solver is free again. The
solver is free when the lanes have taken its phasors.

The control hands every symbol to the solver 38 cycles after the cycle in
which the port took its last beat, so the local sum is ready 144 cycles after
it whatever the kind of symbol. The longest drain ends at least one cycle
before the hand-over. It comes when the last beat completes DMRS group 395:
the smoother then still has the jobs of groups 394 and 395, 12 cycles each,
and the multiplier pipeline and the last SRAM write follow. PTRS, plain, discarded and one-beat
symbols drain sooner and wait for the same cycle.

Every ``s_axis_*`` input goes into a port register, and ``s_axis_tready`` is
driven by one register, gated only by the ``rst_n`` pin. Behind the port
register, a held register takes each beat when the rules below allow it and
presents it to the slices in the next cycle. ``s_axis_tready`` is decided a
cycle ahead from registered state and from ``s_axis_tvalid`` and
``s_axis_tlast`` of the current cycle, and it is high only when the port
register will be free at the next edge. The port register can therefore take
one beat ahead of the pacing and ``ENABLE`` stalls, and that beat waits there
with ``s_axis_tready`` low. A symbol's first beat never waits there. The input
side takes it at the next edge whatever ``ENABLE`` does and takes the
symbol's snapshot in the cycle after, before any register write that began
after the beat transferred can reach ``clk``. After a beat with tlast the port closes at once,
and it opens for the next first beat only when the control is idle again. The
throttle's beat limit is also checked at the port, so no beat that it holds
is taken early.

``s_axis_tready`` is low, at once or after the port register has filled,
while any of the following holds:

* ``rst_n`` is asserted. ``s_axis_tready`` is gated with the ``rst_n`` pin,
  so it is low from the cycle in which ``rst_n`` is asserted.
* ``CTRL.ENABLE`` is 0 in ``clk``.
* The input clock gate is closed.
* The cycle after a DMRS beat, by the pacing above.
* A beat with tlast has been taken and the solver does not yet hold that
  symbol, or the solver still holds it.
* A DMRS write waits for a lane read (the write-behind-read rule above).
* The symbol's last beat is offered while more than 128 output beats of
  earlier symbols remain to be emitted, or while the solver still holds an
  earlier symbol. The 128-beat limit holds beat 3,167 only.

The last rule keeps the latency within R3 below eight lanes. When the last
beat is taken, at most 128 older beats stand before the symbol's own weights,
and 128 plus the 260 cycles of the latency budget is below 400. The exact
stall timing is free, and the ``STALLS`` register counts every stall cycle.

At two lanes the write-behind-read rule is the longest stall. A DMRS symbol
that follows a symbol with weights writes word 0 of every SRAM within its
first few dozen beats, but the SRAMs of subarrays 6 and 7 are read in the
last of the four passes. That pass starts about 4,750 cycles after the
previous symbol's first weight, so the first write waits about 5,000 cycles
after the previous symbol's last beat. The writes then follow the last pass,
which reads a word every 8 cycles while the paced input writes one every 32,
and the symbol's 3,168 beats take 6,336 cycles at two cycles each. Even
with the input back to back, the DMRS symbol therefore ends about 11,300
cycles after the previous one, within the symbol period of about 13,150
cycles (8.92 us at 120 kHz). At the radio's rate of one beat every 4.15
cycles the source must hold about 1,200 beats during the wait, and the paced
input then catches up at one beat every two cycles.

Clocks, gating and wake-up
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 625 ps (func), 10 ns (shift)
     - everything but the APB registers
   * - ``pclk``
     - 10 ns
     - APB registers, asynchronous to ``clk``

``clk`` enters at the north pin, runs down a trunk over the spine, and feeds
three root gates in the corridor: the input side (reference generator and the
slices' datapath), the solver, and the lanes. Each SRAM has its own gate in its
wrapper, fed from the ungated branch and opened by its accesses, because writes
come from the input side and reads from the lanes. The input register slice
and the wake-up logic, control, the cascade, the APB crossings and the
output buffer's control stay on the ungated branch. The input unit's four
copies of each beat, which sit beside the slices, load on the input gate's
clock. Every gate is an ASAP7 ICG
whose test enable is ``scan_en``.

Below these gates of the RTL, synthesis gates the clock of every group of at
least four register bits that load under one enable, in place of the group's
feedback multiplexer: 1,004 ICGx2 gates over 10,794 bits of the 18,276
registers in release 2.0 (981 over 10,464 of 17,877 in release 1.2), so
most registers hang two gates deep. The registers at both cascade edges
keep their multiplexers and stay on the ungated branch. From release 2.0 on
the cascade's other registers (its own sum, the total that it hands to the
solver, its wait counters) are gated. In release 1.2 all 497 of the
cascade's registers were ungated and clocked in every idle cycle. The flow connects each inferred
gate's test enable to ``scan_en`` after the scan swap. A gate that synthesis
infers is open exactly when its registers would have loaded, so the
function is that of the RTL, and the equivalence check proves it with the
hints that synthesis writes. The inferred gates carry most of the power
saving of release 1.2: the registers' clock pins no longer toggle while they
hold.

The trunk and branches of the tree are SLVT ``BUFx12f`` buffers. Each tree's
root, also the one behind every clock gate, and the buffers that drive the
sink clusters are LVT ``BUFx12f``, which keeps the tree's leakage low. The
tree builder has a skew bound of 30 ps. With LVT buffers throughout, the two gate levels took
the insertion delay to 383.4 ps against the 380 ps bound (run g1 of the run
record *Clock gating 1*).

Each SRAM's gate takes its clock one tree level above the leaf buffer that
feeds the registers beside it. This early SRAM clock is scheduled, and the
write paths pay for it out of their setup surplus at SS. It leads the late
clock of the registers that write the SRAM, but the writers hang below a
root gate and mostly an inferred gate as well, and hold compares the SRAM's
late clock with the writers' early clock. By that measure the SRAM clock
still comes after its writers, so the SRAM inputs need hold cells: 3,690 on
the release 1.2 layout. With each gate at its leaf they needed 1,038 more
than with the gate one level up (runs g2 and g1 of *Clock gating 1*). ``make sram-slack`` measures both leads
and the slack on the final layout:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - SRAM paths, release 1.2 layout
     - SS
     - FF
   * - SRAM clock ahead of the writers' late clock
     - 0.9 to 37.0 ps
     - -12.3 to 12.6 ps
   * - SRAM late clock after the writers' early clock (hold)
     - 14.1 to 46.1 ps
     - 13.6 to 37.8 ps
   * - Write paths, worst setup slack
     - +23.6 ps
     - n/a
   * - Write paths, worst hold slack (after repair)
     - n/a
     - +8.2 ps
   * - Read paths, worst setup slack
     - +23.6 ps
     - n/a
   * - Read paths, worst hold slack
     - n/a
     - +178.1 ps

The SRAMs count in the 60 ps skew bound like the registers, and set its
early end. The clock report of the release 1.2 layout gives an insertion
delay of 339.2 ps at SS and 220.3 ps at FF, a skew of 46.1 and 43.7 ps over
the registers and SRAMs, and 14.9 and 8.7 ps over the 314 registers at both
cascade edges.

The output buffer has four gates of its own. Its queue is clocked only when
it moves, its entry pair only when one entry fills, and the lane metadata only
while a beat is on its way from the lanes. The output register's gate opens
when the register loads or clears a beat, which needs ``m_axis_tready`` high or
the register empty, and stays closed while no beat is shown or held. The
weight ports must come straight from flops, and a flop that drives a port must
follow ``m_axis_tready`` in the same edge. The gate lets ``m_axis_tready``
reach one gate enable, through one AND-OR gate, and six flops instead of
about 1,600 selects. The six flops (the entry pair's three flags, two copies
of the valid flag and the sent-beat flag of the throttle) each take a value
worked out for both levels of ``m_axis_tready``, which only selects. One copy
of the valid flag drives ``m_axis_tvalid`` alone, and every ``m_axis_tkeep``
bit has a flop of its own. While
``m_axis_tvalid`` is low, ``m_axis_tdata`` and ``m_axis_tuser`` hold their
last values.

A gate is open while its unit has work, and while a reset is asserted, so that
every branch sees the clock edges that its synchronous reset needs. The
solver's gate is open from the symbol's hand-over until the lanes take the
phasors.

The input gate closes when the stream is idle. ``s_axis_tready`` is low while
it is closed. When the ungated wake-up logic sees ``s_axis_tvalid`` in the
port register, it opens the gate through a further register, and
``s_axis_tready`` rises only once the gated logic has its clock. Opening the
gate straight from ``s_axis_tvalid`` would miss the ICG's enable setup, and a
beat taken with the gate closed would be lost. The wake-up costs a few stall
cycles, which ``STALLS`` counts.

The idle window of the workload must draw at most 15% of the full-load
standard-cell power, because the receive path idles through the downlink part
of every TDD frame.


Resets
------

``rst_n`` resets the compute side and ``presetn`` the APB side. Each is
asserted and released at a rising edge of its own clock, and passes through
its own ``pnce_reset_sync`` (two flops, asynchronous assert, synchronous
release). In ``test_mode`` the
synchronizer passes the raw pin through, so the pins control reset during scan.
Each reset then takes effect and is released with its pin, so the APB side
leaves reset at the first ``pclk`` edge after ``presetn`` rises, two edges
earlier than in functional operation.
Every other register resets synchronously through its D input, because no
ASAP7 scan flop has an asynchronous reset. The datapath registers have no
reset, and neither have the valids of the cascade's return path, so that a
middle instance or a west end forwards totals while it is in reset (Cascade
timing).

The compute synchronizer's output drives only one root register.
``s_axis_tready`` is gated with the ``rst_n`` pin, so it drops in the cycle in
which ``rst_n`` is asserted, and ``m_axis_tvalid`` with a register that
samples the pin, so it drops at the next edge. Both paths are timed from the
pin's input delay. The root register
feeds one reset register per unit on the ungated clock (input slice,
reference generator, each slice, solver, cascade, each lane, output buffer,
control and the ``clk`` side of the APB block). Every unit therefore enters
reset at the third rising edge of ``clk`` after ``rst_n`` asserts and leaves
it together with the others, after the fourth edge that follows the release.
Control and the input slice open the root gates from their own reset
registers, so every gated branch has clock edges from the gate's opening to
the release.
``apb_pready`` is gated with the ``presetn`` pin.

Both resets have the same minimum length of 40 ns, that is four ``pclk``
periods or 59 ``clk`` cycles. The longest thing a reset must clear is the other
domain learning of it. The APB side sees a compute reset through a two-flop
synchronizer, which takes up to three ``pclk`` edges, and the reset reaches
that synchronizer two ``clk`` cycles after ``rst_n`` asserts. 40 ns gives four
``pclk`` edges. On the compute side the reset takes effect at the third edge
and the gated branches see their first edge about one cycle later, so the 59
cycles leave a wide margin for the reset distribution and the gate enables.
At power-up, assert both resets together for at least 40 ns, with ``clk``
running for the number of edges that the *pnce interface* document gives
(Resets), because the return path's valids have no reset. The configuration
crossing's request toggle returns to 0 only while both resets
are seen together.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The compute side returns to reset. ``est_valid``, ``ref_valid`` and
       ``tp_valid`` are 0, the output stream restarts empty, the status
       counters are cleared and the configuration in ``clk`` takes its reset
       values. The APB side sees the reset, realigns both crossings and
       resends its whole configuration with start = 0. ``apb_pready`` falls
       within three ``pclk`` edges of the reset reaching the APB side and
       stays low until the resend is acknowledged, so an access can still
       complete in those first edges. The input is then in resync.
   * - ``presetn`` alone
     - The APB registers return to their reset values, the crossings realign,
       and the reset values are sent to ``clk``. ``CTRL.ENABLE`` = 0 therefore
       stops the input a few ``clk`` cycles after ``presetn`` asserts. The
       compute side keeps its state. A symbol in progress pauses and continues
       intact when you set ``ENABLE`` again, and symbols already taken
       complete.
   * - both
     - Both sides return to reset. The input is in resync until the write that
       sets ``ENABLE`` ends it.

Resync means that the input accepts and discards beats through the next tlast,
because after a reset in mid-symbol the input cannot know where the next
symbol starts. A configuration transfer with start = 1 ends resync at once.
The *pnce interface* document (Resets) gives the outcome at each port.


Scan
----

The design is full scan. Every register except the four flops of the two
reset synchronizers is an ASAP7 scan flop on one of 16 chains, with
``scan_in[i]`` and ``scan_out[i]`` at the ends of chain i. The synchronizers'
flops need asynchronous assertion, which no scan flop has, so they stay off the
chains. Each chain holds flops of one clock only. The flops are swapped to
scan flops after the floorplan and stitched by location after the first global
placement, each strip's flops group by group, a group being the flops on one
clock net, so that few shift links join flops behind different gates. In the
RTL ``scan_out`` is tied low.

In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run
at 10 ns (100 MHz). ``scan_en`` holds every clock gate open, those that
synthesis infers too. In the ``func``
mode both pins are 0.


Sizing parameter
----------------

``LANES`` (2 to 8) sets the number of rotation lanes and moves the cell count
most. It was set to the count whose cell total came nearest 80,000 in a
synthesis of the first complete slices (SS, 678 ps, RVT, LVT and SLVT):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - ``LANES``
     - Passes
     - Output cycles per symbol
     - Cells
   * - 8
     - 1
     - 1,584
     - 111,490
   * - 4
     - 2
     - 3,168
     - 88,398
   * - 3
     - 3
     - 4,752
     - 83,560
   * - 2
     - 4
     - 6,336
     - 77,484

One lane is about 5,700 cells. ``LANES`` is therefore 2, which is also the
default of the RTL. The slices were later widened for the two-cycle DMRS
pacing (a second multiplier-accumulator per slice, about 1,440 cells each),
and synthesis now gives about 94,000 cells at two lanes. That is still the
count nearest 80,000, and it is within the 110,000 cells that sign-off takes
in one level.

At two lanes a symbol's 12,672 weights leave in four passes of 1,584 beats,
6,336 output beats per symbol, against a symbol period of about 13,150
cycles. With the input back to back the output bounds the rate. The next
symbol's last beat waits until at most 128 older beats remain, and its first
weight follows about 200 cycles after that, so a symbol without DMRS takes
about 6,540 cycles and a DMRS symbol about 11,300 (Input pacing and
throttle). The workload measures 7,252 cycles per symbol over the slot, with
``DMRS_MASK`` 0x0804, ``PTRS_MASK`` 0x2AAA and ``PTRS_CFG`` 0x02D.
Every lane count keeps up with the carrier, but only two lanes were built and
run at the top level.


Floorplan
---------

Utilization counts standard cells and macros over the core area. The outline
is derived from the synthesized area at 62% utilization and 1.6:1, with the
core height a multiple of 2.16 um so that both SRAM rows stand flush on rows
and M4 tracks, and a margin of 2.16 um between core and die. It was fixed at
RTL freeze (commit ``02333bf``) from that commit's synthesis:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - Standard cells, 95,670 of them 17,877 flops
     - 13,323 um2
   * - Growth of the 17,873 scanned flops into scan flops
     - 1,303 um2
   * - Synthesized area with scan flops
     - 14,626 um2
   * - SRAMs, 16 x 16.72 x 84.0 um
     - 22,472 um2
   * - Core at 62% utilization, taps included
     - 310.500 x 194.400 um (60,361 um2)
   * - Die, with the 2.16 um margin
     - 314.820 x 198.720 um (62,561 um2), 1.584:1
   * - Two SRAM rows, 84 um each
     - 168 um, leaving a corridor of 26.4 um
   * - Free width in each row, 310.5 - 8 x 16.72
     - 176.7 um
   * - Four channels and the spine
     - about 35.3 um each

The floorplan holds the cells with their scan flops, the taps and the SRAMs
at 61.9% of the core. The clock tree, hold repair and the port buffers add
about three points in the final layout, which is measured but not held to the
62%. The plan assumed 80,000 cells and a core of about 292 x 182 um with a
14 um corridor. The die is 1.6:1 only within 1%, because the core is rounded
to whole rows and the margin adds the same 4.32 um to both sides.

::

   north pins: s_axis bits 64k+63..64k above channel k; APB, clocks, resets, test above the spine
   +----+---+----+----+---+----+-------+----+---+----+----+---+----+
   | p0 |ch0| p1 | p2 |ch1| p3 |       | p4 |ch2| p5 | p6 |ch3| p7 |   subarrays 0 to 3
   | MY |   | R0 | MY |   | R0 | spine | MY |   | R0 | MY |   | R0 |
   +----+---+----+----+---+----+-------+----+---+----+----+---+----+
   | corridor: cascade edges, root clock gates, phasor broadcasts |
   +----+---+----+----+---+----+-------+----+---+----+----+---+----+
   | p8 |ch0| p9 |p10 |ch1|p11 | spine |p12 |ch2|p13 |p14 |ch3|p15 |   subarrays 4 to 7
   +----+---+----+----+---+----+-------+----+---+----+----+---+----+
   south pins: weight lanes k and k+4 below channel k (lanes 0 and 1 carry weights)

The sixteen SRAMs stand in two rows of eight, flush with the north and south
core edges. Each subarray's pair faces its pins (on the macro's left edge, M4)
into the channel between them, so the left SRAM of a pair is mirrored (MY) and
the right one is not (R0). Neighboring pairs stand back to back. Channel k is
meant for the slices of subarrays k and k+4, whose samples arrive on bits
64k+63 to 64k of both beats, right above it. The spine between the second and
third pair is meant for the solver, the reference generator, control and APB.
The three root clock gates are placed side by side in the corridor below the
spine, and each SRAM's gate beside its macro.

The standard cells are placed without fences, so the channels and the spine
guide the placement rather than bound it. At two lanes each lane reads four
subarrays in two channels (lane 0 reads subarrays 0, 2, 4 and 6 in channels 0
and 2, lane 1 the odd ones in channels 1 and 3), so a lane no longer belongs to
one channel. The weight pins keep the eight-lane arrangement, so the interface
is the same at every lane count. Only the pins of lanes 0 and 1, below
channels 0 and 1, carry weights, and the others are tied to 0. In the two-lane
layout the lanes and the output buffer are placed in the south half between
channel 1 and the spine, near those pins. The channels, spine and corridor
offer about 37,900 um2 to the standard cells, which fill about two fifths of
it and leave room for the 256-bit buses and their buffers.

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - Edge
     - Ports
     - Pins
     - Layers
   * - north
     - ``s_axis_*`` (270), APB (81), clocks and resets (4), test (34)
     - 389
     - M5, M7
   * - south
     - ``m_axis_*``
     - 295
     - M5, M7
   * - west
     - ``casc_w_*``
     - 156
     - M4, M6
   * - east
     - ``casc_e_*``
     - 156
     - M4, M6

``casc_e_sum_X[i]`` sits at the same offset and layer as ``casc_w_sum_X[i]``,
and ``casc_w_total_X[i]`` as ``casc_e_total_X[i]``, so instances abut. The
cascade pins are placed at the height of the corridor, where the SRAMs leave
M4 free. At a pitch of 0.192 um the corridor's 26.4 um take 133 of the 156
pins of each side on M4, and the other 23 go on M6 around its middle. Signals
and clocks route on
M1 to M7 and cross the SRAMs on M5 to M7, above the macros' M1 to M4
obstruction.


Power grid
----------

The grid has M1 rails and M2, M5 and M6 straps, and M7 straps as the block's
top layer and its power pins. Each SRAM gets M5 straps over its M4 supply
pins. The chip's M8 straps, assumed every 20 um, cross the M7 straps, and those
crossings are the feed points for the static analysis. The static drop must
stay within 3% of the supply on each rail, with 2.5 mW assumed per SRAM
(40 mW for the sixteen) and the standard-cell power from the workload's
activity.


Timing budgets
--------------

The targets hold at SS, 0.63 V and 100 C with OCV, and hold is also checked at
FF. A port budget is the delay outside the block, on ``clk`` or, for APB, on
``pclk``, with a minimum of 0 for hold.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - ``clk`` period
     - 625 ps (1.6 GHz), 20 ps setup and 8 ps hold uncertainty
   * - Samples, in and out
     - 300 ps
   * - Weights, in and out
     - 340 ps
   * - Cascade, in and out (abutted neighbor)
     - 300 ps in, 345 ps out (at least 240 ps each)
   * - APB, in and out
     - 4 ns
   * - Clock insertion delay
     - at most 380 ps, skew within 60 ps
   * - SLVT cells
     - at most 28% of all cells
   * - Utilization at RTL freeze
     - 62%

The cascade add is the one path that crosses the block. The west input register
sits at the west pins, the adder and the own-sum register in the corridor, and
the east output register at the east pins:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step, at SS
     - ps
   * - Scan flop, clock to output
     - 100
   * - About 290 um of buffered M4 and M6 wire
     - 130
   * - 40-bit parallel-prefix add, eight stages, low-Vt cells
     - 190
   * - Position select
     - 15
   * - Setup
     - 40
   * - Uncertainty
     - 20
   * - OCV on the two branches
     - 37
   * - Total, against 625
     - about 530

In RVT cells throughout, the same path is about 700 ps, so the adder must be
low-Vt. The adder is a Kogge-Stone prefix tree (``pnce_prefix_adder``) whose
level nets carry the ``keep`` attribute, because synthesis otherwise folds a
hand-written adder back into its own carry network. Only the position select
follows it, and that select is driven by four register copies to keep its
fan-out off the add path. Both edge registers sit on the ungated branch and
must stay within 20 ps of each other while meeting the insertion and skew
bounds at both edges. The clock tree is built without a separate branch for them, and the
clock report checks their arrivals after the tree.

R3 counts from the symbol's last beat at the latest instance of the chain:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step after a symbol's last beat
     - Cycles
   * - Hand-over, a fixed wait that covers the slices' longest drain
     - 38
   * - Eight phases, one pipelined CORDIC
     - 24
   * - g_s and a_s, two sequential dividers
     - 80
   * - Local sums
     - 12
   * - Cascade up and back, four instances
     - 30
   * - theta, delta_s and eight sine and cosine pairs
     - 60
   * - Broadcast, lane pipeline and output buffer
     - 16
   * - Total, against 400
     - 260

As built, the control hands each symbol over 38 cycles after its last beat,
the solver takes 106 cycles from the hand-over to its local sum and 60
cycles from the total to its phasors, and each cascade hop takes two cycles
in each direction. The testbench measures the first-weight latency
with the output always ready:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Worst latency
     - Limit
   * - Workload, one instance at ``POSITION`` 0 with modeled neighbors
     - 231 cycles
     - 400
   * - Chain test, four instances
     - 232 cycles
     - 400

In the workload the modeled west neighbor sends its sum 5 cycles after the
instance's last beat, and the modeled east neighbor returns the total 11
cycles after the instance's sum leaves east. The first weight of every
symbol, with or without DMRS, then follows its last beat by 230 or 231
cycles.


Verification
------------

The reference model writes the test vectors in ``tests/cases/``. The
self-checking testbench is written from this specification and compares every
output beat, with its ``tkeep``, ``tuser`` and ``tlast``, bit-exactly. It also
checks the cascade sums and totals and the stream, APB and cascade protocol
rules as assertions. ``tests/run_bench.sh`` builds and runs every run below,
by default with every register and SRAM word starting from a random value,
and ends with a count of passed and failed runs. The vectors are generated
for two lanes. A wrong tag in the vectors is (t + 8) mod 16 for tag t.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Run
     - What it exercises
     - Result
   * - ``+test=workload``
     - One slot back to back at ``POSITION`` 0 with the weights always
       accepted and the neighbors modeled: the west sum comes 5 cycles after
       the last beat and the total returns 11 cycles after the sum leaves
       east. It prints ``FIGURE symbol_cycles`` and
       ``FIGURE latency_cycles`` for the goals of 13,150 and 400 cycles, then
       idles for a measured window that gives the power ratio.
     - pass, 7,252 cycles per symbol, latency 231
   * - ``+test=channels``
     - Random channels, a non-trivial smoother, dense PTRS and symbols
       without PTRS, then a case whose PTRS means are all negative, with a
       dead even subarray and ``LAMBDA`` = 0 in its last symbol
     - pass
   * - ``+test=corner_values``
     - Saturating samples, a phase wrap at half a turn, zero PTRS power,
       ``LAMBDA`` = 0 and a large ``WEIGHT_SHIFT``
     - pass
   * - ``+test=chain_ends``
     - The west end, the east end and a single instance
     - pass
   * - ``+test=tag_errors``
     - Wrong tags, missing west sums, missing totals and framing errors
     - pass, ``ERRORS`` 0x03020202
   * - ``+test=apb_change``
     - Register writes between symbols
     - pass
   * - ``+test=two_slots``
     - A PTRS and a plain symbol before the first DMRS symbol (zero weights),
       then two slots whose DMRS estimates differ
     - pass
   * - ``+test=backpressure +seed=3``
     - Random gaps in ``s_axis_tvalid`` and ``m_axis_tready``, then a last
       beat offered with exactly 128 and with 129 weight beats owed
     - pass
   * - ``+test=idle_gaps +seed=5``
     - Gaps of 0 to 31 cycles before each symbol, one of 300 cycles that
       closes every gate, and one of 0 to 39 cycles inside each symbol
     - pass
   * - ``+test=reset_compute +seed=7``
     - ``rst_n`` alone in mid-traffic, at the minimum length
     - pass
   * - ``+test=reset_apb +seed=11``
     - ``presetn`` alone in mid-traffic, at the minimum length
     - pass
   * - ``+test=reset_both +seed=13``
     - Both resets together, at the minimum length
     - pass
   * - Port test, ``+test=local_sum +pace=back_to_back``
     - One instance at ``POSITION`` 3, offered back to back. Each local sum
       is timed by the total that leaves 4 cycles after it, and must be
       ready exactly 144 cycles after the cycle in which the symbol's last
       beat transfers. The symbols are plain, PTRS at ``PTRS_OFFSET`` 23
       with ``PTRS_DENSE``, good DMRS, DMRS cut short by tlast on beat
       1,000, 3,164 and 3,165, one-beat PTRS and DMRS symbols, a one-beat
       and a two-beat symbol behind a good DMRS symbol, and three resync
       symbols after ``rst_n``, with every weight checked.
     - pass, 21 local sums at 144
   * - Port test, ``+test=local_sum +pace=radio``
     - As above, with one beat every 4 cycles
     - pass, 21 local sums at 144
   * - Port test, ``+test=local_sum +pace=random +seed=3``
     - As above, with ``s_axis_tvalid`` high in 61% of cycles
     - pass, 21 local sums at 144
   * - Port test, ``+test=local_sum +pace=last_gap +seed=5``
     - As above, back to back with a gap of 1 to 40 cycles before each
       last beat and of 0 to 40 cycles before each symbol
     - pass, 21 local sums at 144
   * - Port test, ``+test=late_write``
     - A plain and a DMRS symbol back to back from the reset
       configuration, with a write of ``DMRS_MASK`` begun 3 cycles after
       the DMRS symbol's first beat transfers. That symbol keeps the old
       mask, so its weights match the model and are not all zero. Every
       first beat transfers only once the control is idle after the
       previous symbol, and ``s_axis_tready`` is low in the cycle after
       every last beat.
     - pass
   * - Port test, ``+test=late_write +seed=2``
     - As above, with another ``pclk`` phase
     - pass
   * - Port test, ``+test=one_beat``
     - A good DMRS symbol, a one-beat symbol and a good PTRS symbol back to
       back. Each first beat waits for the control, and every local sum
       follows its last beat by the same number of cycles.
     - pass
   * - Port test, ``+test=enable_pause``
     - A DMRS symbol and PTRS symbols back to back, and the source then
       holds the next symbol until the input side is idle. The write that
       clears ``ENABLE`` is timed so that ``ENABLE`` reaches ``clk`` in the
       cycle in which that symbol's first beat transfers, and the bench
       fails the run if the two cycles differ. ``SCRAMBLING_ID`` and
       ``DMRS_MASK`` are written during the pause, then ``ENABLE`` is set
       again. The paused symbol must keep the old values to its last
       weight, and the next symbol takes the new ones. ``STALLS`` must
       equal the source's stall cycles in which ``ENABLE`` reads 1 in
       ``clk``. In every port test, ``in_sym_start`` must follow each first
       beat's transfer by exactly two cycles.
     - pass
   * - Port test, ``+test=enable_pause +seed=2``
     - As above, with another ``pclk`` phase
     - pass
   * - Port test, ``+test=reset_ports +seed=7``
     - ``rst_n``, ``presetn`` and both, four times each, while a beat and a
       weight transfer in every cycle and an ``ID`` read is under way.
       ``rst_n`` is asserted and released 10 to 90 ps after a ``clk`` edge,
       and ``presetn`` 0.05 to 3.95 ns after a ``pclk`` edge. No beat
       transfers at an edge at which ``rst_n`` is low, ``m_axis_tvalid`` is
       low at every edge that follows one at which ``rst_n`` is low, and
       ``apb_pready`` is low while ``presetn`` is low. The
       port register must take exactly the beats that transfer while
       ``rst_n`` is high, and the input side must be in reset at the release.
     - pass, 2 beats captured and cleared in each ``rst_n`` reset
   * - Port test, ``+test=reset_ports +seed=8``
     - As above, with other delays and another ``pclk`` phase
     - pass, 2 beats captured and cleared in each ``rst_n`` reset
   * - Chain test, ``+seed=1``
     - Four instances with different DMRS positions, sources paced at one
       beat every 4 cycles like the radio, skewed symbols and a reset of the
       east end in mid-slot, with the R3 latency over the chain
     - pass, latency 232
   * - Chain test, ``+reset_point=late``
     - The inputs of the first chain run, with ``rst_n`` of the west end
       between a quarter and half of the measured gap (114 cycles) from its
       last beat of symbol 2 to its sum. The east neighbor times out on the
       west sum, and the west end drops the late total, counts it and
       discards symbol 3 in resync. The run fails if the reset falls outside
       the gap or a sum for that tag leaves.
     - pass, latency 226
   * - Chain test, ``+reset_point=late_east``
     - The inputs of the first chain run, with ``rst_n`` of the east end
       after its last beat of symbol 2 and after the west sum has reached
       it, but before its total leaves. It lags the others by at least 64
       cycles so that there is room. Every other instance times out on the
       total and drops its ``ref`` at the next total, the first of the new
       origin, and the weights of every instance are checked against the
       model. The run fails if the reset falls outside that window or a
       total for that tag leaves.
     - pass, latency 226
   * - Chain test, ``+skew=take``, ``+skew=bound``, ``+skew=beyond``
     - A reset of instance 1 after its last beat of symbol 2, with the local
       sums of that symbol set so that the east end takes the late west sum
       in the last cycle of its wait, misses it by one cycle, and, in the
       last run, lies one cycle beyond the 151-cycle skew bound. The outcome
       of every instance is checked against the model.
     - pass

   * - Chain test, ``+skew=beyond_east``
     - As ``+skew=beyond``, with the east end also reset inside symbol 3.
       The west end, which missed the total of symbol 2, drops its ``ref``
       on the total of the new origin, to which instance 2 contributes.
     - pass
   * - Chain test, ``+reset_point=held_east``
     - Eight symbols with DMRS in different symbols per carrier. The east
       end is reset after its last beat of symbol 2 and held into symbol 4,
       and the beats that fall due meanwhile are dropped, so every other
       instance times out on the totals of symbols 2 and 3.
     - pass
   * - Chain test, ``+reset_point=middle_sum``, ``+reset_point=middle_total``
     - The inputs of ``+reset_point=held_east``, with instance 2 reset after
       its last beat of symbol 3, and while the total of symbol 3 passes it.
       In the second, instances 0 and 1 take that total and keep their
       ``ref``.
     - pass
   * - Chain test, ``+reset_point=east_then_middle``,
       ``+reset_point=middle_then_east``, ``+reset_point=all``
     - The same inputs, with the east end reset after its last beat of
       symbol 2 and instance 1 while the first total of the new origin
       passes it, with instance 2 while the total of symbol 2 passes it and
       the east end after its last beat of symbol 3, and with all four
       instances reset together inside symbol 2.
     - pass
   * - Chain test, ``+burst=west``
     - Six symbols, DMRS in symbol 2 at the west end and in 3 at the others.
       The west end's symbol 2 arrives back to back with its last beat 129
       cycles after the others'. No instance times out, and the total of
       symbol 2 holds all four instances.
     - pass, latency 232
   * - Chain test, ``+burst=east``
     - Six symbols, DMRS in symbol 2 at the east end and in 3 at the others.
       The east end's symbol 2 arrives back to back with its last beat 128
       cycles after the west end's, and instance 2 is reset shortly before
       its last beat of symbol 2 for 600 cycles. The east end times out on
       the west sum, the total passes instance 2 in reset, and the west end
       takes it without a time-out.
     - pass, latency 232

Every run also checks that no last beat is taken while more than 128 weight
beats of earlier symbols are owed, and every chain run checks the rotation of
each instance's weights against the bound of the *pnce interface* document
(Cascade, Reset of one instance). Each chain run also compares every
instance's restart decision with the model, and the model stops if any
bound depends on the time since the chain started.

Each reset run first sweeps a 40 ns reset, its phase stepped through the
``clk`` period, over twelve beat, idle and exchange situations and over every
``clk`` cycle of a ``CTRL`` write's crossing (118 cycles), and checks after
each that the port takes beats again and the registers read back right. The
sweep asserts the resets between clock edges, which the interface no longer
allows: the handshakes still fall at once there, because they are gated from
the pins, but only the port bench's ``reset_ports`` runs assert the resets as
the interface requires.

The top-level runs use the built ``LANES`` = 2 only. The unit bench of the
lanes and the output buffer (``tests/unit/run_lane_unit.sh``) covers 2 to 8
lanes against the model, with and without refused reads and backpressure,
and passes all 21 runs. The input throttle and the write-behind-read rule at
other lane counts are not run at the top level.

The design review cases that each run covers are listed in the *pnce design
review* document.


Release history
---------------

Release 1.0, of commit ``f94b5ca``, is the signed-off layout of the RTL
frozen at ``02333bf``. Release 1.1 adds the restart rule of Chain phase
origin. It was made as a functional ECO on the routed release 1.0 layout,
with the same pins and outline, and its release run is of commit
``8f04980``. The sources hold release 1.1's function, and the build
synthesizes, places and routes it from ``rtl/``.

Release 1.2 is a new implementation of release 1.1's function, with the same
outline and pins. It recovers hold cells, area and power: synthesis infers
clock gates, the SRAM clocks run one tree level early, the scan chains are
stitched by clock net, and the repair on the routed layout gives back the
SLVT cells that timing does not need (Clocks, gating and wake-up; Scan).

Release 2.0 runs ``clk`` at 625 ps in the same outline and pins. Its RTL,
frozen at ``012696d``, registers every sample port and the beats and
reference bits to the slices, drives ``s_axis_tready`` and the weight
flags from registers of their own, and registers the control's throttle
terms, which makes the first weight one cycle later. The cascade's inner
registers are gated, and the cascade's budgets follow from the abutted
pair (Cascade timing).

Release 2.1 repairs release 2.0's ports. Its control hands every symbol
over 38 cycles after the last beat (Input pacing and throttle), its port
takes a first beat only once the solver is free, and its resets are
asserted and released on their own clocks (Resets). In release 2.0 the
local sums came 112 to 142 cycles after the last beat, by the kind of
symbol and the pacing of its beats.

Release 2.2 repairs release 2.1's input side. A symbol's first beat that
the port takes in the cycle in which a cleared ``ENABLE`` reaches ``clk``
starts its symbol at the next edge (Input pacing and throttle). In release
2.1 that beat waited in the port register until ``ENABLE`` was set again,
and the symbol took the configuration written during the pause.

Release 1.0 differs in three registers. Its return path is reset, so a
middle instance or a west end in reset drops the totals that reach it. Its
solver clears ``ref_valid`` on a total only when ``tp_valid`` is 1 and P_t
differs from ``theta_prev``, so it takes the first total after a missed one
without the restart check. An east-end reset that makes every other instance time
out therefore hides the restart of the origin, and those instances keep a
``ref`` of the old origin o. Their rotation error then has k = r + 1 - o,
which grows with the time the chain has run since o and has no bound once
(r + 1 - o)S comes near half a turn. The *pnce interface* document gives
the reset rule that a chain of release 1.0 must keep (Cascade, Differences
from release 1.0).
