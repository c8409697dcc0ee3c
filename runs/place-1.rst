First placement
===============

This is the first placement of the synthesized netlist (64,740 cells, 8,133
flops) on the floorplan that *Calamine-PEX floorplan* derives. The flow ran from the
netlist through scan replacement, the grid, a first global placement, scan
stitching, a second placement with repair, and detailed placement, with 8
threads. You can repeat it with ``make place place-reports``. It took
about 20 s.

Floorplan
---------

The core came out 3,440.16 um wide and 914.76 um high, with 61.88% of it
filled by the cells at scan-flop size and the SRAMs. Its aspect ratio is
3.76:1, outside the planned 2.3 to 2.8, because the netlist holds about
65,000 cells where the plan counted on about 100,000, and the SRAMs fix the
width. The outline was left as computed. Every other floorplan and scan
rule of the floorplan check passed.

Timing
------

Setup at the slow corner, with ideal clocks, 5% derates and 0.19 ns of
uncertainty, met after repair::

   report: worst slack of clk 0.219 ns
   report: worst slack of apb_pclk 10.281 ns
   report: worst slack of asynchronous 0.396 ns

The worst paths all run from an SRAM's read data into the flop beside its
pins, such as ``g_stage_5.u_stage_5.u_sram_b.u_macro/A_DOUT[1]`` to
``read_b_data[1]``. The SRAM's clock-to-output takes 5.52 ns of the 6.45 ns
period there, so these paths have no logic to shorten.

===========================  ==========  ==========
Step                         WNS (ns)    TNS (ns)
===========================  ==========  ==========
Global placement with scan   0.19        0.00
repair_design                0.02        0.00
repair_timing                0.22        0.00
Detailed placement           0.22        0.00
===========================  ==========  ==========

Open points
-----------

Three SRAM address pins (``u_stage_3.u_sram_b`` A_ADDR[6],
``u_stage_1.u_sram_b`` A_ADDR[4], ``u_stage_4.u_sram_a`` A_ADDR[7]) were
left over their 0.6 ns slew limit, at up to 0.70 ns. Each is driven over
about 200 um from logic in the band. Runs place-2 to place-5 deal with
them.

About 600 SRAM read-data pins show a capacitance limit of zero. The SRAMs'
Liberty gives ``max_capacitance`` as 6.4e-14 in a library whose unit is
the picofarad, where its own tables reach 0.064 pF, so the limit cannot be
met by any load and was not repaired. Hold was not judged, since the clock
tree is not built.
