Calamine-PEX integration
========================

Calamine-PEX is delivered to the chip as one routed and filled hard block on
IHP SG13G2, with its twelve SRAMs, its clock trees and its scan chains
inside. You place it between the OFDM modulator on its west side and the RF
drive synthesizer and modulation encoder on its east side, feed its clocks,
resets, register port and test pins from the north, and join its supplies
on TopMetal2.

Version 1.0 of the block is signed off. ``make signoff`` on a clean
checkout of commit ``5c7e682`` rebuilt it (run record
``runs/signoff-5.rst``), and on that build both the whole sign-off run and
the release run (``runs/release-1.0.rst``) gave SIGNOFF PASS. Their checks
include the kit's DRC deck with the density rules, LVS against the routed
netlist, static IR drop on both supplies, and timing at the slow, typical
and fast corners. Every figure on this page comes from those runs or from
``make handoff`` on the same build, unless the text names another run.

One condition of completion stays open: the pin order (*Calamine-PEX pin
order*, ``doc/pin_order.rst``) is written for the two neighbours but is not
agreed with them, so pins may still move along their edges. The outline,
the pin layers and the supply straps are fixed.

Version 1.1
-----------

Version 1.1 adds the ID register and STATUS.SATURATED (*Calamine-PEX
interface*, section *Register map*) and was made as an ECO on the routed
layout of version 1.0 (``runs/eco-1.rst``). ``make signoff`` on a clean
checkout of commit ``926b878`` rebuilt version 1.0 unchanged and made the
ECO on it, and both its sign-off runs and the release run of version 1.1
gave SIGNOFF PASS (``runs/signoff-6.rst``, ``runs/release-1.1.rst``). Its
views are written by ``make eco-handoff`` into ``build/eco/handoff/``, with
the same files and checks as below.

For the chip, version 1.1 changes only what lies inside the outline. The
[frozen] checks of its sign-off compared it with the routed DEF of version
1.0 and found these unchanged:

* the ports, the pin shapes and the pin order on every edge;
* the die and the core;
* the place of every cell of version 1.0, apart from the 37 gates that the
  ECO swept, and no cell resized;
* the clock trees, apart from one new sink on ``apb_pclk``;
* every shape on TopMetal2 and TopVia2, so the supply straps too.

You can therefore swap the views of version 1.1 for those of 1.0 without
touching the floorplan, the power grid or the routing over the block. The
block's figures at the chip's level barely move (signoff-5 against
signoff-6, rounded as the rest of this page gives them):

=====================================  ==================  ==============================
Figure                                 Version 1.0         Version 1.1
=====================================  ==================  ==============================
Setup slack, worst                     +0.320 ns           +0.320 ns
Hold slack, worst                      +0.071 ns           +0.071 ns
Power, workload, typical corner        136.8 mW            136.8 mW
Static IR drop, VDD and VSS            0.28%, 0.28%        0.28%, 0.28%
Scan flops in chain 15                 247                 248
Cells of the routed netlist            77,961              78,023 (99 added, 37 swept)
=====================================  ==================  ==============================

The new flop ``u_apb_regs.status[3]`` sits at position 172 of chain 15,
after ``u_apb_regs.levels[2]`` (``doc/scan_chains_1_1.rst``). A full scan
load still takes 537 shift cycles, since chain 15 stays the shortest. Scan
patterns of version 1.0 do not fit version 1.1, and must be made again from
its netlist.

Version 1.2
-----------

Version 1.2 draws 119.7 mW on the workload instead of 136.8 mW, because
banks that load once a slot or less are clock gated (*Calamine-PEX
specification*, section *Version 1.2*). Its function, registers, ports,
pins and outline are those of version 1.1, and ID still reads 0x248F0015.
It is laid out anew, so its placement, clock trees and scan chains differ
from both earlier versions. Its views are written by ``make v12-handoff``
into ``build/v1_2/handoff/``, with the same files and checks as below.

The [frozen] checks of its sign-off compared it with the routed DEF of
version 1.1 and found the ports, the pin shapes, the pin order on every
edge and the die and core unchanged. You can swap its views for those of
1.1 without touching the floorplan, but the routing over the block must be
checked again, since TopMetal2 was not held. The figures that the chip sees
move as follows (sign-off runs signoff-8 and release-1.2):

