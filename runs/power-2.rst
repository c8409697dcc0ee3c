power-2: the layouts of version 1.2 and their power
===================================================

Version 1.2 was laid out seven times from the floorplan, and its clock tree
was built twelve more times on the placement of the fifth layout. Each
layout took about five minutes with ``make v12`` or the same stages by
hand. Power was measured three times by sign-off's own ``power`` check on the
routed layout (``signoff run signoff/calamine_pex_1_2.toml --only power``,
about 28 minutes each, nearly all of it the workload run on the final
netlist), and otherwise estimated from the clock tree at the clock tree
stage, as below. The measures and their predictions are in
``runs/power-1.rst``.

Layouts
-------

=======  ==================================================  ========  =====  ==========================
Layout   Change                                              Aim (ns)  Pads   Result
=======  ==================================================  ========  =====  ==========================
1        measure A; gate branches from trunk level 2         2.073     507    routed, not measured
2        gates over 48 registers from the root, the rest     2.222     529    stopped at global routing
         from level 2
3        over 32 from the root, the rest from the centre     1.853     272    126.35 mW (sign-off)
         node
4        measure B with the forward copies in ``sched_out``  1.834     290    fanout check fails
5        measure B without them                              2.012     452    clock tree trials below
6        measure C; hub and branch buffers and clusters of   1.780     250    119.48 mW (sign-off);
         the best trial                                                       centre node drives 9
7        gates over 25 registers from the root               1.778     284    119.69 mW (sign-off)
=======  ==================================================  ========  =====  ==========================

"Aim" is the latest group's clock arrival before padding at the slow
corner, to which every tap, gate branch and SRAM branch is padded, and
"Pads" the pad buffers that this took. Version 1.0 has an aim of 1.654 ns
and 88 pads.

Layout 1 hung every gate from trunk level 2, because the root can't take
75 branches within the fanout limit of 8. Those branches arrived about
0.5 ns after the taps, as review finding G4 foretold, so every other group
was padded. Layout 2 kept the 16 gates of version 1.0 and the largest new
ones on the root and made it worse: the small gates from level 2 set an
aim of 2.22 ns. In layout 3 the gates of 32 registers or fewer start at the
trunk's centre node, one buffer and 560 um below the root.

Layout 3 was measured::

   PASS  power        4 of 4 items passed, 1694 s
   figures: power_mw=126.35

The flops came down by 12.34 mW, as predicted, but the clock tree rose by
1.74 mW instead of falling by 3 mW:

========================  ==============  ==============  ==========
Clock tree part           1.1 (mW)        Layout 3 (mW)   Difference
========================  ==============  ==============  ==========
Leaf buffers, taps        12.53 (1,137)   11.55 (925)     -0.98
Tap trees above them      6.28 (241)      6.88 (212)      +0.60
Trunk                     1.58            1.66            +0.08
Hubs                      0.37 (10)       0.91 (19)       +0.54
Branches                  0.35 (28)       1.09 (87)       +0.74
Pad buffers               0.42 (88)       1.18 (272)      +0.76
Trees behind the gates    0.65            0.78            +0.13
========================  ==============  ==============  ==========

Cells are in parentheses. The taps had lost a quarter of their registers
to the gates, but the leaf buffers only 19%. With the gated banks gone the
taps' registers lie sparser, and with leaf clusters of at most 60 um a leaf
buffer found 6.4 registers on the mean instead of 6.9. The tree builder
also chose larger buffers for the sparser trees (401 leaf buffers of
``buf_8`` against 94, 155 ``buf_16`` above them against 90). Every new
gate added a ``buf_8`` branch buffer and its share of a ``buf_16`` hub,
both on the free-running clock, and the later aim added pads.

Layout 4 also gated the forward FLOOR and CARRIER copies in ``sched_out``
with a compare of the source and the copy. The fanout check found 160
schedule registers driving loads in two stages, because the compare reads
the copy in its own stage while the next stage reads it too::

   check_fanout: VIOLATION g_stage_4.u_stage_4.sched_out[27]$_DFF_PP0_ reaches 2 stages (stage 4: g_stage_4.u_stage_4.u_levels_gate.u_cell/GATE; stage 5: g_stage_5.u_stage_5.u_levels_gate.u_cell/GATE)
   check_fanout: FAIL 160 of 954 schedule registers drive loads in more than one stage, 0 reach another column through a scan input

The forward copies went back on the free clock, and only the stages' own
``floor_level`` and the output unit's copies kept such gates.

Clock tree trials
-----------------

The clock tree of layout 5 was built again on its placement with other
settings, and the free-running part of each tree (trunk, hubs, branches,
pads, and the tap trees) was estimated at the typical corner with
OpenROAD's ``report_power`` engine on placement parasitics, every clock net
switching on every cycle. The same estimate gave 24.72 mW for layout 3,
whose sign-off figure for that part is 23.62 mW, and 23.22 mW for version
1.0 against 22.01 mW, so it reads about 1.1 mW high and was used only to
compare trials.

