Calamine-PEX design review
==========================

The plan was reviewed against the requirements before design work began.
Each finding below was shown with a concrete failing case, and the plan was
changed where the finding held. A second reading of the plan added the cases
S1 to S4, the closure work after the first signed-off run added C1 to C8,
the floorplan change F1 to F7, version 1.2 G1 to G9 and the derivative S3
D1 to D14. The test or run in the last column is the one that must show
the case; the testbench runs are named by their ``+test=`` argument.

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