=====================================  ==================  ==================
Figure                                 Version 1.1         Version 1.2
=====================================  ==================  ==================
Power, workload, typical corner        136.8 mW            119.7 mW
Of which clock tree                    22.7 mW             19.1 mW
Of which SRAMs                         56.1 mW             56.1 mW
Leakage at the typical corner          0.017 mW            0.018 mW
Static IR drop, VDD and VSS            0.28%, 0.28%        0.31%, 0.29%
Setup slack, worst                     +0.320 ns           +0.200 ns
Hold slack, worst                      +0.071 ns           +0.054 ns
``clk`` mean register arrival, slow    1.735 ns            1.814 ns
``clk`` mean register arrival, typ.    1.135 ns            1.187 ns
``clk`` mean register arrival, fast    0.794 ns            0.834 ns
``apb_pclk`` mean arrival, slow        0.518 ns            0.550 ns
Port register skew, ``clk``, slow      0.106 ns            0.181 ns
Longest scan chain                     537 flops           590 flops
=====================================  ==================  ==================

The clock arrivals are sign-off's own, on its wires. The 88 clock gates
(``sg13g2_slgcp_1``) take their test enable from ``scan_en``, so every flop
shifts with ``scan_en`` at 1. A gate's clock pin leads the registers behind
it by up to about 1.1 ns at the slow corner, and no mode of the constraints
times ``scan_en`` into the gates, since both hold it constant. So let
``scan_en`` settle low at least one ``clk`` period before a capture edge.

The chains are stitched by stage (*Calamine-PEX scan chains* of version
1.2, ``doc/scan_chains_1_2.rst``, written by ``make v12-scan-table``): two
a stage, five for the other ``clk`` units and one for ``apb_pclk``. Chain 15
keeps its 248 flops, the longest chain holds 590, so a full load takes 590
shift cycles, and scan patterns of the earlier versions do not fit.

Derivative S3
-------------

S3 is version 1.2 at three stages (*Calamine-PEX specification*, section
*Derivative S3*), for a transmitter that does not need the band limiting
of five stages. It has the ports, registers and port behaviour of version
1.2 on an outline of its own, so it is a different macro for the chip: ID
reads 0x23CF0013, L is 9,167 polar samples, and ``CLIP_STAGE4`` and
``CLIP_STAGE5`` read 0. Its views are written by ``make s3-handoff`` into
``build/s3/handoff/``, with the same files and the same 38 checks as
below, from its sign-off report in ``build/signoff/calamine_pex_s3/``.
The figures below come from S3's sign-off run (``runs/s3-1.rst``) and its
hand-off views on the routed DEF ``de0abb1defb1``.

=====================================  ==================  ==================
Figure                                 Version 1.2         S3
=====================================  ==================  ==================
Die                                    2,831.04 x          2,362.08 x
                                       1,145.34 um         960.12 um
Core                                   2,811.84 x          2,342.88 x
                                       1,122.66 um         937.44 um
SRAMs                                  12                  8
Power, workload, typical corner        119.7 mW            75.4 mW
Of which clock tree                    19.1 mW             12.6 mW
Of which SRAMs                         56.1 mW             33.7 mW
Leakage at the typical corner          0.018 mW            0.012 mW
Static IR drop, VDD and VSS            0.31%, 0.29%        0.29%, 0.31%
Setup slack, worst                     +0.200 ns           +0.225 ns
Hold slack, worst                      +0.054 ns           +0.074 ns
``clk`` mean register arrival, slow    1.814 ns            1.670 ns
``clk`` mean register arrival, typ.    1.187 ns            1.081 ns
``clk`` mean register arrival, fast    0.834 ns            0.747 ns
``apb_pclk`` mean arrival, slow        0.550 ns            0.480 ns
Port register skew, ``clk``, slow      0.181 ns            0.087 ns
Longest scan chain                     590 flops           412 flops
=====================================  ==================  ==================

The pins keep the edges of version 1.2 and the order on each edge, but
not the positions: the west and east pins stand in the gaps between the
supply straps of ``u_input.u_sram_0.u_macro`` and of
``u_stage_3.u_sram_b.u_macro``, centred on the shorter edges, and the
clock pins stand over the channel between stages 1 and 2.
*Calamine-PEX S3 pin order* (``doc/pin_order_s3.rst``, written by ``make
s3-pin-order``) lists them, and it is not agreed with either neighbour.
The supply pins are 12 VDD straps at y = 62.74 + 75.6 k um (k from 0 to
11) and 13 VSS straps at y = 24.94 + 75.6 k um (k from 0 to 12) on
TopMetal2, 12.0 um wide, from x = 9.60 to 2,352.48 um.

