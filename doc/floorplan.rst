Calamine-PEX floorplan
======================

Calamine-PEX is laid out as one flat rectangle, long from west to east, in
which the data flows the same way as in *Calamine-PEX specification*,
section *Data flow*. The two input SRAMs stand turned at the west end,
facing each other across a narrow column. Each iteration stage owns one
column of the die, in which its SRAM A and SRAM B stand turned and face
each other across the stage's logic, and stages 1 to 5 follow from west to
east. Bit i of both SRAMs meets in that logic at the same height. The logic
also fills the bands above and below the SRAMs along the whole die, and
the output unit ends at the east pins.

.. image:: images/calamine_pex_placed.png
   :alt: Placed Calamine-PEX, SRAMs and cells

The flow in ``flow/`` builds this floorplan from the synthesized netlist,
places the block with scan, and stops after detailed placement. This guide
explains how each size and margin follows from the SRAMs and the netlist,
and how you run and check the result.

Outline
-------

The core area follows from the netlist. At the start of placement the cells
and SRAMs must fill 62% of the core, with every flop counted at the size of
the scan flop that replaces it, since the scan flops go in before
placement. The core has an aspect ratio of 5:2, so its width is the square
root of 2.5 times the area.

========================================  =============
Quantity                                  Value
========================================  =============
Cells in the netlist, without SRAMs       64,740
Flops among them                          8,133
Cell area at scan-flop size               1,052,307 um2
SRAM area, twelve                         894,860 um2
Core area at 62%                          3,140,592 um2
Width at 5:2                              2,802.05 um
========================================  =============

Every SRAM is turned by 90 degrees, so each takes its 118.78 um depth
across the die. Whatever width the SRAMs, the input column and the
channels leave is shared out equally among the five stage logic columns,
and each column is rounded to the 0.48 um site.

==========================================  ============  ==========
Part                                        Size (um)     Sum (um)
==========================================  ============  ==========
Input SRAMs, turned, two                    2 x 118.78    237.56
Column between them                         100.00        337.56
Gap to stage 1                              40.00         377.56
Stage SRAMs, turned, ten                    10 x 118.78   1,565.36
Channels between stage columns, four        4 x 20.00     1,645.36
Stage logic columns, five                   5 x 231.36    2,802.16
Core width, rounded up to the site                        2,802.24
==========================================  ============  ==========

The height is then the core area divided by that width, rounded to the
nearest 3.78 um row.

========================================  =============
Quantity                                  Value
========================================  =============
Core height, 296 rows                     1,118.88 um
Utilization at placement start            62.10%
Core aspect ratio                         2.50:1
========================================  =============

The geometry step refuses an outline whose height is less than the input
SRAMs' 784.48 um plus four rows, or whose stage logic columns come out
narrower than 150 um. The SRAMs then no longer fit this arrangement, and it
must be revisited. An aspect ratio outside 2.3 to 2.8 only gives a warning,
and the floorplan check fails on it.

The die is 9.60 um wider than the core on the west and east sides (20
sites) and 11.34 um higher on the north and south sides (3 rows). The
outer SRAMs stand flush with the west and east core edges, and this margin
gives the pins their first track outside them while keeping the core on
the site and row grid.

Why the SRAMs were turned
~~~~~~~~~~~~~~~~~~~~~~~~~

The first floorplan put each stage SRAM A upright on the north core edge
and SRAM B mirrored on the south edge. Five stage SRAMs of 596.48 um side
by side then fixed the core width at 3.44 mm, and the measured netlist,
about 1.05 mm2 of cells against an estimate of 1.85, filled 62% of a core
only 0.91 mm high. That core of 3.44 x 0.91 mm has an aspect ratio of
3.76:1, outside the 2.3 to 2.8 allowed. Turning the stage SRAMs like the
input SRAMs makes the width follow the area through the logic columns, so
the outline can keep 5:2 at 62% as the netlist changes.

SRAMs
-----

All SRAMs have their signal pins on one long edge. They are placed fixed,
at positions computed from the outline, and the flow refuses a netlist
whose SRAM names do not match the data flow.

==========================  ===========  ===============================  ================
SRAM                        Orientation  Place                            Pin edge faces
==========================  ===========  ===============================  ================
``u_input/u_sram_0``        R90          west core edge                   east
``u_input/u_sram_1``        R270         100 um east of sram_0            west
``u_stage_k/u_sram_a``      R90          west side of stage k's column    east
``u_stage_k/u_sram_b``      R270         C east of sram_a                 west
==========================  ===========  ===============================  ================

