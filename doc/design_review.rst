Calamine-PEX design review
==========================

The plan was reviewed against the requirements before design work began.
Each finding below was shown with a concrete failing case, and the plan was
changed where the finding held. A second reading of the plan added the cases
S1 to S4, the closure work after the first signed-off run added C1 to C8,
the floorplan change F1 to F7, version 1.2 G1 to G9, the derivative S3
D1 to D14 and version 1.3 V1 to V20. The test or run in the last column is
the one that must show the case; the testbench runs are named by their
``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``comp_valid`` held high while both input SRAMs fill. ``comp_ready``
       is a register and falls one cycle late, so the source transfers the
       next symbol's first sample into a full buffer, the next beat lacks its
       symbol-start flag, and the stream restarts at every symbol.
     - high
     - A one-sample holding register takes the transfer that can follow the
       last free position (S1 replaced the earlier rule of falling at two
       free positions).
     - bench run with ``comp_valid`` held high across buffer-full: no sample
       lost, no SYNC or UNDERRUN
   * - R2
     - Sample 0 transferred within about three cycles after a strobe is
       tagged one slot early, because the strobe reaches ``pex_sched``
       several registers after its pin, so L reads one lower.
     - medium
     - Polar sample indices are defined at the ports, and the writer delays
       its sample-0 mark by the difference in register depth.
     - bench restarts with sample 0 at offsets from two cycles before to six
       after a strobe, L compared
   * - R3
     - A LEVELS value captured in the cycle of a slot start takes effect in
       slot s on one run and s+1 on another, so a model with a fixed change
       slot mismatches.
     - low
     - The change slot may vary by one. The model takes it as an input.
     - bench configuration-change run, exact match at one of the two slots
   * - R4
     - Envelope tap pair 40,000 + 30,000 = 70,000 read as a signed 17-bit
       operand becomes -61,072, so the envelope MAC adds a term of the wrong
       sign.
     - low
     - The envelope pre-add sum is unsigned and zero-extended into the
       multiplier.
     - bench vectors with envelope pair sums above 65,535, compared with the
       model
   * - R5
     - ``rst_n`` alone in mid-traffic, no APB write pending: with APB-started
       rounds nothing resends FLOOR and CARRIER, and the compute side
       restarts with reset values.
     - high
     - The compute side starts every round, after its reset and after each
       round. ENABLE is accepted only after the first round.
     - bench workload resets (``rst_n`` alone, non-default LEVELS, output
       against the model)
   * - R6
     - Gray-coded clip counters in the compute domain: a compute reset changes
       several bits at once, clears counts that APB should keep, and an APB
       reset does not clear them.
     - medium
     - Saturating binary counters in the APB domain. Each clip and STATUS
       source crosses as a four-phase request, at most one a slot.
     - bench reset runs reading every counter and STATUS bit, and the clip
       run (saturation at 255 and clear)
   * - R7
     - Strobe at T and the next at T+30: the output registers load the old
       sample again with ``polar_valid`` high before the flush arrives.
     - low
     - The 100-cycle check is repeated at the east strobe register, which
       loads ``polar_valid`` low at once.
     - bench error run with an early strobe
   * - R8
     - An output phase of 32,767.75 LSB saturates to 32,767 and counts a
       clip, although it is the angle -32,768.
     - low
     - Angles are unsigned and modular: they round and wrap, and never
       clip.
     - bench vectors with phase crossing ±π, output clip counter at 0
   * - R9
     - Stage rows with 40 um channels leave too little width for the turned
       input SRAMs, and 62% counted on plain flops becomes 65% after scan
       replacement.
     - high
     - 20 um channels as placement blockages, core width 3.44 mm, area
       counted with scan flops.
     - floorplan check script in CI; outline recorded at RTL freeze
   * - R10
     - 81 pins in one 40 um gap between north SRAMs, which block Metal1 to
       Metal4.
     - medium
     - ``apb_`` pins above the input column; only ``clk`` and ``rst_n`` in
       the central gap; scan pins spread.
     - pin placement script and floorplan check of pin sides; global route
       overflow
   * - R11
     - The turned input SRAMs' Metal4 supply strips run parallel to the
       Metal5 stripes, so the grid reaches them only by chance.
     - low
     - A macro grid of their own, TopMetal1 stripes with stacked vias in each
       supply band.
     - sign-off macro and grid checks, static IR drop

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A source at the sample rate: after the 269th sample one position is
       free, fewer than two, so ``comp_ready`` falls and the 270th sample is
       never accepted. Every symbol then underruns.
     - high
     - ``comp_ready`` stays high until all 270 positions are taken, and the
       holding register of R1 catches the one transfer that can follow.
     - bench workload (source at the sample rate, every symbol complete)
   * - S2
     - FLOOR and CARRIER in two registers: a round between the two writes
       sends a pair that was never requested, for one slot.
     - medium
     - One register, LEVELS, holds both, so one write changes both.
     - bench configuration-change run
   * - S3
     - After ``rst_n`` alone, old samples left in the stage SRAMs run through
       the filters and raise clip counts although ``polar_valid`` is low.
     - medium
     - Clip events count only for valid samples, and a stage first sees a
       valid sample after its delay lines hold only new samples.
     - bench workload resets with counters read after each restart
   * - S4
     - The plan did not say which polar sample a strobe carries, so block and
       neighbor can each measure a constant L that differs by one.
     - medium
     - The interface document fixes the edge at which the port registers load
       and the window in which polar sample m is sampled; L is measured by
       that rule.
     - bench workload (L = 9,359 by the interface document's rule)

Closure
-------

After the first signed-off run, the cases below were specified but not
checked by any run, or rested on an argument rather than a proof. C1 to C4
and C7 were given checks that were seen to fail once on a broken copy of
the design (*Calamine-PEX verification*), C5 got equivalence proofs, C8 got
the kit's density rules, which failed on the unfilled layout (run record
``runs/signoff-4.rst``), and C6 stays open as its row says.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - UNDERRUN was checked only for symbol 0. A reader that missed it for a
       later symbol (check slot 17,280 or later) would pass.
     - medium
     - A run that starves symbol 1 by one sample.
     - bench ``underrun``
   * - C2
     - L was not measured after an underrun restart, whose starved start has
       no valid sample.
     - medium
     - The same run resumes the source and measures L (9,359) and the
       window as at every start.
     - bench ``underrun``
   * - C3
     - A clip event in the cycle of a counter clear, and a STATUS event in
       the cycle of its write-one-to-clear, are hidden from the ports by the
       crossing, so a clear that wins would pass.
     - medium
     - Clears swept over every cycle of the crossing, with a read-only probe
       that counts the exact coincidences and checks their outcome.
     - bench ``restarts`` and ``crossings``, ``make crossing-probe``
   * - C4
     - A LEVELS write at the exact copy cycle of a configuration round was
       accepted at either candidate slot.
     - low
     - Writes swept over the rounds; the probe marks the coincidences and
       the bench then demands the slot that the interface gives.
     - bench ``crossings``, ``make crossing-probe``
   * - C5
     - Two mutants survived on arguments (``read_wait`` without reset,
       bit 15 of ``y`` in ``y >= 0``).
     - low
     - Equivalence proofs of each mutated module against the original.
     - ``make mutant-proofs``
   * - C6
     - The ``settled`` mutant survived as "visible only under
       metastability".
     - low
     - 720 short ``rst_n`` pulses swept over an ``apb_pclk`` period; the
       mutant's internal effects were traced and shown not to reach a pin.
       The interface now gives a minimum reset pulse of 1 ns.
     - bench ``reset_compute`` (the mutant still survives, as the
       verification guide explains)
   * - C7
     - The RTL was built only at five stages, although the specification
       allows three to five.
     - low
     - A run of every bench run at ``N_STAGES`` = 3 against the model.
     - ``make stages-3``
   * - C8
     - The filled GDS had never been held to the kit's density rules.
     - high
     - Metal fill on Metal1 to TopMetal1 in the last layout stage, Activ
       fill in the die ring and the SRAM channels, and TopMetal2 straps
       widened to 12 um (*Calamine-PEX floorplan*, section *Fill*). The
       density rules then became part of sign-off's DRC.
     - sign-off ``drc`` with ``[decks] density = true``

