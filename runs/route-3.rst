Hold into the SRAMs after routing
=================================

Route-2 repaired hold at both corners after the clock tree, with a margin
of 0.1 ns, and routed without further repair. With the wires extracted,
hold at the fast corner missed at the SRAM data inputs::

   g_stage_5.u_stage_5.u_sram_a.u_macro/A_DIN[41] (RM_IHPSG13_1P_256x48_c2_bm_bist)    1.02    1.02   -0.01 (VIOLATED)
   g_stage_5.u_stage_5.u_sram_a.u_macro/A_DIN[23] (RM_IHPSG13_1P_256x48_c2_bm_bist)    1.04    1.04    0.00 (VIOLATED)

The estimate after the tree counts more wire on the data paths than the
routes carry, and the SRAM inputs, whose hold time is long, are the first
to show it. The global routes took 0.07 ns of the margin and extraction
another 0.035 ns.

Fix
---

The global routing stage now repairs timing on the global routes inside
an incremental session: setup with no margin, then hold with a margin of
0.18 ns, then legalization and a new route of the changed nets. Extraction
reads about 0.08 ns less hold at the SRAM inputs than the global routes,
so the 0.18 ns leaves the SRAMs about 0.1 ns. Hold buffers may now be the
kit's ``sg13g2_dlygate4sd*`` cells, which the placement settings bar.

=============================  ==========  ==========  ==============
Hold at the fast corner        route-2     route-3     route-4
=============================  ==========  ==========  ==============
after the tree (estimate)      0.100 ns    0.100 ns    0.100 ns
global routes                  0.028 ns    0.180 ns    0.180 ns
extracted, worst               -0.007 ns   0.059 ns    0.092 ns
extracted, SRAM inputs         -0.007 ns   0.12 ns     0.09 ns
hold buffers on the routes     none        about 1750  about 1700
=============================  ==========  ==========  ==============

Route-4 ran on the turned-SRAM floorplan as it stood then. The repair on
the routes costs about 0.9% of cell area (2,057,649 to 2,075,252 um2 in
route-3).

Congestion
----------

The second route after the repair, first as a full route and then as an
incremental one, ended with gcell edges over their adjusted capacity
where the first route had none. The router only notes such edges
(GRT-9010, "all have free tracks"), so the stage now counts the entries
of its congestion report and stops on any. Layer adjustments were tried
on both floorplans, with Metal4 and Metal5 at 0.15 and an incremental
second route unless noted:

==================  ========================  ======================
Metal2 / Metal3     earlier floorplan         turned-SRAM floorplan
==================  ========================  ======================
0.55 / 0.45         2 (full), 0 (incr.)       1 edge
0.50 / 0.40         1 edge                    0 edges
0.45 / 0.35         0 edges                   0 edges
==================  ========================  ======================

The edges lay in the 100 um column between the two input SRAMs, on
Metal2. The flow keeps 0.45 and 0.35, which still leaves detailed routing
at a few seconds.
