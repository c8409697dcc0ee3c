bench-3: a run with slots longer than 104 cycles
================================================

The runs of the bench strobe every 100 cycles, except ``offsets``, which
strobes 104 and 105 cycles apart with starts that never clip at the output.
No run therefore reaches the part of an output slot after cycle 100 while
the output clips, and the mutant of version 1.2 that holds bit 6 of
``u_output.slot_cycle`` at 0 (``tb/pending``) survives all eight. The
interface allows any strobe interval of 100 cycles or more (*Calamine-PEX
interface*, section *East polar port*).

The new run ``long_slots`` is added to the bench of version 1.2 by
``v1_2/tb.patch``, beside ``levels_slot`` (``runs/bench-2.rst``). The patch
applies after ``eco/tb.patch`` and only adds lines. It streams start 2 of the ``workload`` case (FLOOR 0, CARRIER
0xE3A9), which clips in every unit and 105 times at the output by slot
9,724, with strobes 105 and 130 cycles apart in turn. The 105-cycle slots
are the longest of normal use, and the 130-cycle slots take each unit's
slot cycle to 127, where it holds for the last two cycles. The run checks
every polar sample from 8,631 to 9,730 against the model, the first valid
sample and L, the seven clip counters at slot 9,724, STATUS before and
after the window, and the spacing of the 9,738 strobes. Its watchdog is
12 ms of simulated time, and the run ends at 7.38 ms.

Results
-------

Each result below is a single run with the patched bench. The CPU times of
the simulator include its compile.

==========================  =========  ===============  ===============
RTL                         Verdict    Verilator CPU    Simulator CPU
==========================  =========  ===============  ===============
version 1.1                 PASS       2.0 s            18.8 s
version 1.2                 PASS       6.0 s            19.2 s
version 1.2 with mutant     FAIL       6.1 s            19.1 s
==========================  =========  ===============  ===============

The mutant changes ``slot_cycle <= sched_in.slot_cycle;`` in
``pex_output.sv`` to ``slot_cycle <= {1'b0, sched_in.slot_cycle[5:0]};``.
Every polar sample up to the counter read matches, and the output counter
reads twice the model's count, in Verilator and in the simulator alike::

   [6560.382 us] first valid polar sample 8647 (model 8647), so L = 9359
   BENCH FAIL clip counter 6 reads 210 at slot 9724, model 105

On the RTL of 1.1 and 1.2 the run ends::

   [7375.927 us] clip counters at slot 9724 match the model: 14 4 19 23 25 29 105
   [7379.726 us] polar samples 8631 to 9730 match the model bit for bit
   [7379.829 us] 9738 strobes, 117.50 cycles apart on average
   BENCH PASS

All nine runs were then made in Verilator on the RTL of 1.2 with the
patched bench, four at a time, and on the mutant in the same way. Only
``long_slots`` fails on the mutant. The times are CPU seconds under that
load.

==================  ===============  ===============
Run                 Version 1.2      With mutant
==================  ===============  ===============
``long_slots``      8.0 s, PASS      6.1 s, FAIL
``workload``        22.8 s, PASS     24.1 s, PASS
``restarts``        29.9 s, PASS     28.5 s, PASS
``offsets``         11.7 s, PASS     14.1 s, PASS
``reset_compute``   1.5 s, PASS      1.7 s, PASS
``reset_register``  0.2 s, PASS      0.2 s, PASS
``errors``          0.1 s, PASS      0.1 s, PASS
``underrun``        19.3 s, PASS     16.8 s, PASS
``crossings``       0.9 s, PASS      0.7 s, PASS
==================  ===============  ===============

With the design built at three stages, ``long_slots`` passed on 1.2 in
3.9 s with L = 9,167 and the counters at 14 4 19 23 0 0 105. It also
passed on 1.2 with Verilator seed 7.

The run's own two checks were each seen to fail on a bad input in a
scratch copy of the bench. With start 0, which has no output clip, it
stops at once with ``workload start 0 has no output clip in the model``.
With strobes 105 and 131 cycles apart it ends with ``9738 strobes over
1148979 cycles, not 105 and 130 cycles apart in turn``.

Sign-off
--------

With both runs listed in ``v1_2/design.json``, sign-off's lock, design,
bench, coverage and mutant checks ran on the RTL of 1.2 (``--only
lock,design,bench,mutants,coverage``). The ten runs passed in 57 s of CPU
time under load, against the bench's aim of 40 s, which 1.1's eight runs
already took 53 to 55 s. The mutant bar is met::

   mutants all      86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
   mutants control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

Bit 6 of ``u_output.slot_cycle`` stuck at 0 is caught, and the four
survivors left are the lost resets and the CORDIC bit of
``runs/mutants-1.rst``. The row of ``tb/pending`` was then removed, since
nothing failed under it. The pre-roll of 8,640 slots takes most of the
run's time and can't be shortened without new case data.
