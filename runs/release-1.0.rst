release-1.0: version 1.0 from a clean checkout
==============================================

Commit ``5c7e682`` was cloned into a fresh folder with an empty build
folder, and ``make signoff CI_JOBS=8`` rebuilt it from the committed files
(run record ``runs/signoff-5.rst``). Once the layout stages had written the
routed DEF, GDS and netlist, ``signoff run signoff/calamine_pex.toml
--release -j 8`` judged the same build into an output folder of its own.
It ran at the same time as the ordinary sign-off run of ``make signoff``,
which reads the same files and writes only its own folder; no file of the
build changed while either run read it. ``signoff/pending`` and
``tb/pending`` were empty. The routed DEF had sha256 ``422421311d7d`` and
the routed netlist ``04608f40e55a``, the same as in signoff-5.

Release run
-----------

The release run took 64 minutes on 8 jobs and ended::

   PASS  lvs          11 of 11 items passed, 2712 s
   PASS  ir           2 of 2 items passed, 3436 s
   PASS  mutants      2 of 2 items passed, 3601 s
   PASS  drc          3 of 3 items passed, 3841 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_sample=100 bench_latency_samples=9359 synth_cells=65241 die_area_um2=3.2425e+06 core_area_um2=3.1567e+06 cell_area_um2=1.1931e+06 wire_length_um=2.7534e+06 power_mw=136.79 period_ns=6.45 setup_slack_ns=0.31984 hold_slack_ns=0.070649 timed_endpoints=43630 exceptions=16 excepted_endpoints=9018 max_delays_ns=6.45
   SIGNOFF PASS calamine_pex: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report gives ``"release": true`` and an empty ``not_run`` list. The lock
was compared and passed. Its DRC ran 590 of the kit's rules and the density
rules, against 862 in the ordinary run, which also ran the extra rules and
passed them (signoff-5).

Figures
-------

=====================================  ==========================================
Figure                                 Release run
=====================================  ==========================================
Setup slack, worst                     +0.320 ns (func, slow, SRAM B of stage 5
                                       to its read register)
Hold slack, worst                      +0.071 ns (shift, fast)
Clock skew, port register skew         0.224 ns, 0.106 ns
Clock slew, worst                      53.2 ps (limit 150)
Power on the workload                  136.8 mW (func, typical); leakage 0.017 mW
Static IR drop                         0.28% VDD (3.41 mV), 0.28% VSS (3.35 mV)
DRC markers                            0, density rules included
LVS                                    clean: 175,826 instances, 78,631 nets,
                                       186 ports
Router violations, antenna nets        0, 0
Cells                                  65,241 synthesized, 77,949 placed
Coverage                               99.3% lines, 98.5% branches
Mutants caught                         28 of 30, 19 of 20 in control
Bench                                  12 of 12 items, L = 9,359, 100 cycles a
                                       sample
=====================================  ==========================================

Project scripts and hand-off
----------------------------

``make signoff`` ran the project's scripts and ``make handoff`` on the same
build after its own sign-off run, and every one passed (run record
``runs/signoff-5.rst``): the crossing probes, the eight bench runs at
``N_STAGES`` = 3, the two mutant proofs, the floorplan and fanout checks,
the scan shift and reset simulations of the routed netlist, the routed
netlist's equivalence with the RTL, and the 38 checks of the hand-off
views. The hand-off views of version 1.0 are those of this build: the
stand-alone constraints read in plain timer sessions with ``source``
refused, and their port slacks lay within 8.5 ps of sign-off's on
sign-off's wires. ``doc/pin_order.rst`` and ``doc/scan_chains.rst`` were
written again from this build (``make pin-order scan-table``).

Not run
-------

- The kit's extra DRC rules in the release run, as its DRC notes; the
  ordinary run of the same build ran and passed them.
- The SRAMs' insides, which sign-off's DRC and LVS leave as black boxes.
  Their GDS is the kit's.
- Timing with the metal fill's capacitance: sign-off's extraction leaves it
  out (*Calamine-PEX verification*, section *Listed weaknesses*).
- The pin order is not agreed with the two neighbours; that is the one open
  condition of completion.
