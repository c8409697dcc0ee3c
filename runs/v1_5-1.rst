v1_5-1: version 1.5 as a metal-only change of version 1.4
=========================================================

Version 1.4 built ``error_echo`` and ``slot_short`` from two spare scan
flops and left their ``SCD`` and ``SCE`` on their ties, so two functional
``clk`` registers were on no scan chain. Version 1.5 puts them on chains
in the metal layers of 1.4's routed layout. This record covers ``make
v15`` and its checks on commit ``7e76957`` and the sign-off run that
recorded its figures::

   signoff run signoff/calamine_pex_1_5.toml --only bench,size,placement,routing,power,slack,exceptions,constrained --record --out build/so-v15-rec -j 8

The places
----------

Each flop goes between two chain flops that sit near it on the same
``clk`` trunk as its own leaf (``v1_5/scan_links.tsv``):
``spare_input_01_flop`` (``error_echo``) between ``u_input.mark[0]``
and ``u_input.mark[1]`` at position 415 of chain 0, and
``spare_gap1_01_flop`` (``slot_short``) between
``u_sched.sched_west[75]`` and ``u_input.mark[6]`` at position 97 of
chain 1. The link from ``mark[0]`` to ``mark[1]`` already ran through a
hold buffer of the flow, a sign that direct links between leaves of that
trunk are short of hold, so each new link out of a flop runs through the
delay spare of its cluster. ``SCE`` of ``error_echo`` joins the
``scan_en`` branch of ``mark[1]`` (7 loads before), and ``SCE`` of
``slot_short`` that of ``u_input.begun_load`` (5 loads), the nearest
branch with room under the fanout limit of 8; the branch of its
neighbours held 8.

The edit
--------

``v1_4/eco.tcl`` opened 1.4's ``final.odb``, whose DEF and netlist match
``v1_5/start.sha256``, and applied ``v1_5/edits.tcl``::

   eco: 10 pins joined, 4 spare cells used
   eco: 10 nets to route again
   eco: 8063 fill shapes cleared in 165.28 531.88 536.96 760.88 um
   eco: 61 nets have new wires, 51 more than the edit touched
   eco: 105 fill shapes removed beside changed wires outside the cleared box
   eco: 0 cells differ from the start
   eco: 0 router violations
   eco: 0 antenna violations

The final stage drew the fill anew and timed both modes on extracted
wires, with the figures of 1.4 unchanged to the picosecond::

   func: corner slow setup 0.306 ns hold 0.253 ns
   func: corner fast setup 2.282 ns hold 0.110 ns
   shift: corner slow setup 3.304 ns hold 0.253 ns
   shift: corner fast setup 5.145 ns hold 0.110 ns

Routed DEF ``3f42e157c162`` and netlist ``1e43c4683105`` (sha256).

Checks
------

=============================  ==============================================================
Target                         Result
=============================  ==============================================================
``make v15-scan-coverage``     ``PASS full scan: all 8301 functional flops of clk, apb_pclk on
                               16 chains``
``make v14-scan-coverage``     the check fails on 1.4 with ``spare_gap1_01_flop`` and
                               ``spare_input_01_flop`` on no chain, the listed miss
``make v15-netsim``            ``SCAN SHIFT PASS 16 chains`` (chain 0: 467, chain 1: 573),
                               ``RESET XCHECK PASS``
``make v15-scan-table``        16 chains, each trace agrees with the chain data
``make v15-equiv-final``       EQUIVALENT (exit 0) against the RTL of 1.4, in 62 s
``make v15-floorplan``         0 failed; chain lengths 248 to 588, longest +9.5% on the mean
``make v15-fanout``            PASS, 954 schedule registers each within one stage
=============================  ==============================================================

The full scan check also passed on the routed netlists of 1.0, 1.1, 1.2,
S3, 1.3 and S3.1 of the clean build of ``c0b066a`` (signoff-11).

Sign-off figures
----------------

The recording run passed size, placement, bench (16 of 16, the runs
taking 132 s), slack (39 of 39), exceptions, constrained, routing (6 of 6)
and power (4 of 4), and wrote 15 figures to ``runs/signoff.csv``::

   figures: bench_cycles_per_sample=100 bench_latency_samples=9359 synth_cells=64110 die_area_um2=3.2425e+06 core_area_um2=3.1567e+06 cell_area_um2=1.2127e+06 wire_length_um=2.7728e+06 power_mw=119.83 period_ns=6.45 setup_slack_ns=0.28433 hold_slack_ns=0.062632 timed_endpoints=52192 exceptions=18 excepted_endpoints=25852 max_delays_ns=6.45

Against 1.4 (signoff-11): setup +0.284329 ns (1.4: +0.284346), hold
+0.062632 ns (+0.062599), 119.83 mW (119.83), 6 more timed endpoints
and 4 more excepted ones (the two flops' scan paths), and 150 um more
wire. The full run at the release bars is part of ``make signoff``.
