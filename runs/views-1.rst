views-1: hand-off wires of version 1.2 against sign-off
========================================================

``make v12-handoff`` failed 2 of its 38 checks on the layout of version 1.2
(routed DEF ``fb4949ea71b8``): at the fast corner the worst hold slack of the
scan ports read 0.199 ns on the hand-off SPEF against 0.139 ns in sign-off,
60 ps apart where 50 are allowed. The same constraints on sign-off's own
SPEF came within 10.9 ps, so the difference lay in the wires, not in the
hand-off SDC. The comparison below ran against a sign-off run of 1.2 with
``--only slack`` (setup +0.19967 ns, hold +0.053938 ns, as in signoff-7).

Cause
-----

The worst path runs from ``scan_in[13]`` through the input buffer
``input15216`` and the hold buffer ``hold22173`` to the first flop of chain
13 in the output unit. Its data net ``net15217`` crosses the east half of
the block. Timed with the same netlist and SDC, the two sets of wires give:

==========================================  =============  =============
Path at the fast corner                     hand-off SPEF  sign-off SPEF
==========================================  =============  =============
launch clock at the reference register      0.773 ns       0.803 ns
``input15216`` to ``hold22173``             0.151 ns       0.119 ns
capture clock at ``polar_valid``            0.861 ns       0.904 ns
slack                                       0.199 ns       0.149 ns
==========================================  =============  =============

Net by net, at the fast corner (capacitance in fF, of which coupling in
brackets, resistance in ohms, routed length from the DEF):

=======================================  ========  ===============  ===============  ======  ======
Net                                      Length    C hand-off       C sign-off       R       R
                                         (um)                                        hand-   sign-
                                                                                     off     off
=======================================  ========  ===============  ===============  ======  ======
``scan_in[13]``                          13        1.30 (0.00)      1.07 (0.00)      12      66
``net15217``                             609       82.38 (24.55)    60.72 (7.37)     287     459
``net22060``                             3         0.61 (0.41)      0.50 (0.21)      5       41
``clock_root_net``                       2,927     344.51 (55.16)   279.21 (0.37)    1,368   2,113
``clock_trunk_0_0_net``                  2,008     254.32 (59.85)   214.30 (1.20)    964     1,708
``clock_trunk_1_1_net``                  833       97.78 (21.34)    80.95 (0.17)     400     709
``clock_trunk_4_15_net``                 722       90.17 (15.14)    58.21 (0.00)     359     739
``clknet_1_2__f_clock_trunk_4_15_net``   296       37.04 (4.70)     25.25 (0.00)     200     832
``clknet_leaf_11_clock_trunk_4_15_net``  72        10.62 (2.54)     7.51 (0.17)      63      353
=======================================  ========  ===============  ===============  ======  ======

Extractions of the same routed layout, each compared with sign-off's,
separated three causes:

- The corner. The views carried one nominal extraction, which the fast and
  slow models and the check read at every corner. Sign-off times the fast
  corner with 0.88 and the slow corner with 1.12 times the nominal
  capacitance.
- The cut resistances. The hand-off read the router's database, which
  holds the flow's wire estimate of 2 ohms a cut on Via1 to Via4 (0.4 and
  0.22 on TopVia1 and TopVia2), a tenth of the technology LEF's values. With
  the LEF's values the resistance of every net above came within 1% of
  sign-off's.
- The extractor. With the same rules, the same DEF and the LEF's cut
  resistances, the router's own extraction still found 4 to 36% more
  capacitance on these nets than OpenROAD's, which sign-off runs, mostly as
  coupling (24.55 against 8.38 fF nominal on ``net15217``). OpenROAD's
  extraction of the DEF with the LEF's cut resistances equalled sign-off's
  typical SPEF on every net.

Fixing the first two alone, with the router's extraction scaled to each
corner, moved the scan ports' hold to 0.161 ns (22 ps from sign-off), but
three other checks failed: the clock references picked on those wires lay
26.7 ps from sign-off's at the slow corner, which put the port setup
slacks 28 ps off on sign-off's wires, and the reset group's shift setup
slack read 2.932 against 3.089 ns, beyond its 150 ps.

Fix
---

``flow/handoff.tcl`` now extracts the wires in OpenROAD from the routed DEF
on the kit's LEFs, so the cut resistances are the LEF's, and writes one
SPEF for each corner that the views' SDC times: ``calamine_pex_slow.spef``,
``calamine_pex_typ.spef`` and ``calamine_pex_fast.spef``, with the
capacitance unit scaled to 1.12, 1.00 and 0.88 pF. Each timing model and
the clock references are made on their own corner's SPEF, and
``scripts/check_views.py`` reads each corner's SPEF where it reads the
hand-off wires. The tolerances did not change. The fast SPEF now equals
sign-off's line for line below its header, so every net in the table above
has the sign-off figures in both columns.

==============================================  ==========  ==========  ========
Worst slack at the fast corner (ns)             before      after       sign-off
==============================================  ==========  ==========  ========
hold, test group, func                          0.199       0.137       0.139
hold, test group, shift                         0.198       0.137       0.139
hold, west group                                0.171       0.145       0.147
hold, east group                                0.251       0.222       0.224
clock reference against sign-off's, fast/slow   +11.4/+6.3  -1.9/+3.6   (ps)
==============================================  ==========  ==========  ========

::

   PASS  func hold port slacks on the hand-off wires: worst of each group at
   fast within its tolerance: west 0.145 against 0.147 ns, east 0.222 against
   0.224 ns, apb 0.174 against 0.174 ns, test 0.137 against 0.139 ns
   PASS  shift setup port slacks on the hand-off wires: worst of each group at
   slow within its tolerance: ... reset 3.089 against 3.089 ns ...
   check_views: 0 failed

The views of 1.2 then passed 38 of 38 checks against that sign-off run.
The views of 1.0 and 1.1 were made again the same way and checked against
sign-off runs of their layouts with ``--only slack``; the final figures of
all three come from the ``make signoff`` run recorded in
``runs/signoff-8.rst``.
