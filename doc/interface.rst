Calamine-PEX interface
======================

Calamine-PEX sits between the OFDM modulator on its west side and the RF
drive synthesizer and modulation encoder on its east side, with its register
file, clocks, resets and scan on the north side. This document gives what
you see at the ports and registers, fully enough to verify the block from
them. The arithmetic and the schedule behind them are in the specification.

Ports
-----

Every data and control pin is registered at the boundary on the block side,
except the clocks, the resets (which go into reset synchronizers) and the
scan ports. Timing is for the functional mode, against the pin's own clock.

==================  ===  =====  =====  ============  ==================================
Port                Dir  Width  Edge   Clock         Timing and use
==================  ===  =====  =====  ============  ==================================
``comp_valid``      in   1      west   ``clk``       2.6 ns input delay
``comp_sym_start``  in   1      west   ``clk``       2.6 ns input delay, first sample of
                                                     a symbol
``comp_i``          in   16     west   ``clk``       2.6 ns input delay, signed
``comp_q``          in   16     west   ``clk``       2.6 ns input delay, signed
``comp_ready``      out  1      west   ``clk``       2.6 ns output delay
``polar_strobe``    in   1      east   ``clk``       3.1 ns input delay, one cycle high
``polar_env``       out  16     east   ``clk``       3.1 ns output delay, unsigned
``polar_phase``     out  16     east   ``clk``       3.1 ns output delay, 2π = 2^16
``polar_valid``     out  1      east   ``clk``       3.1 ns output delay
``clk``             in   1      north  none          155 MHz compute clock
``rst_n``           in   1      north  none          compute reset, active low,
                                                     asynchronous
``apb_pclk``        in   1      north  none          50 MHz register clock,
                                                     asynchronous to ``clk``
``apb_presetn``     in   1      north  none          register reset, active low,
                                                     asynchronous
``apb_psel``        in   1      north  ``apb_pclk``  9 ns input delay
``apb_penable``     in   1      north  ``apb_pclk``  9 ns input delay
``apb_pwrite``      in   1      north  ``apb_pclk``  9 ns input delay
``apb_paddr``       in   8      north  ``apb_pclk``  9 ns input delay, byte address
``apb_pwdata``      in   32     north  ``apb_pclk``  9 ns input delay
``apb_prdata``      out  32     north  ``apb_pclk``  9 ns output delay
``apb_pready``      out  1      north  ``apb_pclk``  9 ns output delay
``apb_pslverr``     out  1      north  ``apb_pclk``  9 ns output delay
``scan_en``         in   1      north  none          shift mode only
``test_mode``       in   1      north  none          1 in every test mode, 0 in use
``scan_in``         in   16     north  none          chain inputs, shift mode only
``scan_out``        out  16     north  none          chain outputs, shift mode only
==================  ===  =====  =====  ============  ==================================

In functional use ``scan_en`` and ``test_mode`` are held at 0.

West composite port
-------------------

A sample transfers at a rising edge of ``clk`` at which ``comp_valid`` and
``comp_ready`` are both high. ``comp_ready`` is a register, so it can fall
one cycle after the buffer's last free position is taken; the block then
keeps the one sample that transfers in that cycle in a holding register, and
you may hold ``comp_valid`` high throughout. ``comp_sym_start`` is high with
the first sample of each 270-sample symbol and low with the others.

``comp_ready`` is low while ``rst_n`` is asserted and until the compute side
has finished its first configuration round after reset (under 0.2 us), while
CTRL.ENABLE is clear, and, from one cycle after the last free position is
taken, while both symbol buffers are full. It is high at all other times,
restarts included. After ENABLE is set, samples before the first one with
``comp_sym_start`` are accepted and discarded.

At the sample rate (one sample every 3,332 or 3,333 cycles) ``comp_ready``
never falls within a stream. A source that sends faster fills both buffers
and is then held off until a buffer has been read out, once every 8,640
slots.

East polar port
---------------

The east neighbor strobes ``polar_strobe`` high for one cycle, at intervals
of 100 cycles or more (104 or 105 in normal use). Let E(m) be the rising
edge of ``clk`` that samples strobe m high at the pin. The port registers
load at E(m) + 1 and hold polar sample m until E(m+1) + 1, so you sample
polar sample m at any edge after E(m) + 1 up to and including E(m+1) + 1; a
neighbor that samples at the edge on which it raises strobe m + 1 gets polar
sample m.

``polar_valid`` is high for a sample of the stream. When it is low,
``polar_phase`` is 0 and ``polar_env`` carries FLOOR scaled by CARRIER,
``sat_u16(rnd(FLOOR * CARRIER, 15))`` as in the specification. For polar
sample m the pair is the one in use in the slot of strobe k, the last
strobe with E(k) <= E(m) - D, where D = 2 x ``N_STAGES`` + 7 cycles, 17 at
five stages, because the strobe passes one register in each stage column
on its way west and the pair one on its way east. This holds at every
strobe interval, early strobes included, and at intervals of D cycles or
more k is m - 1. The
pair in use in a slot is the last one that took effect at or before its
slot start. If no strobe since a reset of ``rst_n`` meets the condition,
or no pair has taken effect since that reset, the sample carries the reset
pair (below). So when a new pair takes effect at the slot start of strobe
a (see *Where requests meet*), the samples of strobes 1 to D - 1 cycles
after E(a) still carry the pair before it, and from the first strobe D or
more cycles after E(a) on, every invalid sample carries the new pair until the
next pair takes effect. FLOOR and CARRIER change together, so a sample
never mixes two pairs.

