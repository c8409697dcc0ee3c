signoff-1: first whole sign-off run
===================================

The first whole ``signoff run`` took the routed layout of route-6 (commit
``cef45ce``) through every group at the slow, typical and fast corners,
in both modes, in 58 minutes on 8 jobs. It ended::

   SIGNOFF FAIL calamine_pex (not signed off): 26 passed; failed: crossings, drc, record; not applicable: lock, frozen, rebuilt, levels, faults

The lock check read N/A because the run was taken in a copy of the
checkout. Every other group passed, among them bench, gatesim, coverage,
mutants, equiv, rtl, structure, slack, clocks, electrical, power, ir,
routing, antenna, grid, macros and lvs::

   PASS  slack        39 of 39 items passed, 144 s
   PASS  lvs          11 of 11 items passed, 1399 s
   PASS  ir           2 of 2 items passed, 2238 s
   PASS  gatesim      12 of 12 items passed, 2346 s
   figures: ... power_mw=138.06 period_ns=6.45 setup_slack_ns=0.27678 hold_slack_ns=0.1132 ...

The static drop on VDD was 3.06 mV (0.26%) at 138 mW on the workload.

Crossings
---------

::

   fail unlisted/func: 59 crossings with no [[crossing]] entry: apb_presetn (asynchronous) to u_apb_reset_sync.stage_2 (apb_pclk), rst_n (asynchronous) to u_reset_sync.stage_2 (clk), u_apb_regs.ctrl_enable (apb_pclk) to u_config_cdc.u_enable_sync.stage_1 (clk) and 5 more

The design's crossings were all of the kinds the specification gives, but
none was listed in the sign-off configuration. Four entries now name them:
the ENABLE and handshake synchronizers, both reset synchronizers (functional
mode), and the LEVELS hold register as data qualified by the synchronized
acknowledge. The crossings check then passed on the same layout.

DRC
---

::

   fail rule/NW.b1: 579 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2701.54, 574.56) in calamine_pex, (2470.40, 574.56) in calamine_pex, (1228.96, 574.56) in calamine_pex and 576 more

Every marker lies along the long edge of an SRAM that faces standard-cell
rows, one in every other row (the rows whose n-well is at that edge). The
SRAMs' n-well reaches about 0.3 um beyond their outline, and the rows were
cut 2.0 um from the outline, which left 1.63 um of p-well between the two
n-wells. The row cut around each SRAM is now 3.0 um. All other rules of the
main and extra decks passed, and density was not checked.

Record
------

::

   error run: runs/signoff.csv has no row for calamine_pex: run once with --record, and commit it

The next whole run is taken with ``--record``.

=========================  ==============  ========================
Figure                     signoff-1       Limit
=========================  ==============  ========================
Setup slack, worst corner  +0.277 ns       0 at 6.45 ns
Hold slack, worst corner   +0.113 ns       0
Power on the workload      138.06 mW
Static IR drop, VDD        0.26%           3%
Router violations          0               0
DRC markers                579 (NW.b1)     0
=========================  ==============  ========================

The layout was routed again with the wider row cut (route-7): setup +0.305
ns at the slow corner and hold +0.080 ns at the fast corner on extracted
wires, 0 router violations, and 0 NW.b1 markers when the kit's n-well rules
were run alone on its GDS (376 s).
