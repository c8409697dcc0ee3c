Calamine-PEX floorplan
======================

Calamine-PEX is laid out as one flat rectangle, long from west to east, in
which the data flows the same way as in *Calamine-PEX specification*,
section *Data flow*. The two input SRAMs stand turned at the west end,
facing each other across a narrow column. Each iteration stage owns one
column of the die, in which its SRAM A stands turned and its SRAM B
mirrored, so that both face each other across the stage's logic, and stages
1 to 5 follow from west to east. Bit i of both SRAMs meets in that logic at
the same height. The logic also fills the bands above and below the SRAMs
along the whole die, and the output unit ends at the east pins.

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
Cells in the netlist, without SRAMs       65,241
Flops among them                          8,298
Cell area at scan-flop size               1,065,352 um2
SRAM area, twelve                         894,860 um2
Core area at 62%                          3,161,633 um2
Width at 5:2                              2,811.42 um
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
Stage logic columns, five                   5 x 233.28    2,811.76
Core width, rounded up to the site                        2,811.84
==========================================  ============  ==========

The height is then the core area divided by that width, rounded to the
nearest 3.78 um row.

========================================  =============
Quantity                                  Value
========================================  =============
Core height, 297 rows                     1,122.66 um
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

==========================  ================  ===============================  ================
SRAM                        Orientation       Place                            Pin edge faces
==========================  ================  ===============================  ================
``u_input/u_sram_0``        R90 (DEF W)       west core edge                   east
``u_input/u_sram_1``        MXR90 (DEF FW)    100 um east of sram_0            west
``u_stage_k/u_sram_a``      R90 (DEF W)       west side of stage k's column    east
``u_stage_k/u_sram_b``      MXR90 (DEF FW)    C east of sram_a                 west
==========================  ================  ===============================  ================

The data pins run along the pin edge in bit order, so ``A_DOUT[i]`` lies
10.75 + 11.24 i um from the SRAM's corner. Turned by 90 degrees, bit 0 of
SRAM A is at its bottom. Turned by 270 degrees, SRAM B would have bit 0 at
its top, and ``A_DOUT[i]`` of the two halves would lie up to 575 um apart
(778 um for ``A_DIN`` in the input pair). SRAM B and ``u_input/u_sram_1`` are therefore
mirrored instead, which turns the pin edge west and keeps bit 0 at the
bottom, so every bit of a pair meets its twin at the same height. The
SRAMs' LEF allows this orientation (``SYMMETRY X Y R90``).

Stage k's SRAM A starts 377.56 + (k - 1) x 490.84 um east of the core's
west edge, which is the width of two SRAMs, one logic column C and one
channel a stage. Both SRAMs of a stage stand at the same height, and every
SRAM is centred north to south to within one row. The input column holds
the symbol writer and the read registers, which sit right at the pins of
both input SRAMs, and each stage column holds the read registers of its
own two SRAMs in the same way.

Each 20 um channel between two stage columns, from SRAM B of one stage to
SRAM A of the next, is a hard placement blockage as high as the SRAMs,
four in all. Routing may cross the channels, and the logic bands above and
below them stay open. Rows are cut 3 um clear of every SRAM (``macro_halo``), which leaves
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

===============================  ======  =======  ================================================
Ports                            Edge    Layer    Place
===============================  ======  =======  ================================================
``comp_*``                       west    Metal5   one in each gap between the supply straps of
                                                  sram_0, the gaps nearest the middle
``polar_*``                      east    Metal5   the same over stage 5's SRAM B
``apb_*``                        north   Metal4   1.92 um apart, 149.76 um in all, centred over
                                                  the input column
``clk``, ``rst_n``               north   Metal4   channel between stages 2 and 3, 5.76 um apart
``scan_in[i]``, ``scan_out[i]``  north   Metal4   side by side, 1.44 um apart, over chain i's slice
``scan_en``, ``test_mode``       north   Metal4   side by side at the middle of the edge
===============================  ======  =======  ================================================

The west pins lie behind the input SRAM sram_0 and the east pins behind
stage 5's SRAM B, and both SRAMs block Metal1 to Metal4. The side pins are
therefore on Metal5, so that their wires can run straight over the SRAM
into the logic. Half of the Metal5 over these SRAMs is taken by supply
straps (see `Power grid`_), so each side pin sits on a track in a gap
between two straps.

Note that the 79 APB pins span 149.76 um, wider than the 100 um input
column, and reach about 25 um over each input SRAM.

The clock root is the channel nearest to the middle of the north edge, so
that the tree reaches both ends over similar lengths. Each scan chain keeps
its scan_in and scan_out pins side by side over its own slice of flops.
The slices are cut only after the first placement (see `Scan`_), so the
geometry step estimates them as fifteen shares of equal placeable area,
from west to east, and puts chain i's pins over the middle of share i. A
pin pair that would fall within 10 um of the APB pins or the clock pins is
moved to the nearer free side. The APB chain's pins sit beside the APB
pins, and ``scan_en``, whose buffer tree spans the die, sits at the middle.

