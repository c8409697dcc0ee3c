route-6: shift-only paths out of the flow's timing
=================================================

Route-5 ended with the only failing path of the flow's own timing at
``scan_out[8]``, -0.034 ns at the slow corner::

   scan_en (input, 2.58 ns)  scan_en buffer tree  scan_out_gate_8  scan_out[8] (output, 2.58 ns)

The flow reads the functional constraints with ``scan_en`` free, so this
path, which exists only in shift, was held to the functional port budgets
through 15 levels of the ``scan_en`` tree. Sign-off holds ``scan_en``
constant in both of its modes and never times it.

The functional SDC's flow-only branch now excludes every path from
``scan_en`` to ``scan_out``, as place-8 did for ``scan_out[15]`` alone.
The whole flow was run again from the floorplan.

==========================  ===========  ===========
Figure                      route-5      route-6
==========================  ===========  ===========
Setup WNS, slow, extracted  -0.034 ns    +0.260 ns
Hold WNS, slow / fast       0.108 ns     0.307 / 0.131 ns
Router violations           0            0
Unrouted nets, antennas     0, 0         0, 0
Design area                 2,092,772    2,086,489 um2
==========================  ===========  ===========

The finish stage reported::

   finish: 0 supply pins without a net
   finish: 0 router violations
   finish: 0 unrouted nets
   finish: 0 antenna violations
   finish: corner slow setup 0.260 ns hold 0.307 ns
   finish: corner fast setup 2.264 ns hold 0.131 ns

DRC, LVS, power and IR drop were not run here; the whole sign-off run
follows on this layout.
