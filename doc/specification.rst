Calamine-PEX specification
==========================

Calamine-PEX is the polar exciter of a solid-state AM IBOC transmitter. It
takes the NRSC-5 hybrid composite (analog AM plus digital sidebands) as 16-bit
I and Q samples at 46.51 kS/s from the OFDM modulator on its west edge,
buffers one OFDM symbol at a time, interpolates by 32 to the polar rate of
1.488 MS/s, and passes the result through five iteration stages. Each stage
floors and low-pass filters the envelope, and renormalizes and low-pass
filters the phase. The east neighbor (RF drive synthesizer and modulation
encoder) takes one 16-bit envelope and one 16-bit phase on each of its
strobes. The block is one flat level on IHP SG13G2, clocked at 155 MHz, with
twelve SRAMs.

The ports, the register map and the protocols are in the interface
document (``interface.rst``). This document gives the function, the
arithmetic, the slot schedule, the latency, and the physical plan. The
Python reference model in ``model/`` is the bit-exact form of the
arithmetic below; where this text and the model disagree, the model is
wrong and is corrected.

Data flow
---------

.. code-block:: text

   west                                                              east
   comp_* -> pex_input -> pex_interp -> u_stage_1 ... u_stage_5 -> pex_output -> polar_*
               (2 SRAM)                   (2 SRAM each)
                              pex_sched -> schedule bus, eastward, one register per stage
                              pex_sched <- strobe, westward, one register per stage
   apb_*  -> pex_apb_regs <-> pex_config_cdc <-> pex_sched (FLOOR, CARRIER, ENABLE, events)

=================  ====================  ==============================================
Unit               Module                Contents
=================  ====================  ==============================================
Input buffer       ``pex_input``         west port registers, symbol writer, two
                                         ``RM_IHPSG13_1P_256x64_c2_bm_bist`` in
                                         ping-pong, reader
Interpolator       ``pex_interp``        five half-band x2 filters in cascade, delay
                                         lines in flip-flops, one pre-add MAC each for
                                         I and Q shared by the cascade
Schedule           ``pex_sched``         strobe retiming and check, slot sequencer,
                                         tap index, coefficient ROM, stream control,
                                         start of the schedule bus
Iteration stage    ``pex_stage`` (x5)    vectoring CORDIC, envelope floor, rotation
                                         CORDIC, two ``RM_IHPSG13_1P_256x48_c2_bm_bist``,
                                         three 17x18 pre-add MACs
Output             ``pex_output``        vectoring CORDIC (phase), final floor,
                                         carrier scaling, east port registers, east
                                         strobe register and check
Registers          ``pex_apb_regs``      APB slave, CTRL, LEVELS, STATUS, clip counters
Crossings          ``pex_config_cdc``    ENABLE synchronizer, configuration round,
                                         event channels
Wrappers           ``pex_sram_256x48``,  every macro, clock gate and synchronizer is
                   ``pex_sram_256x64``,  instantiated through these
                   ``pex_clock_gate``,
                   ``pex_sync``,
                   ``pex_reset_sync``
=================  ====================  ==============================================

The top module ``calamine_pex`` has the parameter ``N_STAGES`` (3 to 5,
default 5). The stage instances are ``u_stage_1`` to ``u_stage_5``.

Number formats
--------------

=====================  ==========================  =====================================
Quantity               Format                      Notes
=====================  ==========================  =====================================
Composite I, Q         signed 16 bit (Q1.15)
Phasor I, Q            signed 16 bit (Q1.15)
Envelope               unsigned 16 bit             same units as FLOOR
Phase (port)           unsigned 16 bit             2π = 2^16, modular
Angle (internal)       unsigned 20 bit             2π = 2^20, modular
CORDIC x, y            signed 22 bit               4 guard bits below the sample LSB
Filter coefficients    signed 18 bit               1.0 = 2^17
Pre-add sum            17 bit                      unsigned for the envelope, signed
                                                   for I and Q
Product                signed 35 bit
Accumulator            signed 42 bit               96 terms
FLOOR                  unsigned 16 bit             envelope units
CARRIER                unsigned 16 bit             1.0 = 2^15 (0x8000)
=====================  ==========================  =====================================

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every narrowing of a value ``v`` by ``s`` bits rounds to nearest with ties
away from zero::

   rnd(v, s) = (v + 2^(s-1)) >> s          for v >= 0
   rnd(v, s) = -((-v + 2^(s-1)) >> s)      for v < 0

The result then saturates to the target range: ``sat_s16`` to
[-32768, 32767], ``sat_u16`` to [0, 65535]. A narrowing that saturates is a
clip. Angles are the exception: they round as unsigned values and wrap,
``(z + 8) >> 4`` modulo 2^16 for the port phase, and never clip. Inside the
CORDIC iterations, ``>>>`` is an arithmetic shift (rounding toward minus
infinity), as usual for a CORDIC; that is part of the algorithm, not a
narrowing.

CORDIC
~~~~~~

The angle table has sixteen entries, ``A[i] = round(atan(2^-i) * 2^20 /
2π)``:

===  ======  ===  =====  ===  ====  ===  ===
i    A[i]    i    A[i]   i    A[i]  i    A[i]
===  ======  ===  =====  ===  ====  ===  ===
0    131072  4    10417  8    652   12   41
1    77376   5    5213   9    326   13   20
2    40884   6    2607   10   163   14   10
3    20753   7    1304   11   81    15   5
===  ======  ===  =====  ===  ====  ===  ===

The CORDIC gain of sixteen micro-rotations is K = 1.6467602578654548.

**Vectoring** takes (I, Q), signed 16 bit, and gives a magnitude and a
20-bit angle:

1. ``x = I << 4``, ``y = Q << 4``. If ``x < 0``: ``x = -x``, ``y = -y``,
   ``z = 2^19``; else ``z = 0``.