The 5,999 scan flops lie on 16 chains: three a stage, six for the other
``clk`` units and chain 15 of 224 ``apb_pclk`` flops. The longest chain
holds 412 flops, so a full load takes 412 shift cycles.
*Calamine-PEX scan chains* of S3 (``doc/scan_chains_s3.rst``, written by
``make s3-scan-table``) gives the chains, and shift and ``scan_en`` follow
the rules of version 1.2 above. The SRAMs are ``u_input.u_sram_0`` and
``u_sram_1`` (RM_IHPSG13_1P_256x64_c2_bm_bist) and ``u_stage_k.u_sram_a``
and ``u_sram_b`` for k = 1 to 3 (RM_IHPSG13_1P_256x48_c2_bm_bist), each
with its ``u_macro``.

Sign-off holds S3's die to the figures above through the
``die_area_um2`` goal of its limits (2,267,400 to 2,268,400 um2), and the
project's floorplan check holds its die and core. Leakage at the slow, typical
and fast corners is 57.75, 12.30 and 27.49 uW, of which the SRAMs draw
8.49, 1.29 and 3.05 uW, and ``clk`` reaches the SRAMs 0.19 ns before the
registers on the mean at the slow corner. Sign-off ran its DRC deck
with the density rules on the filled GDS of S3, and every rule passed.

Version 1.3
-----------

Version 1.3 is version 1.2 laid out anew with spare cells for metal-only
fixes, and with the load enables taken off the banks behind clock gates
where they cost (*Calamine-PEX specification*, section *Version 1.3*). Its
function, registers, ports, pin order, outline and ID (0x248F0015) are
those of version 1.2. Its views are written by ``make v13-handoff`` into
``build/v1_3/handoff/``, with the same files and checks as below, except
that the shift-mode constraints are ``calamine_pex_1_3_shift.sdc``.

The shift mode of 1.3 leaves ``scan_en`` free, so shift and capture at
20 ns are both timed, and the tester must keep to the rules below. The
figures in this section come from run sdc-1 (``runs/sdc-1.rst``), on the
layout of commit ``bb8b844``.

Scan enable
~~~~~~~~~~~

``scan_en`` reaches the ``SCE`` pin of each of the 8,299 scan flops and 89
clock gates and the ``B`` input of each of the 16 ``scan_out`` gates. The
constraints bound it like an asynchronous input, with no clock of its own:
its delay from the pin to every one of these loads is held within 6.45 ns
at the slow and fast corners, and its hold check is given up. The least
slack against that bound was 3.920 ns, at the scan flop
``g_stage_5.u_stage_5.read_b_data[13]`` at the slow corner.

Change ``scan_en`` only while both test clocks are stopped. The change must
come at least 3 ns after the last rising edge of either clock and at least
6.45 ns before the next one. The first figure covers the latest clock
arrival at a register, 1.955 ns at the slow corner, and stands in for the
hold check. The second is the bound that sign-off holds.

Capture
~~~~~~~

With ``scan_en`` low, the paths between ``clk`` and ``apb_pclk`` registers
are live, through the synchronizers and the LEVELS hold register. The
constraints bound each such path to 6.45 ns from register to register and
give up its hold check, which is safe only while the capture edges of the
two clocks lie apart. In a capture, keep every edge of one test clock at
least 10 ns from every edge of the other. A ``clk`` register is clocked at
most 1.955 ns after its pin and an ``apb_pclk`` register at least 0.206 ns
after its own, so a path from ``clk`` to ``apb_pclk`` needs 8.4 ns between
the edges with the setup uncertainty, and 10 ns is half the test period.
A capture that pulses only one of the clocks meets the rule.

Resets in the shift mode
~~~~~~~~~~~~~~~~~~~~~~~~

Under ``test_mode`` the reset synchronizers are bypassed, so ``rst_n``
reaches 4,178 ``clk`` registers and ``apb_presetn`` 216 ``apb_pclk``
registers straight from their pins while the functional paths are live in
capture. Sign-off lists both as crossings of the shift mode with their
reasons, and the constraints bound them like ``scan_en``. Hold both resets
high while either test clock runs, and assert or release them only with
both clocks stopped, with the same 3 ns and 6.45 ns as ``scan_en``.

