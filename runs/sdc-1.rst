sdc-1: crossings and clocks of version 1.3 with scan_en free
============================================================

Version 1.3 was built with ``make v13 THREADS=4`` on commit ``bb8b844``
(routed DEF ``c62477abd380``), and sign-off's crossings and clocks checks
ran on it alone::

   signoff run signoff/calamine_pex_1_3.toml --only crossings,clocks --out build/signoff-xc -j 4

Both passed in 5 minutes 21 seconds::

   PASS  crossings    10 of 10 items passed, 44 s
   PASS  clocks       16 of 16 items passed, 320 s

Crossings
---------

The check found no unlisted crossing in either mode. The two shift-mode
entries for the reset bypass matched 4,178 paths from ``rst_n`` and 216
from ``apb_presetn``, and the functional reset entries two each. Sign-off
takes ``scan_en`` and every ``scan_in`` as 0 in both modes, from the
``hold`` of the [[inserted]] entry, and says so in a note, so the paths
along the chains are not searched::

   note: scan_en is taken as 0, so paths along the scan chains are not searched

Every one of the 25 synchronizer first stages has a successor in its
chain, and 20 of them shift into a flop other than their own second
stage (chain 15, for example, holds the first stages of
``g_event_sync[9]``, ``[5]``, ``[3]``, ``[7]`` and ``[2]`` of
``u_req_sync`` at positions 124 to 128). No chain ends on a first stage.
The path from a first stage to the next scan input is live only with
``scan_en`` at 1, and then the first stage loads its own scan input, not
the crossing data. A first stage that went metastable at a capture edge
has a whole 20 ns shift cycle to settle before the next flop samples it.
``scan_en`` therefore needs no [[crossing]] entry, and none was added.

Clocks
------

``scan_en`` is bound without a clock in the shift mode, so it makes no
scan flop or clock gate a register on a port path. The port registers
of ``clk`` are 83 in the functional mode and 98 in the shift mode. The
15 more can only be flops at the ends of chains 0 to 14, which
``scan_in`` and ``scan_out`` reach on ``clk`` in the shift mode. Timed on
``clk``, ``scan_en`` would have made all 8,051 ``clk`` registers port
registers.

==========  ============  ==============  ============
Mode        Clock         Port registers  Worst skew
==========  ============  ==============  ============
func        ``clk``       83              0.118 ns
shift       ``clk``       98              0.124 ns
both        ``apb_pclk``  77              0.002 ns
==========  ============  ==============  ============

Each figure is the largest of the slow, typical and fast corners.

The bound is 0.5 ns in the functional mode and 0.6 ns in the shift mode,
and no register was over it at any corner. The mean ``clk`` arrival at the
registers is 1.830, 1.200 and 0.844 ns at the slow, typical and fast
corners, and the clock slew at the typical corner is at most 52 ps.

Timing of scan_en
-----------------

The shift file bounds ``scan_en`` to 6.45 ns at each of its three kinds
of load. Setup slack against that bound, in sign-off's shift mode and by
the flow's final stage on the same layout:

==========================  =====  ======  ===========  ===========
Loads                       Count  Corner  Sign-off     Flow
==========================  =====  ======  ===========  ===========
Scan flop ``SCE``           8,299  slow    +3.920 ns    +3.953 ns
Clock gate ``SCE``          89     slow    +4.284 ns    +4.292 ns
``scan_out_gate_*/B``       16     slow    +4.554 ns    +4.594 ns
Scan flop ``SCE``           8,299  fast    +5.387 ns    +5.382 ns
Clock gate ``SCE``          89     fast    +5.545 ns    +5.531 ns
``scan_out_gate_*/B``       16     fast    +5.635 ns    +5.642 ns
==========================  =====  ======  ===========  ===========

The worst scan flop is ``g_stage_5.u_stage_5.read_b_data[13]`` and the
worst gate ``u_stage_1.u_vector.u_result_gate.u_cell``. The flow's report
of that stage first counted 8,365 scan flops, the 66 spare flops among
them, whose ``SCE`` is tied. It leaves the spares out now and counts
8,299, with the same slacks. The hold check of ``scan_en`` is given up, so the
tester's rule in *Calamine-PEX integration notes*, section *Version 1.3*,
stands in for it.

Floorplan check
---------------

``make v13-floorplan`` on the same build passed all 96 rules on the placed
and routed DEFs. The spare rules read::

   PASS  spare clusters: 66 clusters, 66 planned at a reach of 200 um
   PASS  spare reach: 8299 registers within 189.6 um of a cluster centre (x plus y), allowed 200, farthest u_interp.u_line_2.taps_i[22]$_DFF_PP0_ from south_01

The farthest register lay 190.0 um from its cluster on the placed DEF.
The 990 spare cells take 12,933 um2.

Hand-off copies
---------------

The two constraint targets of ``make v13-handoff`` wrote both copies on
this build (the shift copy's references ``u_interp.op_coef[4]`` for
``clk`` and ``u_config_cdc.config_hold[29]`` for ``apb_pclk``, within
2.6 ps of the mean at every corner). Read in a plain OpenSTA session with
the kit's slow Liberty, the routed netlist and the slow hand-off SPEF, the
shift copy gave 16 notes, one for each ``scan_out_gate_*/B`` that its
bound names as an endpoint, and nothing else. The rest of the hand-off and
its view check need sign-off's report of 1.3 and were not run.

Unchecked
---------

Only these two checks ran. Slack, constrained and exceptions of the shift
mode wait for the sign-off run of 1.3.