Floorplan change
----------------

The first synthesis gave 65,000 cells instead of the estimated 103,000, so
the plan's arrangement gave an outline of 3.76:1 at 62% and the SRAM
arrangement was revisited (F1). The changed floorplan was then reviewed in
the same way, against the requirements and the plan only.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With stage SRAM A on the north edge and B on the south edge, the
       width is fixed at 3.44 mm, and 1.95 mm2 of cells and SRAMs at 62%
       give 3.44 x 0.91 mm, 3.76:1, outside the 2.3 to 2.8 of the plan.
     - high
     - Every SRAM turned, each stage's pair facing across its own logic
       column, width from the area at 5:2: 2.80 x 1.12 mm, 62.1%.
     - floorplan check (aspect, utilization) in CI
   * - F2
     - The grid had no Metal5, which the requirements name as a grid layer.
     - high
     - Metal5 stripes in the core and over each SRAM's Metal4 supply pins.
     - floorplan check of grid layers; sign-off grid and ir
   * - F3
     - SRAM B in R270 reverses the bit order against A in R90: bit 0 of the
       two halves is 575 um apart, about 30 mm of extra wire a stage, and
       up to 763 um on the input pair.
     - medium
     - SRAM B and the second input SRAM mirrored so that bit i of both
       halves sits at the same height.
     - floorplan check of bit-pair distance
   * - F4
     - A 20 um channel holds at most 14 scan pins at 1.44 um, and the west
       channel would need 16 or more.
     - low
     - Scan pins spread along the north edge above their chains.
     - floorplan check of pin sides
   * - F5
     - 79 ``apb_`` pins at 1.92 um span 150 um, wider than the 100 um input
       column.
     - low
     - The span is stated as 150 um centred over the input column.
     - floorplan check of pin sides
   * - F6
     - The FLOOR and CARRIER copies pull the output unit's registers about
       480 um west of the east pins.
     - low
     - None: the ``polar_`` paths keep about 1 ns of slack, and the check
       requires the output unit east of stage 4.
     - placed timing of ``polar_`` outputs
   * - F7
     - A clock trunk along the middle band crosses four SRAM walls with no
       buffer sites.
     - low
     - The trunk keeps to the middle line, but its buffers stand in the
       logic columns and only its wires cross the SRAM walls.
     - clock tree report: registers within 0.060 ns of the mean, SRAMs
       0.16 to 0.22 ns early (first routed layout)