Clock plan
~~~~~~~~~~

The root buffer sits under the ``clk`` pin at the north centre. A buffered
trunk runs west to east along the middle line of the core with its buffers
in the logic columns, where there are cell sites, and its wires crossing
the SRAM walls above the SRAMs' own layers. Its 16 taps feed the leaf
clusters, at most 8 sinks each, and the SRAM clock pins hang from the
third trunk level, so that they are clocked about 0.2 ns before the
registers (the read path binds, and the SRAMs' address and data pins have
a negative setup time). The clock gates hang from the root. ``apb_pclk``
has a small tree of its own. The run record of the first routed layout
gives the arrivals.

Power grid
----------

==============  ==========================================  ============  ================
Layer           Use                                         Width (um)    Pitch (um)
==============  ==========================================  ============  ================
Metal1          rails along the rows                        0.44          3.78
Metal5          core mesh, along the rows                   2.2           75.6
Metal5          straps on the SRAM supply pins              2.81          as the pins
TopMetal1       core mesh, upright                          2.2           75.6
TopMetal1       straps over every SRAM                      2.2           12.0
TopMetal2       core mesh, block supply pins                12.0          75.6
==============  ==========================================  ============  ================

The rails reach TopMetal1 through stacked vias. The Metal5 mesh runs along
the rows, so it cannot meet the rails, and each of its straps lies midway
between two rails, clear of their vias (32.13 um above the core edge for
the first VSS strap, with VDD 34.02 um higher). It is joined to the
TopMetal1 mesh where they cross.

The SRAMs carry their supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``) on
Metal4 stripes 2.81 um wide, which run west to east once the SRAM is
turned. ``VDD!`` covers only the 38.8 um of the SRAM next to its pin edge
and ``VDDARRAY!`` the rest of the same band. The stripes alternate between
the nets 5.62 um apart, except over the SRAM's control block, where the
pitch changes. The flow therefore draws one Metal5 strap on top of each
band of pins, as wide as the pin and as deep as the SRAM, and the grid
builder joins every strap to its pins below with via arrays along the
whole pin. Each SRAM also gets its own grid of upright TopMetal1 straps,
12 um apart and offset by 5 um, which cross every Metal5 strap and join it
to the TopMetal2 mesh above.

Between two straps a gap of 2.81 um remains (2.34 um over the control
block), which holds about five Metal5 tracks. Signals that cross an SRAM
wall can only use these gaps, since the SRAM blocks Metal1 to Metal4. The
floorplan check counts the free tracks across each SRAM (558 to 739) and
the nets that must cross it (27 to 75 at placement).

Every supply pin shape of every SRAM lies under a Metal5 strap of its net
and gets at least one via, which the floorplan check counts (1,920
shapes). Signal routing stays on Metal2 to Metal5, and the block's supply
pins are its TopMetal2 straps.

The TopMetal2 straps are 12 um wide, against 2.2 um on TopMetal1, because
they are the only shapes on that layer: a VDD and a VSS strap every
75.6 um cover 31.7% of the die, above the kit's minimum TopMetal2 density
of 25%, and leave 25.8 um between neighbouring straps, where the chip can
route over the block.

Fill
----

The kit requires a minimum density on every layer, over the whole die and
in every window of 800 x 800 um. The cells and wires alone leave every
metal layer and Activ under it (run record ``runs/signoff-4.rst``), so
the last layout stage fills the block.

==============  ============================================================
Layers          Fill
==============  ============================================================
Metal1 to       OpenROAD's ``density_fill`` after the router's last check,
Metal3          rectangles of 5 x 2 down to 1 x 1 um along each layer's
                direction, 0.42 um from one another and from the wires
Metal4,         the same shapes, 1.0 um from the wires
Metal5
TopMetal1       10 x 5 um rectangles, 3.0 um apart and 4.9 um from the
                supply mesh and SRAM straps
TopMetal2       no fill: the wider straps above give its density
Activ           squares of up to 5 x 5 um, 0.6 um apart, added by the GDS
                merge in the ring between the core and the die edge and in
                the channels beside the SRAMs, 1.1 um clear of every cell
                and SRAM outline
==============  ============================================================

The metal fill is written into the DEF as FILL shapes and streamed to the
kit's fill datatype (22), in the top cell. The router's check and the
antenna check run again with the fill in place, and the flow's last
timing report is extracted after it. The rows themselves get
filler cells, and no decap, since decap cells break rule M1.b beside some
cells.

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
0 to 14    clk         536 or 537          slices of equal count, west to east
15         apb_pclk    247                 the whole APB domain
=========  ==========  ==================  ===================================

