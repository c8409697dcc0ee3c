signoff-6: make signoff of versions 1.0 and 1.1 from a clean checkout
=====================================================================

``make signoff`` ran on a fresh clone of commit ``926b878``, with an empty
build folder. It rebuilt version 1.0 from the committed files to GDS, made
the ECO of version 1.1 on it (``runs/eco-1.rst``), ran both sign-off
configurations side by side on 7 jobs each, and then the project's own
scripts and the hand-off views of both versions. ``signoff/pending`` and
``tb/pending`` were empty. The release run of version 1.1
(``runs/release-1.1.rst``) judged the same build.

The layout of version 1.0 came out byte for byte the release build: its
routed DEF had sha256 ``422421311d7d`` and its netlist ``04608f40e55a``, as
``eco/start.sha256`` requires and as in signoff-5. The ECO's routed DEF had
sha256 ``a68bab3ac52b``, the same as on the development build.

Synthesis, the layout of version 1.0 and the ECO took 4.5 minutes. The two
sign-off runs then took 105 and 108 minutes, most of it in their DRC checks
(6,272 s and 6,451 s), and ended::

   PASS  drc          3 of 3 items passed, 6272 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS calamine_pex: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 6451 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_sample=100 bench_latency_samples=9359 synth_cells=65187 die_area_um2=3.2425e+06 core_area_um2=3.1567e+06 cell_area_um2=1.1937e+06 wire_length_um=2.7563e+06 power_mw=136.79 period_ns=6.45 setup_slack_ns=0.32003 hold_slack_ns=0.070846 timed_endpoints=43636 exceptions=16 excepted_endpoints=9020 max_delays_ns=6.45
   SIGNOFF PASS calamine_pex_1_1: 31 passed; not applicable: rebuilt, levels, faults

Both DRC checks ran all 862 of the kit's rules, the extra and the density
rules included, and found no marker. The frozen check of version 1.1
compared its layout with the routed DEF of version 1.0::

   ports 0 changes
   pins 0 changes
   pin_order 0 changes
   outline 0 changes
   placement 0 changes
   clock_tree 0 changes
   layer/TopMetal2 0 changes
   layer/TopVia2 0 changes
   listed 0 frozen.except names that match no change
   note: placement: frozen.except allows 37 changes
   note: clock_tree: frozen.except allows 1 changes

and its goals held the ECO to its size: 99 cells added (at most 110), 37
removed (40), 0 resized, 0 moved, 401 nets rerouted (500).

Versions 1.0 and 1.1
--------------------

=================================  ====================  ====================
Figure                             Version 1.0           Version 1.1
=================================  ====================  ====================
Setup slack, worst                 +0.319839 ns          +0.320034 ns
Hold slack, worst                  +0.070649 ns          +0.070846 ns
Port register skew, clk            0.106 ns              0.106 ns
Clock skew, clock slew             0.224 ns, 53.2 ps     0.224 ns, 53.2 ps
Power on the workload              136.789 mW            136.795 mW
Leakage, typical corner            0.01726 mW            0.01727 mW
Static IR drop, VDD and VSS        0.2844%, 0.2793%      0.2845%, 0.2793%
Synthesized cells                  65,241                65,187
Cell area                          1,193,097 um2         1,193,714 um2
Wire length                        2,753,444 um          2,756,293 um
Timed endpoints                    43,630                43,636
DRC markers, LVS                   0, clean              0, clean
Coverage, lines and branches       99.25%, 98.54%        99.25%, 98.54%
Mutants caught                     28 of 30, 19 of 20    28 of 30, 18 of 20
                                   in control            in control
=================================  ====================  ====================

Version 1.1 loses one mutant caught in control: ``u_stage_3.flush is never
reset`` in ``pex_stage``, which sign-off's own proof settled as equivalent
for version 1.0 and left undecided within its time for version 1.1
(*Calamine-PEX verification*, section *Version 1.1*). Both versions stay
above the bars of 26 of 30 and 14 of 20.

Project scripts and hand-off
----------------------------

``make signoff`` then ran the project's scripts on both builds, and every
one passed. The whole target took 142 minutes (8,518 s)::

   restarts: PROBE HITS clip=9 status=0 levels=0 levels_decisive=0 failures=0          (1.0)
   crossings: PROBE HITS clip=0 status=9 levels=18 levels_decisive=8 failures=0        (1.0)
   sim: dut at N_STAGES = 3 ... total 1040.4 s  0 failed                               (1.0)
   sim: dut at N_STAGES = 3 ... total 328.8 s  0 failed                                (1.1)
   mutants: tests/mutants/vector-y15-stuck.patch and tests/mutants/read-wait-unreset.patch proved equivalent
   check_floorplan: 0 failed                                 (1.0 placed and routed, 1.1 routed)
   check_fanout: PASS 619 schedule registers, each drives loads in at most 1 stage   (both)
   scan: chain 15  length  247   354 bits checked  pass    (1.0)
   scan: chain 15  length  248   353 bits checked  pass    (1.1)
   netsim: SCAN SHIFT PASS 16 chains                         (both)
   netsim: RESET XCHECK PASS                                 (both)
   Verdict: EQUIVALENT (exit 0)    (1.0 routed netlist; 1.1 patched netlist and routed netlist)
   restarts: PROBE HITS clip=13 status=0 levels=2 levels_decisive=0 saturated_status=6 saturated_clear=4 saturated_decisive=4 failures=0   (1.1)
   crossings: PROBE HITS clip=0 status=9 levels=18 levels_decisive=8 saturated_status=0 saturated_clear=0 saturated_decisive=0 failures=0   (1.1)
   total 327.1 s  0 failed                                   (1.1 bench, eight runs in the four-state simulator)
   check_views: 0 failed                                     (38 checks each, 1.0 and 1.1)

The hand-off views of version 1.1 (``make eco-handoff``, into
``build/eco/handoff/``) passed the same 38 checks as those of 1.0: their
port slacks on sign-off's wires lay within 8.4 ps of sign-off's at the slow
corner and within 5.2 ps at the fast one. ``make eco-scan-table`` on this
build wrote ``doc/scan_chains_1_1.rst`` unchanged.

Not run
-------

- Timing with the metal fill's capacitance, for either version:
  sign-off's extraction leaves it out (*Calamine-PEX verification*,
  section *Listed weaknesses*).
- The insides of the SRAMs, which DRC and LVS leave as black boxes.
- The pin order is not agreed with the two neighbours, for either version.