Shift-mode constraints
~~~~~~~~~~~~~~~~~~~~~~

``calamine_pex_1_3_shift.sdc`` is written by ``scripts/handoff_sdc.py``
from ``constraints/calamine_pex_1_3_shift.sdc``, as the functional copy
is. The source holds no flow variable other than the test of a built clock
tree, which the copy resolves as true, so it keeps
``set_propagated_clock`` and leaves nothing out. It contains:

* ``clk`` and ``apb_pclk`` at 20 ns, with the uncertainty and 5% derates of
  the functional mode;
* ``test_mode`` held at 1 by case analysis, and ``scan_en`` free;
* input and output budgets of 8 ns, 40% of the test period, counted from
  the reference pin of each clock that the header names: the west and
  east ports, ``test_mode`` and chains 0 to 14 on ``clk``, the APB ports
  and chain 15 on ``apb_pclk``;
* the 6.45 ns bound from ``scan_en``, once to every load and once more
  ending at ``scan_out_gate_*/B``, since the output delays of ``scan_out``
  count from a clock edge that ``scan_en`` does not start from;
* the same bound from ``rst_n`` and ``apb_presetn``;
* the 6.45 ns bounds between ``clk`` and ``apb_pclk`` registers, both
  ways, which name registers rather than clocks so that no port timed on
  one clock is bounded to the other's registers.

Your timer gives one note for each of the 16 ``scan_out`` gates when it
reads the copy (``Warning 1551 ... 'scan_out_gate_0/B' is not a valid
endpoint`` in OpenSTA), since the bound makes an internal pin an endpoint.
Nothing else should be reported. Read with the kit's views, the routed
netlist and the slow SPEF of the sdc-1 build in a plain OpenSTA session,
the copy gave these notes only. The functional copy holds ``scan_en`` at
0, as sign-off's functional mode does. No timing model of the shift mode
is written, so time it on the netlist and the SPEFs with this copy.

Spare cells
~~~~~~~~~~~

The spare cells stand in clusters of one mix over the whole core, so that a
fix after the base layers are made can be wired from nearby cells in the
metal layers alone (*Calamine-PEX floorplan*, section *Version 1.3*). For
the chip they are ordinary cells of the block. They are in the routed
netlist and the GDS, their inputs are tied low by tie cells of their own
cluster, and their outputs are open. The spare flops are held in reset with
their clocks tied, so they draw no clock power, and they are in no scan
chain, so scan patterns do not see them. A fix that uses a spare cell
changes the routed netlist and the wiring of the block, never its outline,
pins or supply straps, and you then take its new views.

.. include:: spares_1_3.rst

Version 1.4
-----------

Version 1.4 is version 1.3 with the writer's restart after an input error
repaired (*Calamine-PEX specification*, section *Errors and restart*). It
was made in the metal layers alone on the routed layout of 1.3, so every
cell, the base layers and their fill, the ports, pins, pin order, outline
and supply straps are those of 1.3. Its function, registers, ID
(0x248F0015) and L are those of 1.3, apart from the restart, and the scan
chains are those of 1.3 (``doc/scan_chains_1_3.rst``). Its views are
written by ``make v14-handoff`` into ``build/v1_4/handoff/``, with the same
files, checks and shift-mode constraints as those of 1.3. You can take
them in place of the views of 1.3 without touching the floorplan, the
power grid or the routing over the block.

The change wires 19 spare cells of the clusters ``input_01``, ``gap1_01``
and ``stage2_01`` (*Calamine-PEX floorplan*, section *Version 1.4*). Two of
them are flops that now carry function, ``error_echo`` and
``slot_short``; they sit on a leaf of the ``clk`` tree and on the compute
reset, and they stay outside the scan chains, so scan patterns neither set
nor observe them; version 1.5 puts them on chains. The other 971 spare cells keep their ties and remain
available for a later metal fix; the list of 1.3 gives their places, less
the cells that ``v1_4/edits.tcl`` names.

The figures come from the sign-off runs of 1.3 (signoff-10) and 1.4
(run v1_4-1, ``runs/v1_4-1.rst``).

=====================================  ==================  ==================
Figure                                 Version 1.3         Version 1.4
=====================================  ==================  ==================
Setup slack, worst                     +0.276 ns           +0.284 ns
Hold slack, worst                      +0.058 ns           +0.063 ns
Power, workload, typical corner        119.8 mW            119.8 mW
Of which clock tree                    19.3 mW             19.3 mW
Cells and their places                 as placed           unchanged
=====================================  ==================  ==================