2. For i = 0 to 15: if ``y >= 0``: ``x' = x + (y >>> i)``,
   ``y' = y - (x >>> i)``, ``z' = z + A[i]``; else ``x' = x - (y >>> i)``,
   ``y' = y + (x >>> i)``, ``z' = z - A[i]``. Both updates use the old x and y.
   z is kept modulo 2^20.
3. Magnitude ``m = sat_u16(rnd(x, 4))`` (K times the true magnitude); the
   angle is z.

For I = Q = 0 every step takes the first branch, so z ends at the sum of the
table, 290,924. The model and the RTL agree on this, and it matters only in
the zero-input pre-roll described under *Stream start*.

**Rotation** takes a 20-bit angle z and gives a phasor of magnitude
K x 16384:

1. Let ``w`` be z read as signed 20 bit. If ``w > 2^18``: ``x = -R``,
   ``w = w - 2^19``. If ``w < -2^18``: ``x = -R``, ``w = w + 2^19``.
   Otherwise ``x = R``. Here ``R = 16384 << 4 = 262144``, and ``y = 0``.
2. For i = 0 to 15: if ``w >= 0``: ``x' = x - (y >>> i)``,
   ``y' = y + (x >>> i)``, ``w' = w - A[i]``; else ``x' = x + (y >>> i)``,
   ``y' = y - (x >>> i)``, ``w' = w + A[i]``. w needs 21 bits signed.
3. ``u_i = sat_s16(rnd(x, 4))``, ``u_q = sat_s16(rnd(y, 4))``.

Neither CORDIC can overflow 22 bits: the largest vectoring x is
32768 x √2 x 16 x K = 1.22 x 10^6, below 2^21.

Filters
~~~~~~~

All coefficients come from ``model/filters.py``, which designs them, rounds
them to 18 bits, adjusts one term of each filter so that its DC gain is
exact, prints the measured responses, and writes the generated tables
``model/coefficients.json`` and ``rtl/pex_coeff_pkg.sv``. The adjusted term
is the largest one: g_l[P_l - 1] in a half-band filter and h[95] in a stage
filter.

**Interpolator.** Level l (1 to 5) is a half-band x2 interpolator with
N_l = 23, 11, 7, 7, 7 taps, so P_l = (N_l + 1) / 4 = 6, 3, 2, 2, 2 tap pairs.
With input x_{l-1} (x_0 is the composite stream) and output x_l::

   x_l[2m]   = sat_s16(rnd(sum_{j=0}^{P-1} g_l[j] * (x_{l-1}[m-j] + x_{l-1}[m-2P+1+j]), 17))
   x_l[2m+1] = x_{l-1}[m-P+1]                               for l = 1 to 4
   x_5[2m+1] = sat_s16(rnd(c_5 * x_4[m-1], 17))

Samples before the stream (negative indices) are zero. The even-phase
coefficients g_l include the interpolation gain of 2, and the sum of each
phase is exactly 1.0 (2 x sum g_l = 2^17). Level 5 also absorbs the
vectoring gain: its coefficients are scaled by 1/K, ``c_5 = 79594`` and
2 x sum g_5 = c_5. Stage 1's vectoring magnitude, and therefore FLOOR, is
then in the units of the composite's own magnitude. The group delay of the
cascade is 11 x 16 + 5 x 8 + 3 x 4 + 3 x 2 + 3 = 237 polar samples.

Each half-band filter is fitted by reweighted least squares for the
smallest peak error over the composite band (0 to 15 kHz). A half-band
response is symmetric about a quarter of its output rate, so the same fit
sets its rejection of the image band, which starts 15 kHz below half the
output rate. The even phase is scaled to a DC gain of exactly one before it
is rounded.

**Stage filters.** Both are 191-tap symmetric low-pass filters h[0..190] with
h[190-k] = h[k]. Only h[0..95] is stored, as the 96-word coefficient ROM of
``pex_sched`` (envelope set ``he`` and phasor set ``hp``, 36 bits a word).
For delay-line contents x[n] (newest) to x[n-190]::

   acc = h[95] * x[n-95] + sum_{k=0}^{94} h[k] * (x[n-k] + x[n-190+k])

The envelope set has a DC gain of exactly 1.0 (2 x sum he[0..94] + he[95] =
2^17). The phasor set absorbs the rotation gain: its DC gain is
``G_p = round(2^17 x 1.5 / K) = 119391``, so a filtered unit phasor has a
magnitude of about 24,576 (0.75), which leaves headroom for the filter's
overshoot.

Both sets come from one Kaiser-windowed sinc with a cutoff of 57.5 kHz and
a beta of 6.9. This pair gives the smallest worst-case error over the
passband (0 to 40 kHz) and the stopband (from 75 kHz) together. A full
reversal of the unit phasor overshoots to 31,067 at the filter output,
below the saturation limit. Only a contrived phase sequence can reach the
bound of 39,571 (the phasor magnitude times the sum of the absolute values
of hp) and clip. The largest accumulator value is 1.38 x 10^10, well within
42 bits.

**Measured responses.** ``model/filters.py`` prints the following for the
rounded coefficients. Ripple is the largest deviation from the DC gain over
the passband, attenuation is the smallest over the stopband, and group
delay is in samples at the filter's output rate.

=========  ===========  ==========  ============  ================  ===========  =======
Filter     Output rate  Passband    Ripple        Stopband          Attenuation  Delay
=========  ===========  ==========  ============  ================  ===========  =======
Level 1    93.02 kS/s   0-15 kHz    ±0.0019 dB    from 31.5 kHz     73.3 dB      11
Level 2    186.0 kS/s   0-15 kHz    ±0.001 dB     from 78.0 kHz     78.8 dB      5
Level 3    372.1 kS/s   0-15 kHz    ±0.0012 dB    from 171.0 kHz    77.4 dB      3
Level 4    744.2 kS/s   0-15 kHz    ±0.00007 dB   from 357.1 kHz    101.5 dB     3
Level 5    1.488 MS/s   0-15 kHz    ±0.000005 dB  from 729.2 kHz    125.6 dB     3
Cascade    1.488 MS/s   0-15 kHz    ±0.004 dB     images of 0-15    74.5 dB      237
                                                  kHz at multiples
                                                  of 46.51 kHz
