Calamine-PEX integration
========================

Calamine-PEX is delivered to the chip as one routed hard block on IHP
SG13G2, with its twelve SRAMs, its clock trees and its scan chains inside.
You place it between the OFDM modulator on its west side and the RF drive
synthesizer and modulation encoder on its east side, feed its clocks,
resets, register port and test pins from the north, and join its supplies
on TopMetal2.

The block is signed off: the whole sign-off run on a clean rebuild passed
every check, DRC and LVS included, with a static drop of 0.33% at 136.8 mW
on the workload. Its pin order is written for the two neighbours and is
not yet agreed with them, so the pins may still move.

Hand-off views
--------------

Every view is written from the routed layout into ``build/handoff/``.

==========================  =================================================
File                        Contents
==========================  =================================================
``calamine_pex.gds``        the layout, merged with the GDS of the kit's
                            cells and of both SRAMs, fill cells included
``calamine_pex.lef``        abstract: outline, signal pins with their
                            antenna values, supply pins and blockages
``calamine_pex.v``          routed netlist, without fill cells
``calamine_pex.spef``       parasitics extracted from the routed wires
``calamine_pex_slow.lib``   timing model at the slow corner
``calamine_pex_typ.lib``    timing model at the typical corner
``calamine_pex_fast.lib``   timing model at the fast corner
``calamine_pex_func.sdc``   constraints of the functional mode
``calamine_pex_shift.sdc``  constraints of the scan shift mode
==========================  =================================================

Use the LEF and one Liberty file a corner to place and time the block as
a macro. For flat timing of the chip, read the netlist and the SPEF with the
kit's own Liberty instead.

Building the views
------------------

The views are built from the routed layout, so you route it first and then
call the hand-off target::

   make place route gds
   make handoff

The target reads the routed layout as it stands and never routes it
again. It copies the GDS, the netlist and both constraint files, writes
the LEF and the SPEF in one session each, and writes each timing model in a
session of its own with only that corner's Liberty loaded. Every stage is
redone when the content of its inputs changes (the routed database, DEF,
netlist and GDS, the view script ``flow/handoff.tcl``, the layout settings
and the constraints). A full run takes about two minutes, most of it in the
check below. The logs are in ``build/handoff/work/``.

The LEF blocks every layer from Metal1 to TopMetal1 over the whole die,
because the cells, rails and signal wires fill Metal1 to Metal5 and the
supply mesh and SRAM straps fill TopMetal1. TopMetal2 carries only the
supply pins and is left open, so you can route over the block between the
straps.

Checking the views
~~~~~~~~~~~~~~~~~~

``make handoff`` ends with ``scripts/check_views.py``, which reads every
view back against the routed DEF. It prints one line for each check and
fails the target if any fails.

========================  ====================================================
Check                     Passes when
========================  ====================================================
LEF pins                  names, direction, layer and die edge of every pin
                          equal the DEF's, and every signal pin has antenna
                          values
LEF supply and blockages  VDD and VSS lie on TopMetal2 with the DEF's straps,
                          Metal1 to TopMetal1 are blocked over the die, and
                          TopMetal2 is not
netlist                   ports equal the DEF's pins, and no fill cell is left
SPEF                      design and ports equal the netlist's, and the timer
                          finds every driver annotated
Liberty                   each model reads back in OpenSTA with the netlist's
                          pins and directions, at its own corner's voltage and
                          temperature
clock-to-output arcs      every polar output has rise and fall arcs from
                          ``clk``, fast below typical below slow, and the slow
                          arcs lie within 0.03 ns (or 3%) of the arrivals that
                          OpenSTA times on the routed netlist and SPEF
constraints               the SDC copies equal the sources, and the models'
                          constraints hold no ``set_driving_cell``
GDS                       one top cell, ``calamine_pex``, as large as the die
========================  ====================================================

Outline and pins
----------------

The die is 2,831.04 x 1,145.34 um and the core 2,811.84 x 1,122.66 um. The
core lies 9.60 um inside the west and east edges and 11.34 um inside the
north and south edges. The composite port stands on the west edge and the
polar port on the east edge, both on Metal5. The APB port, clocks, resets
and scan pins stand on the north edge on Metal4, and the south edge has no
pins. *Calamine-PEX pin order* gives every side pin and north pin group
with its coordinates, and you can write it again from the routed DEF with
``make pin-order``.

