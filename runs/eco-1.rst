eco-1: version 1.1 as an ECO on the released layout
===================================================

``make eco`` took the routed database of version 1.0 (DEF sha256
``422421311d7d``, the release build, checked against ``eco/start.sha256``),
the patched RTL and its synthesized netlist, and made the layout of version
1.1 in about four minutes: 10 s of synthesis, 25 s to find the cones, 75 s
for the edits, placement and routing, 45 s for the refill and the final
views, and 30 s for the GDS. The RTL patch adds ID at 0x0C and
STATUS.SATURATED (*Calamine-PEX specification*, section *Version 1.1*).

Cones
-----

Synthesis of the patched RTL gave 65,199 cells against 65,241 (65,253 with
the SRAM and clock gate instances counted alike in both). It restructures
logic far from the change: a first comparison by structure found 5,843 of
the 25,029 register, SRAM and port inputs changed. ``eco/cones.py`` compares
values instead, over 65,536 random patterns on all three netlists, and
found these endpoints changed, with one new register:

==============================================  =====================================
Endpoint                                        Why
==============================================  =====================================
``u_apb_regs.apb_prdata[0,2,4]`` D              ID bits 0, 2 (stages = 5) and 4
                                                (revision = 1)
``u_apb_regs.apb_prdata[16..19,23,26,29]`` D    ID bits of L = 9,359 (0x248F)
``u_apb_regs.apb_prdata[3]`` D                  STATUS[3] read
``u_apb_regs.apb_pslverr`` D                    0x0C is now mapped
``u_apb_regs.status[3]`` (new)                  SATURATED
==============================================  =====================================

The walk back from these copied 96 cells of the new netlist (15 nand4, 13
inv, 10 nand2, 9 a22oi, 8 nor2, 7 a221oi, 7 nand3 and 27 others) and reused
107 routed nets that already carry the values the new cones read. Three of
those nets had too few free loads left, so their drivers were copied as
well. The sweep then removed the 37 gates of the old cones that nothing
reads any more, exactly the 37 that ``eco/cones.py`` predicted. The paddr_q
registers 2 and 3 drive 8 loads each after the sweep, so their new loads
went behind two new ``sg13g2_buf_2`` (4 and 2 loads).

Placement
---------

The new flop became a ``sg13g2_sdfrbpq_1`` on ``clknet_leaf_13_apb_pclk``,
and was stitched into chain 15 at position 172, between
``u_apb_regs.levels[2]`` and ``u_apb_regs.levels[1]``
(``doc/scan_chains_1_1.rst``). Its reset and scan enable nets are the
nearest ones with a free load.

All 99 new cells lie inside the box of the 171 APB register flops (x 87 to
264 um, y 979 to 1,126 um, north of the input column, under the APB pins).
The median distance from a new cell to the nearest APB register flop is
7.1 um and the largest 18.1 um. Legalization with every other cell locked
moved a cell at most 19.0 um from where its connections pulled it. 352 fill
cells were taken out around the targets (2,967 um2 for 987 um2 of new
cells), 230 of them went back in place, and 146 new fill cells filled the
gaps that the new cells left.

.. image:: ../doc/images/calamine_pex_eco_before.png
   :width: 45%

.. image:: ../doc/images/calamine_pex_eco_after.png
   :width: 45%

The pictures (``make eco-pictures``) show the same area of the release
build and of version 1.1, with the APB registers in magenta and the new
cells in yellow. The new cells sit among the read data registers and the
decode of ``paddr_q``, and no net of the change leaves the APB block.

Routing
-------

The edit touched 217 nets: those of the new cells, the old endpoint nets
that lost a load, the inputs of swept gates, and the scan net of the
insertion. Their wires were removed and routed again incrementally, after
the metal fill was cleared in the box around them (61.6 to 355.0 um by
947.7 to 1,150.2 um, 14,114 fill shapes). The router left 0 violations and
0 antenna violations, with no diode added, and the refill drew 14,396
shapes, 4 um inside the cleared box.

The router also gave new wires to 140 nets that the edit did not touch,
most of them clock nets (the trunk and the clock gate trees) all over the
block, and the signal nets that made way for them; sign-off's frozen check
counts 401 rerouted nets in all. An incremental route of the unedited 1.0
database, with the fill cleared in the same box and with timing estimated
first, changed no net, so these moves come from the edit's own routes. In
the first sign-off run of the ECO (dev2 below) the new wires of those nets
broke the fill-to-metal spacing outside the cleared box in 41 places
(M2Fil.c 15, M3Fil.c 19, M4Fil.c 6, M5Fil.c 1)::

   FAIL  drc          3 of 7 items passed, 5272 s
           fail rule/M2Fil.c: 15 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um' at (174.07, 912.24) ...

The ECO stage now compares every net's wire with the start and removes
each fill shape within its layer's wire spacing of a changed wire: 368
shapes, which are not drawn again. A one-off KLayout run of the four
rules, which found the same 41 markers on the GDS before the fix, found
none on the new one. It was not kept, since sign-off's DRC makes that
check; the DRC of ``runs/signoff-6.rst`` judges the result.

Timing
------

The flow's own timing on extracted wires did not move:

=========================  ==============  ==============
Figure                     Version 1.0     Version 1.1
=========================  ==============  ==============
Setup, slow corner         +0.270 ns       +0.270 ns
Hold, fast corner          +0.114 ns       +0.114 ns
Worst setup through the    n/a             +15.919 ns (apb_prdata[0],
new cells (20 ns)                          slow)
Worst hold through the     n/a             +0.200 ns (status[3] to
new cells                                  levels[1], scan path, fast)
=========================  ==============  ==============

Goals
-----

``signoff/calamine_pex_1_1.toml`` holds the ECO to goals derived from the
size of this change:

===================  =====  ==============================================
Figure               Goal   Derivation
===================  =====  ==============================================
``cells_added``      110    96 copied cells, the new flop and 2 buffers
                            make 99; the rest leaves room for antenna
                            diodes or a buffer that a later route may add
``cells_removed``    40     the 37 gates of the old cones that the sweep
                            takes
``cells_resized``    0      every cell of version 1.0 is locked
``cells_moved``      0      the same
``nets_rerouted``    500    217 nets touched by the edit, and the nets
                            that the router moves out of their way (401 in
                            all in the first run)
===================  =====  ==============================================

Sign-off of the development build
---------------------------------

Two sign-off runs of ``signoff/calamine_pex_1_1.toml`` judged the ECO
before the clean build of ``runs/signoff-6.rst``. The first (eco-signoff-1,
every check but the testbench's own) passed 24 checks on the layout before
the fill fix, with setup +0.320034 ns, hold +0.070846 ns, 136.79 mW and an
IR drop of 0.2845%, and failed the DRC on the 41 markers above. Its goals
check could not judge the bench figures, which that run left out. The
second, with ``--record``, passed the bench, size, placement, routing,
power, slack and constraint checks and wrote the 15 main figures of
version 1.1 into ``runs/signoff.csv``. The fill fix moved no figure that
the record keeps, since sign-off's extraction leaves the fill out.

Not run
-------

- No timing repair was run after the edit, since no path through the new
  cells came near its limit.
- The ECO was not tried on another start than the release build;
  ``eco/start.sha256`` stops it on any other.
- Sign-off's mutants and coverage of the patched RTL ran in the
  testbench's own runs and in ``make signoff``, not in CI.