``he``     1.488 MS/s   0-40 kHz    ±0.003 dB     from 75 kHz       71.7 dB      95
``hp``     1.488 MS/s   0-40 kHz    ±0.0038 dB    from 75 kHz       71.5 dB      95
=========  ===========  ==========  ============  ================  ===========  =======

The cascade's passband gain peaks slightly above one (about +0.004 dB), and
its residual images add a ripple of a few LSB to the envelope. A
constant-envelope composite at full scale (a 2 kHz tone of magnitude
32,767) therefore clips the interpolator by a few LSB at its peaks, and you
will see interpolator clip counts for such a stimulus. The same tone at a
magnitude of 32,000 clips only in the transient at the start of the stream.

Iteration stage
~~~~~~~~~~~~~~~

Stage k (1 to 5) takes one sample a slot: a valid bit, an envelope ``e_in``
(unsigned) and a phasor ``(i_in, q_in)``. For each sample it computes:

1. Vectoring CORDIC of (i_in, q_in): magnitude m and angle z.
2. Raw envelope: ``m`` for stage 1, ``e_in`` for stages 2 to 5 (whose
   magnitude is not used).
3. Floored envelope ``e = max(raw, FLOOR)``.
4. Rotation CORDIC of z: unit phasor ``(u_i, u_q)``.
5. The delay lines take ``e``, ``u_i`` and ``u_q`` as their newest entry x[n].
6. ``e_out = sat_u16(rnd(acc_e, 17))``, ``i_out = sat_s16(rnd(acc_i, 17))``,
   ``q_out = sat_s16(rnd(acc_q, 17))``. The envelope's pre-add sum is
   unsigned (0 to 131,070) and its multiplier takes it zero-extended; the I
   and Q sums are signed.
7. The output carries the input's valid bit.

A stage clips in a slot when its sample is valid and the magnitude (stage 1
only), e_out, i_out or q_out saturates. It then sends one clip event.

Output unit
~~~~~~~~~~~

The output unit takes stage 5's sample and computes:

1. Phase ``((z + 8) >> 4) mod 2^16`` from the vectoring CORDIC of
   (i_out, q_out) of stage 5.
2. ``e = max(e_out, FLOOR)``.
3. ``polar_env = sat_u16(rnd(e * CARRIER, 15))``. Saturation is an output
   clip.

For an invalid sample the output is ``polar_env = sat_u16(rnd(FLOOR *
CARRIER, 15))``, ``polar_phase = 0`` and ``polar_valid = 0``, and no clip
is counted. The pair is that of the slot of the last strobe at least
2 x ``N_STAGES`` + 7 cycles (17 at five stages) before the sample's own
strobe, which is slot m - 1 for polar sample m at strobe intervals of 100
cycles, and an earlier slot after an early strobe (*Calamine-PEX
interface*, section *East polar port*).

Clip events
~~~~~~~~~~~

Each of the seven units (interpolator, stages 1 to 5, output) sends at most
one clip event a slot, and only for a valid sample. The interpolator clips in
slot j (its output index, see below) when j >= 0 and any value that it
narrows in that slot saturates. Only even-phase outputs can saturate. Level
l computes its output x_l[k] in slot k x 2^(5-l), the first slot whose
output needs it, so its saturation counts in that slot. Because
only valid samples count, old delay-line contents left in the stage SRAMs by
a reset or a restart never add clip counts: by the time the first valid
sample reaches a stage, its delay lines hold only samples written since the
restart.

Slot schedule
-------------

A slot is the work for one polar sample. Slot m starts with polar strobe m.
The east neighbor strobes every 104 or 105 cycles at 155 MHz; the block
works with any interval of 100 cycles or more. ``polar_strobe`` is
registered at the east edge, carried west through one register in each stage
column, and starts a slot in ``pex_sched``. From there the schedule bus runs
east through two registers in each stage, a local copy that drives only that
stage's datapath and a forward copy that drives only the next stage's
copies. Stage k therefore runs k cycles behind ``pex_sched``, and the output
unit N_STAGES + 1 cycles behind. No schedule register drives loads in more
than one stage; ``scripts/check_fanout.py`` checks this on the final netlist.

Schedule bus
~~~~~~~~~~~~

===============  =====  ===============================================================
Field            Bits   Meaning, at the unit's own slot cycle c
===============  =====  ===============================================================
``slot_start``   1      1 when c = 0
``slot_cycle``   7      c, counting from 0 and holding at 127
``flush``        1      1 for one cycle to restart the stream: every valid bit clears
``tap``          7      tap index whose SRAM read is issued in this cycle, 127 for none
``coef``         36     {he[k], hp[k]} of the tap read two cycles earlier
``floor``        16     FLOOR for this slot
``carrier``      16     CARRIER for this slot
===============  =====  ===============================================================

``floor`` and ``carrier`` change only when ``slot_start`` is 1, so a new
pair takes effect in every unit at the start of the same slot.

Stage slot, cycle by cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

Half A of a stage's delay line holds x[n-1] to x[n-95], half B holds
x[n-96] to x[n-190]. Each stage keeps its own 8-bit write pointer p, which
steps once a slot. A[p] receives x[n] and B[p] receives x[n-95], so in the
slot of sample n, x[n-j] lies at A[p-j] (j = 1 to 95) and x[n-190+k] at
B[p-95+k] (k = 0 to 94), all modulo 256. A word holds the envelope in bits
15:0, I in 31:16 and Q in 47:32.