Supplies
~~~~~~~~

==========  =========  =====  ==================================================
Pin         Layer      Count  Straps
==========  =========  =====  ==================================================
``VDD``     TopMetal2  15     2.2 um wide, west to east from x = 9.60 um,
                              centred at y = 62.74 + 75.6 k um
``VSS``     TopMetal2  15     2.2 um wide, west to east from x = 9.60 um,
                              centred at y = 24.94 + 75.6 k um
==========  =========  =====  ==================================================

Here k runs from 0 to 14. Both nets supply the cells and the SRAMs
(``VDD!`` and ``VDDARRAY!`` join ``VDD``, ``VSS!`` joins ``VSS``). Your grid
joins them on TopMetal2, either with straps of its own laid over them at
the same pitch or with wires that meet their ends, 9.60 um inside the west
and east edges.

Timing views
------------

Each model is written from the routed block on its extracted wires with the
functional constraints, as the flow reads them. ``scan_en`` and
``test_mode`` are therefore free, and the scan paths have arcs too.

==========  ===========================  ===========================
Corner      Standard cells               SRAMs
==========  ===========================  ===========================
slow        1.08 V, 125 C                1.08 V, 125 C
typical     1.20 V, 25 C                 1.20 V, 25 C
fast        1.32 V, -40 C                1.32 V, -55 C
==========  ===========================  ===========================

The models hold the block's clock trees, so every arc counts from the
clock pin. Each model gives the latency of both trees as its clock tree
path arcs on ``clk`` and ``apb_pclk``, which your clock tree must allow
for. The check prints these latencies and the range of the polar
clock-to-output arcs for every corner, as read from the current views.

Note the following about the models:

* They carry no derate. The functional constraints derate cells and nets
  by 5%, and you must apply your own derates at the chip.
* They are written without ``set_driving_cell``, because the model would
  otherwise count the clock port's driver into every arc.
* Exceptions that end at a port or pass through a pin are left out. The
  path from ``scan_en`` to the ``scan_out`` pins, which the flow takes as
  false, therefore has arcs in the models. It exists only in test.
* The fast SRAM view is at -55 C against -40 C for the cells, as the kit
  provides them.

SRAMs
-----

=========================================  ================================  =====
Instances                                  Cell                              Count
=========================================  ================================  =====
``u_input.u_sram_0.u_macro``,              RM_IHPSG13_1P_256x64_c2_bm_bist   2
``u_input.u_sram_1.u_macro``
``u_stage_k.u_sram_a.u_macro`` and         RM_IHPSG13_1P_256x48_c2_bm_bist   10
``u_sram_b`` for k = 1 to 3,
``g_stage_k.u_stage_k.u_sram_a.u_macro``
and ``u_sram_b`` for k = 4 and 5
=========================================  ================================  =====

The SRAMs lie inside the block's outline and are covered by its blockages,
so the chip sees none of their pins. Their GDS is merged into
``calamine_pex.gds``, and you need their other views from the kit only for
flat timing and for LVS.

What you provide
----------------

The chip must give the block the following, as *Calamine-PEX interface*,
section *Ports*, specifies them:

* ``clk`` at 155 MHz and ``apb_pclk`` at 50 MHz, asynchronous to each
  other.
* ``rst_n`` and ``apb_presetn``, active low. They are asserted
  asynchronously and released through the block's own synchronizers.
* ``scan_en`` and ``test_mode`` held at 0 in functional use. In the shift
  mode both clocks run at 20 ns, as the shift constraints give.
* Neighbors that meet the input and output delays of the west, east and
  APB ports, each against the pin's own clock.

Both constraint files take their port budgets from the mean clock arrival
of the block's registers. They source the helper ``sdc.tcl`` of the
sign-off installation for that, so you read them where that helper is
installed, or replace those lines with your own clock references.

What is not provided
--------------------

* One SPEF a corner. The kit's extraction rules hold a single model, so
  ``calamine_pex.spef`` is the nominal extraction and serves every corner.
* Timing models of the shift mode. Time the shift mode on the netlist and
  SPEF with ``calamine_pex_shift.sdc``.
* Power views. The models carry no leakage or switching power, and there is
  no UPF, because the block has one supply.
* A SPICE netlist for LVS, and the results of DRC, LVS and static IR drop,
  which are still to be run.
