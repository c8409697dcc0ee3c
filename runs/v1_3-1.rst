v1_3-1: first layout and sign-off of version 1.3
================================================

Version 1.3 is version 1.2 with the load enables removed behind the clock
gates where the gate enable already is the load condition, the read words
of the input unit on a gate each, 66 clusters of spare cells, and a
shift-mode file of its own in which ``scan_en`` is free
(*Calamine-PEX specification*, section *Version 1.3*). This record covers
``make v13`` from the netlist to GDS on commit ``bb8b844`` and the first
full sign-off run on that layout (``so13a``)::

   signoff run signoff/calamine_pex_1_3.toml -j 6 --out .../so13a

``runs/runs.csv`` lists the stages as synth-1.3-1, place-1.3-1 and
route-1.3-1, and the sign-off run as signoff-1.3-1.

The build inputs of ``bb8b844`` are those of the later commits up to the
``make signoff`` record, which only added scripts, records and documents.

Synthesis
---------

Synthesis gave 64,107 standard cells and 935,511 um2 against 65,544 cells
and 949,794 um2 for 1.2, so 1,437 cells and 14,284 um2 fewer, with the
same 8,299 registers and an estimated slack of +0.12 ns (1.2: +0.06 ns).
The table below gives the cells by unit. A cell without a unit in its name
is counted with the unit that most of its loads belong to
(``scripts/unit_area.py``, ``make v13-unit-table``).

.. include:: v1_3-units.rst

The five stages lose 143 to 264 cells each, the hold multiplexers of the
sample, envelope, phasor and result banks. The input unit loses 155 cells
with the shared read-word multiplexers, and the schedule and output units
72 and 78.

Placement, tree and global route
--------------------------------

The outline, pins, clock tree plan and settings are those of 1.2. The
spare step ran after the incremental global placement and planned 66
clusters, 990 cells and 12,933 um2::

   spares: every register lies within 189.1 um of a cluster centre
   spares: south 21, north 21, input 2, gap1 2, stage1 4, stage2 4, stage3 4, stage4 4, stage5 4, 66 clusters

The layout followed 1.2's closely. The table compares the stage reports of
``make v12`` and ``make v13`` from the same session.

=====================================  ===========  ===========
Figure                                 1.2          1.3
=====================================  ===========  ===========
Clock aim after balancing              1.778 ns     1.814 ns
Setup after the tree, slow             +0.213 ns    +0.244 ns
Hold buffers at the tree (0.1 ns)      1,426        1,471
Setup at global route, slow            +0.323 ns    +0.375 ns
Hold endpoints under 0.18 ns           2,930        3,391
Hold buffers at global route           2,271        2,662
Hold cells in the routed block         3,724        4,154
Setup repair buffers in the block      7,910        7,165
Final setup, slow (flow)               +0.237 ns    +0.305 ns
Final hold, fast (flow)                +0.124 ns    +0.109 ns
=====================================  ===========  ===========

Global route left no overflow, and detailed routing ended with 0
violations and 0 antenna violations. The hold repair grew by 430 cells
(about 4,500 um2), because the multiplexers that left the data paths had
also added delay to them. Setup repair needed 745 fewer buffers. Repair
after the tree also moved the last loads of ``rst_n`` onto the port, which
a buffer step now mends in the tree and global route stages::

   buffer_bare_ports: rst_n drove 2 pins of logic, now behind a buffer

.. image:: ../doc/images/calamine_pex_1_3_routed.png

The rings mark the 66 spare clusters: 21 along each long edge, four in
every stage column, two in the input column and two between the input
column and stage 1.

Sign-off
--------

``so13a`` passed every check but ``record``, since ``runs/signoff.csv``
had no row for 1.3 yet::

   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for calamine_pex_1_3: run once with --record, and commit it
   SIGNOFF FAIL calamine_pex_1_3 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The figures were then written with ``--record`` on the checks that own
them (``--only bench,size,placement,routing,power,slack,exceptions,constrained``).
``runs/signoff-10.rst`` gives the run of ``make signoff`` that followed.