The chains take the slices in the west-to-east order of their scan_in
pins, which the floorplan puts in chain order. Each chain runs south
through one half of its slice in bands and back north
through the other half, so that it starts and ends near the north edge,
where its pins are. The clock of each flop is found by walking its clock net back
through clock gates and buffers to the port, so no chain mixes the two
clocks. A chain must not end on the first stage of a synchronizer, because
that flop would then drive a scan output directly. Such flops are known by
name (``*_sync.stage_1``) and by a D input that comes straight from the
other clock, a port or a tie cell, and the ordering moves the last allowed
flop to the end of the chain. The last flop drives ``scan_out[i]`` through
a buffer that replaces the tie in the netlist.

Note that ``scan_en`` reaches about 8,330 pins. The repair at placement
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

Version 1.2
-----------

Version 1.2 keeps the outline, the SRAMs, the pins and the grid of
version 1.0, and the same flow lays it out from the floorplan on. Its own
settings are in ``v1_2/settings.tcl``, which every stage reads after
``flow/settings.tcl`` (``FLOW_SETTINGS``), and its chains are planned by
``v1_2/scan_chains.py``. ``make v12`` runs every stage in
``build/v1_2/flow/``.

Clock gates on the tree
~~~~~~~~~~~~~~~~~~~~~~~

Version 1.2 has 88 clock gates. Each still gets a branch of its own
through a hub, but the root can drive at most 8 loads, so the gates are
shared out by the size of the tree behind them:

================================  ==================  ======
Gates                             Branch starts at    Gates
================================  ==================  ======
more than 25 registers behind     the root            52
25 registers or fewer             trunk centre node   36
================================  ==================  ======

The root then drives the drop to the centre and 7 hubs, and the centre
node its two trunk children and 5 hubs, so neither passes the fanout limit
of 8. A small gate's tree is one level shallower, which the centre node's
extra buffer and 560 um of wire make up. A deeper feed was tried and set a later
aim for every group (``runs/power-2.rst``). Hubs are ``sg13g2_buf_8`` and
branch buffers ``sg13g2_buf_2``, since a branch buffer stands beside the one
clock pin that it drives. Leaf clusters may span 200 um instead of 60 um,
because the taps' registers lie sparser once the gated banks have trees of
their own, and a leaf buffer then still fills up to 8 registers.

Scan chains by stage
~~~~~~~~~~~~~~~~~~~~

Each stage has two chains and the units outside the stages five, so that no
register drives a scan input in another stage. A register joins the group
of the column that its loads serve (*Calamine-PEX specification*, section
*Version 1.2*), so each stage group holds its own registers, less those
that only the next stage reads, plus those of the stage before that only
it reads:

=================  ======  =================  ======  ===============
Group              Flops   Joined by loads    Chains  Flops a chain
=================  ======  =================  ======  ===============
stage 1            1,133   84                 2       562, 571
stage 2            1,132   84                 2       578, 554
stage 3            1,132   84                 2       571, 561
stage 4            1,132   84                 2       563, 569
stage 5            1,131   83                 2       584, 547
other ``clk``      2,391   51                 5       590 to 355
``apb_pclk``       248     0                  1       248
=================  ======  =================  ======  ===============

A stage group of 1,132 flops in two chains gives 566 on the mean, 5.4%
above the 537 of version 1.0. The other group is cut into five chains of
at most 590 flops, 9.9% above, so that each chain is a compact region over
its pins, and the shortest of them hold 355 and 361 flops. Within a group
the flops are cut into chains by location and ordered as in version 1.0,
and every schedule register is joined to a flop of its load column that
follows it. The scan pins stay where version 1.0 put them, so the chains
are matched to pins by least cost, and every pin lies over its chain's
flops. ``doc/scan_chains_1_2.rst`` gives the chains for the tester.

The chains cost more wire than in version 1.0. At the first placement,
before the chains pull their flops together, the links of the stage 4 and
stage 5 groups add up to 28 and 35 mm, because the forward schedule copies
lie near the stage that drives them and must each be followed by a flop of
the stage that reads them.

Derivative S3
-------------

S3 is version 1.2 built at three stages (*Calamine-PEX specification*,
section *Derivative S3*). It has eight SRAMs, six in the stages and two in
the input unit, and it is laid out on an outline of its own, derived here
from its first synthesis by the same rules as the five-stage block. Its
settings are in ``s3/settings.tcl``, which reads those of version 1.2 and
sets the stage count and the outline. ``make s3`` runs every stage in
``build/s3/flow/``.

Outline
~~~~~~~

=============================================  ==============
Quantity                                       Value
=============================================  ==============
Cells in the netlist, without SRAMs            44,966
Flops among them                               5,999
Cell area at scan-flop size                    749,264 um2
SRAM area, six 256x48 and two 256x64           611,460 um2
Core area at 62%                               2,194,716 um2
Width at 5:2                                   2,342.40 um
=============================================  ==============

S3 synthesizes to 44,974 cells with its SRAMs, which is its planned size.
That is 65% of the estimate of about 68,700 cells for three stages (two
thirds of 103,000) and 69% of the 65,544 cells of version 1.2 at five
stages.

