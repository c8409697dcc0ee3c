First synthesis
===============

This is the first synthesis of the complete RTL at the real clocks (6.45 ns
for ``clk``, 20 ns for ``apb_pclk``). It reads the slow-corner Liberty of
the cells and both SRAMs and the technology LEF, keeps registers by name
and polarity, and keeps every clock gate. You can repeat it with
``make synth``, which takes about 11 s on 8 threads.

Cells
-----

=============================================  ==========  ============
Kind                                           Count       Area (um2)
=============================================  ==========  ============
All instances                                  64,752      1,828,858
SRAM macros (10 of 256x48, 2 of 256x64)        12          894,860
Standard cells                                 64,740      933,998
Flip-flops                                     8,133       398,707
Clock gates (``sg13g2_slgcp_1``)               16
Buffers                                        1,937
Tie cells                                      2
Logic cells, buffers and ties aside            62,801
=============================================  ==========  ============

The sign-off size check agrees (``synth_cells=64740``, "the design has
62801 of the 206000 cells planned"). Placement buffers, the reset and scan
enable trees, hold repair and scan flops will add to this.

Timing
------

Synthesis builds against a late derate of 10%, 5% above sign-off's, to
leave room for layout. Its own estimate of the layout (wires, clock tree
and port buffers) meets the 6.45 ns clock with 0.025 ns to spare, and that
is the WNS recorded in the run table.

The latest paths of that estimate are the multiplier stages of the stage
MACs and the SRAM read of the input buffer:

==========================================================================  ========
Path                                                                        Slack
==========================================================================  ========
``u_stage_2.u_mac_q.sum[6]`` to ``u_stage_2.u_mac_q.product_high[25]``      0.025
``u_stage_2.u_mac_env.coefficient_held[9]`` to ``...product_high[25]``      0.096
``u_input.u_sram_1.u_macro/A_DOUT[40]`` to ``u_input.read_word[1][40]``     0.111
==========================================================================  ========

The tool's own timing report, with ideal clocks, sign-off's 5% derates and
wire loads by fan-out alone, is more pessimistic. It reads a WNS of
-0.777 ns and a TNS of -186.2 ns, on ripple-carry rounding chains of the
CORDICs:

==================================================  ========
Endpoint                                            Slack
==================================================  ========
``u_stage_3.u_rotate.out_q[1]``                     -0.777
``u_stage_1.u_vector.magnitude[0]``                 -0.773
``u_stage_1.u_vector.magnitude[4]`` to ``[6]``      -0.757
``u_stage_3.u_rotate.out_i[14]``                    -0.721
``u_output.u_cordic.y[21]``                         -0.696
==================================================  ========

A plain timer on the netlist with no wire load at all gives +0.50 ns on
``clk`` (the input buffer's SRAM read into ``read_word``). The placed
layout decides between these figures. If the CORDIC rounding chains miss
after placement, they are the first to look at.

Two findings are for layout. The synchronized resets drive about 4,400
register pins unbuffered, which the flow has to buffer, so their recovery
slack means nothing until then. Hold into the SRAMs' ``A_DIN`` reads
-0.83 ns at the slow corner with no wires, so hold repair at the macros is
needed.

Checks
------

The netlist is proved equal to the RTL by ``make equiv`` in 13 s. The proof
takes the 12 SRAMs as boxes compared at their pins, lets registers be
matched freely rather than one to one, and leaves out glitches on clocks
and resets, since the design has two clocks.

The early sign-off run on the netlist passes every check that it runs::

   PASS  lock         2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   SIGNOFF PARTIAL calamine_pex (not signed off): 4 passed

Not checked here: glitches and crossings in the equivalence check (the rule
is off with two clocks), the shift mode's scan paths (the chains are
stitched after placement), and all layout timing.

Synthesis warns that the reset bypass multiplexer of ``pex_reset_sync`` is
built of gates, so it can glitch when ``test_mode`` and the reset change
together. Because ``test_mode`` is static in use, the gates are left as
they are.
