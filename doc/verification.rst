Calamine-PEX verification
=========================

The block is verified against the bit-exact reference model in
``model/pex_model.py`` by one self-checking testbench,
``tb/calamine_pex_tb.sv``, written from the specification and interface
documents. ``model/make_cases.py`` runs the model and writes the vectors of
every run into ``tests/cases/``. Every polar sample in a run's checked
window is compared bit for bit, and a run ends with ``BENCH FAIL`` and the
first mismatch.

Testbench runs
--------------

The runs are the ``bench.plusargs`` of ``design.json``. The times are CPU
seconds in Verilator from one run of the sign-off bench check under load.

==================  ==================================================================
Run                 What it checks
==================  ==================================================================
``workload``        four starts with the source at the sample rate and strobes every
                    100 cycles, three ``rst_n`` resets alone with non-default LEVELS
                    (R5), sample 0 at offsets 0, -2, +6 and +3 from a strobe; L each
                    time, clip counters against the model, phase crossing ±π with no
                    output clip (R8), envelope tap-pair sums above 65,535 (R4), every
                    sample of a symbol taken when offered (S1); prints
                    ``FIGURE cycles_per_sample`` and ``FIGURE latency_samples``
``restarts``        ``comp_valid`` held high across buffer-full (R1), a LEVELS change
                    matched at one of its two slots (R3), output counter saturation
                    at 255 and clear (R6), 300 clears of the output counter swept
                    over every cycle of the slot while the output clips in every
                    slot, an early strobe (R7), ENABLE cleared and set mid-symbol,
                    underrun of the first symbol, sample-0 offsets +1, +4, -1
``offsets``         strobes 104 and 105 cycles apart, offsets +2 and +5,
                    ``apb_presetn`` alone with counters non-zero
``reset_compute``   ``rst_n`` alone mid-traffic: registers kept, a west transfer and
                    an APB access in the first cycle after release, 40 short pulses
                    right after LEVELS writes, and 720 pulses of 1.0, 3.0 and
                    6.45 ns swept in 0.25 ns steps over an ``apb_pclk`` period
                    after a LEVELS write (about 335 span no ``clk`` edge), some with
                    a strobe error just before or right after the pulse
``reset_register``  ``apb_presetn`` alone and both resets together mid-traffic,
                    ``apb_pready`` low in reset, defaults, an access in the first
                    cycle after release, a strobe error kept across the APB reset
``errors``          register decode and fields, misplaced and missing symbol start,
                    strobe errors while disabled and while restarting
``underrun``        symbol 0 at the sample rate and symbol 1 one sample short at its
                    check slot 17,280: UNDERRUN alone two slots later, the window up
                    to polar sample 17,280 bit for bit, idle output from 17,281 on;
                    then two samples without a symbol start (discarded) and a new
                    stream whose L and window are checked as at every other start
``crossings``       192 writes of one to STATUS.STROBE swept from 30 cycles before to
                    17 after an early strobe, and 112 LEVELS writes swept over the
                    configuration rounds, the pair at the output matched against
                    the model at one of its two candidate slots with no torn pair
==================  ==================================================================

Together the eight runs measure L = 9,359 at nine sample-0 offsets from -2 to
+6 cycles around a strobe (R2) and after an underrun restart. They took
40.0 s of CPU time in the sign-off bench check under load (run bench-1),
most of it in ``restarts`` (13.2 s), ``workload`` (11.7 s) and ``underrun``
(8.0 s). The check aims at 40 s, because the netlist and mutant runs repeat
every run, and notes a longer total.

Checks outside the sign-off runs
--------------------------------

The sign-off bench check compiles the testbench alone, runs it on the
netlists too, and does not let it override a parameter or look inside the
design. Three checks therefore run as make targets of their own.

``make crossing-probe`` builds the ``restarts`` and ``crossings`` runs with
``tb/pex_crossing_probe.sv`` bound into the RTL. The probe watches, read
only, for the exact coincidences that the ports cannot show: a clip event
at the edge of a counter clear, a STATUS event at the edge of its
write-one-to-clear, and a LEVELS write at the edge at which a configuration
round takes its copy. It counts each, checks the outcome that *Calamine-PEX
interface*, section *Where requests meet*, gives (count 1, bit still set,
the old pair in that round and the new pair in the next), and lets the
testbench demand the exact change slot for that write. The target fails if
any outcome is wrong or if a coincidence is never hit.

=====================================  =====  ===================================
Coincidence                            Hits   Outcome
=====================================  =====  ===================================
clip event and counter clear           9      counter reads 1
STROBE event and write-one-to-clear    9      bit stays set
LEVELS write and round copy            18     old pair in that round, new pair
                                              in the next (8 of the hits decide
                                              the slot)
=====================================  =====  ===================================

Without the probe, the runs check only what holds at every offset (a count
of 0 or 1, the pair at one of its two slots), so none of the three broken
designs in the table below fails the sign-off runs alone.

``make stages-3`` runs all eight runs in the four-state simulator with the
design built at ``N_STAGES`` = 3, against vectors that ``model/make_cases.py
--stages 3`` writes into ``tests/cases/stages3/``. Every polar sample is
compared with the model, L is 9,167 (first valid polar sample 8,645), the
throughput is 100 cycles a sample, and CLIP_STAGE4 and CLIP_STAGE5 read 0
and ignore writes. The target took about 4 minutes with two jobs.

``make mutant-proofs`` proves two mutant survivors equivalent (see
*Mutants*) in about 10 s.

Listed weaknesses
-----------------

- The ``settled`` mutant of ``pex_config_cdc`` survives, for the reason in
  the mutant table.
- An event raised in the last cycles before an ``rst_n`` pulse may be
  lost, as *Calamine-PEX interface*, section *Resets*, now states. No run
  checks which of those events are lost.
- The runs use 1.0 ns, the minimum that the interface gives, as the
  shortest ``rst_n`` pulse. ``apb_presetn`` pulses that short are not run.
- ``comp_ready`` rises up to 31 cycles (199.95 ns) after ``rst_n`` is
  released, at the edge of the 0.2 us that the interface gives. The runs
  allow 48 cycles.
- The probe's hit counts depend on the timeline of ``restarts`` and
  ``crossings``. An edit earlier in those runs moves the phases, and the
  target then fails on a zero count until the sweep is moved again.
- Sign-off's extraction does not take in the metal fill. Its worst setup
  slack stayed at +0.320 ns when the fill was added (signoff-4 and the
  release run), while the flow's own extraction of the filled layout gave
  +0.270 ns at the slow corner against +0.305 ns before the fill (run
  route-7 in ``runs/signoff-1.rst``), and its fast-corner hold rose from
  +0.080 to +0.114 ns. The fill is the only change below TopMetal2 between
  those layouts, so about 35 ps of setup slack at the slow corner is not
  seen by sign-off. The margin left covers it, but no sign-off check shows
  it.

Mutants
-------