==========================================  ============  ==========
Part                                        Size (um)     Sum (um)
==========================================  ============  ==========
Input SRAMs, turned, two                    2 x 118.78    237.56
Column between them                         100.00        337.56
Gap to stage 1                              40.00         377.56
Stage SRAMs, turned, six                    6 x 118.78    1,090.24
Channels between stage columns, two         2 x 20.00     1,130.24
Stage logic columns, three                  3 x 404.16    2,342.72
Core width, rounded up to the site                        2,342.88
==========================================  ============  ==========

========================================  ======================
Quantity                                  Value
========================================  ======================
Core height, 248 rows                     937.44 um
Core                                      2,342.88 x 937.44 um
Die, with the margins of version 1.0      2,362.08 x 960.12 um
Die area                                  2.268 mm2
Utilization at placement start            61.96%
Core aspect ratio                         2.50:1
========================================  ======================

The input SRAMs, 784.48 um long, leave about 76.5 um above and below
them, which holds 19 rows on each side beyond the 3 um halo. The stage
SRAMs, 596.48 um long, leave about 170.5 um, or 44 rows. The core is
137.8 um higher than the input SRAMs' length plus four rows, which the
floorplan check asks for. Each stage logic column is 404.16 um wide,
against 233.28 um in the five-stage block, so a stage's logic spreads wider
and lower. ``s3/settings.tcl`` fixes this core (``frozen_core``), the
floorplan check holds the placed and routed DEFs to it, and sign-off holds
the die to it through the ``die_area_um2`` goal of S3's limits (2,267,400
to 2,268,400 um2).

A stage is 661.72 um from the next (two SRAMs, a logic column and a
channel), against 490.84 um at five stages, so the schedule copies of one
stage reach the next over longer wires. The plan's figure of about 620 um a
cycle does not hold here. At the first placement the longest schedule nets
ran 940 um, from the scheduler to stage 1, because the narrow bands beside
the input SRAMs push most of the interpolator's registers into stage 1's
pitch. A 1.3 mm wire costs about 0.4 ns at the slow corner, against about
5 ns of room in the period, and the fanout check holds every schedule
register to the loads of one stage.

Pins, clock and chains
~~~~~~~~~~~~~~~~~~~~~~

The pins keep the edges and the order of version 1.2. The 35 west pins
stand in the gaps between the supply straps of ``u_input/u_sram_0`` and
the 34 east pins in those over stage 3's SRAM B, the gaps nearest the
middle, as in the five-stage block. ``clk`` and ``rst_n`` stand over the
channel nearest the middle of the north edge, which is the channel between
stages 1 and 2 here, and between stages 2 and 3 in the five-stage block.
The geometry step and the floorplan check both choose it by that rule.

The chain planner gives every stage the fewest chains that keep the
largest stage group within 10% of an even share, and the other units the
rest of the fifteen ``clk`` chains. That is two a stage and five for the
other units in version 1.2, and three a stage and six in S3. In S3 the
share is the mean of all 16 chains, the APB chain included
(``scan_length_mean``), 375 flops, so no chain may hold more than 412:

=================  ======  ======  ===============
Group              Flops   Chains  Flops a chain
=================  ======  ======  ===============
stage 1            1,133   3       412, 411, 310
stage 2            1,132   3       412, 399, 321
stage 3            1,131   3       388, 374, 369
other ``clk``      2,379   6       338 to 412
``apb_pclk``       224     1       224
=================  ======  ======  ===============

The chain of the input unit lies in the 100 um input column under the APB
pins, and the test pins must keep 10 um clear of those. Its pins therefore
stand west of the APB row, up to 39.1 um outside the span of its flops, so
``s3/settings.tcl`` sets ``scan_slice_margin`` to 50 um instead of 25.
``doc/scan_chains_s3.rst`` gives the chains for the tester, and
``doc/pin_order_s3.rst`` the pins of S3 (``make s3-scan-table`` and
``make s3-pin-order`` write them from the routed build).

Version 1.3
-----------

Version 1.3 is laid out anew on the outline, SRAMs, pins, grid and clock
plan of version 1.2, by the same flow. Its settings are in
``v1_3/settings.tcl``, which reads those of version 1.2, and ``make v13``
runs every stage in ``build/v1_3/flow/``. Unlike the earlier layouts it
carries spare cells, so that a later fix can change the logic in the metal
layers alone and keep the base layers.

.. image:: images/calamine_pex_1_3_routed.png
   :alt: Routed Calamine-PEX 1.3 with its 66 spare clusters ringed

The picture shows the routed layout of ``make v13`` at commit ``bb8b844``
(routed DEF ``c62477abd380``, ``make v13-pictures``), with a yellow ring
on the centre of each spare cluster.

Spare clusters
~~~~~~~~~~~~~~

