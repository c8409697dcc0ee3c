bench-2: a LEVELS run for version 1.2
=====================================

The bench of version 1.2 gains the run ``levels_slot`` in
``v1_2/tb.patch``, which applies after ``eco/tb.patch`` and only adds lines.
It holds ENABLE clear, writes a new LEVELS pair in each of 1,615 steps and
places the strobes so that the pair takes effect at every slot position
from 1 to 130 cycles, followed by a strobe at every offset from 1 to 130
cycles. Every sample that the east port loads, and every cycle between
loads, is checked against the pair rule of *Calamine-PEX interface*,
section *East polar port*, by which the sample of a strobe carries the pair
of the last strobe at least 17 cycles before it. The write reaches one of
several candidate slot starts, so each step keeps one hypothesis for each
of them and fails when the samples fit none. The run also fails when a position, an
offset, or an offset from 1 to 20 at a position from 64 on is never seen.

The run passed on the RTL of 1.1 and of 1.2, and also on the RTL of 1.2
with bit 6 of the output unit's ``slot_cycle`` register held at 0 (the
assignment in ``pex_output.sv`` changed to
``slot_cycle <= {1'b0, sched_in.slot_cycle[5:0]};``). That mutant is
therefore not caught by this run. The run ``long_slots`` of
``runs/bench-3.rst`` catches it::

   1615 LEVELS steps, 2 of them bursts and 24 fitting more than one slot start
   every offset from 1 to 130 seen as the first strobe after a pair took effect, offsets 1 to 20 at every position from 64, strobes 16 and 17 cycles after at 129 positions
   STATUS 0x4 after the early strobes
   BENCH PASS

The samples of the mutant and of the RTL of 1.2 were also compared load by
load, outside the bench, with ENABLE clear: 44,628 loads under random strobe
intervals from 1 to 140 cycles and random LEVELS writes, every offset from 1
to 130 after pairs taking effect at positions 70 to 90, and pairs changing
in two successive slots. No load differed. With ENABLE set, a valid sample
before an early strobe at positions 76 to 80 and the next strobe 1 to 17
cycles later, the loads did not differ either.

========================  ==============  =============  ===========
RTL                       Verilator       simulator      result
========================  ==============  =============  ===========
version 1.1               0.8 s           7.9 s          PASS
version 1.2               1.9 s           8.1 s          PASS
version 1.2, mutant       2.0 s           8.5 s          PASS
version 1.2, 3 stages     not run         7.0 s          PASS
========================  ==============  =============  ===========

The times are CPU seconds, with other runs beside them. The run lasts
2.26 ms of simulated time. ``make v12-bench``, ``make v12-bench-verilator``
and ``make v12-stages-3`` passed with all nine runs, in 174.0 s, 73.4 s and
130.9 s of CPU time in total.

The checks were seen to fail on bad inputs in scratch copies of the bench,
for example with the pair delay set one cycle too long::

   BENCH FAIL LEVELS step 36: pair 0x5a002684 fits no slot start. Taking effect at strobe 0 (position 59), it would give env 0x3730 (old pair) at the strobe 17 cycles later, which carries 0x1b15. Strobes at 0 3 17 20 21 22 62 102, the write -26.9 cycles after the first

At three stages the lag is 13 cycles, and a delay of 12 or 14 fails. The
run takes the delay as 2 x ``N_STAGES`` + 7, 17 at five stages, because the
strobe passes one register in each stage column on its way west and the
schedule bus one on its way east.

The envelope of the first two samples after ``rst_n`` is not checked.
In Verilator, the RTL of 1.2 loaded 0 or another value there where that
of 1.1 loads 0x0200. The bench holds ``rst_n`` low from time zero, so
Verilator sees no falling edge, and a register behind a clock gate that
stays closed in reset (the schedule's LEVELS pair, gated by its slot start)
keeps its random start value until its gate opens. The register of 1.1 is
reset at the first clock edge in reset instead. In the four-state
simulator, and in silicon, where the reset acts on its level, both versions
load 0x0200 (a scratch bench of ``rst_n`` released 60 cycles before the
first strobe, run in both simulators on both versions). The sign-off
checks of the run are recorded in ``runs/signoff-8.rst``.
