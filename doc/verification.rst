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