Version 1.2
-----------

The clock gating plan and the rule for stitching scan chains by stage
(*Calamine-PEX specification*, section *Version 1.2*) were reviewed before
the RTL patch and the layout changes were written, in the same way and
against the same documents. Every register's loads were traced in the
first synthesized netlist of version 1.2, and the clock tree was worked
from the tree log of version 1.0. G1 to G8 are the findings. G9 came later,
from the mutant check of the first sign-off run of 1.2 (signoff-7).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The fanout check names a load's column by the load's instance name,
       while the rule moves registers into the chains of the column they
       serve. Two bits of ``u_sched.sched_east`` next to each other in a
       stage 1 chain give the first one loads in stage 1 and in the west
       units (178 such pairs in the placement of version 1.1).
     - high
     - The chain planner follows every schedule register with a flop named
       in its load column, and stops if it cannot.
     - ``make v12-fanout`` with scan loads counted, on the routed netlist;
       the same check fails on the routed netlist of version 1.1 (417
       registers)
   * - G2
     - The rule is undefined for registers whose loads lie in two columns,
       such as a stage's ``out_env``, which feeds its own hold multiplexer
       and the next stage.
     - medium
     - A register whose loads lie in one column joins that column's
       chains; any other register stays in the column of its name. Only
       schedule registers are held to one column.
     - the chain planner's own check of every schedule register; ``make
       v12-fanout``
   * - G3
     - Chains of the column that a register serves run wherever the placer
       left it: the forward schedule copies of stages 2 to 5 lay up to
       1.3 mm from the stage that reads them, so scan wire grows.
     - medium
     - The pins are matched to chains by least cost so that each pin lies
       over its chain, and the chains go in before the placement that
       follows, which pulls the copies to their successors. The scan wire
       is recorded in ``runs/power-2.rst``.
     - floorplan check of scan pins over their chains; scan shift
       simulation of all 16 chains; router DRC
   * - G4
     - With about 75 gates the root cannot take every gate branch within
       the fanout limit of 8, and branches from trunk level 2 arrive 0.4 to
       0.6 ns after the taps, so every group is padded to a later aim.
     - medium
     - Gates with more than 25 registers hang from the root as in version
       1.0, smaller ones from the trunk's centre node. The first layout,
       with level 2, confirmed the case (aim 2.07 ns, 507 pad buffers).
     - clock tree log of each layout; sign-off ``clocks``; insertion delay
       in *Calamine-PEX integration notes*
   * - G5
     - The enable table of the draft used a bare bar for OR, which a
       rendered table splits into another column, so ``sum_i`` would read
       as gated by ``flush`` alone.
     - low
     - Enables are written with "or" in the documents; the RTL patch is the
       reference.
     - equivalence proof of the synthesized netlist against the RTL of
       version 1.2;
       bench ``workload``
   * - G6
     - The draft said that every gate is closed during a compute reset. The
       input unit's sample gate is open during reset and while ENABLE is
       clear, because its enable contains ``!enable``.
     - low
     - The specification says so. The registers behind it are held by
       their asynchronous reset while it is open in reset.
     - ``make xcheck``; bench ``reset_compute``
   * - G7
     - The fanout check did not know the stage's local schedule copies
       (``slot_cycle``, ``flush``, ``tap``, ``coef``, ``floor_level``), 335
       bits that a wrong load would not show.
     - low
     - They are schedule registers of the check now (954 in all).
     - ``make check-fanout``
   * - G8
     - ``scan_en`` reaches every gate's test enable, which no mode times:
       both modes hold it constant. A gate's clock pin leads its registers
       by up to 1.1 ns at the slow corner.
     - low
     - The integration notes ask for ``scan_en`` to settle low at least one
       clock period before a capture edge.
     - none; the tester's protocol
   * - G9
     - The only run with slots longer than 104 cycles (``offsets``) has no
       output clip, so bit 6 of the output unit's slot counter held at 0
       survived: cycle 104 then looks like cycle 40, and the unit takes its
       result a second time, which shows only as a second clip count. The
       interface also did not say in which cycle an invalid sample starts
       to carry a new LEVELS pair.
     - medium
     - The interface gives the pair delay, 2 x ``N_STAGES`` + 7 cycles,
       and ``v1_2/tb.patch`` adds two runs to the bench of 1.2.
     - bench ``long_slots`` (strobes 105 and 130 cycles apart, the output
       clip count against the model) and ``levels_slot`` (a pair taking
       effect at every slot position, every offset after it)