The spare cells stand in clusters, and every cluster holds the same cells.
The mix follows what a small functional fix needs. The ECO of version 1.1
(``runs/eco-1.rst``, ``build/eco/flow/reports/eco_cones.rpt`` after ``make
eco``) is one such fix. Of the 96 gates it copied, 32 were NANDs of two to
four inputs, 19 AOIs (9 ``a22oi``, 7 ``a221oi``, 3 ``a21oi``), 13
inverters, 12 NORs and 3 ``o21ai``, and it added one flop and two
``sg13g2_buf_2``. A cluster therefore holds one gate of each common kind in
its smallest drive, with the AOI and the buffer that the ECO used most, a
multiplexer and an XOR for a changed select or compare, and a delay cell
for a hold fix on a new path:

======================  ========================  ======  ==========  ================================
Suffix                  Cell                      Inputs  Area (um2)  Why
======================  ========================  ======  ==========  ================================
``flop``                ``sg13g2_sdfrbpq_1``      5       63.50       the design's scan flop, so that a
                                                                      new register can join a chain
``nand2``               ``sg13g2_nand2_1``        2       7.26
``nor2``                ``sg13g2_nor2_1``         2       7.26
``inv_0``, ``inv_1``    ``sg13g2_inv_1``          1       5.44        two, as the ECO used 13
``mux2``                ``sg13g2_mux2_1``         3       18.14
``aoi22``               ``sg13g2_a22oi_1``        4       10.89       the ECO's most used AOI
``oai21``               ``sg13g2_o21ai_1``        3       9.07
``xor2``                ``sg13g2_xor2_1``         2       14.52
``buf``                 ``sg13g2_buf_2``          1       9.07        the ECO's fanout buffer
``delay``               ``sg13g2_dlygate4sd3_1``  1       16.33       1,093 of the 2,218 delay cells
                                                                      of hold repair in 1.3
``tie_0`` to ``tie_3``  ``sg13g2_tielo``          0       7.26        one for every 8 inputs
======================  ========================  ======  ==========  ================================

The eleven gates have 25 inputs. Every input is tied low, and the kit's
Liberty sets a default fanout limit of 8, so a cluster needs four tie
cells, which share the inputs six or seven apiece and leave room for a fix
to tie another input. A cluster holds 15 cells of 195.96 um2. Every output
is open. The flop is held in reset, with its clock, data and scan pins
tied, so it toggles nothing and no clock tree reaches it, and it is in no
scan chain.

Count from the reach
~~~~~~~~~~~~~~~~~~~~

Every register must lie within 200 um of a cluster (``spare_reach``),
measured as x plus y from the centre of the register to the centre of the
cluster, which is the mean of its cells' centres. A metal fix routes
along x and y, so that sum is close to the wire it needs. The count
follows from this reach and the outline of version 1.2 (die 2,831.04 x
1,145.34 um, core 2,811.84 x 1,122.66 um). The SRAMs cut the core into the
band south of them, the band north of them and, in the 596.48 um that
every SRAM spans, the columns between the SRAMs and the channel
blockages. A column narrower than two SRAM halos holds no rows and is left
out, which drops the 0.08 um east of stage 5.

A cluster at the centre of a tile of width w and height h reaches every
point of the tile within w/2 + h/2. Each region is therefore cut into the
fewest equal tiles for which that sum stays within 200 um, and each tile
gets one cluster:

===================================  ==================  ======  ================  ==========
Region                               Size (um)           Tiles   Tile (um)         w/2 + h/2
===================================  ==================  ======  ================  ==========
South band                           2,811.84 x 264.60   21 x 1  133.90 x 264.60   199.25
North band                           2,811.84 x 261.58   21 x 1  133.90 x 261.58   197.74
Stage column, five                   233.28 x 596.48     1 x 4   233.28 x 149.12   191.20
Input column                         100.00 x 596.48     1 x 2   100.00 x 298.24   199.12
Column between input and stage 1     40.00 x 596.48      1 x 2   40.00 x 298.24    169.12
Clusters                                                 66
===================================  ==================  ======  ================  ==========

