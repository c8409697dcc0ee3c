signoff-3: make signoff from a clean checkout
=============================================

``make signoff`` ran on a fresh clone of commit ``c3901ee``: synthesis,
placement, clock tree, routing and GDS were rebuilt from the committed
files, the whole sign-off run judged the result, and the project's own
scripts followed. It took 60 minutes in all. The run ended::

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_sample=100 bench_latency_samples=9359 synth_cells=65241 die_area_um2=3.2425e+06 core_area_um2=3.1567e+06 cell_area_um2=1.1931e+06 wire_length_um=2.7534e+06 power_mw=136.78 period_ns=6.45 setup_slack_ns=0.31979 hold_slack_ns=0.070462 timed_endpoints=43630 exceptions=16 excepted_endpoints=9018 max_delays_ns=6.45
   SIGNOFF PASS calamine_pex: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock was compared and passed, and every figure lay within 2% of
``runs/signoff.csv``: the rebuilt layout gave the same figures as
signoff-2. The scripts then passed on the rebuilt views::

   check_floorplan: 0 failed                      (placed and routed DEF)
   check_fanout: PASS 619 schedule registers, each drives loads in at most 1 stage
   SCAN SHIFT PASS 16 chains                      (15 of 536 to 537 flops, 1 of 247)
   RESET XCHECK PASS
   Verdict: EQUIVALENT (exit 0)                   (routed netlist, scan held off)
   check_views: 0 failed                          (hand-off views)

Static drop was 0.32% on VDD and 0.33% on VSS.

Not covered by this run: the pin order is written for the neighbours
(``doc/pin_order.rst``) but not agreed with them, and the DRC decks did
not check density.