Stage k's SRAM A starts 377.56 + (k - 1) x 488.92 um east of the core's
west edge, which is the width of two SRAMs, one logic column C and one
channel a stage. Both SRAMs of a stage stand at the same height, and every
SRAM is centred north to south to within one row. The input column holds
the symbol writer and the read registers, which sit right at the pins of
both input SRAMs, and each stage column holds the read registers of its
own two SRAMs in the same way.

Each 20 um channel between two stage columns, from SRAM B of one stage to
SRAM A of the next, is a hard placement blockage as high as the SRAMs,
four in all. Routing may cross the channels, and the logic bands above and
below them stay open. Rows are cut 2 um clear of every SRAM, which leaves
room for the router to reach the pins on the SRAM edge.

The logic is placed without regions. Judged by the registers of each unit,
the placer orders the units from west to east as the data flows, and the
floorplan check tests that order on every run. Note that the output unit
shares the east end with stage 5. Its envelope half is drawn west into the
north band by the scheduler's carrier and floor settings, so its register
centre lies between stages 4 and 5.

Pins
----

Signal pins stand on Metal2 to Metal5 only, and each side uses a layer of
the right preferred direction: Metal3 and Metal5 run horizontally, Metal2
and Metal4 vertically.

=========================  ======  =======  ==========================================
Ports                      Edge    Layer    Place
=========================  ======  =======  ==========================================
``comp_*``                 west    Metal5   centred north to south, 2.52 um apart
``polar_*``                east    Metal5   centred north to south, 2.52 um apart
``apb_*``                  north   Metal4   centred over the input column, 1.92 um apart
``clk``, ``rst_n``         north   Metal4   channel between stages 2 and 3
``scan_*``, ``test_mode``  north   Metal4   channels 1-2, 3-4 and 4-5, 1.44 um apart
=========================  ======  =======  ==========================================

The west pins lie behind the input SRAM sram_0 and the east pins behind
stage 5's SRAM B, and both SRAMs block Metal1 to Metal4. The side pins are
therefore on Metal5, so that their wires can run straight over the SRAM
into the logic. The clock root is the channel nearest to the middle of the
north edge, so that the tree reaches both ends over similar lengths. Each
scan chain keeps its scan_in and scan_out pins side by side, over the
channel nearest to the flops it holds.

Power grid
----------

==============  ==========================================  ============  ============
Layer           Use                                         Width (um)    Pitch (um)
==============  ==========================================  ============  ============
Metal1          rails along the rows                        0.44          3.78
TopMetal1       core mesh, upright                          2.2           75.6
TopMetal1       straps over every SRAM                      2.2           12.0
TopMetal2       core mesh, block supply pins                2.2           75.6
==============  ==========================================  ============  ============

The SRAMs carry their supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``) on
Metal4 stripes, which run west to east once the SRAM is turned. ``VDD!``
covers only the 38.8 um of the SRAM next to its pin edge and ``VDDARRAY!``
the rest. Each SRAM gets its own grid of upright TopMetal1 straps, 12 um
apart and offset by 5 um, so that every supply band is crossed by straps
of both nets and no strap lies on the edge of a band. Stacked vias join
the straps to the pins below and to the TopMetal2 mesh above. Every supply
pin shape of every SRAM gets at least one via, which the floorplan check
counts (1,920 shapes). Signal routing stays on Metal2 to Metal5, and the
block's supply pins are its TopMetal2 straps.

Scan
----

After the floorplan every flop is replaced by the kit's scan flop of the
same drive, with its reset pin kept, and every SCE pin joins ``scan_en``.

=================  ===================
Flop               Scan flop
=================  ===================
sg13g2_dfrbp_1     sg13g2_sdfrbp_1
sg13g2_dfrbp_2     sg13g2_sdfrbp_2
sg13g2_dfrbpq_1    sg13g2_sdfrbpq_1
sg13g2_dfrbpq_2    sg13g2_sdfrbpq_2
=================  ===================

A first global placement gives every flop a place, and the flops are then
stitched by location into sixteen chains, as *Calamine-PEX interface*,
section *Test pins*, requires.

=========  ==========  ==================  ===================================
Chains     Clock       Flops per chain     Order
=========  ==========  ==================  ===================================
0 to 14    clk         525 or 526          slices of equal count, west to east
15         apb_pclk    247                 the whole APB domain
=========  ==========  ==================  ===================================