Derivative S3
-------------

The plan for S3, version 1.2 at three stages on an outline of its own
(*Calamine-PEX specification*, section *Derivative S3*), was reviewed twice
by a reviewer who had no part in it. The first reading, before S3's limits
were locked, gave D1 to D5 (S1 to S5 of *Calamine-PEX design review*,
section *Derivative S3*). The second came after the outline had been
derived from S3's first synthesis and before its layout was judged. It
tried the SRAM columns, the pins, the schedule, the grid, the clock tree
and the chains against the new outline, read S3's first trial layout and
ran the floorplan and fanout checks on it, and gave D6 to D14.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Sign-off builds the top at its parameter defaults and its bench may
       not override a parameter, while the locked bench reaches three
       stages only through the override. At the default of 5, sign-off
       would build twelve SRAMs and the bench would expect the L of five
       stages.
     - high
     - ``s3/rtl.patch`` sets the default of ``N_STAGES`` to 3, and
       ``s3/tb.patch`` adds lines that build the dut at its default when
       ``PEX_DUT_DEFAULTS`` is defined, while ``PEX_N_STAGES`` selects the
       three-stage expectations.
     - S3's sign-off bench, coverage and mutants; equivalence of S3's
       netlists with its RTL
   * - D2
     - S3's limits hold no die area, so S3 laid out on the core of version
       1.2 at about 42% would pass every sign-off check.
     - high
     - The floorplan document derives the outline, ``s3/settings.tcl``
       fixes it and the floorplan check holds both DEFs to it. It joins the
       locked limits as a die area goal at the next review.
     - floorplan check ``outline`` on the placed and routed DEFs (seen to
       fail on S3's DEF against the core of version 1.2)
   * - D3
     - The ceiling of 137,000 cells with sign-off's size ratio admits more
       cells than the machine can sign off at 130 nm.
     - low
     - None. The ceiling follows the rule of the block, and S3's measured
       count (44,974) is its planned size.
     - sign-off ``size``
   * - D4
     - CI runs S3's bench but not its mutants, whose draw differs at three
       stages, so a miss of the bar would first show in ``make signoff``.
     - medium
     - As for version 1.2, mutants and coverage run in ``make signoff``
       and CI runs lock, design and bench.
     - S3's sign-off in ``make signoff``
   * - D5
     - S3's side pins keep the order of version 1.2 but move on the shorter
       edges, and no neighbour has agreed either pin order.
     - low
     - S3's pin order is listed open with both neighbours.
     - README open items; ``doc/pin_order_s3.rst``
   * - D6
     - The outline is now fixed at 2,362.08 x 960.12 um (2,267,881 um2),
       but the limits still hold no die area. Only the project's floorplan
       check, which sign-off does not run, stops S3 on another outline.
     - medium
     - Closed. S3's limits now hold a ``die_area_um2`` goal of 2,267,400
       to 2,268,400 um2, and CI still runs the floorplan check on S3.
     - sign-off goals ``die_area_um2`` in the second release of S3
       (``runs/release-s3.rst``, 2,267,880 um2, SIGNOFF PASS)
   * - D7
     - Chain 0 of the input unit has its pins 39.1 um outside its flops,
       because the APB row and its 10 um keep-out push them west, and the
       check allows 25 um. S3 passes only through a margin of 50 um in its
       settings, which the floorplan document did not give. The document
       also named stages 4 and 5 in its rules, a 2 um halo against the
       3 um setting, and 76.5 um of rows beside the input SRAMs where the
       row grid leaves 19 rows.
     - low
     - The floorplan document gives the 50 um margin with its reason, the
       rules for any stage count, the 3 um halo and the rows.
     - floorplan check ``scan pins over their slices``
   * - D8
     - S3's stage pitch is 661.72 um, above the plan's figure of about
       620 um a cycle for schedule bits, and at the first placement the
       schedule nets ran up to 940 um.
     - low
     - None for timing: a 1.3 mm wire costs about 0.4 ns against about
       5 ns of room. The floorplan document gives the longer pitch.
     - ``make s3-fanout``; placed, routed and sign-off slack
   * - D9
     - The input SRAMs leave 19 rows above and below them at the lower
       core height, and the narrow west bands push 1,093 of the
       interpolator's 1,426 registers into stage 1's pitch.
     - none
     - None. The core is 137.8 um above its minimum, placed density stays
       at 33% to 54% in every band, and the kit has no tap cells.
     - floorplan check; router DRC
   * - D10
     - The west and east edges are 960 um long, against 1,145 um at five
       stages.
     - none
     - None. The side pins stand in the strap gaps of the outer SRAMs in
       any outline, and 102 gaps stay free on the west edge and 70 on the
       east.
     - floorplan check pin rules
   * - D11
     - The grid and static IR drop at the new size and aspect ratio.
     - none
     - None. The supply pins keep the 75.6 um pitch, the power density is
       about that of version 1.2 (38 mW/mm2), and a strap fed from one end
       only would drop 0.64% against 3%.
     - sign-off ``grid`` and ``ir``
   * - D12
     - ``clk`` stands over the channel of stages 1 and 2, 142 um west of
       the die centre, and the farthest register is about 2,250 um of tree
       wire from it.
     - none
     - None. The port registers' taps lay within 0.053 ns of the mean in
       the trial tree, against 0.19 ns, and the SRAM clocks 0.22 to 0.25 ns
       early, within 0.3 ns.
     - sign-off ``clocks`` and ``slack``
   * - D13
     - The longest chain holds 412 flops, 0.4 flop under 10% above the
       mean of 374.9 over all 16 chains.
     - none
     - None. The planner fills each chain up to the cap.
     - floorplan check ``scan chain lengths``; ``make s3-netsim``
   * - D14
     - No target wrote S3's pin order, and ``make pin-order`` on S3's
       build would have overwritten the document of the five-stage block.
     - low
     - ``make s3-pin-order`` writes ``doc/pin_order_s3.rst``.
     - none; the document is written from the routed DEF

The second reading recomputed the outline (1,360,724 um2 at 62% gives
2,194,716 um2, a core of 2,342.88 x 937.44 um in 248 rows, 61.96% and
2.50:1), the core height, the stage columns, the pin gaps, the schedule
wire, the IR estimate, the port register skew of the trial tree and the
chain lengths, and found every one to close. It did not run sign-off's
``ir``, fast-corner timing, the scan shift simulation or the bench.

Version 1.3
-----------

The plan of version 1.3 (*Calamine-PEX specification*, section *Version
1.3*) was read twice before its floorplan was built. The first reading
found the six faults V1 to V6, whose fixes went into the plan. The second,
by a reviewer who had no part in the plan, tried to break it with concrete
cases: the banks that lose their enable, the spare clusters against the
placement and the SRAM channels, the timing of ``scan_en`` in both modes
and at the APB chain, and the area and power goals. It gave V7 to V20.
Run sdc-1 is the build of commit ``bb8b844`` with sign-off's crossings and
clocks checks and the floorplan check, and run v1_3-1 is the full sign-off
run on the same layout (``runs/v1_3-1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The crossing bounds of 1.2's shift file run from clock to clock, so
       ``-from [get_clocks clk]`` also takes the ``clk`` input delay of
       ``scan_en`` to chain 15 and ``scan_out[15]`` and holds it to
       6.45 ns. With ``scan_en`` free that misses by about 3 ns at each
       scan enable of chain 15 and by about 10 ns at ``scan_out[15]`` (V13
       gives the measured figures).
     - high
     - The bounds name registers (``all_registers -clock``). ``scan_en``
       has no clock and is bound to 6.45 ns at every scan flop, clock gate
       test enable and ``scan_out`` gate, with its hold check given up.
     - sign-off ``slack``, ``constrained`` and ``exceptions`` of the shift
       mode, passed in v1_3-1 (shift setup +3.313 ns at the slow corner);
       the flow's final stage,
       which fails on a shift-mode miss; sdc-1: least slack of ``scan_en``
       +3.920 ns at the slow corner
   * - V2
     - A bank whose D input moves between loads and that loses its enable
       draws internal power at its D pins on every transition while its
       clock is stopped, where the hold multiplexer kept D equal to Q.
     - medium
     - Such banks keep their enable, for example a MAC's ``rounded`` (96
       accumulate cycles a slot) and a stage's ``centre`` (96 reads).
     - sign-off ``power`` by group beside 1.2's 119.69 mW, and the
       ``power_mw`` goal of 123 mW: 119.79 mW in v1_3-1, the flops
       33.00 mW against 32.97 mW
   * - V3
     - With capture in the shift mode, ``test_mode`` bypasses both reset
       synchronizers while the functional paths are live, and the reset
       entries of the crossings check name the functional mode only.
     - medium
     - The shift mode has crossing entries of its own for ``rst_n`` and
       ``apb_presetn``, with their reasons, and the resets are bound like
       ``scan_en``. The tester holds them high while either clock runs.
     - sign-off ``crossings``: passed in sdc-1, 4,178 crossings from
       ``rst_n`` and 216 from ``apb_presetn`` in the shift mode;
       ``constrained``, passed in v1_3-1
   * - V4
     - Timed against a clock, a free ``scan_en`` makes every scan flop and
       clock gate a register on a port path, which the clocks check holds
       within 0.6 ns of the mean arrival, while the gates lead their
       registers by up to about 1.1 ns at the slow corner.
     - medium
     - ``scan_en`` is bound like an asynchronous input
       (``set_max_delay -ignore_clock_latency``, hold given up), because
       the tester changes it only while both test clocks are stopped. The
       integration notes give that timing.
     - sign-off ``clocks``: passed in sdc-1, 98 port registers of ``clk``
       in the shift mode, worst 0.124 ns from the mean, and no scan flop
       or gate counted for ``scan_en``
   * - V5
     - ``u_input.read_word[0]`` and ``[1]`` share one gate and load by
       ``read_load_select``, so the hold multiplexer stays on 1.2's worst
       path (``A_DOUT`` into ``u_input.read_word``, +0.200 ns, 161 ps in
       the multiplexer) whatever else changes.
     - low
     - Each word has a gate of its own, enabled by ``read_load`` with its
       select, and loads on every edge of it.
     - equivalence of 1.3's netlist with 1.2's RTL; the bench of 1.2;
       sign-off ``slack`` in v1_3-1: the worst path is now ``A_DOUT[3]``
       into ``u_input.read_word[1][3]`` without a multiplexer, +0.276 ns
   * - V6
     - A spare count set by the cell share alone leaves registers far from
       any cluster.
     - low
     - The count follows from the reach: one cluster in every tile that
       keeps each register within 200 um (x plus y) of a cluster.
     - floorplan check spare rules on the placed and routed DEFs, seen to
       fail with one cluster deleted and with a reach of 150 um; sdc-1: 66
       clusters, farthest register 189.6 um
   * - V7
     - The cell area goal is likely missed by about 2,000 to 7,000 um2.
       The hold multiplexers that can go are at most 14,914 um2 (3,436 of
       them in ``read_word``), the spares about 187 um2 a cluster for 64
       to 70 clusters, and extra hold buffers 4,600 to 9,100 um2. The goal
       is read on the final DEF, where 1.2's 1,214,911.35 um2 held 3,724
       hold cells (43,685 um2) and 7,910 setup rebuffer cells (56,551 um2)
       over its placed 1,115,983 um2.
     - high
     - None was needed. Synthesis saved 14,284 um2, the spares took
       12,933 um2 and 430 more hold cells about 4,540 um2, and setup
       repair needed 745 fewer buffers.
     - sign-off ``goals`` ``cell_area_um2`` at most 1,214,911: 1,212,681
       um2 in v1_3-1, 2,230 um2 under the goal
   * - V8
     - Removing a hold multiplexer cuts 50 to 211 ps of minimum delay, and
       627 of the 1,011 D pins concerned fall below the route hold margin
       of 0.18 ns, so hold padding grows.
     - high
     - None beyond the flow's hold repair, with the margins of 1.2. The
       hold cells count against the area goal (V7).
     - sign-off ``slack`` (hold) and ``goals``; the hold cell count in the
       run record of 1.3: hold +0.058 ns at the fast corner and 4,154
       hold cells against 1.2's 3,724 (v1_3-1)
   * - V9
     - Keeping the enables of ``centre`` and of the CORDIC results costs
       area for microwatts: ``centre`` toggles at 2.7 to 3.3%, about
       0.025 mW against 3,925 um2.
     - medium
     - None. ``v1_3/rtl.patch`` keeps both enables.
     - sign-off ``power`` and ``goals``: 119.79 mW and 1,212,681 um2 in
       v1_3-1
   * - V10
     - ``sum_i`` (+0.287 ns) falls between the 0.3 ns rule and the counter
       rule, and the ceiling on timing is then about +0.28 ns, since the
       next worst path is ``u_stage_2.u_vector.z`` at +0.283 ns.
     - medium
     - None. ``u_interp.sum_i`` reads itself and keeps its enable.
     - sign-off ``slack``: +0.276 ns in v1_3-1, at ``read_word[1][3]``
   * - V11
     - A ``set_max_delay -from scan_en`` still lets ``scan_out`` take its
       8 ns output delay, which counts from a clock edge, so ``scan_out``
       misses by 4.28 ns. A clocked ``scan_en`` breaks the port register
       rule instead: 54 of 88 gates lie more than 0.6 ns from the mean at
       the slow corner, the earliest at 0.969 ns against 1.814 ns.
     - medium
     - A second bound of 6.45 ns ends at ``scan_out_gate_*/B``, and
       ``scan_en`` stays without a clock.
     - sdc-1: least slack at the ``scan_out`` gates +4.554 ns at the slow
       corner; the hand-off check, which accepts only the timer's note on
       each of these 16 pins; sign-off ``slack``, passed in both modes in
       v1_3-1
   * - V12
     - The crossings check will search the shift mode, where 19 of 25
       synchronizer first stages feed another flop's scan input (chain 6
       had ``g_event_sync[3..5]`` first stages in a row), so ``scan_en``
       may need a crossing entry of its own.
     - medium
     - None needed. Sign-off takes ``scan_en`` as 0 from the [[inserted]]
       entry in both modes and does not search the chains. The path from a
       first stage to the next scan input is live only while ``scan_en``
       is 1, when the first stage loads its own scan input, and no chain
       ends on a first stage.
     - sign-off ``crossings``: passed in sdc-1 with no unlisted crossing
       in either mode (20 of 25 first stages shift into another flop's
       scan input on that layout)
   * - V13
     - The misses that V1 names measure -5.05 ns on chain 15 and -12.91 ns
       at ``scan_out[15]`` on 1.2's file, against about -3 and -10 ns in
       the plan.
     - low
     - The fix of V1 covers both.
     - as V1
   * - V14
     - A greedy cover needs 64 clusters at 200 um and 69 at 190 um, and a
       uniform lattice reaches only 224 to 255 um. Sites must keep about
       20 um off SRAM pin edges and dense bins, and the distance must hold
       on the final DEF too.
     - medium
     - Clusters are planned by tile on the placement, clear of SRAM halos
       and blockages, and the floorplan check measures the reach on both
       DEFs, from each register's centre to the nearest cluster centre.
     - floorplan check ``spare reach`` on the placed and routed DEFs;
       sdc-1: 190.0 um placed, 189.6 um routed
   * - V15
     - Spares must be created after the chains are stitched and kept out
       of the chain table and its checks. A plain ``dfrbpq_1`` would save
       about 950 um2, and the equivalence check needs the spares removed
       from its copy of the netlist.
     - low
     - The spare step runs after stitching, and spare flops join no chain.
       The spare flop stays the scan cell ``sdfrbpq_1``. The equivalence
       check needs no change, since the spare outputs are open and reach
       no compared point.
     - floorplan check ``spare inputs tied`` and ``scan chains`` (8,299
       flops, none a spare, in sdc-1); ``make v13-equiv-final`` proved the
       routed netlist with its spares equal to the RTL of 1.3; the scan
       chain table and the view check count the spares apart
   * - V16
     - The levels ``floor`` and ``carrier`` of ``u_sched`` keep their
       enables under the plan's rules.
     - low
     - ``v1_3/rtl.patch`` loads them from the pending pair on every edge
       of their gate, which opens only with ``apply``, and takes the
       enable off the pending pair, whose gate opens only with
       ``config_valid``.
     - equivalence of 1.3's netlist with 1.2's RTL; bench
       ``levels_slot``, passed in sign-off's ``bench`` in v1_3-1
   * - V17
     - A comment of the functional file, which every version shares, said
       that sign-off holds ``scan_en`` in both modes, and
       ``scripts/handoff_sdc.py`` resolves only
       ``[info exists ::env(SIGNOFF_MODE)]`` among sign-off's variables.
     - low
     - The comment says that only its own mode holds ``scan_en``. The
       shift file of 1.3 reads no sign-off variable, and the script writes
       its copy.
     - ``make v13-handoff`` (both copies written on the sdc-1 build, and
       the shift copy read in a plain OpenSTA session with only the 16
       notes of V11); the view check, 38 of 38 on the build of v1_3-1
   * - V18
     - With capture in the shift mode, capture pulses on both test clocks
       need a tester rule, since the crossing paths have no hold check.
     - low
     - The integration notes ask for every edge of one test clock to lie
       at least 10 ns from every edge of the other in a capture.
     - none; the tester's protocol
   * - V19
     - ``read_word[1]`` has no Q activity in the workload, so the power
       check prices neither its new gate's savings nor its loads.
     - low
     - None.
     - sign-off ``power``: 119.79 mW in v1_3-1
   * - V20
     - The hubs have room, and the starting utilization is about 61.9%.
     - info
     - None.
     - floorplan check ``utilization at start``: 61.81% in sdc-1