Sign-off's mutant check catches 28 of 30 mutants over all modules and
19 of 20 in control logic (the bars are 26 and 14, run bench-1).
Three mutants survive:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason it survives
   * - ``pex_cordic_vector``: bit 15 of ``y`` stuck at 1 in ``y >= 0``
     - Equivalent. ``make mutant-proofs`` proves the mutated module equal
       to the original, register by register and from any state. A signed
       comparison with 0 reads only the sign bit (bit 21). The same proof
       fails on bit 21 stuck (``tests/mutants/failing/``).
   * - ``pex_input``: ``read_wait`` loses its reset
     - Equivalent under the block's reset. Every reset of ``pex_input``
       comes through ``pex_reset_sync`` with ``test_mode`` at 0, so it
       spans at least one rising edge of ``clk``, at which ``read_wait``
       reloads ``read_issue`` (0 while the slot state is cleared). ``make
       mutant-proofs`` proves the mutated module behind the synchronizer
       equal to the original from reset, with the clears taken at the clock
       edge. That a reset asserted between two edges leaves both in the
       state of a reset seen at the next edge is an argument, not part of
       the proof. Test mode, where the reset comes straight from the pin,
       is not covered. The proof fails on ``comp_ready`` without its reset.
   * - ``pex_config_cdc``: ``settled`` stuck at 1
     - Not visible at the pins. A sweep of ``pex_config_cdc`` alone, with
       and without the mutant, over pulses of 0.25 to 19.35 ns at every
       0.05 ns of ``apb_pclk`` phase (60,000 pulses), found three internal
       effects: the compute side takes the APB side's answer to the
       request that the pulse cut short as the answer to its new one, the
       handshake can fall into a 40 ns cycle with two requests in flight,
       and an event launched within 9 cycles of release can be lost. None
       reaches a pin. The acknowledge synchronizer is reset high, so the
       first pair taken after release is always copied after the reset
       ended and carries every completed write, and the earliest event
       after release (a strobe error) is launched 12 or more cycles after
       it, when the handshake has settled. The only effect at the pins is
       that ``comp_ready`` rises 9 to 24 cycles after release instead of 29
       to 32, both within 0.2 us. The ``reset_compute`` run's 720 swept
       pulses made the mutant take the cut-short answer 143 times and enter
       the 40 ns cycle 102 times, and the run still passed. With the
       acknowledge synchronizer also reset low, the same run fails at the
       56th pulse on a stale LEVELS pair, so the case that ``settled``
       guards against is covered, only not by this mutant alone.

Project checks
--------------

Each of these was seen to fail once on a deliberately broken input.

=========================  ===============================================  ==========================
Check                      What it holds                                    Seen to fail on
=========================  ===============================================  ==========================
``make check-floorplan``   utilization, aspect, channels, pin sides,        a flipped SRAM, a moved
                           macro orientation and bit-pair alignment, grid   pin, a cut chain, a
                           layers, 16 scan chains by clock, layers          missing blockage
``make check-fanout``      no schedule register drives loads in more than   a stage-3 gate fed from
                           one stage (synthesized and routed netlists)      stage 2's flush copy
``make scan-shift``        every chain shifts a pattern through its         a chain with one scan
                           traced length in shift mode                      enable tied low
``make``                   every flop whose output reaches a load, clocked  the routed netlist of
``check-scan-coverage``    from ``clk`` or ``apb_pclk``, lies on a traced   version 1.4, whose two
                           chain, and no chain mixes clocks (routed         flops of its metal change
                           netlists of every version)                       are on no chain
``make xcheck``            no control output is unknown after reset, from   ``polar_valid`` with its
                           an all-X start                                   reset tied off
``make equiv-final``       routed netlist equal to the RTL, scan held off   one gate swapped
``make crossing-probe``    the three exact coincidences are hit and give    a clear that wins over a
                           the specified outcome                            same-cycle event, at the
                                                                            counter and at STATUS; a
                                                                            round that copies the new
                                                                            LEVELS in the write's cycle
``make stages-3``          the RTL at three stages against the model        an absent stage's counter
                                                                            reading stage 3's count, a
                                                                            sample-0 mark fixed for five
                                                                            stages
``make mutant-proofs``     two survivors equal to the original RTL          bit 21 stuck in ``y >= 0``,
                                                                            ``comp_ready`` without reset
``make pin-order``,        every pin has a shape and a budget, every chain  a port without a delay, a
``make scan-table``        agrees with its trace through the netlist        missing pin, a chain one
                                                                            flop short, two flops swapped
=========================  ===============================================  ==========================

The broken inputs of the bench's own new checks are kept as patches in
``tests/broken/``, and those of the mutant proofs in
``tests/mutants/failing/``. Each applies with ``patch -p1`` to a copy of the
repository, never to ``rtl/`` itself.

==================================  ====================================================
Patch                               Fails
==================================  ====================================================
``underrun-status-later.patch``     ``underrun``: STATUS reads 0x0 two slots after the
                                    reader's start for symbol 1
``underrun-second-buffer.patch``    ``underrun``: ``polar_valid`` high before polar
                                    sample 0 of the next stream
``underrun-restart-early.patch``    ``underrun``: polar sample 8,646 valid a slot early
``counter-clear-wins.patch``        ``make crossing-probe``: counter reads 0 after a clear
                                    and a clip event at one edge
``status-clear-wins.patch``         ``make crossing-probe``: STATUS bit cleared at a
                                    same-edge event
``levels-copy-new.patch``           ``make crossing-probe``: the new pair one slot early
``stages3-absent-counter.patch``    ``make stages-3``: CLIP_STAGE4 reads 23
``stages3-mark-depth.patch``        ``make stages-3``: polar sample 8,645 not valid
``settled-stuck.patch``             nothing: the surviving mutant, kept to repeat the
                                    sweep
==================================  ====================================================

Version 1.1
-----------

Version 1.1 adds the ID register at offset 0x0C and STATUS[3], SATURATED.
It reaches the routed block as an ECO, so ``rtl/`` and ``tb/`` stay those of
version 1.0. ``make eco-src`` copies both into ``build/eco/src/`` and applies
``eco/rtl.patch`` and ``eco/tb.patch`` there, and ``eco/design.json``
describes the patched design to sign-off (``signoff/calamine_pex_1_1.toml``).
The runs are the same eight, with the additions below.

=============================  ======================================================
Target                         Runs
=============================  ======================================================
``make eco-bench-verilator``   every run in Verilator, patched RTL and testbench
``make eco-bench``             every run in the four-state simulator
``make eco-stages-3``          every run with the design at ``N_STAGES`` = 3
``make eco-crossing-probe``    ``restarts`` and ``crossings`` with the patched probes
``tests/broken/eco/check.sh``  the broken designs listed below
=============================  ======================================================

The four make targets pass on the patched RTL, and the script finds every
broken design caught. Before the testbench patch, two runs of
version 1.0 fail on it as expected: ``errors`` reads 0x248F0015 without
``apb_pslverr`` at 0x0C, and ``restarts`` reads STATUS 0xC after its early
strobe, because the output clip counter has reached 255 before it.

New checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 13 65

   * - Check
     - Run
     - How
   * - ID fields
     - ``errors``
     - ID is read and each field is compared on its own with the values of
       *Calamine-PEX interface*, section *Register map*, so that a failure
       names the field. The testbench takes the stage count from the build
       of the design and L from the formula in *Calamine-PEX
       specification*, section *Latency*. The read must answer without
       ``apb_pslverr`` in three access cycles.
   * - ID is read only
     - ``errors``
     - Writes of ones and of zeros to 0x0C answer without ``apb_pslverr`` in
       three access cycles, and ID, CTRL and LEVELS then read as before.
       0x0E, unaligned inside the ID word, takes the place of 0x0C among the
       offsets that must answer with ``apb_pslverr``.
   * - L of ID as measured
     - ``workload``
     - The L field equals the L that the run measured at its four starts.
   * - SATURATED up to 255
     - ``restarts``
     - With CARRIER at 0xFFFF the output clips in every slot. STATUS and
       CLIP_OUTPUT are read in turn for 300 slots from a count of 0. A
       counter read of 254 or less requires SATURATED clear at the STATUS
       read before it, which covers every event below 255, the one that
       brings the counter to 254 included. Once the counter has read 255,
       the next STATUS read requires SATURATED set, so the event from 254 to
       255 must have set it. Both cases must be seen.
   * - SATURATED at 255
     - ``restarts``
     - 200 writes of one to SATURATED, one cycle later in the slot at each
       attempt and two slots apart, with the counter held at 255. STATUS
       must read 0x8 before each write, set again by the events that found
       the counter at 255, and 0x0 or 0x8 after it. Both must occur.
   * - Clears at 255
     - ``restarts``
     - Four clears of CLIP_OUTPUT at 255, each on the ``apb_pclk`` edge of
       its clip event, with SATURATED cleared 200 ns before. A count of 1
       with SATURATED set afterwards fails, because the event then counted
       from 0 and still set the bit. Before each clear the counter must read
       255 and STATUS 0x8 again, after 260 clipping slots.
   * - SATURATED sticky
     - ``restarts``
     - SATURATED stays set ten slots after CLIP_OUTPUT is cleared, with no
       clip event after CARRIER returns to 0x8000, after a write of 0x7, and
       from there to the end of the run: STATUS reads 0xC after the early
       strobe, 0x8 once STROBE is cleared and after each ENABLE restart, and
       0x9 after the underrun of start 3.
   * - Each reset alone
     - ``restarts``
     - At the end of the run ``rst_n`` alone must keep every register,
       SATURATED included, and ``apb_presetn`` alone must then return every
       register to its reset value, STATUS to 0.
   * - ID after each reset
     - ``restarts``
     - The access set up in the first ``apb_pclk`` cycle after ``rst_n``
       ends, and the one after ``apb_presetn`` ends, read ID and must return
       its whole word without ``apb_pslverr``.

The SATURATED checks are placed in ``restarts`` because a clip event needs a
valid sample, so 255 of them can only come after the 8,640-slot pre-roll of
a stream, and that run already clips the output in every slot. They add
1.0 ms of simulated time to the run (30.0 ms before, 31.0 ms after).

A clear that is swept over the slot meets the clip event about once in 32
attempts (9 of the 300 clears of version 1.0), and after each clear at 255
the counter needs 255 clipping slots to return. The testbench therefore
takes the edge of the event from the writes of one to SATURATED. The latest
write, counted from its strobe, after which an event still set the bit fell
on the ``apb_pclk`` edge of that event. With strobes 100 cycles apart the
phase between ``clk`` and ``apb_pclk`` repeats every four slots, and the
event edges of the other phases lie less than one ``apb_pclk`` period
before that offset. Each clear is placed on the ``apb_pclk`` edge at most
half a period before it, in one of the next four slots, and the testbench
fails if the write takes effect on another edge. The offset was 430.525 ns
at five stages and 400.525 ns at three.

Crossing probes
~~~~~~~~~~~~~~~

The patched ``tb/pex_crossing_probe.sv`` also watches STATUS[3]. It derives
the events that set SATURATED from the clip events, the counts before the
edge and the counter clears, not from the design's own term.

=========================================  =============  ====  ====================================
Coincidence                                Run            Hits  Outcome
=========================================  =============  ====  ====================================
clip event and counter clear               ``restarts``   13    counter reads 1 (4 of the hits
                                                                 at 255)
STROBE event and write-one-to-clear        ``crossings``  9     bit stays set
LEVELS write and round copy                ``crossings``  18    as for version 1.0 (8 decide the
                                                                 slot)
clip event at 255 and write of one to      ``restarts``   6     SATURATED stays set
SATURATED
clip event at 254 or 255 and counter       ``restarts``   4     counter reads 1, SATURATED stays
clear, SATURATED clear                                           clear
=========================================  =============  ====  ====================================

A clear whose edge also carries another counter's event at 254 or 255
expects the bit set, and does not count as deciding. The ECO's ``restarts``
must reach at least one write-of-one coincidence and one deciding clear
(``+probe_saturated``). ``tools/eco_sim.mk`` adds that plusarg through
``PROBE_HITS_RESTARTS``, and ``make crossing-probe`` of version 1.0 keeps its
own hits (9, 9 and 18).

Run times
~~~~~~~~~

The machine was loaded by layout runs during every measurement, which made
the runs about 1.65 times slower than the 35 s of version 1.0 unloaded. The
table gives CPU seconds in Verilator from two alternating passes of each
version.

==================  ==============  ==============
Run                 Version 1.0     Version 1.1
==================  ==============  ==============
``workload``        16.6, 17.3      17.4, 15.2
``restarts``        20.0, 19.9      21.3, 20.4
``offsets``         8.5, 8.4        8.8, 8.5
``reset_compute``   0.9, 0.8        0.8, 0.8
``reset_register``  0.1, 0.1        0.1, 0.1
``errors``          0.1, 0.1        0.1, 0.1
``underrun``        11.1, 11.6      11.6, 10.8
``crossings``       0.4, 0.4        0.6, 0.3
Total               57.7, 58.7      60.7, 56.3
==================  ==============  ==============

The difference is within the spread between passes. Six alternating passes
of ``restarts`` alone, one job at a time, took 14.8 s on average for
version 1.0 and 15.1 s for version 1.1, after one pass of 26.4 s was left
out. Only ``restarts`` simulates longer (3.4%), which adds about 0.4 s to
the 35 s of version 1.0 unloaded. The sign-off bench check measured 53 s
and 55 s in all under load. In the four-state simulator ``make eco-bench``
took 394 s of CPU time (2 min 7 s with four jobs) and ``make eco-stages-3``
352 s (1 min 34 s).

Broken designs
~~~~~~~~~~~~~~

Each patch in ``tests/broken/eco/`` applies with ``patch -p1`` to a copy of
``build/eco/src/``, after ``eco/rtl.patch``. ``tests/broken/eco/check.sh``
makes the copies in ``build/eco/bench/broken/``, runs the target that
``tests/broken/eco/expected.txt`` names for each (every run in Verilator,
every run at three stages in Verilator, or the crossing probes), and passes
a patch only when the named run fails with the listed message. Give it
patch names to check some of them. The twenty-one took 13 minutes with
four jobs.