Version 1.5
-----------

Version 1.5 is version 1.4 with ``error_echo`` and ``slot_short`` on the
scan chains, made in the metal layers alone on the routed layout of 1.4.
Every cell, the base layers, the ports, pins, pin order, outline and
supply straps are those of 1.4 and 1.3, and its function, registers, ID
(0x248F0015) and L are those of 1.4. You can take its views in place of
those of 1.4 or 1.3 without touching the floorplan, the power grid or the
routing over the block. Its views are written by ``make v15-handoff`` into
``build/v1_5/handoff/``, with the same files, checks and shift-mode
constraints as those of 1.4.

For test, 1.5 differs from 1.4 in two chains: chain 0 holds 467 flops, with
``error_echo`` at position 415, and chain 1 holds 573, with
``slot_short`` at position 97 (``doc/scan_chains_1_5.rst``). The longest
chain still holds 588 flops, so a load or unload takes as many shift
cycles as before, but patterns written for the chains of 1.3 and 1.4 must
be regenerated for chains 0 and 1. Every functional flop of ``clk`` and
``apb_pclk`` is on a chain. The delay spares ``spare_input_01_delay``
and ``spare_gap1_01_delay`` now carry the chain links out of the two
flops, so 969 spare cells remain for a later metal fix.

The figures come from the recording run of 1.5 (run v1_5-1,
``runs/v1_5-1.rst``) and the sign-off run of 1.4 (signoff-11).

=====================================  ==================  ==================
Figure                                 Version 1.4         Version 1.5
=====================================  ==================  ==================
Setup slack, worst                     +0.284 ns           +0.284 ns
Hold slack, worst                      +0.063 ns           +0.063 ns
Power, workload, typical corner        119.8 mW            119.8 mW
Functional flops on scan chains        8,299 of 8,301      8,301 of 8,301
Cells and their places                 as 1.3              unchanged
=====================================  ==================  ==================

Derivative S3.1
---------------

S3.1 is S3 with the same repair, laid out anew on S3's outline, SRAM
places and pins, in S3's pin order (``doc/pin_order_s3.rst`` holds for
both). For the chip it replaces S3 as a macro of the same size and pins.
Its scan chains differ from S3's (``doc/scan_chains_s3_1.rst``). Its views
are written by ``make s31-handoff`` into ``build/s3_1/handoff/`` with the
same files and checks as S3's. Its figures come from its sign-off run
(run s3_1-1, ``runs/s3_1-1.rst``).

=====================================  ==================  ==================
Figure                                 S3                  S3.1
=====================================  ==================  ==================
Setup slack, worst                     +0.225 ns           +0.132 ns
Hold slack, worst                      +0.074 ns           +0.072 ns
Power, workload, typical corner        75.4 mW             75.2 mW
Placed cell area                       841,669 um2         841,584 um2
=====================================  ==================  ==================

Hand-off views
--------------

Every view is written from the routed layout into ``build/handoff/``.

==========================  =================================================
File                        Contents
==========================  =================================================
``calamine_pex.gds``        the layout, merged with the GDS of the kit's
                            cells and of both SRAMs, with filler cells and
                            the metal and Activ fill
``calamine_pex.lef``        abstract: outline, signal pins with their
                            antenna values, supply pins and blockages
``calamine_pex.v``          routed netlist, without fill cells
``calamine_pex_slow.spef``  parasitics of the routed wires at the slow
                            corner (maximum capacitance)
``calamine_pex_typ.spef``   parasitics at the typical corner (nominal)
``calamine_pex_fast.spef``  parasitics at the fast corner (minimum
                            capacitance)
``calamine_pex_slow.lib``   timing model at the slow corner
``calamine_pex_typ.lib``    timing model at the typical corner
``calamine_pex_fast.lib``   timing model at the fast corner
``calamine_pex_func.sdc``   constraints of the functional mode, stand-alone
``calamine_pex_shift.sdc``  constraints of the scan shift mode, stand-alone
``reports/``                the view check's report, and the clock insertion
                            and leakage report ``clocks_power.txt``
==========================  =================================================

Use the LEF and one Liberty file a corner to place and time the block as
a macro. For flat timing of the chip, read the netlist and each corner's
SPEF with the kit's own Liberty of that corner and the stand-alone
constraints instead.