=======  ================  ============  ============
Mode     Corner            Setup (ns)    Hold (ns)
=======  ================  ============  ============
func     slow, 1.08 V      +0.276304     +0.224212
func     typical, 1.20 V   +2.402446     +0.125010
func     fast, 1.32 V      +2.679764     +0.057561
shift    slow, 1.08 V      +3.312579     +0.224175
shift    typical, 1.20 V   +4.514123     +0.125001
shift    fast, 1.32 V      +5.183109     +0.057561
=======  ================  ============  ============

The worst functional setup path is still the read of the input SRAM, now
without the hold multiplexer: ``u_input.u_sram_1`` ``A_DOUT[3]`` to
``u_input.read_word[1][3]``, +0.276 ns, where 1.2's ran through a 161 ps
multiplexer into ``read_word`` at +0.200 ns. The worst hold is at the
fast corner into the input SRAM's data pins, ``u_input.write_word[62]``
to ``u_input.u_sram_1`` ``A_DIN[62]``, +0.058 ns (1.2: +0.054 ns). The
worst shift-mode setup path is the reset bypass of ``rst_n`` into a
recovery check, +3.313 ns at the slow corner. ``runs/sdc-1.rst`` gives
the timing of ``scan_en`` at its three kinds of load, +3.920 ns at the
scan flops, +4.284 ns at the clock gates and +4.554 ns at the
``scan_out`` gates against the bound of 6.45 ns at the slow corner.

==========================  ===============  ===============
Figure                      1.2              1.3
==========================  ===============  ===============
Cell area, goal 1,214,911   1,214,911 um2    1,212,681 um2
Spares                                       990 cells,
                                             12,933 um2
Power, goal 123 mW          119.69 mW        119.79 mW
Clock tree                  19.13 mW         19.33 mW
Sequential                  32.97 mW         33.00 mW
Combinational               11.46 mW         11.34 mW
SRAMs                       56.13 mW         56.13 mW
Static IR drop              0.31%            0.28% (3.41 mV)
Port register skew          0.181 ns         0.124 ns
Mutants, all                26 of 30         26 of 30
Mutants, control            19 of 20         18 of 20
Lines, branches             99.27%, 94.24%   99.27%, 95.98%
==========================  ===============  ===============

Power rose by 0.10 mW. The clock tree draws 0.2 mW more, for the extra
hold buffers on the data side and the second read gate, and the logic
draws 0.1 mW less, so the banks that kept their enables, whose inputs move
between loads, held the D-pin power that the review had feared. The cell
area is 2,230 um2 under the goal, after 12,933 um2 of spares and 4,540 um2
of added hold cells. Branch coverage rose to 95.98% with the unreachable
arms of the removed enables gone.

Five of the six surviving mutants are 1.2's: the lost resets of
``u_input.read_wait``, ``u_stage_2.floor_level`` and
``g_stage_5.u_stage_5.pointer``, bit 15 of ``y`` stuck at 1 in the stage 1
vectoring rotator, and ``u_config_cdc.settled`` stuck at 1 in control. The
sixth, in control, is new: the inverted enable of ``u_output.u_result_gate``,
whose bank now loads on every edge of its gate. *Calamine-PEX verification
guide*, section *Version 1.3*, gives what covers each.

Flow and sign-off timing
~~~~~~~~~~~~~~~~~~~~~~~~

The flow's final report and sign-off find the same worst endpoints. Setup
at the slow corner ends at ``u_input.read_word[1][3]`` in both, +0.305 ns
in the flow against +0.276 ns in sign-off, so the flow is 29 ps
optimistic. Hold at the fast corner ends at the input SRAM's ``A_DIN``
pins in both, +0.13 ns in the flow against +0.058 ns in sign-off, about
72 ps apart, a little more than the 66 ps of S3 and 1.2. The
``route_hold_margin`` of 0.18 ns still covers it. Shift setup agrees
within 10 ps (+3.304 ns against +3.313 ns at the slow corner).