Each chain runs south through one half of its slice in bands and back north
through the other half, so that it starts and ends near the north edge,
where its pins are. The clock of each flop is found by walking its clock net back
through clock gates and buffers to the port, so no chain mixes the two
clocks. A chain must not end on the first stage of a synchronizer, because
that flop would then drive a scan output directly. Such flops are known by
name (``*_sync.stage_1``) and by a D input that comes straight from the
other clock, a port or a tie cell, and the ordering moves the last allowed
flop to the end of the chain. The last flop drives ``scan_out[i]`` through
a buffer that replaces the tie in the netlist.

Note that ``scan_en`` reaches about 8,150 pins. The repair at placement
builds its buffer tree, and the placement reports give its size and depth.

Placement
---------

After stitching, the cells are placed again from where the first placement
left them, now with the chains in, and driven by timing. Slew, capacitance
and fanout are then repaired, setup is repaired on the placed wires, and the
cells are legalized. Legalizing can leave an SRAM address pin over its
0.6 ns slew limit where the gate that drives it lies far off in a band, so
each such pin gets a buffer 6 um out from the SRAM's pin edge, and the new
buffers are legalized in turn.

Timing is read at the slow corner with the constraints of the functional
mode as the flow reads them (``scan_en`` and ``test_mode`` free), with ideal
clocks, 5% derates and 0.19 ns of setup uncertainty. The reports list the
worst slack of each clock and of the reset recovery checks, the worst path
to each endpoint with the unit at each end, the limit violations, and the
size of the ``scan_en`` tree.

Note that the SRAMs' Liberty gives their read-data pins a capacitance limit
that no load meets, so the limit report always lists them.

Running the flow
----------------

The flow is part of the project's make files. Each stage reads the
database of the stage before it and writes its own database and a DEF in
``build/flow/``, so a change reruns only the stage that changed and those
after it.

====================  ===============================  ====================================
Target or file        Stage                            Output
====================  ===============================  ====================================
``floorplan``         geometry, outline, SRAMs, pins   ``floorplan.json``, ``1_floorplan``
                      scan flops                       ``2_scan``
                      power grid                       ``3_grid``
                      first global placement           ``4_global``, ``4_scan_flops.csv``
                      chain order, stitching           ``scan_chains.csv``, ``5_stitch``
``place``             placement, repair, legalizing    ``placed.odb``, ``placed.def``
``place-reports``     timing and limits                ``reports/``
``place-picture``     picture of the placed block      the image above
``check-floorplan``   floorplan and scan check         pass or fail per rule
====================  ===============================  ====================================

For example::

   make place place-reports check-floorplan

Every run uses 8 threads and a fixed placement seed, so two runs of the
same netlist give the same placement. The logs are in ``build/flow/logs/``.
All settings, by stage, are in ``flow/settings.tcl``.

Checking the floorplan
----------------------

``scripts/check_floorplan.py`` reads the placed DEF, the DEF at placement
start and the flow settings. It prints one line for each rule and exits
non-zero if any fails.

=================================  ==============================================================
Rule                               Passes when
=================================  ==============================================================
utilization at start               cells and SRAMs fill 62% of the core, within 0.5 points
aspect ratio                       the core lies within 2.3:1 to 2.8:1
core height                        at least the input SRAMs' length plus four rows
SRAM orientation and place         as in the SRAM table, pin edges facing the stage's logic
                                   column, A and B of a stage at the same height, centred
stage columns                      equal logic columns of at least 150 um, within one site of
                                   the width that the core leaves, stages west to east with
                                   20 um channels, stage 5's SRAM B at the east core edge
input column                       100 um column, centred, 40 um from stage 1
SRAM supply pins                   every Metal4 supply pin shape of every SRAM carries a grid via
channel blockages                  all four channels are blocked and hold no cell
logic in data-flow order           unit register centres run input, interpolator, stages 1 to 5,
                                   with the output unit east of stage 4
pin sides                          each port group on its edge and span, side groups centred
routing layers                     signal pins and layer settings on Metal2 to Metal5, pin layers
                                   of the edge's direction, no signal wire above Metal5
scan chains                        16 chains from scan_in[i] to scan_out[i], traced through the
                                   nets, one clock per chain, no chain ending on a first
                                   synchronizer stage, every scan flop in exactly one chain
=================================  ==============================================================

The constraint checks of sign-off also run on the placed DEF::

   signoff run signoff/calamine_pex.toml --early build/flow/placed.def --out build/pdwork/early

Its best verdict before routing is SIGNOFF PARTIAL.
