signoff-2: whole sign-off run passes
====================================

The second whole ``signoff run``, with ``--record``, took the route-7
layout of commit ``69511ff`` (rows cut 3.0 um from the SRAMs, crossings
listed) through every group, at three corners in both modes, in 58 minutes
on 8 jobs. It ended::

   SIGNOFF PASS calamine_pex: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_cycles_per_sample=100 bench_latency_samples=9359 synth_cells=65241 die_area_um2=3.2425e+06 core_area_um2=3.1567e+06 cell_area_um2=1.1931e+06 wire_length_um=2.7534e+06 power_mw=136.78 period_ns=6.45 setup_slack_ns=0.31979 hold_slack_ns=0.070462 timed_endpoints=43630 exceptions=16 excepted_endpoints=9018 max_delays_ns=6.45

The two checks that failed in signoff-1 now pass::

   PASS  crossings    6 of 6 items passed
   PASS  drc          3 of 3 items passed, 3475 s

``record`` wrote its 15 figures to ``runs/signoff.csv``, so that later runs
are held within 2% of them.

=================================  ===========  ===========  =============
Figure                             signoff-1    signoff-2    Limit
=================================  ===========  ===========  =============
Setup slack, worst mode and corner +0.277 ns    +0.320 ns    0
Hold slack, worst (fast, shift)    +0.113 ns    +0.070 ns    0
Clock skew                                      0.224 ns
Port register skew                              0.106 ns
Power on the workload              138.06 mW    136.78 mW
Static IR drop, worst rail         0.26%        0.33% (VSS)  3%
DRC markers                        579          0            0
Crossings without an entry         59           0            0
Line and branch coverage                        99.3%, 98.5% 90%
Mutants caught, all and control                 93%, 95%     26/30, 14/20
=================================  ===========  ===========  =============

The run was taken in a checkout of the commit with the synthesized netlist
and the routed layout copied in, not from ``make signoff`` on a clean
checkout. Density was not checked by the DRC decks.