.. list-table::
   :header-rows: 1
   :widths: 27 30 43

   * - Patch
     - Change
     - Fails
   * - ``id-stages-fixed``
     - stages field 5 at every build
     - ``errors`` at three stages: stages field 5, expected 3
       (``restarts`` too)
   * - ``id-revision``
     - revision 0
     - ``errors``: revision field 0, expected 1 (``restarts`` too)
   * - ``id-latency``
     - L without the two slots of the output and port
     - ``errors``: L field 9357, expected 9359; ``workload``: L field 9357,
       but the runs measured L = 9359 (``restarts`` too)
   * - ``id-reserved``
     - bit 8 set
     - ``errors``: bits 31:30 and 15:8 must read 0 (``restarts`` too)
   * - ``id-unmapped``
     - 0x0C left out of the decode
     - ``errors`` and ``workload``: APB read of 0x0c answered with
       ``apb_pslverr`` (``restarts`` too)
   * - ``id-write-error``
     - ``apb_pslverr`` on a write of ID
     - ``errors``: APB write of 0x0c answered with ``apb_pslverr``
   * - ``id-unaligned``
     - ID decoded without the alignment
     - ``errors``: read of offset 0x0e answers without ``apb_pslverr``
   * - ``id-writable``
     - ID held in a register that a write loads
     - ``errors``: ID reads 0xffffffff after a write of ones
   * - ``id-after-presetn``
     - ID reads 0 for eight cycles after the register reset
     - ``restarts``: ID reads 0x00000000 in the first APB cycle after
       ``apb_presetn``
   * - ``id-after-rst-n``
     - ID reads 0 until four ``apb_pclk`` edges after the compute reset
     - ``restarts``: ID reads 0x00000000 in the first APB cycle after
       ``rst_n``
   * - ``saturated-at-254``
     - set from a count of 253
     - ``restarts``: STATUS reads 0x8 before the counter read 254
   * - ``saturated-found-only``
     - set only by events that find 255
     - ``restarts``: STATUS reads 0x0 after the counter read 255
   * - ``saturated-reached-only``
     - set only by the event from 254 to 255
     - ``restarts``: STATUS reads 0x0 before the second write of one, with
       the counter at 255
   * - ``saturated-no-clear``
     - a write of one leaves it set
     - ``restarts``: no write of one left SATURATED clear (0 of 200)
   * - ``saturated-any-write``
     - every write to STATUS clears it
     - ``restarts``: STATUS reads 0x0 after a write of 0x7
   * - ``saturated-counter-clear``
     - a counter clear clears it
     - ``restarts``: STATUS reads 0x0 ten slots after CLIP_OUTPUT was
       cleared
   * - ``saturated-cleared-by-error``
     - a STROBE, SYNC or UNDERRUN event clears it
     - ``restarts``: STATUS reads 0x4, expected 0xC after the early strobe
   * - ``saturated-clear-wins``
     - a write of one wins over an event at the same edge
     - ``make eco-crossing-probe``, ``restarts``: STATUS reads 0x0 after a
       write-one-to-clear and an event at one edge. The runs without the
       probe pass.
   * - ``saturated-clear-sets``
     - an event at the edge of its counter's clear sets it
     - ``restarts``: counter 1 and SATURATED set after the first clear at
       255 (the probe fails as well)
   * - ``saturated-kept-at-presetn``
     - cleared only when both resets are asserted
     - ``restarts``: STATUS reads 0x8 after ``apb_presetn``
   * - ``saturated-cleared-at-rst-n``
     - cleared by either reset
     - ``restarts``: STATUS reads 0x9, then 0x1 across ``rst_n``

Sign-off
~~~~~~~~

After ``make eco-src``, ``signoff run signoff/calamine_pex_1_1.toml --only
lock,design,bench,mutants,coverage --out build/eco/signoff-tb -j 4`` passed
all five checks, twice, with the same figures. The version 1.0 column is
run signoff-5.

=========================  ======================  ======================  ==========
Figure                     Version 1.0             Version 1.1             Bar
=========================  ======================  ======================  ==========
Mutants, all               28 of 30                28 of 30                26
Mutants, control           19 of 20                18 of 20                14
Lines                      99.25% (1,063/1,071)    99.25% (1,065/1,073)    90%
Branches                   98.54% (404/410)        98.54% (406/412)        90%
Bench runs, CPU            41 s                    53 s and 55 s           40 s (aim)
=========================  ======================  ======================  ==========

The bench times were taken under the load described in *Run times*. The
draw of mutants is that of version 1.0. Two of the thirty fall in the new
logic of the register file (a bit of the STATUS read value, and the
alignment term of the ID decode), and ``errors`` catches both. Nothing
that coverage leaves out lies in the new logic.

The survivors are the three of the mutant table above and
``pex_stage.sv:78: u_stage_3.flush is never reset``, which the sign-off of
version 1.0 proved equivalent. Here its proof ended at the checker's limit
of 20 s of CPU time without an answer, in both runs. ``flush`` reloads the
reset value of stage 2's schedule register at every clock edge in reset, and
every compute reset comes through the reset synchronizer, so it spans such
an edge. Before that edge, the only registers that ``flush`` acts on
(``sample_valid``, ``out_valid`` and ``clip_event``) are held clear by the
reset. No run can tell the mutant from the design, so it gets no test.

Project checks of version 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-checks`` runs the checks of version 1.0 on the layout of version
1.1, and two more guard the ECO itself:

=============================  ==============================================  ==========================
Check                          What it holds                                   Seen to fail on
=============================  ==============================================  ==========================
``make eco-floorplan``         the floorplan and scan rules on the ECO's       as for version 1.0
                               routed DEF, against the placement start of 1.0
``make eco-fanout``            schedule fanout of the patched and the ECO's    as for version 1.0
                               routed netlist
``make eco-netsim``            every chain shifts (chain 15 with 248 flops),   as for version 1.0
                               and no control output is unknown after reset
``make eco-equiv-final``       the ECO's routed netlist equal to the patched   as for version 1.0
                               RTL, scan held off
start of ``make eco``          the routed DEF and netlist of the start are     a copy of the netlist with
                               those of the release (``eco/start.sha256``)     one inverter resized
``make eco-scan-table``        every flop of the start's chains is still in a  a start file with one
                               chain, and the new flops get their place        flop that no chain holds
=============================  ==============================================  ==========================

Listed weaknesses of version 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Only CLIP_OUTPUT reaches 255 in any run. The SATURATED terms of the
  interpolator and stage counters never see a count of 254 or 255, so a
  fault that left one of them out would pass every run. No case in
  ``tests/cases/`` makes those units clip in 255 slots.
- Two counters at 254 or 255 with events at one edge, and another
  counter's event at the edge of a clear, are not run. The probe expects
  the bit set in the second case but never meets it.
- The clears at 255 depend on the fixed ratio of the two clocks in the
  testbench. Should the measured edge be wrong, the clears miss the event,
  the checks at the ports still pass, and only ``make eco-crossing-probe``
  fails, on a zero count.
- The probe's hit counts depend on the timeline of ``restarts``, as for
  version 1.0. The SATURATED part moved the later part of that run, and its
  LEVELS probe now also meets 2 round copies (none deciding), which no run
  requires.
- The run times were measured under load only. The unloaded figure of
  about 35.5 s is derived from the simulated time, not measured.
- The cones of the ECO are found by simulating 65,536 random patterns, so a
  changed endpoint whose values differ in fewer of them than that could be
  missed, and a reused net could differ from the one it stands for in a
  pattern that was not drawn. Either would show as a failed equivalence
  proof of the ECO's routed netlist, which passed.

Version 1.2
-----------

Version 1.2 puts 72 banks of registers behind clock gates
(``v1_2/rtl.patch``, applied after ``eco/rtl.patch`` to a copy in
``build/v1_2/src/``) and is laid out anew with its chains stitched by stage.
The bench, its cases and ``eco/tb.patch`` are locked as those of version
1.1. ``v1_2/tb.patch`` adds two runs to 1.2's copy of the bench, after
``eco/tb.patch``, and only adds lines, so the eight runs of 1.1 and the
workload that sign-off's power reads are unchanged.

==================  ==================================================================
Run                 What it checks
==================  ==================================================================
``levels_slot``     ENABLE clear, 1,615 LEVELS pairs that take effect at every slot
                    position from 1 to 130 cycles, each followed by a strobe at every
                    offset from 1 to 130 cycles; every sample and every cycle between
                    loads against the pair rule of *Calamine-PEX interface*, section
                    *East polar port* (the pair of the last strobe at least
                    2 x ``N_STAGES`` + 7 cycles before), with one hypothesis for each
                    slot start that can take the pair (``runs/bench-2.rst``)