A band cut into two rows of tiles would take 2 x 11 = 22 clusters instead
of 21. The 66 clusters hold 990 cells of 12,933.0 um2, 1.27% of the 78,118
placed cells and 1.07% of the placed cell area of the routed layout
(run v1_3-1, sign-off's ``placement``). The south band serves the
interpolator, the output unit and the south ends of the stages, the north
band the APB registers, the schedule and the north ends of the stages, and
the columns the stages and the input unit. *Calamine-PEX integration
notes*, section *Version 1.3*, list the clusters and the cells' places.

Place in the tile
~~~~~~~~~~~~~~~~~

The flow puts each cluster where the registers of its tile are. The
spare step lists the placed registers, and each register that global
placement left over an SRAM edge or a channel is first moved to the
nearest free side, as legalizing will move it. Every tile holds registers,
from 5 in the north tile of the column between the input unit and stage 1
to 207 in ``north_01``. The cluster then goes to the point of the tile
whose farthest register of the tile is nearest, which is the middle of the
registers' range of x + y and of x - y. That point reaches the tile's own
registers no farther than the tile's centre does, and it lies where they
are. The point is then moved clear of the SRAM halos, the channel
blockages and the core edge by half a cluster (10.48 um across, two rows
up and down).

The cluster's cells are stacked in rows of at most 20 um around the point
(``spare_row_width``) and are legalized with the rest. The spare step
(``flow/spares.tcl``, with the plan in ``flow/spares.py``) runs in the
placement stage after the incremental global placement and before repair,
and it does nothing unless the settings name ``spare_cells``. Its log is
``logs/6_placed.log``, and ``spare_plan.csv`` holds each tile, its point
and its register count. The layouts of versions 1.0, 1.1, 1.2 and S3 are
unchanged by it (``runs/rebuild-1.rst``).

Keeping the spares
~~~~~~~~~~~~~~~~~~

Every gate, every tie cell and every tie net is ``dont_touch``, so that
repair at placement, after the tree and on the global routes neither
removes nor resizes a spare gate and never hangs a load on a tie net. The
flop stays free, because the tree builder stops on a ``dont_touch`` flop
(ODB-0370). Repair finds no path through it, since its clock pin is tied
and nothing reads its output.

Timing repair after the tree took the buffer off ``apb_presetn`` in the
first routed layout and hung the two APB reset synchronizer flops on the
port itself, which sign-off's port buffer rule failed. The tree and global
route stages now give every input port that repair left on logic a buffer
of its own (``buffer_bare_ports`` in ``flow/settings_route.tcl``). No port
of versions 1.0, 1.2 and S3 is left so, and their layouts do not change.

Checking the spares
~~~~~~~~~~~~~~~~~~~

The floorplan check (``make v13-floorplan``) holds the clusters to their
plan on the placed and the routed DEF. It works out the tiles again from
``spare_reach`` and the DEF's own SRAMs and blockages, and wants one
cluster named after each tile, the mix of ``spare_cells`` with enough tie
cells at ``spare_tie_fanout``, every input on a tie of its own cluster and
every output open. It allows every cluster cell within 40 um, x plus y, of
its cluster's centre (``spare_cluster_span``), because the stacked rows
and legalizing spread a cluster to about 35 um. Its reach rule measures,
for every register other than the spare flops, the distance x plus y from
the centre of the register's cell to the nearest cluster centre, and
fails beyond 200 um. On the layout above it gave:

===============================================  ==================  ==================
Figure                                           Placed              Routed
===============================================  ==================  ==================
Clusters, cells                                  66, 990             66, 990
Spare cell area                                  12,933.0 um2        12,933.0 um2
Registers                                        8,299               8,299
Farthest register from its nearest cluster       190.0 um            189.6 um
Farthest cell from its cluster's centre          35.3 um             35.2 um
Most inputs on a tie                             7                   7
===============================================  ==================  ==================

The farthest register is ``u_interp.u_line_2.taps_i[22]``, 189.6 um from
the cluster ``south_01``. The spare step's own estimate at placement was
189.1 um.

The spare rules were seen to fail on broken copies of that routed DEF.
``make v13-spare-broken`` (``tests/broken/v1_3/spare_clusters.py``)
writes each copy, runs the check on it and wants the named rule to fail,
after the unchanged DEF has passed every rule:

===========================================  ===================  =====================================
Broken copy                                  Rule that failed     Check's figure
===========================================  ===================  =====================================
cluster ``stage3_01`` removed                spare clusters,      65 of 66 clusters, ``stage3_01``
                                             spare reach          missing, a register 254.5 um away
cluster ``north_10`` moved 800 um south      spare reach          a register 243.0 um from
                                                                  ``north_09``
``spare_south_00_nand2`` as ``nand2_2``      spare cell mix       65 of 66 clusters as planned
``spare_stage2_02_xor2`` moved 60 um north   spare clusters       a cell 65.2 um from its centre
                                             compact
``spare_south_01_nand2`` output on a tie     spare inputs tied    the output drives
net                                                               ``spare_south_01_tie_3_net``
the DEF with the settings of version 1.2     spare cells          990 spare cells, none planned
===========================================  ===================  =====================================

The placed cell area of version 1.3, spares included, must stay within
the 1,214,911 um2 of version 1.2 (``signoff/calamine_pex_1_3.toml``). The
routed layout above holds 1,212,681.5 um2 (run v1_3-1, sign-off's
``placement``), 2,229.5 um2 under that goal with the 12,933.0 um2 of
spares included.

Version 1.4
-----------

Version 1.4 keeps every cell of version 1.3 in its place and changes only
wires and metal fill. ``v1_4/edits.tcl`` lists each pin that the repair of
the writer joins to a net, and ``v1_4/eco.tcl`` makes the edits on 1.3's
routed database, clears the metal fill around the touched nets, routes
them again and draws the fill anew (``make v14``). The edit uses 19 of the
990 spare cells, in the three clusters nearest to the signals they take:

=============  =================  ========================================================
Cluster        Cells used         Function
=============  =================  ========================================================
``input_01``   flop, nor2,        ``error_echo``, the test for state ENDED, the gate on
               inv_0, inv_1,      the underrun into the writer's state, and ENABLE with
               nand2, mux2,       not ENDED; beside the writer's state and error registers
               aoi22
``gap1_01``    flop, nand2,       ``slot_short`` and ``restart_writer``, beside the
               mux2, inv_0,       schedule's ``flush`` and ``slot_start`` registers
               inv_1, oai21, buf
``stage2_01``  nor2, oai21,       the test ``slot_cycle`` < 99, beside the schedule's
               nand2, aoi22, buf  ``slot_cycle`` registers, which hold the value inverted
=============  =================  ========================================================

The two flops take their clock from a leaf of the ``clk`` tree that had
room (7 and 8 loads after the edit, against the limit of 8) and their reset
from a branch of the compute reset with room, and keep ``SCD`` and ``SCE``
tied, so they are in no scan chain. ``restart_writer`` takes over the four
loads of ``restart`` that lead to the writer's registers and the buffers'
busy flags; the reader keeps ``restart``.

.. image:: images/calamine_pex_1_4_after.png
   :alt: The input column of version 1.4 with the spare cells in use

The picture (``make v14-pictures``) shows the input column between the two
input SRAMs after the edit, with the input unit's cells in one colour and
the used spare cells of ``input_01`` and ``gap1_01`` in another;
``calamine_pex_1_4_before.png`` shows the same area in 1.3.

The start must be 1.3's released layout, whose DEF and netlist hashes
``v1_4/start.sha256`` holds. The edit joins 62 pins, and the router
routes 51 nets again and moves 254 others out of their way, with no
router violation and no antenna violation. The floorplan check holds the
used spares to driving loads and the others to their ties
(``--used-spares``), and sign-off's ``frozen`` check holds the base
layers, the ports, the pins, the pin order and the outline to 1.3's routed
DEF (run v1_4-1).

Version 1.5
-----------

Version 1.5 keeps every cell of version 1.4, and so of 1.3, in its place
and changes only wires and metal fill. It puts the two spare flops that
carry ``error_echo`` and ``slot_short`` since 1.4 on the scan chains.
``v1_5/scan_links.tsv`` names, for each of them, the chain flop that it
goes before, the delay spare of its own cluster that carries its output to
that flop's ``SCD``, and the flop whose ``scan_en`` branch it joins;
``v1_5/edits.tcl`` turns each line into pin edits in the format of 1.4's,
and 1.4's ``v1_4/eco.tcl`` makes them on 1.4's routed database (``make
v15``):

================  ============  =====================================  ====================================
Flop              Cluster       Chain place                            ``scan_en`` branch
================  ============  =====================================  ====================================
``error_echo``    ``input_01``  chain 0, after ``u_input.mark[0]``,    that of ``u_input.mark[1]`` (8
                                before ``u_input.mark[1]``             loads after the edit)
``slot_short``    ``gap1_01``   chain 1, after                         that of ``u_input.begun_load``,
                                ``u_sched.sched_west[75]``, before     94 um away, the nearest with room
                                ``u_input.mark[6]``                    (6 loads after the edit)
================  ============  =====================================  ====================================

Each flop goes between two chain flops on the same ``clk`` trunk as its
own leaf. The link from ``mark[0]`` into ``mark[1]`` already passed a
hold buffer, which now feeds ``error_echo``; the new link out of each
flop passes a delay spare (``sg13g2_dlygate4sd3_1``), since a metal
change adds no hold buffer. Shift-mode hold at the fast corner stays at
+0.110 ns, as in 1.4 (run v1_5-1). The change uses the two delay spares
besides the two flops, 21 of the 990 spare cells in all, and leaves the tie ``tie_0`` of both clusters with no
load, which the floorplan check allows in a cluster whose spares are in
use.

.. image:: images/calamine_pex_1_5_after.png
   :alt: The input column of version 1.5 with the spare cells in use

The picture (``make v15-pictures``) shows the same area as 1.4's, from
``input_01`` in the west to ``gap1_01`` in the input column;
``calamine_pex_1_5_before.png`` shows it in 1.4.

The start must be 1.4's released layout, whose DEF and netlist hashes
``v1_5/start.sha256`` holds. The edit joins 10 pins, and the router
routes 10 nets again and moves 51 others out of their way, with no router
violation and no antenna violation. ``scripts/eco_scan_chains.py`` writes
the chain data of 1.5 from 1.3's and the link list, ``make
v15-scan-table`` checks it against a trace of the routed netlist
(``doc/scan_chains_1_5.rst``), and the floorplan check follows the chains
through the two flops. Sign-off's ``frozen`` check holds the base layers,
ports, pins, pin order and outline to 1.4's routed DEF.

Derivative S3.1
---------------

S3 carries no spare cells, so S3.1 is laid out anew by S3's flow and
settings on S3's outline, SRAM places and pins (``s3_1/settings.tcl``
reads ``s3/settings.tcl``, and ``make s31`` runs every stage in
``build/s3_1/flow/``). Sign-off's ``frozen`` check holds its ports, pins,
pin order and outline to S3's routed DEF (run s3_1-1).

