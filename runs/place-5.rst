SRAM address slew
=================

Place-1 left three SRAM address pins over their 0.6 ns slew limit. Each
address bit is computed in the logic band and reaches the SRAM over about
200 um of wire from a small gate (an ``sg13g2_xor2_1`` in the worst case).
Three fixes were tried in turn.

==========  ======================================  ==========  ===========  ============
Run         Change                                  WNS (ns)    Worst slew   Pins over
==========  ======================================  ==========  ===========  ============
place-1     none                                    0.219       0.70 ns      3
place-2     second repair_design after timing       0.101       0.85 ns      2
place-3     repair_design with a 20% slew margin    0.218       0.72 ns      3
place-4     buffer beside each pin, after legalize  0.206       none         0
place-5     as place-4, plain repair_design         0.216       none         0
==========  ======================================  ==========  ===========  ============

Neither a second repair nor a slew margin reached these pins, and the
second repair cost 0.3 ns on the reset recovery paths, so both were
dropped. The violations appear during legalization, which moves the driving
gates. A buffer inserted before legalization found nothing to mend, so the
step now runs after ``improve_placement``. It reads the slew violators,
puts an ``sg13g2_buf_2`` 6 um from each SRAM input that misses its limit,
on the core side, and legalizes again::

   detail_place: buffered 1 SRAM inputs for slew

Place-4 and place-5 ran on a newer netlist, of the same cell count, and
place-5 also on the current constraints, so the slack moved by 10 ps
between them for that reason. Place-5 is the current result.

=================================  ==========
Place-5                            Value
=================================  ==========
Worst slack, clk                   0.216 ns
Worst slack, apb_pclk              10.284 ns
Worst slack, asynchronous          0.495 ns
Total negative slack               0.000 ns
Placed cells                       71,848
Utilization after placement        63.5%
Scan enable tree                   1,546 buffers, 15 levels, fanout 8 at most
=================================  ==========

A second run of the same netlist and constraints gave the same placed DEF
byte for byte, as had two runs side by side in place-4. The worst paths are still the SRAM reads into the flops beside
their pins. The capacitance limit of zero on the SRAM read-data pins is
unchanged, and hold remains unjudged until the clock tree is built.
