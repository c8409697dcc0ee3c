Routed layout on the turned-SRAM floorplan
==========================================

Route-5 takes the placed layout of the turned-SRAM floorplan (2.82 x
1.14 mm, five stage columns between SRAM pairs) through the clock tree,
both routings, fill and the GDS. Route-4 ran the same stages on an earlier
state of that floorplan. A partial sign-off of its result found ports
without buffers, and the fix for those brought antenna faults on the west
inputs. Route-5 carries both fixes. Route-4's slack of -6.6 ns in the run
table is the test path from ``scan_en`` to ``scan_out[15]``, which the
constraints have since excluded from the flow.

Port buffers
------------

Sign-off's electrical check failed on route-4::

   fail port_buffers: 22 ports meet logic with no buffer or pad between: apb_presetn, comp_valid, polar_env[0], polar_env[10], polar_env[11] and 17 more

The placed netlist leaves these ports straight on logic. The clock tree
stage now puts a buffer on every port ahead of its repair (96 inputs and
84 outputs).

Antennas on the west inputs
---------------------------

With the port buffers in, 12 of the west inputs (``comp_i`` and
``comp_q``) broke the Metal5 antenna ratio after detailed routing::

   Layer: Metal5
      Cumulative area ratio:  242.22
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

Their pins are on Metal5 and their wires cross the input SRAM on Metal5,
the top signal layer, so the router has no bridge above them. Hold repair
had turned their port buffers into ``sg13g2_dlygate4sd3_1``, whose input
gate area (0.1092 um2) is smaller than that of ``sg13g2_buf_1`` (0.1807
um2). The detailed routing stage now checks the antennas after routing
and, where any are left, adds diodes and routes again::

   detail_route: 7 antenna violations after routing, adding diodes
   [INFO ANT-9402] 7 diodes wait for detailed_route to join them.
   detail_route: 0 router violations
   detail_route: 0 antenna violations

Results
-------

The clock tree has a root under ``clk`` at (1356, 1130) um, a trunk of 32
buffers along the middle of the core, 10 hubs, 28 branches to the 16
clock gates and 12 SRAMs, 155 pad buffers and 1,873 buffers of the tree
builder (``apb_pclk`` included). The register groups arrive within 0.060
ns of the mean of 1.846 ns at the slow corner, and the SRAMs 0.161 to
0.215 ns before it.

=================  =========  ==========  =========  ==========  =====  ============  ========
Stage              WNS (ns)   TNS (ns)    Hold (ns)  Overflow    DRC    Area (um2)    Time
=================  =========  ==========  =========  ==========  =====  ============  ========
placed             0.247      0.000                                     2,008,782
clock tree         0.011      0.000       0.100                         2,073,899     36 s
global route       0.011      0.000       0.165      0                  2,092,729     6 s
detailed route                                                   0                    10 s
final, extracted   -0.034     -0.030      0.108                  0      2,092,772     5 s
=================  =========  ==========  =========  ==========  =====  ============  ========

WNS is at the slow corner and hold the worse of the slow and fast
corners. Up to the global routes the wires are estimated, and the final
row is timed on wires extracted with the platform's rules. The GDS merge
took 8 s and the picture 8 s. Two runs of every stage gave the same final
DEF byte for byte.

The one path that fails in the flow's own timing ends at ``scan_out[8]``,
whose budget is 40% of the 6.45 ns period. The flow reads the constraints
with ``scan_en`` free, and in functional use the scan outputs are held
low, while sign-off times them in shift mode at 20 ns. The partial
sign-off on the final DEF and GDS gave::

   PASS  electrical   19 of 19 items passed, 114 s
   PASS  slack        39 of 39 items passed, 114 s
   PASS  clocks       16 of 16 items passed, 215 s
   figures: period_ns=6.45 setup_slack_ns=0.26544 hold_slack_ns=0.099614

Its figures give a clock latency of 1.877 ns, a skew of 0.196 ns, a port
skew of 0.081 ns and a clock slew of 53 ps. The placement, antenna and
grid checks passed too.

Not checked
-----------

The DRC and LVS decks and the rest of sign-off were not run. The floorplan
guide plans the trunk in the north band with a spine down each logic
column; this tree keeps the trunk on the middle line of the core, with
its nodes in the logic columns, and its wires cross the SRAM columns.
The SRAMs' ``A_DOUT`` pins still carry the Liberty capacitance limit of
zero that the flow's own limit report lists (608 pins); sign-off reads a
limit of 64 fF there and passes them.