Checking the floorplan
----------------------

``scripts/check_floorplan.py`` reads the placed DEF, the DEF at placement
start and the flow settings. It prints one line for each rule and exits
non-zero if any fails.

=================================  ==============================================================
Rule                               Passes when
=================================  ==============================================================
outline                            core and die as ``frozen_core`` in the settings, with the
                                   die margins of version 1.0
utilization at start               cells and SRAMs fill 62% of the core, within 0.5 points
aspect ratio                       the core lies within 2.3:1 to 2.8:1
core height                        at least the input SRAMs' length plus four rows
SRAM orientation and place         as in the SRAM table, pin edges facing the stage's logic
                                   column, A and B of a stage at the same height, centred
SRAM orientations legal            every orientation is allowed by the SRAM LEF's SYMMETRY
bit pairs level                    ``A_DOUT[i]`` of SRAM A and SRAM B of every stage, and
                                   ``A_DOUT[i]`` and ``A_DIN[i]`` of both input SRAMs, lie
                                   within one row (3.78 um) of each other, taken from the LEF
                                   pins and the placed orientation
stage columns                      equal logic columns of at least 150 um, within one site of
                                   the width that the core leaves, stages west to east with
                                   20 um channels, the last stage's SRAM B at the east core edge
input column                       100 um column, centred, 40 um from stage 1
SRAM supply pins                   every Metal4 supply pin shape of every SRAM carries a grid via
grid layers                        both supply nets have straps on Metal5, TopMetal1 and
                                   TopMetal2 in the DEF's SPECIALNETS