After a reset of ``rst_n`` the port registers hold 0 until the first strobe,
and the pair in use is the reset value of LEVELS (FLOOR 0x0200, CARRIER
0x8000, so ``polar_env`` is 0x0200), whatever LEVELS holds, until a pair
takes effect. A strobe at one of the first 12 rising edges of ``clk`` after
``rst_n`` rises may carry 0 instead.

A strobe that arrives fewer than 100 cycles after the one before is an
error: the sample it carries has ``polar_valid`` low, STATUS.STROBE is set,
and the stream restarts. The first ``comp_sym_start`` that transfers
``N_STAGES`` + 2 or more cycles after the early strobe is the new sample 0;
an earlier one belongs to the stream that the error ends. After an underrun
of symbol s, the first ``comp_sym_start`` that transfers ``N_STAGES`` + 4 or
more cycles after the strobe of slot 8,640 (s + 1) is the new sample 0, or
the first one ``N_STAGES`` + 3 or more cycles after it if a sync error
``N_STAGES`` + 2 cycles after that strobe has already restarted the writer.

Polar sample 0 is carried by the first strobe at the pin in the same cycle
as, or after, the cycle in which composite sample 0 is transferred at the
west pins. Composite sample n is centred in polar sample 32n + L, with
L = 9,359 at five stages. The first sample with ``polar_valid`` high after a
start or restart is polar sample 8,647.

APB port
--------

The port is an AMBA APB slave with wait states. Its inputs are registered
at the boundary and its outputs come from registers, so every transfer takes
its setup cycle and three access cycles: ``apb_pready`` is high for one
cycle, in the third cycle of the access phase, together with
``apb_prdata`` and ``apb_pslverr``. A write takes effect at the rising edge
of ``apb_pclk`` that raises ``apb_pready``, one cycle before the transfer
completes, so a write that ``apb_presetn`` cuts in its last cycle acts until
the reset clears it.
``apb_pready`` is low while ``apb_presetn`` is asserted and for two cycles
of ``apb_pclk`` after it is released. A transfer that starts in the first
cycle after the release waits for ``apb_pready`` and completes normally.

Register map
~~~~~~~~~~~~

This map is that of versions 1.1 and 1.2, which have the same registers,
resets and outcomes at every port. Version 1.0 lacks ID and
STATUS.SATURATED, so in version 1.0 offset 0x0C answers with
``apb_pslverr`` high like any other unmapped offset, and STATUS[3] reads 0.

=======  ================  ======  ==========  =======================================
Offset   Register          Access  Reset       Fields
=======  ================  ======  ==========  =======================================
0x00     ``CTRL``          RW      0x00000000  [0] ENABLE
0x04     ``LEVELS``        RW      0x80000200  [15:0] FLOOR, [31:16] CARRIER
0x08     ``STATUS``        RW1C    0x00000000  [0] UNDERRUN, [1] SYNC, [2] STROBE,
                                               [3] SATURATED
0x0C     ``ID``            RO      see below   [3:0] STAGES, [7:4] REVISION,
                                               [29:16] LATENCY
0x10     ``CLIP_INTERP``   RO/WC   0x00000000  [7:0] count
0x14     ``CLIP_STAGE1``   RO/WC   0x00000000  [7:0] count
0x18     ``CLIP_STAGE2``   RO/WC   0x00000000  [7:0] count
0x1C     ``CLIP_STAGE3``   RO/WC   0x00000000  [7:0] count
0x20     ``CLIP_STAGE4``   RO/WC   0x00000000  [7:0] count
0x24     ``CLIP_STAGE5``   RO/WC   0x00000000  [7:0] count
0x28     ``CLIP_OUTPUT``   RO/WC   0x00000000  [7:0] count
=======  ================  ======  ==========  =======================================

Unused bits read 0 and ignore writes. Any other offset, and an offset that is
not a multiple of 4, answers with ``apb_pslverr`` high, reads 0 and ignores
the write. With fewer than five stages, the counters of the missing stages
read 0.

FLOOR and CARRIER share one register, so that one write changes both and
every copy of them inside the block holds a pair that was written together.
FLOOR is in envelope units; CARRIER is unsigned with 0x8000 = 1.0.

Each clip counter counts the slots in which its unit saturated a valid
sample, and stops at 255. A write of any value clears it. STATUS bits are
sticky and clear when written with 1. The clip events of a slot that a
flush or an early strobe cuts short may be lost, except the output clip of a
sample sent with ``polar_valid`` high.