Building the views
------------------

The views are built from the routed layout and from sign-off's report of the
same layout, so you build and sign off first::

   make signoff

``make signoff`` ends with ``make handoff``. You can call the hand-off
target again on its own once ``build/signoff/calamine_pex/report.json``
exists. It reads the routed layout as it stands and never routes it again.
It copies the GDS and the netlist, writes the LEF in one session and the
three SPEFs from one extraction in another, writes each timing model in a session of its own with only
that corner's Liberty loaded, finds the clock references of each mode on
the layout and writes the stand-alone constraints. Every stage is redone
when the content of its inputs changes. A full run took 12.5 minutes in
the release build, most of it in the check below. The logs are in
``build/handoff/work/``.

The LEF blocks every layer from Metal1 to TopMetal1 over the whole die,
because the cells, rails, signal wires and fill cover Metal1 to Metal5 and
the supply mesh, the SRAM straps and the fill cover TopMetal1. TopMetal2
carries only the supply straps and is left open, so you can route over the
block between them.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The project's constraint files (``constraints/``) count every port budget
from the mean clock arrival of the block's registers, which a helper of the
sign-off installation finds on the layout. The hand-off copies need no
helper: ``scripts/handoff_sdc.py`` writes them, says so in their header,
and replaces each call by the register clock pin whose arrival lies nearest
the mean at the three corners together, as ``-reference_pin`` of every
input and output delay. The header lists that pin for ``clk`` and
``apb_pclk``, and the gap between its arrival and the mean at each corner.
Parts of the source that only the flow reads are left out, and the header
names them. The copies read in any SDC timer with the kit's views alone.

Checking the views
~~~~~~~~~~~~~~~~~~

``make handoff`` ends with ``scripts/check_views.py``, which reads every
view back against the routed DEF and sign-off's report. It prints one line
for each check and fails the target if any fails. On the release build all
38 checks passed (``check_views: 0 failed``).

============================  ==================================================
Check                         Passes when
============================  ==================================================
LEF pins                      names, direction, layer and die edge of every pin
                              equal the DEF's, and every signal pin has antenna
                              values
LEF supply and blockages      VDD and VSS lie on TopMetal2 with the DEF's
                              straps, Metal1 to TopMetal1 are blocked over the
                              die, and TopMetal2 is not
netlist                       ports equal the DEF's pins, and no fill cell is
                              left
SPEF                          design, ports and nets of the three SPEFs equal
                              the netlist's, their capacitance units rise
                              from fast to slow, and the timer finds every
                              driver annotated
Liberty                       each model reads back in OpenSTA with the
                              netlist's pins and directions, at its own
                              corner's voltage and temperature
clock-to-output arcs          every polar output has rise and fall arcs from
                              ``clk``, fast below typical below slow, and the
                              slow arcs lie within 0.03 ns (or 3%) of the
                              arrivals that OpenSTA times on the routed netlist
                              and SPEF
constraint copies             each copy was written from the current source
                              for the current layout, and holds no ``source``,
                              helper call or flow variable
without the helper            each copy reads in a plain OpenSTA session, in
                              which ``source`` is refused, with no message
port slacks, sign-off wires   with sign-off's own SPEF of each corner, every
                              port path's slack lies within 15 ps of the one
                              that sign-off reports
port slacks, hand-off wires   with the hand-off SPEF of each corner, the worst
                              slack of each
                              port group lies within 50 ps of sign-off's
                              (150 ps for the reset inputs)
clock and leakage report      the insertion delay of both clocks and the
                              leakage were read at every corner
model constraints             the models' constraints hold no
                              ``set_driving_cell``
GDS                           one top cell, ``calamine_pex``, as large as the
                              die
============================  ==================================================

The tolerances follow from the views. With sign-off's wires, only the
reference differs: one pin for all corners against sign-off's pick at each
corner, whose arrivals lay within 8.1 ps of each other on the release
build; the largest port slack difference was 8.5 ps. The hand-off SPEFs
are extracted in OpenROAD from the routed DEF with the technology LEF's
cut resistances and the flow's rules, as sign-off extracts its own, and
carry the capacitance of each corner that sign-off times: 1.12 times the
nominal at the slow corner and 0.88 times at the fast one, as a scaled
capacitance unit. On version 1.2 each hand-off SPEF equalled sign-off's of
the same corner line for line below its header (``runs/views-1.rst``), so
the 50 ps and 150 ps tolerances are now a check of the copy rather than a
measure of a known gap. Before that fix one nominal extraction served
every corner, and the hold slack of the scan ports at the fast corner read
60 ps better on it than in sign-off. The check was seen to fail on a copy that still
sourced the helper (``FAIL ... the constraints read another file``) and on
one with the polar strobe moved by 50 ps (``largest 44.7 ps ... off``).

