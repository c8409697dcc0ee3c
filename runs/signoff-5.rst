signoff-5: make signoff on the filled block from a clean checkout
==================================================================

``make signoff CI_JOBS=8`` ran on a fresh clone of commit ``5c7e682``, with
an empty build folder: synthesis, placement, clock tree, routing, fill and
GDS were rebuilt from the committed files, the whole sign-off run judged the
result with the kit's density rules switched on, and the project's own
scripts and ``make handoff`` followed. The release run (run record
``runs/release-1.0.rst``) judged the same build. ``signoff/pending`` and
``tb/pending`` were empty.

The whole target took 119 minutes: 4 for the layout, 98 for the sign-off
run (most of it in the DRC check, 5,875 s, whose extra rules ran alone for
the last half hour), and 17 for the scripts and the hand-off. The release
run took the same build at the same time, so both sign-off runs shared the
15 cores. The sign-off run ended::

   PASS  lvs          11 of 11 items passed, 3801 s
   PASS  mutants      2 of 2 items passed, 4463 s
   PASS  drc          3 of 3 items passed, 5875 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_sample=100 bench_latency_samples=9359 synth_cells=65241 die_area_um2=3.2425e+06 core_area_um2=3.1567e+06 cell_area_um2=1.1931e+06 wire_length_um=2.7534e+06 power_mw=136.79 period_ns=6.45 setup_slack_ns=0.31984 hold_slack_ns=0.070649 timed_endpoints=43630 exceptions=16 excepted_endpoints=9018 max_delays_ns=6.45
   SIGNOFF PASS calamine_pex: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DRC check ran all 862 of the kit's rules, the extra rules and the
density rules included, and found no marker.

The scripts then passed on the same build::

   restarts: PROBE HITS clip=9 status=0 levels=0 levels_decisive=0 failures=0
   crossings: PROBE HITS clip=0 status=9 levels=18 levels_decisive=8 failures=0
   sim: dut at N_STAGES = 3 ... total 1286.6 s  0 failed     (8 runs)
   mutants: tests/mutants/vector-y15-stuck.patch and tests/mutants/read-wait-unreset.patch proved equivalent
   check_floorplan: 0 failed                                (placed and routed DEF)
   check_fanout: PASS 619 schedule registers, each drives loads in at most 1 stage
   netsim: SCAN SHIFT PASS 16 chains (build/flow/final.v)
   netsim: RESET XCHECK PASS (build/flow/final.v)
   Verdict: EQUIVALENT (exit 0)                             (routed netlist, scan held off)
   check_views: 0 failed                                    (38 checks of the hand-off views)

What moved
----------

The figures below moved between signoff-3 (``make signoff`` on commit
``c3901ee``) and this run; every other recorded figure came out the same.
The density figures of the unfilled layout are those of signoff-4.

=================================  ====================  ====================
Figure                             signoff-3 or -4       signoff-5
=================================  ====================  ====================
Density rules in sign-off's DRC    not run; 12 fail      run, 0 markers
Activ density                      34.44%                37.03%
Metal1 to Metal5 density           15.48% to 29.62%      37.23% to 47.45%
TopMetal1, TopMetal2 density       13.81%, 5.72%         34.08%, 31.22%
TopMetal2 strap width              2.2 um                12.0 um
Static IR drop, VDD and VSS        0.32%, 0.33%          0.28%, 0.28%
Hold slack, worst (fast, shift)    +0.070462 ns          +0.070649 ns
Setup slack, worst (slow, func)    +0.31979 ns           +0.31984 ns
Power on the workload              136.78 mW             136.79 mW
Bench runs                         6                     8
Flow's own last setup slack        +0.305 ns (route-7)   +0.270 ns
Whole make signoff                 60 min                119 min, under load
=================================  ====================  ====================

The densities of signoff-5 come from the kit's density deck run alone on the
GDS of commit ``185c32a``, whose routed DEF is byte for byte this run's
(sha256 ``422421311d7d``). The wider TopMetal2 straps lower the drop. The
flow's own last timing, extracted with the metal fill, lost 35 ps at the
slow corner, while sign-off's slack did not move: sign-off's extraction
leaves the fill out, as *Calamine-PEX verification*, section *Listed
weaknesses*, records.

The first whole run with the density rules on this layout took the working
tree of commit ``185c32a`` (the same DEF) and also ended in SIGNOFF PASS
with the same figures. It took 110 minutes, under the load of a CI trial
run on the same machine; its DRC listed 452 NW.b1 markers inside the two
SRAMs beside the input column, in sign-off's black-box copy of the GDS,
which sign-off leaves out as inside a black box. The kit's n-well rules run
alone on the full merged GDS, with the SRAMs' own layout, gave none.