=====  ===========================================  ========  =====  ===========
Trial  Settings                                     Aim (ns)  Pads   Estimate mW
=====  ===========================================  ========  =====  ===========
A      layout 5 as built                            2.012     452    23.32
B      over 32 from the centre, the rest level 1    2.070     554    not taken
D      over 48 from the root, the rest level 1      2.055     438    not taken
E      over 48 root, 33 to 48 centre, rest level 1  2.036     407    not taken
F      A, clusters of 100 um, ``buf_2`` branches    1.804     273    20.60
G      A, clusters of 80 um, ``buf_2`` branches     1.934     339    22.29
D150   F with clusters of 150 um                    1.823     276    20.26
D200   F with clusters of 200 um                    1.771     232    19.75
S      F with a skew bound of 0.25 ns               1.804     273    20.60
F2     F, 32 or fewer from level 1                  1.831     251    20.54
F3     F, 32 or fewer level 1, 33 to 48 centre      1.906     287    20.74
K      D200 with ``buf_8`` hubs                     1.818     252    19.54
=====  ===========================================  ========  =====  ===========

Wider clusters let the leaf buffers fill up to the fanout limit (1,202
leaves at 200 um against 1,784 at 60 um) and took 2.7 to 3.6 mW off. Their
largest slew at a register stayed at 79 to 84 ps, under the 150 ps that
sign-off allows at the typical corner, and the hold buffers of the tree
stage fell from 1,530 to 1,354. A ``buf_2`` branch buffer stands beside
the one gate pin that it drives, so it does the work of the ``buf_8``.
Trial K was taken into ``v1_2/settings.tcl``.

Layouts 6 and 7
---------------

Layout 6 adds measure C, gates on the stages' write pointers and on the
level and pending registers of ``pex_sched`` (88 gates in all), and builds
the tree as trial K did. Its tree stage gave an aim of 1.780 ns with 250
pads and 1,187 leaf buffers. With 53 gates of 32 registers or fewer, the
centre node drove its two trunk children and 7 hubs, one load over the
kit's limit, which the flow's limit report showed::

   clock_trunk_0_0/X                         8      9     -1 (VIOLATED)

Layout 7 moves the limit between root and centre node to 25 registers:
the root then drives the drop and 7 hubs (52 gates), the centre node its
two children and 5 hubs (36 gates). The flow's own timing at the end read
+0.237 ns of setup at the slow corner and +0.124 ns of hold at the fast
one, with no limit violation but the SRAM read-data pins whose Liberty
limit no load meets.

Result
------

Layout 7 is version 1.2. The run of every check but the DRC, LVS and
function checks, with ``--record`` (``build/v1_2/signoff-record``),
measured it::

   PASS  power        4 of 4 items passed
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=119.69 ... setup_slack_ns=0.19967 hold_slack_ns=0.053938 ...

Version 1.2 draws 119.69 mW, 17.11 mW (12.5%) below version 1.1 and
3.31 mW under the goal. By sign-off's own groups:

=====================  ============  ============  ==========
Group                  1.1 (mW)      1.2 (mW)      Difference
=====================  ============  ============  ==========
Clock                  22.71         19.13         -3.58
Sequential             46.50         32.97         -13.53
Combinational          11.46         11.46         0.00
Macro                  56.13         56.13         0.00
Internal               117.92        102.72        -15.20
Switching              18.85         16.95         -1.90
Leakage                0.017         0.018         +0.001
Total                  136.79        119.69        -17.11
=====================  ============  ============  ==========

By unit, flops and clock gates (``scripts/power_breakdown.py``), summed
over the five stages where a row names ``u_stage_k``:

=========================  ========  ========  ==========
Unit                       1.1 (mW)  1.2 (mW)  Difference
=========================  ========  ========  ==========
``u_stage_k``              15.26     9.03      -6.23
``u_stage_k.u_mac_*``      18.40     16.16     -2.24
``u_stage_k.u_rotate``     1.82      0.85      -0.97
``u_stage_k.u_vector``     1.53      0.87      -0.66
``u_input``                2.15      0.62      -1.53
``u_interp``               2.97      2.24      -0.73
``u_output``, its CORDIC   1.77      1.15      -0.62
``u_sched``                1.55      1.25      -0.30
APB, crossings, resets     1.05      1.04      -0.01
Total                      46.50     33.21     -13.29
=========================  ========  ========  ==========

The flops that change on under 1% of cycles now draw 6.84 mW instead of
20.37 mW. Against the prediction of ``runs/power-1.rst`` (120.8 mW for
measures A and B), the flops came out as predicted, and the clock tree
only after the changes of layouts 6 and 7: its leaf buffers under the taps
fell from 12.53 to 9.91 mW (1,137 to 579 buffers), the levels above them
from 6.28 to 3.77 mW, while hubs, branches and pads rose from 1.14 to
2.27 mW.

The price in timing is small. Setup slack at the slow corner is +0.200 ns
(+0.320 ns in 1.1), hold slack at the fast corner +0.054 ns (+0.071 ns),
both in the functional mode and on the same SRAM paths as before. The mean
register clock arrival at the slow corner is 1.814 ns (1.735 ns), clock
skew 0.334 ns (0.224 ns), and the port register skew 0.181 ns, within the
0.5 ns that sign-off allows with SRAMs. Static IR drop is 0.31% on VDD
(0.28%). The routed wire grew by 4.5% (2.88 m) and the cell area by 1.8%,
mostly hold buffers on the scan paths between chains' flops on different
clock branches.

Not done
~~~~~~~~

- The MAC pipelines and the SRAM accesses, which the filter needs on 96 of
  100 cycles, and the interpolator's pipeline registers (about 1.3 mW),
  which would need a change of what they hold between valid values
  (``runs/power-1.rst``).
- The forward FLOOR and CARRIER copies in ``sched_out`` (about 1.1 mW),
  which the fanout rule keeps on the free clock.
- The clock tree trials were estimated on placement parasitics, not
  measured; only layouts 3, 6 and 7 were measured by sign-off.