Outline and pins
----------------

The die is 2,831.04 x 1,145.34 um and the core 2,811.84 x 1,122.66 um. The
core lies 9.60 um inside the west and east edges and 11.34 um inside the
north and south edges. The composite port stands on the west edge and the
polar port on the east edge, both on Metal5. The APB port, clocks, resets
and scan pins stand on the north edge on Metal4, and the south edge has no
pins. *Calamine-PEX pin order* gives every pin in order on each edge with
its layer, coordinates, pitch, clock and the budgets that the neighbour must
meet, and which changes remain possible without moving the outline. You
write it again from the routed DEF with ``make pin-order``.

Supplies
~~~~~~~~

==========  =========  =====  ==================================================
Pin         Layer      Count  Straps
==========  =========  =====  ==================================================
``VDD``     TopMetal2  15     12.0 um wide, west to east from x = 9.60 um,
                              centred at y = 62.74 + 75.6 k um
``VSS``     TopMetal2  15     12.0 um wide, west to east from x = 9.60 um,
                              centred at y = 24.94 + 75.6 k um
==========  =========  =====  ==================================================

Here k runs from 0 to 14. Neighbouring straps leave 25.8 um between them.
Both nets supply the cells and the SRAMs (``VDD!`` and ``VDDARRAY!`` join
``VDD``, ``VSS!`` joins ``VSS``). Your grid joins them on TopMetal2, either
with straps of its own laid over them at the same pitch or with wires that
meet their ends, 9.60 um inside the west and east edges.

Sign-off's static IR drop in the release run was 0.28% of the supply on
VDD (3.41 mV) and 0.28% on VSS (3.35 mV), against a limit of 3% a rail, at
the workload power below. Sign-off feeds each
supply over its block pins, the TopMetal2 straps, along their whole length,
as a chip grid laid over them at the same pitch does. A chip that meets only
the straps' ends must add the drop along them.

Power
-----

=====================================  =================  ==================
Figure                                 Value              Source
=====================================  =================  ==================
Total power, workload, functional      136.8 mW           sign-off ``power``
mode, typical corner (1.20 V, 25 C)                       (release run)
Of which clock tree                    22.7 mW            sign-off ``power``
Of which SRAMs                         56.1 mW            sign-off ``power``
Leakage at the typical corner          0.017 mW           sign-off ``power``
=====================================  =================  ==================

The workload is the testbench run ``workload``, whose switching activity
sign-off reads. Leakage at each corner is the sum of the kit's Liberty
values over every instance of the routed netlist, read by ``make handoff``
(``build/handoff/reports/clocks_power.txt``):

==========  ==========  ================  =============================
Corner      Leakage     Of which SRAMs    Liberty
==========  ==========  ================  =============================
slow        81.06 uW    12.41 uW          1.08 V, 125 C
typical     17.32 uW    1.88 uW           1.20 V, 25 C
fast        38.82 uW    4.46 uW           1.32 V, -40 C (SRAMs -55 C)
==========  ==========  ================  =============================

The timing models carry no power, so use these figures, or the netlist with
the kit's Liberty, for the chip's power budget. There is no UPF, because
the block has one supply.

Clock insertion delay
---------------------

Your clock trees must allow for the block's own. The arrivals below are
taken on the routed netlist and the hand-off SPEF of each corner, from the
clock pin to every sink, by ``make handoff`` in ``make signoff`` on commit
``3c998c9`` (run signoff-8, ``build/handoff/reports/clocks_power.txt``):