==========  ==============================================================
Cycle c     Work (stage's own cycle)
==========  ==============================================================
2           read A[p-95], the centre x[n-95] (tap 95); it is also kept
            for the write to B
3 to 96     read A[p-k] and B[p-95+k] for k = 1 to 94
97          read B[p-95] for k = 0; x[n] comes from the bypass register
98          write x[n] to A[p] and x[n-95] to B[p]; p steps
12          take the predecessor's sample
12 to 60    vectoring, floor, rotation; x[n] ready in the bypass register
4 to 103    pre-add, multiply, accumulate, two cycles behind each read
104 to 106  round, saturate, update the output registers
==========  ==============================================================

Every SRAM read goes straight into a flip-flop next to the macro's pins.
The multiply-accumulate is split into pre-add, partial products to carry-save
form, and final add with accumulation, each under 4.5 ns at the slow corner.
With a slot of 100 cycles the last cycles fall into the next slot's cycles 0
to 6, before that slot's first read result arrives and before the successor
takes the sample at its own cycle 12 (the predecessor's cycle 13).

Unit handoff
~~~~~~~~~~~~

Every handoff is bound to a slot count, never to "the first slot after the
data is ready", so the latency is the same for every strobe interval of 100
cycles or more. With j the interpolator output index:

=======================  ===================================  ====================
Unit                     Works on sample j in slot            Takes its input at
=======================  ===================================  ====================
Reader                   8640 + 32n (composite n)             slot start
Interpolator             8640 + j                             its slot cycle 12
Stage k                  8640 + j + k                         its slot cycle 12
Output unit              8640 + j + N_STAGES + 1              its slot cycle 12
East port registers      loaded by strobe 8640 + j +          edge E(m) + 1
                         N_STAGES + 2
=======================  ===================================  ====================

A stage therefore passes a sample on about one slot (100 to 110 cycles)
after receiving it, within the limit of 200 cycles.

Stream start, latency and errors
--------------------------------

Stream start
~~~~~~~~~~~~

After reset, and once the compute side has finished one configuration round
(see *Clocks, resets and crossings*), ``comp_ready`` rises while CTRL.ENABLE
is set. The first sample transferred with ``comp_sym_start`` is composite
sample 0; samples transferred before it are discarded. Polar sample indices
count strobes at the ports: polar sample 0 is carried by the first strobe at
the ``polar_strobe`` pin in the same cycle as, or after, the cycle in which
composite sample 0 is transferred at the west pins. Slot 0 is the slot that
this strobe starts.

The strobe reaches ``pex_sched`` several registers after its pin, while a
west transfer reaches the writer one register after its pin. The writer
therefore delays its sample-0 mark by the difference before tagging it with a
slot, so that sample 0 is tagged with slot 0 wherever it falls relative to
the strobe.

The reader starts symbol s in slot 8640 (s + 1) and gives the interpolator
composite sample n in slot 8640 + 32n. Before slot 8640 the interpolator
receives zeros. This zero pre-roll is at least 8,640 slots long, so every
delay line holds only samples derived from it by the time sample 0 arrives:
the interpolator's are zero, and each stage's hold FLOOR and the constant
phasor of the zero vector.

Port sample timing
~~~~~~~~~~~~~~~~~~

Let edge E(m) be the clock edge that samples strobe m high at the
``polar_strobe`` pin. The east port registers load at the next edge,
E(m) + 1, and hold polar sample m until E(m+1) + 1. The neighbor samples
polar sample m at any edge after E(m) + 1 up to and including E(m+1) + 1,
for example at the edge on which it raises strobe m + 1. Polar sample m is
the output unit's result of slot m - 1.

Latency
~~~~~~~

Composite sample n leaves as polar sample 32n + L. With five stages:

=============================================  ==============
Part                                           Polar samples
=============================================  ==============
Symbol buffer (reader start)                   8,640
Slots through interpolator, stages, output     7
Interpolator group delay                       237
Stage group delay, 5 x 95                      475
**L**                                          **9,359**
Limit                                          9,500
=============================================  ==============

The interpolator output j = 32n + 237 is the centre of composite sample n,
and stage filters add 95 each. The first valid polar sample is polar sample
8,647, which carries j = 0. With N_STAGES stages, L = 8,640 + N_STAGES + 2 +
237 + 95 x N_STAGES.

Input buffer
~~~~~~~~~~~~

A symbol is 270 samples, stored two to a 64-bit word (the even sample in bits
31:0 with I in 15:0, the odd one in 63:32) in 135 words of one SRAM. The
writer fills one SRAM while the reader reads the other. ``comp_ready`` is a
register. It stays high until all 270 positions of the write-side SRAM are
taken. A transfer that arrives in the cycle after the last position is taken
goes into a one-sample holding register and becomes the next symbol's first
sample. ``comp_ready`` then stays low until the other SRAM has been read out
and the holding register has been written into it. ``comp_ready`` is low
during reset, while disabled, while the first configuration round is
pending, and while both SRAMs hold unread symbols.

Errors and restart
~~~~~~~~~~~~~~~~~~

============================  =====================================================
Error                         Condition
============================  =====================================================
Underrun (STATUS.UNDERRUN)    the reader's start slot for symbol s comes before
                              all 270 samples of symbol s are written. At the
                              pins, symbol s is in time if its last sample
                              transfers no later than ``N_STAGES`` + 2 cycles
                              after the strobe of slot 8,640 (s + 1)
Sync (STATUS.SYNC)            a sample with ``comp_sym_start`` at a position other
                              than 0 of a symbol, or a sample at position 0 of
                              symbol s >= 1 without it
Strobe (STATUS.STROBE)        a strobe fewer than 100 cycles after the previous one
============================  =====================================================

Each error sets its STATUS bit, flushes the pipeline (every valid bit clears,
the interpolator's delay lines clear to zero, the writer and reader return to
their start) and restarts the stream: the writer discards samples up to the
next sample that carries ``comp_sym_start``, which becomes the new sample 0,
and L holds again. The sample that raised a sync error is discarded. The
writer restarts in the cycle after it finds a sync error or an underrun,
ahead of the flush that the error raises, so the very next sample can be
the new sample 0. The flush then passes the writer by, unless an early
strobe flushes in the same cycle, and an underrun that the reader finds in
the cycle of the writer's restart still raises UNDERRUN but does not
restart the writer again. Of two restarts,
the later one decides which sample is sample 0. While
the stream restarts ``polar_valid`` is low and the outputs carry the invalid
value above. After an underrun of symbol s, polar sample 8,640 (s + 1) is
the last valid one, because the flush comes in the reader's start slot.
Clearing CTRL.ENABLE flushes the pipeline in the same way and holds
``comp_ready`` low. Strobe errors are checked whether or not the stream
is enabled.

The strobe check is made twice: in ``pex_sched``, which raises the error and
the flush, and at the east strobe register, which loads ``polar_valid`` low at
once for an early strobe, so that a stale sample is never sent as valid.

Clocks, resets and crossings
----------------------------

==============  ========  ==============================================
Clock           Period    Use
==============  ========  ==============================================
``clk``         6.45 ns   everything but the register file
``apb_pclk``    20 ns     ``pex_apb_regs``, APB half of ``pex_config_cdc``
==============  ========  ==============================================

The two clocks are asynchronous. Each domain has its own reset, asserted
asynchronously and released synchronously by ``pex_reset_sync``; in
``test_mode`` the synchronizer is bypassed and the reset comes straight from
its pin.

The compute side starts every configuration round. After its own reset and
after each completed round it raises a request, and the APB side copies LEVELS (FLOOR and CARRIER) into a
hold register and acknowledges. The compute side captures the hold register, drops the request,
and waits for the acknowledge to fall. A round takes under 0.2 us and a slot
0.67 us. ``pex_sched`` applies a captured pair at the next slot start, so a
write reaches the datapath at one of two slot starts, depending on the phase
of the two clocks. ENABLE crosses as a level through ``pex_sync``; the
compute side accepts it only after its first round.

Clip and STATUS events cross from the compute side as four-phase requests,
one channel a source, at most one event a slot a source, and are counted or
latched in the APB domain. No multi-bit value crosses except the hold
register, which is stable while the request is high. Every handshake is
four-phase, so a reset on either side leaves both sides at rest. Crossing
paths are bounded by ``set_max_delay`` of 6.45 ns with ``set_false_path
-hold``.

A reset of ``rst_n`` alone clears the compute domain and keeps every APB
register and counter. A reset of ``apb_presetn`` alone returns the registers
and counters to their defaults (ENABLE low), which stops the stream, and the
defaults cross in the next round.

Size and floorplan
------------------

The first synthesis at full size gave 64,740 cells, below the 103,000 cells
that the plan estimated, so ``N_STAGES`` stays at 5 and the measured count
is the planned size of the block. The current netlist has 65,241 standard
cells and twelve SRAMs (1.84 mm2), of which 8,298 are flip-flops. Its cells
take 1.07 mm2 once every flop is counted at its scan-flop size. The run
records (``runs/``) give the count of each synthesis.

The block is one flat rectangle, long from west to east, in data-flow
order. Every SRAM is turned so that its pin edge faces a logic column: the
input SRAMs face each other across a 100 um column at the west end, and each
stage's SRAM A (west, R90) and SRAM B (east, mirrored R90) face each other
across that stage's logic column, with bit i of both halves at the same
height, so that each tap pair meets in the logic between them. 20 um
channels between stage columns are placement blockages. The core area is
the cell area at scan size plus the SRAM area, at 62% starting utilization,
and the outline is 5:2:

=======================================  ======================
Quantity                                 Value
=======================================  ======================
Core area at 62%                         3.16 mm2
Core                                     2,811.84 x 1,122.66 um
Stage logic column                       233.28 um
Aspect ratio                             2.50:1
=======================================  ======================

The outline follows the netlist until RTL freeze. The plan's first
arrangement, with stage SRAM A on the north edge and B on the south edge,
fixes the width at 3.44 mm and gave 3.44 x 0.91 mm (3.76:1) at this size,
outside the 2.3 to 2.8 that the plan allows. The floorplan document
(*Calamine-PEX floorplan*, section *Outline*) derives every size and
margin, and the design review table records the change (F1 to F7).

Pins follow the data flow: ``comp_`` centred on the west edge, ``polar_``
centred on the east edge, ``apb_`` on the north edge over the input column
(a span of 150 um), ``clk`` and ``rst_n`` on the north edge above the
channel between stages 2 and 3 at the clock root, and the scan pins on the
north edge above their own chains. The supply grid has Metal1 rails, Metal5
straps in the core and over every SRAM's Metal4 supply pins, a TopMetal1
macro grid over the SRAMs, and a TopMetal1 and TopMetal2 mesh with the
block's supply pins on TopMetal2. Signals use Metal1 to Metal5.

The clock tree has its root at the north centre and a buffered trunk west
to east along the middle of the core, with its buffers in the logic
columns and its wires crossing the SRAM walls. Leaf clusters hold at most
8 sinks (the cells' fanout limit). The SRAM clock pins are clocked about
0.2 ns early, within the 0.3 ns allowed, since their address and data pins
have a negative setup time and the read path binds.

RTL freeze
----------

The RTL and the outline are frozen. The frozen RTL is that of commit
``5eaa22e`` (every file under ``rtl/``), and the outline below is fixed in
the flow's settings, so that a later netlist changes the utilization at
placement start, not the outline. A later RTL change needs a reason from a
report, a review finding or a failing test, and is recorded in ``runs/``.

=========================  ======================
Outline                    Size
=========================  ======================
Die                        2,831.04 x 1,145.34 um
Core                       2,811.84 x 1,122.66 um
Stage logic column         233.28 um
Utilization at the freeze  62.10%
=========================  ======================

Version 1.1
-----------

Version 1.0 is the frozen RTL above, released as a routed block. Version
1.1 adds two register entries, so that software can tell which build it
talks to and when a clip count has stopped being exact (the interface
document gives both):

- ID at 0x0C reads the stage count, the register map revision (1) and L
  for that stage count, from the latency formula above.
- STATUS.SATURATED is set by a clip event that leaves its counter at 255.
  It is derived from the counter's value, the event and the counter's
  clear in the same cycle, so it costs one flop and the compare of each
  present counter with 254 and 255.

Version 1.0 lacks both. The change reaches the block as an ECO, so the
RTL, constraints and layout scripts of version 1.0 stay as they are and
``make`` still rebuilds its database exactly. The RTL change is the patch
``eco/rtl.patch``, and the testbench change is ``eco/tb.patch``. Both apply
to a copy in the build folder.

The ECO stage works on the routed database of version 1.0:

1. The patched RTL goes through the same synthesis. ``eco/cones.py``
   simulates both synthesized netlists and the routed netlist of 1.0 on the
   same random patterns (65,536 of them, from the registers, the SRAM
   outputs and the ports), takes every register input whose value differs
   as a changed endpoint, and walks back from each through the new netlist
   until it meets a net whose values some routed net already carries.
   Synthesis restructures logic far from the change, so a structural
   comparison would mark thousands of endpoints; by value only the changed
   cones remain. The equivalence proof of the final netlist covers any net
   that the patterns could not tell apart.
2. ``eco/eco.tcl`` copies those cells into the database, moves the changed
   endpoints to them and sweeps the gates that nothing reads. A net that
   the new loads would take over the kit's fanout limit of 8 gets a buffer.
   The new flop becomes a scan flop on the nearest ``apb_pclk`` leaf, reset
   and scan enable nets with a free load, and is stitched into chain 15
   after the nearest flop of that chain. The new cells are placed where
   their connections pull them, fill cells are taken out next to them, and
   they are legalized with every other cell locked. The touched nets are
   then routed again incrementally, and the metal fill is cleared around
   them first. The router also moves some other nets out of their way, so
   every fill shape that ends up within its layer's wire spacing of a
   changed wire is taken out too.
3. ``eco/finish.tcl`` fills the cleared area again with the rules of
   version 1.0 and writes the final views.

Version 1.2
-----------

Version 1.2 draws less power on the workload than version 1.1 and does
the same. Its function, register map, ports, pins, pin order and outline
are those of version 1.1 (ID still reads 0x248F0015 at five stages), so
neither neighbour sees a change. It is laid out anew, with its own
placement, clock tree and scan chains. Its RTL is that of version 1.1 with
the patch ``v1_2/rtl.patch``, which ``make`` applies after
``eco/rtl.patch`` to a copy in ``build/v1_2/src/``.

Clock gates
~~~~~~~~~~~

Many registers load far less often than every cycle: a stage's sample,
envelope, phasor, centre and result registers once a slot, the input
unit's words once every 32 or 64 slots. Version 1.1 builds each of them as
a flop with a hold multiplexer on the free clock, and such a flop draws
most of its power in its clock pin, whether it loads or not
(``runs/power-1.rst``). Version 1.2 puts each of these banks behind a
clock gate of its own:

.. list-table::
   :header-rows: 1
   :widths: 20 40 30 10

   * - Unit
     - Bank
     - Gate enable
     - Bits
   * - ``pex_stage`` (each)
     - ``sample_env``, ``sample_i``, ``sample_q`` (32 bits in stage 1)
     - ``capture``
     - 48
   * - ``pex_stage``
     - ``bypass[15:0]``, ``magnitude_clipped``
     - ``vector_done``
     - 17
   * - ``pex_stage``
     - ``bypass[47:16]``
     - ``rotate_done``
     - 32
   * - ``pex_stage``
     - ``centre``
     - ``first_tap[2]``
     - 48
   * - ``pex_stage``
     - ``out_env``, ``out_i``, ``out_q``
     - ``last_tap[6]``
     - 48
   * - ``pex_stage``
     - ``floor_level``
     - ``sched_in.floor`` differs from it
     - 16
   * - ``pex_stage``
     - ``pointer``
     - ``write``
     - 8
   * - ``pex_stage_mac`` (each)
     - ``rounded``
     - ``finish``
     - 25
   * - ``pex_cordic_vector`` (each)
     - ``magnitude``, ``magnitude_clip``, ``angle`` (20 bits in stages 2 to 5)
     - ``finish``
     - 37
   * - ``pex_cordic_rotate`` (each)
     - ``out_i``, ``out_q``
     - ``finish``
     - 32
   * - ``pex_sched``
     - ``pending_floor``, ``pending_carrier``
     - ``config_valid``
     - 32
   * - ``pex_sched``
     - ``floor``, ``carrier``
     - ``apply``
     - 32
   * - ``pex_input``
     - ``read_word``
     - ``read_load``
     - 128
   * - ``pex_input``
     - ``write_word``
     - ``write_issue``
     - 64
   * - ``pex_input``
     - ``even_i``, ``even_q``
     - ``store`` and not ``position_now[0]``
     - 32
   * - ``pex_input``
     - ``sample_i``, ``sample_q``
     - ``restart`` or ``begun_deliver``
     - 32
   * - ``pex_interp``
     - ``sum_i``, ``sum_q``, ``sum_level``
     - ``flush`` or ``acc_valid``
     - 87
   * - ``pex_interp``
     - ``out_i``, ``out_q``
     - ``flush`` or the level-5 result
     - 32
   * - ``pex_output``
     - ``sample_scaled``, ``sample_clip``
     - ``sum_is_sample``
     - 17
   * - ``pex_output``
     - ``result_env``, ``result_phase``
     - the result cycle
     - 32
   * - ``pex_output``
     - ``floor``, ``carrier``, ``operand_carrier``
     - a copy differs from its source
     - 48

With the 16 gates of version 1.0, the block has 88 gates. Every gate is a
``pex_clock_gate`` with its test enable on ``scan_en``, so that every flop
shifts in scan mode. A gate's enable is exactly the condition under which
its bank's ``always_ff`` assigns, and the assignment keeps that condition,
so each register's next state is that of version 1.1 in every cycle. The
level registers of ``pex_sched`` load ``floor_next``, which holds them
unless a pair is applied. The FLOOR and CARRIER copies of the stages and
the output unit loaded their source on every clock; their gates open when
any copy differs from its source, which again leaves every value as it
was. The forward copy in ``sched_out`` stays on the free clock,
because a compare with its own output would give a schedule register loads
in two stages.

The enables come from ``clk`` registers, so the gates are timed like any
other path (the clock gating checks of the gate cell), at every corner and
in both modes. No gate and no gated register is part of a clock-domain
crossing. During a compute reset the enables' source registers are held at
0, so the gates are closed, except the input unit's sample gate: its enable
contains ``restart``, which is high while ENABLE is low, so it is open
during reset and whenever ENABLE is clear. The registers behind it are held
by their asynchronous reset meanwhile. After a compute reset the FLOOR and
CARRIER copies differ from the broadcast's reset values, so their gates
open until the copies have loaded them.

Clock tree and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate's clock pin hangs on a branch of its own, as in version 1.0, and
the registers behind a gate get a leaf tree from the gate's output. The
root cannot take 88 branches within the fanout limit of 8, so gates with
more than 25 registers behind them hang from the root and smaller ones from
the trunk's centre node (*Calamine-PEX floorplan*, section *Version 1.2*).

The scan chains are stitched by stage, so that no register drives a scan
input in another stage. Stages 1 to 5 get two chains each, the units
outside the stages five, and the ``apb_pclk`` registers one. A register
whose functional loads all lie in one column (a stage, the west units or
the output unit) joins that column's chains, and any other register the
chains of the column that its name gives. So the forward schedule copy of
stage k, which only stage k+1 reads, shifts in stage k+1's chains. Every
schedule register is followed in its chain by a flop of its load column,
and the fanout check counts scan inputs like other loads. No chain ends on
a schedule register or a synchronizer's first stage.
``doc/scan_chains_1_2.rst`` lists the chains.

Derivative S3
-------------

S3 is version 1.2 built with three iteration stages, for a transmitter
line that does not need the band limiting of five. It has the same
throughput of one polar sample every 100 cycles and about a third less
logic, with eight SRAMs: six 256x48 in the stages and two 256x64 in the
input unit. Version 1.2 stays the product at five stages.

The RTL of S3 is that of version 1.2 with one more patch,
``s3/rtl.patch``, which sets the default of ``N_STAGES`` to 3. ``make``
applies it after ``eco/rtl.patch`` and ``v1_2/rtl.patch`` to a copy in
``build/s3/src/``. Sign-off builds the top with its parameter defaults, so
the stage count must be the default. Every other part of the RTL is that
of version 1.2, and every target of this specification holds unchanged.
At three stages the following differ from version 1.2:

=============================  ===================  ===================
Quantity                       Version 1.2          S3
=============================  ===================  ===================
``N_STAGES``                   5                    3
ID                             0x248F0015           0x23CF0013
L                              9,359                9,167
Strobe lead D                  17 cycles            13 cycles
``CLIP_STAGE4``, ``_STAGE5``   counters             read 0
SRAMs                          twelve               eight
=============================  ===================  ===================

S3 keeps the ports, port widths, register map and port behaviour of
version 1.2. Its pins keep the edges and the order on each edge of
version 1.2 (*Calamine-PEX pin order*), spread over the shorter edges of
its own outline, so their positions differ. The 16 scan ports stay, and
the scan chains are stitched by stage as in version 1.2, with three chains
a stage and six for the units outside the stages. *Calamine-PEX
floorplan*, section *Derivative S3*, derives the outline from the first
synthesis of S3:

=========================  ======================
Quantity                   S3
=========================  ======================
Cells at first synthesis   44,974, with 8 SRAMs
Die                        2,362.08 x 960.12 um
Core                       2,342.88 x 937.44 um
Stage logic column         404.16 um
Utilization at the start   61.96%
=========================  ======================

Sign-off holds S3's die to this outline through the ``die_area_um2`` goal
of its limits (2,267,400 to 2,268,400 um2), and the floorplan check holds
the placed and routed layouts to this die and core.

Version 1.3
-----------

Version 1.3 is a new layout of version 1.2 with spare cells for metal-only
fixes (*Calamine-PEX floorplan*, section *Version 1.3*). Its function,
register map, ID (0x248F0015), ports and L (9,359) are those of version
1.2. Its RTL is that of version 1.2 with the patch ``v1_3/rtl.patch``,
which ``make`` applies after ``eco/rtl.patch`` and ``v1_2/rtl.patch`` to a
copy in ``build/v1_3/src/``. The patch changes load enables only.

Load enables behind clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In version 1.2 every bank behind a clock gate keeps the load condition of
version 1.1, and synthesis builds it as a hold multiplexer that selects
hold only while the gate is closed. Of the 3,943 flops on gated clocks in
1.2's synthesized netlist, 2,406 have their own output within three gates
of their D input. Such a multiplexer costs area, can't be covered by any
test in the functional mode, and one of them (161 ps) lies on 1.2's worst
setup path.

Version 1.3 removes the inner condition of a bank whose gate enable is
exactly the condition under which it loads, where either of the following
holds:

- Its D input is quiet while the gate is closed.
- Its hold multiplexer lies on a path within 0.3 ns of failing setup.

The bank then loads its next value on every edge of its gated clock, and
its value is that of version 1.2 in every cycle. A bank keeps its enable
in these cases:

- Its D input moves between loads, such as a MAC's ``rounded`` during the
  96 accumulate cycles of a slot or a stage's ``centre`` during its 96
  reads. A flop's D pin draws internal power on every transition even
  while its clock is stopped, and the hold multiplexer keeps D equal to Q.
- Its gate is shared with banks that load under other conditions.
- Its gate opens on a change of the bank, as for the FLOOR and CARRIER
  copies.
- Its next state reads the bank itself, as in a counter, a pointer or a
  CORDIC iteration register.

The input unit's two read words are the one exception to the shared gate.
In version 1.2 ``read_word[0]`` and ``read_word[1]`` share the gate of
``read_load`` and load by ``read_load_select``, so the path from the input
SRAM's ``A_DOUT`` passes a hold multiplexer into ``read_word`` (+0.200 ns,
the worst setup path of ``runs/signoff-8.rst``). In version 1.3 each word
has a gate of its own, enabled by ``read_load`` with its value of
``read_load_select``, and loads the SRAM word on every edge of it.

Choice of each bank
~~~~~~~~~~~~~~~~~~~

Each gated bank of version 1.2 is judged from sign-off's results on 1.2's
routed layout. The activity is the workload's, which the power check
computes on the final netlist, and the slack is the worst setup slack at
the bank's D pins over both modes and the three corners. A bank's D input
counts as quiet where the busiest signal feeding its next-state logic
toggles at most 1.5 times as often as its busiest bit. On version 1.2 the
quiet banks lie between 1.0 and 1.3 and the next ones at 1.9 and above.
Whether a gate enable equals its bank's load condition, opens on a change
or drives a bank that reads itself is found by evaluating the netlist's
logic on states that give the enable's inputs every combination.

``scripts/gated_banks.py`` makes the table below (``make v13-gated-banks``
writes ``doc/gated_banks_1_3.rst``). It also checks the choices against the
synthesized netlist of version 1.3, where each bank that loses its enable
must have no hold arm left and each kept bank must be judged as in 1.2, and
it fails on any difference. All 88 agree with ``v1_3/rtl.patch``. The
figures come from the run of ``runs/gating-1.rst``. Of 88 gated banks, 24
with 933 flops lose their enable: the sample, envelope, phasor and result
banks of every stage, the output unit's result, the schedule's pending and
applied level pairs, and the two read words.

.. include:: gated_banks_1_3.rst

Every gate keeps its test enable on ``scan_en``, and every flop still
shifts in scan mode. The equivalence checker proves the synthesized
netlist of version 1.3 equal to the RTL of version 1.2 from reset, with
each clock gate taken as the enable of its registers and ``scan_en`` held
at 0 (``make v13-equiv-v12``), and the ten runs of 1.2's testbench pass on
1.3 (``runs/gating-1.rst``).

Version 1.4 and S3.1
--------------------

Version 1.4 is version 1.3 with the writer's restart after an input error
that *Errors and restart* describes. Its RTL is that of 1.3 with the patch
``v1_4/rtl.patch``, which changes ``pex_input`` alone: the writer takes two
more registers, ``error_echo`` (an input error two cycles ago, so that its
flush is expected) and ``slot_short`` (the slot in progress is shorter than
100 cycles, so that a strobe now is early), and its state ``ENDED`` marks
the cycle of its own restart. Its function, register map, ID (0x248F0015),
ports and L (9,359) are otherwise those of 1.3. Its layout is 1.3's routed
layout with the change wired from 1.3's spare cells in metal alone
(*Calamine-PEX floorplan*, section *Version 1.4*).

S3.1 is S3 with the same patch, which ``make`` applies after S3's patches,
laid out anew on S3's outline and pins. Its ID (0x23CF0013) and L (9,167)
are those of S3.

Version 1.5
-----------

Version 1.5 is version 1.4 with full scan. The metal change of 1.4 built
``error_echo`` and ``slot_short`` from two spare scan flops and left their
scan inputs on their ties, so 1.4 has two ``clk`` registers on no chain.
Version 1.5 puts them on chains 0 and 1, in the metal layers of 1.4's
routed layout alone (*Calamine-PEX floorplan*, section *Version 1.5*):
``error_echo`` goes before ``u_input.mark[1]`` and ``slot_short`` before
``u_input.mark[6]``. Chain 0 then holds 467 registers and chain 1 holds
573; the longest chain still holds 588. Its RTL, function, register map,
ID (0x248F0015), ports and L (9,359) are those of 1.4.

Test
----

Full scan uses sixteen chains: fifteen for ``clk`` registers and one for
``apb_pclk`` registers, so no chain crosses a domain, and no chain ends on a
synchronizer's first stage. Every version holds every register on a chain
except version 1.4, whose registers ``error_echo`` and ``slot_short`` are
on none (*Version 1.5*). The scan ports are declared in the RTL with
``scan_out`` driven low, and the chains are stitched after placement. Clock
gates (``sg13g2_slgcp_1`` through ``pex_clock_gate``) gate the CORDIC
iteration registers, the interpolator delay lines and idle units, with their
test enable on ``scan_en``. SRAM BIST inputs are tied inactive and
``A_DLY`` is tied high.

The block is one flat level, so flat timing across a hierarchy does not
apply to it.