Metal5 straps on SRAM pins         every Metal4 supply pin shape lies under a Metal5 strap of
                                   its net
free Metal5 tracks                 each SRAM keeps at least twice as many free Metal5 tracks
                                   across it as nets that must cross it, a track being free
                                   where no supply metal comes within 0.34 um of its centre
channel blockages                  every channel between stage columns is blocked and holds
                                   no cell
logic in data-flow order           unit register centres run input, interpolator, then the
                                   stages, with the output unit east of the next to last stage
pin sides                          each port group on its edge, side groups centred and on free
                                   Metal5 tracks over the outer SRAMs, clock pins over their
                                   channel, test pins at least 10 um from the APB and clock pins
APB pins                           79 pins 1.92 um apart, centred over the input column within
                                   one site
scan pins                          scan_in[i] beside scan_out[i], chains 0 to 14 west to east,
                                   each pair within ``scan_slice_margin`` of the span of its
                                   chain's flops (25 um, 50 um in S3)
routing layers                     signal pins and layer settings on Metal2 to Metal5, pin layers
                                   of the edge's direction, no signal wire above Metal5
scan chains                        16 chains from scan_in[i] to scan_out[i], traced through the
                                   nets, one clock per chain, no chain ending on a first
                                   synchronizer stage, every scan flop but the spares in exactly
                                   one chain
scan chain lengths                 the longest ``clk`` chain holds at most 10% more flops than
                                   the mean of the 15 ``clk`` chains, or of all 16 chains where
                                   ``scan_length_mean`` is ``all`` (S3)
spare cells                        no ``spare_*`` cell where the settings plan no spares
spare clusters                     one cluster in every tile that ``spare_reach`` gives on the
                                   DEF's SRAMs and blockages (66 in version 1.3), named by its
                                   tile, and no other ``spare_*`` cell
spare cell mix                     every cluster holds ``spare_cells`` and enough tie cells for
                                   its inputs at the fanout limit, with the planned masters
spare inputs tied                  every spare input on a tie cell of its own cluster, at most
                                   ``spare_tie_fanout`` loads a tie and none from outside,
                                   every spare output open
spare clusters compact             every spare cell within ``spare_cluster_span`` (x plus y) of
                                   its cluster's centre, none in an SRAM halo or a blockage
spare reach                        every register within ``spare_reach`` of the nearest
                                   cluster centre, x plus y from the register's centre
=================================  ==============================================================

The check also prints the placed wire length (half-perimeter, from cell
centres and the SRAMs' pin positions) and the part of it on nets at SRAM
pins.

The constraint checks of sign-off also run on the placed DEF::

   signoff run signoff/calamine_pex.toml --early build/flow/placed.def --out build/pdwork/early

Its best verdict before routing is SIGNOFF PARTIAL.