A STATUS event is latched within 150 cycles of ``clk`` after its cause at
the pins (the transfer of the sample that raised it, or the strobe), and a
clip event is counted within 350 cycles of the strobe that starts its slot.

STATUS.SATURATED is set by every clip event after which its counter reads
255, that is an event that brings a counter from 254 to 255 or finds it at
255. It tells software that at least one count is no longer exact. Events
of the counters that a build with fewer stages lacks never set it.

ID tells software which build it is talking to. It reads as a constant of
the build, and a write to it is ignored and completes without an error.

===========  =======  =============================================  ============
Field        Bits     Value                                          At 5 stages
===========  =======  =============================================  ============
STAGES       [3:0]    number of iteration stages, ``N_STAGES``        5
REVISION     [7:4]    register map revision                          1
LATENCY      [29:16]  L in polar samples, 8,879 + 96 x ``N_STAGES``   9,359
===========  =======  =============================================  ============

The other bits read 0. At 5 stages ID reads 0x248F0015, and at 3 stages
0x23CF0013 (L = 9,167).

Where requests meet
~~~~~~~~~~~~~~~~~~~

==================================================  ============================================
Case                                                Outcome
==================================================  ============================================
LEVELS written during a configuration round         the round carries the value before the
                                                     write if its copy is taken in or before the
                                                     write's cycle; the next round carries the
                                                     new value. The pair reaches the datapath at
                                                     the first slot start after the round
                                                     captures it, which at strobe intervals of
                                                     100 cycles or more is one of two successive
                                                     slot starts.
New LEVELS pair, then strobes within D cycles       if the pair takes effect at the slot start
                                                     of strobe a, the samples of strobes 1 to
                                                     D - 1 cycles after E(a) carry the pair
                                                     before it; the first strobe D or more cycles
                                                     after E(a) carries the new pair (D is 17 at
                                                     five stages, see *East polar port*)
Clip event in the cycle of a counter clear          the counter reads 1 afterwards: the clear
                                                     acts first and the event is counted
Clip event at a counter of 255                      the counter stays at 255
STATUS event in the cycle of a write-one-to-clear   the bit stays set; for SATURATED the event
                                                     is a clip event that leaves its counter at 255
Clip event in the cycle of its counter's clear      SATURATED is unchanged, since the counter
                                                     reads 1 afterwards
Strobe during a restart                             slots keep running and the strobe check
                                                     stays active; an early strobe restarts the
                                                     stream again. A slot that an early strobe
                                                     starts is not checked for an underrun
ENABLE cleared mid-symbol                           the stream is flushed, the partial symbol is
                                                     discarded, and ``comp_ready`` falls within
                                                     8 cycles of ``clk`` after the ``apb_pclk``
                                                     edge at which the write takes effect; a
                                                     sample transferred before it falls is
                                                     discarded
ENABLE set again                                    the writer waits for the next sample with
                                                     ``comp_sym_start``, which is sample 0
Error while already restarting                      the STATUS bit is set; the restart goes on
==================================================  ============================================

Resets
------

==================================  ===================================================
Reset                               Effect
==================================  ===================================================
``rst_n`` alone                     Clears the compute domain: stream, buffers,
                                    schedule, port registers (``polar_valid`` low,
                                    ``comp_ready`` low). Every APB register and counter
                                    keeps its value (STATUS.SATURATED too), and a reset
                                    never changes what APB reads. After release the compute side finishes one
                                    configuration round, so it uses the current LEVELS,
                                    and then follows ENABLE and restarts the stream.
                                    A clip or STATUS event whose request has not
                                    crossed when ``rst_n`` falls may be lost.
``apb_presetn`` alone               Returns every register and counter to its reset
                                    value. ENABLE is then clear, which stops the stream
                                    as a clear of ENABLE does. The default LEVELS cross
                                    in the next round. An event whose request is
                                    already raised when the reset ends is counted after
                                    it. Events that one source raises while
                                    ``apb_presetn`` is asserted count as one after the
                                    release, or as two if there were more than one; the
                                    rest are lost.
Both                                Both of the above.
==================================  ===================================================

No port accepts a transfer while the logic behind it is in reset:
``comp_ready`` and ``apb_pready`` are low then.

Each reset must be held low for at least 1 ns, which covers the minimum
pulse width of the synchronizer flops at the slow corner (0.85 ns). An
``rst_n`` pulse of that length that spans no edge of ``clk`` still resets
the whole compute domain.

Test pins
---------

In the shift mode both clocks run at 20 ns, ``scan_en`` and ``test_mode``
are 1, and ``scan_in[i]`` shifts into chain i, whose last register drives
``scan_out[i]``. Chain 15 holds the ``apb_pclk`` registers and chains 0 to
14 the ``clk`` registers. In version 1.4 two ``clk`` registers of the input
writer, ``error_echo`` and ``slot_short``, are on no chain; version 1.5
puts them on chains 0 and 1 (*Calamine-PEX scan chains* of 1.5,
``doc/scan_chains_1_5.rst``). In ``test_mode`` the reset synchronizers are
bypassed, so ``rst_n`` and ``apb_presetn`` act directly.
