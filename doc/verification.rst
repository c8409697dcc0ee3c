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
                    at 255 and clear (R6), an early strobe (R7), ENABLE cleared and
                    set mid-symbol, underrun, sample-0 offsets +1, +4, -1
``offsets``         strobes 104 and 105 cycles apart, offsets +2 and +5,
                    ``apb_presetn`` alone with counters non-zero
``reset_compute``   ``rst_n`` alone mid-traffic: registers kept, a west transfer and
                    an APB access in the first cycle after release, 40 short pulses
                    right after LEVELS writes
``reset_register``  ``apb_presetn`` alone and both resets together mid-traffic,
                    ``apb_pready`` low in reset, defaults, an access in the first
                    cycle after release, a strobe error kept across the APB reset
``errors``          register decode and fields, misplaced and missing symbol start,
                    strobe errors while disabled and while restarting
==================  ==================================================================

Together the six runs measure L = 9,359 at nine sample-0 offsets from -2 to
+6 cycles around a strobe (R2), and take about 22 s in the sign-off bench
check.

Checks that the runs cannot make are printed as ``MISS`` lines:

- UNDERRUN for a symbol after the first, whose check slot is 17,280 or
  later (about 0.9 million more cycles).
- L after an underrun restart (the starved start has no valid sample).
- A clip event in the cycle of a counter clear, and a STATUS event in the
  cycle of its write-one-to-clear: the crossing hides the cycle from the
  ports.
- A LEVELS write at the exact copy cycle of a configuration round; only
  the two candidate change slots are checked.

``N_STAGES`` below 5 is not simulated, because the bench may not override
the design's parameters.

Mutants
-------

Sign-off's mutant check catches 28 of 30 mutants over all modules and 19 of
20 in control logic (the bars are 26 and 14). Three mutants survive:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason it survives
   * - ``pex_cordic_vector``: bit 15 of ``y`` stuck at 1 in ``y >= 0``
     - Equivalent. The comparison with 0 depends on the sign bit alone (bit
       21), so bit 15 never changes its result.
   * - ``pex_input``: ``read_wait`` loses its reset
     - Probably equivalent. The register is a one-cycle pulse that is
       reloaded at the first clock edge inside any reset, so the lost reset
       lasts less than a cycle. Resets at seven points of the pre-roll and
       on the pulse's own edge were all followed by an exact next start.
   * - ``pex_config_cdc``: ``settled`` stuck at 1
     - Visible only under metastability. It shortens the time for which the
       compute side holds its request low after a reset, but even a
       one-cycle ``rst_n`` holds it low for longer than an ``apb_pclk``
       period. The only pin-visible effect is that ``comp_ready`` rises 16 to
       20 cycles after release instead of 28 to 31, both within the
       specified 0.2 us.

These are listed as known weaknesses of the testbench, not as passes.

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
=========================  ===============================================  ==========================
