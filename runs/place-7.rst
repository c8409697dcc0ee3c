Mirrored B SRAMs and the Metal5 grid
=====================================

Place-6 passed every rule of the floorplan check, but four faults lay
outside what the check looked at:

* The supply grid had no Metal5. *Calamine-PEX specification*, section
  *Size and floorplan*, puts the grid on Metal5, TopMetal1 and TopMetal2,
  and the check only counted vias on the SRAM supply pins.
* SRAM B of each stage and ``u_input/u_sram_1`` stood in R270, which
  reverses the bit order against SRAM A in R90. ``A_DOUT[i]`` lies
  10.75 + 11.24 i um along the pin edge, so bit 0 of A was 10.75 um above
  its SRAM's bottom and bit 0 of B 585.73 um. Bit pairs lay up to 575 um
  apart in the stages and 777.64 um in the input pair (``A_DIN[0]``), and
  the pre-add pairs and the centre write of every stage ran across the
  column diagonally.
* The test pins were packed over three stage channels, twelve of them
  within 15.84 um above the 20 um channel between stages 1 and 2, and
  chain 0's pins lay 510 um east of its flops.
* The floorplan guide placed the 79 APB pins over the 100 um input column,
  but at 1.92 um they span 149.76 um.

Fix
---

SRAM B and ``u_input/u_sram_1`` are now placed in MXR90 (DEF ``FW``),
which faces the pin edge west with bit 0 at the bottom, as in SRAM A. The
LEF's ``SYMMETRY X Y R90`` allows it.

The grid stage draws a Metal5 strap on top of every band of SRAM supply
pins, 2.81 um wide like the pins, and the grid builder joins each strap to
its Metal4 pins with via arrays and to the TopMetal1 macro straps where
they cross. The supply pins change pitch over the SRAM's control block, so
straps at one pitch could not follow them. The core mesh gains Metal5
straps (2.2 um at 75.6 um) midway between rails, in a grid of their own.
Built inside the core grid, they broke the rail repair between the SRAMs::

   [ERROR PDN-0179] Unable to repair all channels.

and, with the rows of the channels cut, left rails in the input gap
unconnected (``PSM-0038``). The grid stage now reports::

   power_grid: 1312 Metal5 straps on the supply pins of 12 SRAMs
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The side pins now sit on tracks in the gaps between the outer SRAMs'
straps. Each scan pin pair stands over an estimate of its chain's slice
(fifteen shares of equal placeable area), clear of the APB and clock pins
by 10 um, with ``scan_en`` and ``test_mode`` at the middle of the north
edge. The floorplan guide now gives the APB span, the Metal5 grid and a
clock plan with the trunk in the north band and a spine down each logic
column.

The check has new rules for orientation against the LEF's symmetry, bit
pairs within one row, straps on Metal5, TopMetal1 and TopMetal2, a Metal5
strap over every supply pin, free Metal5 tracks across each SRAM, side
pins on free tracks, the APB span, and scan pins in chain order over their
slices. Each was seen to fail on a broken copy of the placed DEF (an SRAM
turned back to ``E``, an SRAM moved 7.56 um, TopMetal2 removed, one strap
removed, straps doubled in width, a pin moved onto a strap, the APB pins
moved 20 um, two chains swapped, a chain's pins moved 200 um, ``scan_en``
moved beside ``clk``, and LEFs without ``R90``).

Result
------

Both runs used the same netlist (65,241 cells, 8,298 flops). Place-6 ran
on an older netlist of 64,740 cells, so the previous flow files were rerun
on this one for the comparison.

==================================  ======================  ======================
Quantity                            Previous files          Place-7
==================================  ======================  ======================
Bit pairs, worst distance           777.64 um               0.00 um
Wire length (HPWL), placed          2.512 m                 2.298 m
HPWL of nets at SRAM pins           93.9 mm                 71.5 mm
Worst slack, clk                    0.007 ns                0.122 ns
Worst slack, apb_pclk               10.030 ns               9.929 ns
Worst slack, asynchronous           0.541 ns                0.574 ns
Worst slack, scan_en to scan_out    -4.805 ns               -4.846 ns
Total negative slack                -4.805 ns               -4.846 ns
Grid layers                         Metal1, TopMetal1,      Metal1, Metal5,
                                    TopMetal2               TopMetal1, TopMetal2
SRAM supply pins on the grid        1,920 of 1,920          1,920 of 1,920
Free Metal5 tracks an SRAM          1,421 to 1,868          558 to 739
Nets that must cross an SRAM        1 to 77                 27 to 75
Scan pins from their flops' span    up to 726.5 um          up to 11.3 um
Scan enable tree                    1,608 buffers, 16       1,558 buffers, 16
                                    levels                  levels
Placed cells                        72,656                  71,936
==================================  ======================  ======================

The placed wire length fell by 214 mm (8.5%), about 36 mm for each of the
six SRAM pairs. The worst clk
paths are again SRAM reads into the flops beside their pins::

   0.122  u_stage_3.u_sram_a.u_macro/A_DOUT[0]  u_stage_3.read_a_data[0]
   0.130  u_stage_3.u_sram_a.u_macro/A_DOUT[2]  u_stage_3.read_a_data[2]
   0.142  u_stage_1.u_sram_a.u_macro/A_DOUT[17] u_stage_1.read_a_data[17]

where the previous files gave a multiplier sum in stage 1 at 0.007 ns
(``u_stage_1.last_tap[2]`` to ``u_stage_1.u_mac_q.sum[16]``). Every rule
of the floorplan check passed, and the early sign-off run gave SIGNOFF
PARTIAL with lock, constrained, exceptions and sdc passing.

Open points
-----------

The worst slack and all of the total negative slack come from one path,
``scan_en`` through ``scan_out_gate_15`` to ``scan_out[15]``, with or
without this change. That output is timed against ``apb_pclk`` with an
8 ns output delay under the 6.45 ns maximum delay from ``clk`` to
``apb_pclk``, which no placement can meet. It exists only in the flow, which leaves
``scan_en`` free, and the next run (place-8) excludes it there with a
false path in the functional SDC's flow-only branch. Sign-off holds
``scan_en`` constant in both modes and never sees the exception. Place-8
then reads a worst slack of +0.247 ns on ``clk`` and a TNS of 0, on a
netlist of 65,241 cells.

The slices of the scan chains are estimated before placement, so the pins
can drift from their flops as the netlist changes. The check allows 25 um.

Routing was not tried. Whether the side pins and the five tracks of each
strap gap carry the nets that cross the SRAMs, and whether the via arrays
along the full length of the supply pins pass DRC, is not yet known.