=========  =========  =======  =====  ======  ======  ======
Clock      Sinks      Corner   Pins   Min     Mean    Max
=========  =========  =======  =====  ======  ======  ======
clk        registers  slow     8,051  1.499   1.735   1.893
clk        SRAMs      slow     12     1.447   1.563   1.715
apb_pclk   registers  slow     247    0.488   0.518   0.551
clk        registers  typical  8,051  0.978   1.135   1.261
clk        SRAMs      typical  12     0.950   1.022   1.120
apb_pclk   registers  typical  247    0.308   0.329   0.352
clk        registers  fast     8,051  0.679   0.794   0.907
clk        SRAMs      fast     12     0.668   0.719   0.787
apb_pclk   registers  fast     247    0.207   0.223   0.239
=========  =========  =======  =====  ======  ======  ======

Times are in ns, with the constraints' 5% derates; min is the earliest
early arrival, max the latest late arrival and mean the mean of each pin's
midpoint, as the port budgets count it. The mean register arrivals equal
sign-off's own (sign-off ``clocks``), since the hand-off SPEFs are
extracted as sign-off's are. Before run views-1 the views carried one
nominal extraction, on which ``clk`` reached the registers 86 ps earlier at
the slow corner and 37 ps earlier at the fast one.

The SRAMs of ``clk`` are clocked about 0.17 ns before its registers on
purpose, since their read path binds. The timing models carry the latency
as their clock tree path arcs (``clk`` 1.449 to 1.750 ns, ``apb_pclk``
0.386 to 0.409 ns at the slow corner). The stand-alone constraints count
every port budget from the arrival at their reference pin, so a chip-level
timer that reads them, the netlist and the SPEFs needs no latency of its own
for the block.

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

Density and fill
----------------

The GDS is filled (*Calamine-PEX floorplan*, section *Fill*), and sign-off
ran the kit's DRC deck with its density rules on it in the ordinary run of
the release build: every global and window rule passed. The kit's density
deck run alone (``run_drc.py --density_only``, 862 s) on the GDS of commit
``185c32a``, whose routed DEF is byte for byte the release build's, gave
these global densities:

==========  =======  ============
Layer       Density  Limits
==========  =======  ============
Activ        37.03%  35% to 55%
GatPoly      21.64%  at least 15%
Metal1       43.02%  35% to 60%
Metal2       37.23%  35% to 60%
Metal3       39.60%  35% to 60%
Metal4       41.32%  35% to 60%
Metal5       47.45%  35% to 60%
TopMetal1    34.08%  25% to 70%
TopMetal2    31.22%  25% to 70%
==========  =======  ============

The 800 x 800 um windows passed on every layer, the windows over the SRAMs
included, since the SRAMs' own metal is part of the merged GDS. The chip
therefore needs no fill inside the block's outline. Check density once more
on the chip's GDS, because windows that straddle the block's edge take in
the chip's own metal around it, and keep TopMetal2 shapes of your own between
the straps to what the chip's TopMetal2 density allows.

Scan chains
-----------

The block holds 8,298 scan flops on 16 chains, from ``scan_in[i]`` to
``scan_out[i]`` on the north edge. Chains 0 to 14 shift on ``clk`` and
hold 536 or 537 flops each, west to east across the block; chain 15 holds
the 247 flops of the APB domain and shifts on ``apb_pclk``. A full load
takes 537 shift cycles. Shift with ``scan_en`` and ``test_mode`` at 1 and
both clocks at 20 ns, with ``rst_n`` and ``apb_presetn`` held high. No chain
inverts and no chain crosses clocks. *Calamine-PEX scan chains*
(``doc/scan_chains.rst``, written by ``make scan-table`` from the routed
build) gives each chain's length, clock, pin places and shift timing, and
the flop order lies in ``build/flow/scan_chains.csv``. The scan shift
simulation of the routed netlist (``make scan-shift``) passed in the release
run.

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
* ``rst_n`` and ``apb_presetn``, active low, each pulse at least 1 ns. They
  are asserted asynchronously and released through the block's own
  synchronizers.
* ``scan_en`` and ``test_mode`` held at 0 in functional use. In the shift
  mode both clocks run at 20 ns, as the shift constraints give.
* Neighbours that meet the input and output delays of the west, east and
  APB ports, each against the pin's own clock, as *Calamine-PEX pin order*
  lists them.

What is not provided
--------------------

* Timing models of the shift mode. Time the shift mode on the netlist and
  SPEF with ``calamine_pex_shift.sdc``, or ``calamine_pex_1_3_shift.sdc``
  for version 1.3.
* Power views and UPF (see *Power* above).
* A SPICE netlist for LVS. Sign-off's LVS of the block's GDS passed in the
  release run; the chip's LVS extracts the block from its GDS.