``long_slots``      start 2 of the workload case, which clips in every unit, with
                    strobes 105 and 130 cycles apart in turn; every polar sample from
                    8,631 to 9,730, L and the seven clip counters against the model,
                    so that the output unit's slot runs past cycle 104 while the
                    output clips (``runs/bench-3.rst``)
==================  ==================================================================

Both runs pass on the RTL of 1.1 (the ECO's patched RTL) and on that of
1.2. ``long_slots`` fails on 1.2 with bit 6 of the output unit's slot
counter stuck at 0 (``BENCH FAIL clip counter 6 reads 210 at slot 9724,
model 105``), and ``levels_slot`` does not, because that fault never changes
an invalid sample.

==============================  ======================================================
Target                          Runs
==============================  ======================================================
``make v12-bench-verilator``    every run in Verilator, patched RTL and testbench
``make v12-bench``              every run in the four-state simulator
``make v12-stages-3``           every run with the design at ``N_STAGES`` = 3
``make v12-crossing-probe``     ``restarts`` and ``crossings`` with the patched probes
``make ci-v12-bench``           sign-off's lock, design and bench checks on 1.2
==============================  ======================================================

``make v12-bench`` passed ten runs of ten in 188.6 s of CPU time on commit
``3c998c9``. The record of the full sign-off run (``runs/signoff-8.rst``)
gives the others.

Sign-off
~~~~~~~~

The figures come from sign-off's bench, coverage and mutant checks on the
RTL of 1.2 with both added runs (``runs/bench-3.rst``). The run of
``make signoff`` in ``runs/signoff-8.rst`` gave the same.

=========================  ======================  ======================  ==========
Figure                     Version 1.1             Version 1.2             Bar
=========================  ======================  ======================  ==========
Mutants, all               28 of 30                26 of 30                26
Mutants, control           18 of 20                19 of 20                14
Lines                      99.25% (1,065/1,073)    99.27% (1,089/1,097)    90%
Branches                   98.54% (406/412)        94.24% (409/434)        90%
Bench runs, CPU            53 s and 55 s           57 s (ten runs)         40 s (aim)
=========================  ======================  ======================  ==========

The mutant bar is met, with no margin. The draw follows the text of each
expression, and the patch rewrote the blocks that it gates, so the draw of
1.2 differs from that of 1.1. The four survivors, with the reason each
escapes:

- ``pex_input.sv:339: u_input.read_wait is never reset`` and
  ``pex_cordic_vector.sv:96: u_stage_1.u_vector.y[15] stuck at 1 in
  'y >= 0'`` are the two survivors of version 1.0. ``make
  v12-mutant-proofs`` proves both equivalent on the RTL of 1.2 in about
  40 s, in the same two ways as ``make mutant-proofs`` does on 1.0
  (``runs/mutants-1.rst``). The input buffer is taken behind the
  synchronizer with ``test_mode`` at 0, and ``scan_en`` is left free. The
  proofs fail on bit 21 stuck and on ``comp_ready`` without its reset
  (``tests/mutants/v1_2/failing/``), and they run in CI with ``ci-checks``.
- ``pex_stage.sv:129: u_stage_2.floor_level is never reset``. The FLOOR
  copy is clocked whenever the schedule's FLOOR differs from it, in reset
  too, so with or without its reset it holds the schedule's value from the
  first edge after reset. The floor of ``bypass`` reads it only while
  ``vector_done`` is high, which the same reset clears. Argued, not proved.
  ``make v12-mutant-attempts`` compares stage 2 with and without the reset,
  from reset behind the synchronizer, and the equivalence checker gives no
  answer when its 600 s budget is spent. While the stage is held in reset
  the two copies differ, and the relation that holds (the copies equal, or
  ``vector_done`` low) is not one that the checker finds.
- ``pex_stage.sv:254: g_stage_5.u_stage_5.pointer is never reset``. Every
  address is relative to the pointer, so its value shows only through the
  history written before a reset. After a reset the stages see invalid
  samples for far longer than the 256 slots that a window holds, so that
  history is rewritten before a valid sample reads it. Argued, not proved.
  On stage 5 alone the mutant is not equivalent: the same proof finds the
  addresses of SRAM A apart from the first write after reset, and the stage
  loads its outputs in invalid slots too. A proof at the block needs the
  SRAM contents and all five stages.

``pex_output.sv:74: u_output.slot_cycle[6] stuck at 0``, the fifth survivor
of signoff-7, is caught by ``long_slots``. With the bit held, cycle 104 of
a slot looks like cycle 40, so in a slot of 105 cycles or more the output
unit takes its result a second time and counts a second clip. The earlier
reading of this record, that the fault shows in an invalid sample just
after a LEVELS change, was wrong: the local FLOOR copy changes only at a
slot start, so the extra hold of the scaled FLOOR that the fault adds never
changes a sample, as ``levels_slot`` confirms.

The control draw's survivor ``pex_config_cdc.sv:55: u_config_cdc.settled
stuck at 1`` does not move that bar.

Coverage loses the ``else`` arms of some gated blocks: inside a gated
block, the arm taken when the enable is low can't be reached in the
functional mode, because the gate then gives the block no edge.

Project checks of version 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ci-v12-checks`` runs the checks of version 1.0 on the layout of
version 1.2. The fanout check counts scan loads there.

===============================================  ==================================================  ==============================
Check                                            What it holds                                       Seen to fail on
===============================================  ==================================================  ==============================
``make v12-floorplan``                           the floorplan and scan rules on the placed and      as for version 1.0
                                                 routed DEFs of 1.2
``make v12-fanout``                              no schedule register drives a load in another       the routed netlist of 1.1,
                                                 stage, scan inputs counted (954 registers,          417 registers with a scan
                                                 the stages' local copies included)                  load in another stage
``tests/broken/v1_2/fanout_local_copy.py``       a local copy named as the check expects that        caught: the check fails
                                                 drives another stage
``make v12-netsim``                              all 16 chains shift, and no control output is       as for version 1.0
                                                 unknown after reset
``make v12-equiv``, ``make v12-equiv-final``     the synthesized and routed netlists equal to the    as for version 1.0
                                                 RTL of 1.2, scan held off
``make v12-mutant-proofs``                       the two survivors of 1.0 equal to the RTL of 1.2    bit 21 stuck in ``y >= 0``,
                                                                                                     ``comp_ready`` without reset
``make v12-handoff``                             the 38 view checks of ``doc/integration.rst`` on    a copy that sources the
                                                 the views of 1.2                                    helper; one nominal SPEF
                                                                                                     (``runs/views-1.rst``)
===============================================  ==================================================  ==============================

The record of ``make signoff`` (``runs/signoff-8.rst``) gives the outcome
of each on the clean clone.

Listed weaknesses of version 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The mutant bar is met with no margin, 26 of 30, and two of the four
  survivors, the lost resets of stage 2's FLOOR copy and stage 5's
  pointer, are argued and not proved (above).
- ``levels_slot`` leaves the envelope of the first two samples after
  ``rst_n`` unchecked. The bench holds ``rst_n`` low from time zero, so in
  Verilator a register behind a clock gate that stays closed in reset,
  such as the schedule's LEVELS pair, keeps its random start value until
  its gate opens, and 1.2 then loads another envelope than 1.1 there. The
  four-state simulator, and silicon, reset such a register on the level of
  ``rst_n``, and both versions then load 0x0200 (``runs/bench-2.rst``).
- ``levels_slot`` cannot place a write before a chosen slot start below
  position 64, because the configuration round's phase is not given at the
  ports. It retries, and checks that every position was seen.
- The ten runs take 57 s of CPU time under load, above the bench's aim of
  40 s, which slows the netlist and mutant runs of sign-off. ``long_slots``
  needs the 8,640-slot pre-roll of a stream and adds about 6 s.
- ``scan_en`` reaches the test enable of every clock gate, and no mode
  times it against a capture edge: the shift mode holds it at 1 and the
  functional mode at 0.
- Inside a gated block, the arm for a low enable can't be reached in the
  functional mode, and a mutant of such a redundant inner enable can't be
  caught.
- The clock tree trials of ``runs/power-2.rst`` were judged by estimated
  power at the clock tree stage; only layouts 3, 6 and 7 were measured by
  sign-off.
- The chains by stage need more scan wire than the serpentine chains of
  1.0 (``doc/scan_chains_1_2.rst``).
- The interpolator's pipeline and the forward copies in ``sched_out`` stay
  on the free clock.

Derivative S3
-------------

S3 is the RTL of version 1.2 with ``s3/rtl.patch``, which sets the
default of ``N_STAGES`` to 3 and changes nothing else. The bench, its
cases, ``eco/tb.patch`` and ``v1_2/tb.patch`` are locked. ``s3/tb.patch``
adds lines only: with ``PEX_DUT_DEFAULTS`` defined, the dut is built at
its own default instead of with ``#(.N_STAGES(...))``. S3's bench defines
``PEX_N_STAGES=3``, which selects the three-stage expectations (L of
9,167, ID 0x23CF0013, clip counters 4 and 5 absent), and
``PEX_DUT_DEFAULTS``, because sign-off's bench may not override a
parameter. S3 runs the ten runs of version 1.2 and needs no run of its
own.

==============================  ======================================================
Target                          Runs
==============================  ======================================================
``make s3-bench-verilator``     every run in Verilator, S3's RTL and bench
``make s3-bench``               every run in the four-state simulator
``make s3-crossing-probe``      ``restarts`` and ``crossings`` with the probes
``make ci-s3-bench``            sign-off's lock, design and bench checks on S3
==============================  ======================================================

On commit ``9e094ec`` ``make s3-bench`` passed ten runs of ten in 130.6 s
of CPU time and ``make s3-bench-verilator`` in 60.8 s. The crossing
probes reached 14 clip, 6 SATURATED and 4 clear coincidences in
``restarts`` and 10 STATUS and 18 LEVELS coincidences in ``crossings``.

Sign-off
~~~~~~~~

The figures come from S3's sign-off run of ``runs/s3-1.rst``, whose RTL
and bench ``make signoff`` reran (``runs/signoff-9.rst``).

=========================  ======================  ======================  ==========
Figure                     Version 1.2             S3                      Bar
=========================  ======================  ======================  ==========
Mutants, all               26 of 30                27 of 30                26
Mutants, control           19 of 20                19 of 20                14
Lines                      99.27% (1,089/1,097)    99.27% (1,089/1,097)    90%
Branches                   94.24% (409/434)        94.24% (409/434)        90%
Bench runs, CPU            57 s (ten runs)         34 s (ten runs)         40 s (aim)
=========================  ======================  ======================  ==========

The three survivors are survivors of version 1.2. ``s3/rtl.patch`` only
changes the default in ``calamine_pex.sv``, so ``pex_input.sv``,
``pex_cordic_vector.sv`` and ``pex_stage.sv`` of S3 are byte for byte
those of 1.2, and the arguments and proofs above carry over:

- ``u_input.read_wait is never reset`` and ``u_stage_1.u_vector.y[15]
  stuck at 1 in 'y >= 0'``: ``make v12-mutant-proofs`` proves both
  equivalent on the units of 1.2, which S3 shares. No proof was run on
  S3's own copy.
- ``u_stage_2.floor_level is never reset``: argued, not proved, as for
  1.2.

The control draw's survivor is ``u_config_cdc.settled stuck at 1`` again.
The mutants of S3 drew no stage 5 pointer, the argued survivor of 1.2.

Project checks of S3
~~~~~~~~~~~~~~~~~~~~

``make ci-s3-checks`` runs the checks of version 1.2 on the layout of
S3, with S3's settings.

===============================================  ==================================================  ==============================
Check                                            What it holds                                       Seen to fail on
===============================================  ==================================================  ==============================
``make s3-floorplan``                            the floorplan and scan rules on the placed and      S3's DEF against the core of
                                                 routed DEFs of S3, with S3's outline and the        1.2 (``outline``); S3's first
                                                 longest chain within 10% of the mean of all 16      layout, 423 flops on a mean
                                                 chains                                              of 375 (``runs/s3-1.rst``)
``make s3-fanout``                               no schedule register drives a load in another       as for version 1.2
                                                 stage, scan inputs counted (654 registers),
                                                 with the stage count read from the netlist
``make s3-netsim``                               all 16 chains shift, and no control output is       as for version 1.0
                                                 unknown after reset
``make s3-equiv``, ``make s3-equiv-final``       the synthesized and routed netlists equal to the    as for version 1.0
                                                 RTL of S3, scan held off
``make s3-handoff``                              the 38 view checks on the views of S3               as for version 1.2
===============================================  ==================================================  ==============================

Listed weaknesses of S3
~~~~~~~~~~~~~~~~~~~~~~~

- The weaknesses of version 1.2 above, apart from the bench run time,
  which is 34 s at three stages.
- No mutant proof runs on S3's own copy of the RTL. The two proved
  survivors rest on the units being those of 1.2.
- The ten runs were written for five stages. At three stages
  ``levels_slot`` checks the pair rule with D of 13 cycles, and no run was
  added for S3.

Version 1.3
-----------

Version 1.3 is the RTL of version 1.2 with ``v1_3/rtl.patch`` applied after
the patches of 1.1 and 1.2, to a copy in ``build/v1_3/src/`` (``make
v13-src``). Where a bank's gate enable equals its load condition and its
input is quiet while the gate is closed, the bank loads on every edge of its
gated clock, and the two read words of the input buffer get a gate each. Function, register map and ports are those
of 1.2, so the bench is the locked bench of 1.2 with its ten runs, and 1.3
has no ``v1_3/tb.patch``. The bars are met, and none of the survivors below
can be told from the design at the pins in the functional mode, so no added
run could catch one. Should a run be needed later, ``v1_3/v1_3.mk`` already
applies ``v1_3/tb.patch`` after the patches of 1.1 and 1.2 when the file
exists.

==============================  ======================================================
Target                          Runs
==============================  ======================================================
``make v13-bench-verilator``    every run in Verilator, patched RTL and testbench
``make v13-bench``              every run in the four-state simulator
``make v13-stages-3``           every run with the design at ``N_STAGES`` = 3
``make v13-crossing-probe``     ``restarts`` and ``crossings`` with the patched probes
``make v13-mutant-proofs``      the two proved survivors, on the RTL of 1.3
==============================  ======================================================

On commit ``bb8b844`` ``make v13-bench`` passed ten runs of ten in 230.1 s
of CPU time and ``make v13-bench-verilator`` in 106.7 s, both with a load
average of about 25 on the 15 cores (``runs/mutants-2.rst``).

Sign-off
~~~~~~~~

The figures come from sign-off's design, bench, coverage and mutant checks
on a clean clone at ``bb8b844`` (run mutants-2, ``runs/mutants-2.rst``).
All four passed. The version 1.2 column is that of ``runs/signoff-8.rst``.

=========================  ======================  ======================  ==========
Figure                     Version 1.2             Version 1.3             Bar
=========================  ======================  ======================  ==========
Mutants, all               26 of 30                26 of 30                26
Mutants, control           19 of 20                18 of 20                14
Lines                      99.27% (1,089/1,097)    99.27% (1,084/1,092)    90%
Branches                   94.24% (409/434)        95.98% (406/423)        90%
Bench runs, CPU            57 s (ten runs)         84 s (ten runs)         40 s (aim)
=========================  ======================  ======================  ==========

Branch coverage rises because the patch takes out inner conditions whose
low arms no functional run could reach, and the branches counted fall from
434 to 423. Of the 17 branches still not reached, 11 are the low-enable
arms of gated banks that keep their inner enable, 5 are saturation arms of
the CORDICs and MACs that no case drives, and one is the ``test_mode`` arm
of ``pex_reset_sync``. The list is ``coverage/uncovered.txt`` of the run.

The mutant bar is met with no margin, as for 1.2. The draw of 1.3 differs
from that of 1.2 only where the patch rewrote an expression. Sign-off set
aside one mutant of the full draw (an SRAM's write pin while idle) and two of
the control draw, and proved three of the full draw equivalent. The
survivors, with the reason each escapes:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason it survives
   * - ``u_input.read_wait`` is never reset
     - Proved equivalent from reset on the input buffer of 1.3 by ``make
       v13-mutant-proofs`` (40.4 s). The patch of 1.2 no longer applies,
       because 1.3 rewrote the lines after it, so
       ``tests/mutants/v1_3/read-wait-unreset.patch`` holds the same change.
       The proof fails on ``comp_ready`` without its reset.
   * - ``u_stage_1.u_vector.y[15]`` stuck at 1 in ``y >= 0``
     - Proved equivalent from any state by ``make v13-mutant-proofs``
       (0.98 s). ``pex_cordic_vector.sv`` is that of 1.2. The proof fails on
       bit 21 stuck.
   * - ``u_stage_2.floor_level`` is never reset
     - Argued, not proved, as for 1.2. In 1.3 the floored envelope loads on
       every edge of the envelope gate, which opens only with
       ``vector_done``, so ``floor_level`` is still read only while
       ``vector_done`` is high, and the same reset clears that.
   * - ``g_stage_5.u_stage_5.pointer`` is never reset
     - Argued, not proved, as for 1.2. The pointer is a counter that reads
       itself, so it keeps its enable, and its block is unchanged.
   * - ``u_output.u_result_gate.enable`` inverted (control)
     - Argued, not proved. This is the only survivor that 1.3 brings. The
       slot result now loads on every edge of its gate, so with the enable
       inverted it loads in every cycle but cycle 40 and follows the scaled
       sample and CORDIC angle of the running slot. Both are steady from
       cycle 33 of a slot until cycle 12 of the next, so the mutant differs
       from the design only from about cycle 13 to cycle 40 of the output
       unit's slot. That slot starts 13 cycles after the edge that samples
       the strobe at the pin, because the strobe passes a register in each
       stage column and the schedule, and the schedule comes back east the
       same way. A strobe that loads the port inside that window therefore
       comes 26 to 53 cycles after the one before. It is early and carries
       an invalid sample, whose envelope is FLOOR scaled by CARRIER and whose
       phase is 0, so the result is not read. ``make
       v13-mutant-attempt-result`` compares the mutant with the original
       from reset, on ``pex_output`` behind ``pex_sched`` and one register
       for each stage column (``tests/mutants/v1_3/pex_output_slots.sv``),
       and the checker gives no answer when its 600 s budget is spent. The
       same target finds a difference at ``polar_env[13]`` in 100.6 s when
       the gate opens at cycle 12 instead
       (``tests/mutants/v1_3/failing/result-gate-at-take.patch``).
   * - ``u_config_cdc.settled`` stuck at 1 (control)
     - Not visible at the pins, as for version 1.0 (*Mutants*).

Project checks of version 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================  ==============================================  ==============================
Check                                What it holds                                   Seen to fail on
===================================  ==============================================  ==============================
``make v13-mutant-proofs``           ``read_wait`` without reset and ``y[15]``       ``comp_ready`` without reset,
                                     stuck equal to the RTL of 1.3                   bit 21 stuck
``make v13-mutant-attempt-result``   the result gate mutant equal to the RTL of      the gate opened at cycle 12
                                     1.3 from reset, which ends with no answer       (``polar_env[13]`` differs)
``make v13-equiv-v12``               1.3's synthesized netlist equal to the RTL of   ``REVISION`` 2 in the copy of
                                     1.2 from reset, clock gates as enables,         1.2 (not equivalent at
                                     ``scan_en`` at 0                                ``apb_prdata[4]``)
``make v13-gated-banks``             each of the 88 gated banks of 1.2 chosen by     1.2's own netlist, in which the
                                     the rules of the specification and found so     24 banks still hold their
                                     in 1.3's netlist                                enables
``make v13-spare-broken``            the spare rules of ``make v13-floorplan``:      six broken copies of the
                                     count, mix, reach, compactness, tied inputs     routed DEF, each caught by its
                                                                                     rule (``doc/floorplan.rst``)
``make v13-scan-table``              every scan flop but the tied spares on one of   a count of scan flops that
                                     the 16 traced chains                            differs from the chains (the
                                                                                     first 1.3 build, with the
                                                                                     spares counted)
``make v13-handoff``                 the 38 view checks, with open spare outputs     a timer log with one driver
                                     and tied spare clocks counted apart             without wires outside the
                                                                                     spares (counted as missing)
===================================  ==============================================  ==============================

``runs/gating-1.rst`` gives the runs of the proof and the bank table. The
proof takes 12 to 15 minutes, so it runs in ``make signoff`` and not in
CI. A second broken copy, ``result_phase`` truncated instead of rounded,
ended with no answer after 2,599 s, which the target also counts as a
failure.

Listed weaknesses of version 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The mutant bar is met with no margin, 26 of 30. Two survivors of the full
  draw (``floor_level`` and ``pointer``) and one of the control draw (the
  result gate) are argued and not proved.
- The wrapper of the result gate attempt stands in plain registers for the
  stage columns and leaves the last stage's samples free. A proof on it
  would not cover the stages themselves.
- The bench has no run of its own for 1.3. A bank that lost its inner
  enable is checked only through the pins, and a mutant can't be drawn on a
  condition that the patch removed. The gate enables of those banks can be
  drawn, as the result gate's was.
- The ten runs take 84 s in sign-off's bench check, above the bench's aim of
  40 s, which slows the netlist and mutant runs of sign-off.
- The weaknesses of version 1.2 about ``levels_slot`` hold for 1.3.

Version 1.4 and S3.1
--------------------

Version 1.4 is the RTL of version 1.3 with ``v1_4/rtl.patch`` applied after
the patches of 1.1, 1.2 and 1.3, to a copy in ``build/v1_4/src/`` (``make
v14-src``), and S3.1 is the RTL of S3 with the same patch (``make
s31-src``). The patch changes how the writer restarts after an input error
(*Calamine-PEX specification*, section *Errors and restart*). The bench is
the locked bench of 1.2 with ``v1_4/tb.patch``, which adds two runs and
only adds lines. S3.1 builds it after ``s3/tb.patch``, at three stages.

====================  ==================================================================
Run                   What it checks
====================  ==================================================================
``sync_restart``      a stream at full rate, strobes every 100 cycles. A start at
                      position ``N_STAGES`` + 5 (a sync error) followed at the next
                      edge by a symbol start and whole symbols; the same with symbol
                      1's first sample sent without its start. Each time: STATUS
                      (SYNC alone), ``comp_ready`` low once 541 samples from the
                      start have transferred, and the first valid polar sample at
                      8,640 + ``N_STAGES`` + 2 counted from the first strobe at or
                      after the start. Then an early strobe ``N_STAGES`` cycles
                      before a sync error, so that its flush meets the error's own,
                      with starts at the two next edges: the second is sample 0, and
                      STATUS reads SYNC and STROBE
``underrun_restart``  symbols of 200 samples that underrun at their check slot, each
                      followed by a symbol start k cycles after the strobe of the
                      check slot, for k from ``N_STAGES`` + 2 to ``N_STAGES`` + 9,
                      and then whole symbols. For each k: STATUS (UNDERRUN, with
                      SYNC for k up to ``N_STAGES`` + 3) and the new stream's first
                      valid polar sample, from the start at k from ``N_STAGES`` + 4
                      on and from the next start below that
====================  ==================================================================

Both runs fail on the RTL of 1.3 and of S3, where the start right after a
sync error and the start at ``N_STAGES`` + 4 are lost with their symbols
(``runs/bench-4.rst``)::

   BENCH FAIL misplaced start: comp_ready still high after 541 samples from the start at t + 1, sample 541 from it transferred at t + 542
   BENCH FAIL k = 9: no valid polar sample from strobe 43211 to 51863, expected the first at strobe 51858, polar sample 8647 counted from strobe 43211

==============================  ======================================================
Target                          Runs
==============================  ======================================================
``make v14-bench-verilator``    every run in Verilator, patched RTL and testbench
``make v14-bench``              every run in the four-state simulator
``make v14-stages-3``           every run with the design at ``N_STAGES`` = 3
``make v14-crossing-probe``     ``restarts`` and ``crossings`` with the patched probes
``make s31-bench-verilator``,   the same on S3.1
``make s31-bench``,
``make s31-crossing-probe``
==============================  ======================================================

Sign-off of 1.4 and S3.1
~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the release run of S3.1 (``runs/release-s3_1.rst``)
and the sign-off run of 1.4 at the release bars in ``make signoff``
(``runs/signoff-11.rst``);
the columns of 1.3 and S3 are those of ``runs/signoff-10.rst``.

=========================  ================  ================  ================  ================  ==========
Figure                     1.3               1.4               S3                S3.1              Bar
=========================  ================  ================  ================  ================  ==========
Mutants, all               26 of 30          26 of 30          27 of 30          27 of 30          26
Mutants, control           18 of 20          18 of 20          19 of 20          19 of 20          14
Lines                      99.27%            99.27%            99.27%            99.28%            90%
Branches                   95.98%            96.02%            94.24%            94.29%            90%
Bench runs, CPU            84 s (ten)        134 s (twelve)    34 s (ten)        88 s (twelve)     40 s (aim)
=========================  ================  ================  ================  ================  ==========

The survivors of S3.1 are three of S3's: ``u_input.read_wait`` never reset,
``u_stage_2.floor_level`` never reset and ``u_stage_1.u_vector.y[15]``
stuck at 1 in ``y >= 0`` in the full draw, and ``u_config_cdc.settled``
stuck at 1 in the control draw. The survivors of 1.4 are those of 1.3: ``read_wait``, ``floor_level``,
``y[15]`` and stage 5's ``pointer`` in the full draw, and the inverted
enable of ``u_output.u_result_gate`` and ``u_config_cdc.settled`` in the
control draw (*Version 1.3*). ``make v14-mutant-proofs`` and
``make s31-mutant-proofs`` prove the ``y[15]`` mutant equivalent on the
sources of each, as on 1.2 and 1.3, and fail on bit 21 stuck. The proof of
the unreset ``read_wait`` from reset, which passes on 1.2 and 1.3, ends
with no answer on the repaired input buffer (``make
s31-mutant-attempt-input``: at 105 s with the usual budget and after
9 minutes with 900 s), so on 1.4 and S3.1 that survivor is argued, not
proved. Without its reset ``read_wait`` holds an unknown value only until
the first edge after reset, which loads it with ``read_issue``, low until
a stream runs. A stray high value makes ``read_load`` load a read word
once, from the idle SRAM, and the reader reads every pair of samples into
its word again before it delivers the first of them.

Listed weaknesses of version 1.4 and S3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``underrun_restart`` alone takes 89.2 ms of simulated time and about
  70 s of CPU time in Verilator at five stages, because each step needs
  17,280 slots of at least 100 cycles: the first valid sample comes 8,647
  slots after sample 0 and the next underrun check 8,640 slots after that.
  Its watchdog of 95 ms leaves about 6% of margin.
- The early strobe case of ``sync_restart`` also passes on the RTL of 1.3,
  whose writer drops the start in any case. It holds the order of the two
  restarts, not the repair.
- A sync error in the cycles before an underrun check is reached only at
  k = ``N_STAGES`` + 2 and + 3 of ``underrun_restart``; no run sends one
  before the check strobe.
- No run sends a sync error ``N_STAGES`` + 2 cycles after the check strobe
  followed by a start in the next cycle, the case in which that start is
  the new sample 0 (*Calamine-PEX interface*, section *East polar port*).
  That clause rests on the RTL's restart logic (*Calamine-PEX
  specification*, section *Errors and restart*), not on a run.
- The engine's comment in the locked bench still names four tasks, since
  the patch may only add lines.

Version 1.5
-----------

Version 1.5 changes no RTL: its function is that of 1.4, so the bench,
the mutants and the coverage of 1.4 stand for it, and its sign-off
configuration reads 1.4's design file. What 1.5 changes is tested on its
routed netlist:

==============================  ======================================================
Target                          Result (run v1_5-1)
==============================  ======================================================
``make v15-scan-coverage``      PASS, 8,301 of 8,301 functional flops on 16 chains
                                (8,053 of ``clk``, 248 of ``apb_pclk``)
``make v14-scan-coverage``      the check fails on 1.4 with exactly
                                ``spare_gap1_01_flop`` and ``spare_input_01_flop``
                                on no chain, as listed; the target fails if that
                                changes
``make v15-netsim``             SCAN SHIFT PASS 16 chains (chain 0 of 467 flops and
                                chain 1 of 573), RESET XCHECK PASS
``make v15-scan-table``         every chain of the chain data agrees with its trace
``make v15-equiv-final``        EQUIVALENT with the RTL of 1.4, scan held off
``make v15-floorplan``,         0 failed; 954 schedule registers within one stage
``make v15-fanout``
==============================  ======================================================

The full scan check runs on the routed netlist of every version in CI and
in ``make signoff``; it passes on 1.0, 1.1, 1.2, S3, 1.3, S3.1 and 1.5.

Listed weaknesses of version 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The scan shift simulation shows that both flops shift; no simulation
  captures into them with ``scan_en`` low, and no ATPG run measures the
  fault coverage of the restart logic around them.
- The full scan check takes a flop as functional when its output reaches
  any pin. A flop whose output reaches only logic that drives nothing
  would count as functional and be asked to stand on a chain; none does
  in any version.
- The flow's report of ``scan_en`` arrivals (``flow/mode_timing.tcl``)
  leaves out every cell named ``spare_*``, so it does not list the two
  flops' ``SCE`` pins. The shift-mode constraints bound ``scan_en`` to
  every load, these two included, and sign-off times them.

