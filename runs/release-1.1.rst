release-1.1: version 1.1 from a clean checkout
==============================================

The build of ``runs/signoff-6.rst`` (``make signoff`` on a fresh clone of
commit ``926b878``, empty build folder) was judged by ``signoff run
signoff/calamine_pex_1_1.toml --release -j 4`` into an output folder of its
own, once the ECO had written the routed DEF, GDS and netlist of version
1.1. ``signoff/pending`` and ``tb/pending`` were empty. No file of the build
changed while the runs read it: the ECO's routed DEF had sha256
``a68bab3ac52b`` and its netlist ``4d3e265a729c`` throughout.

The first release run started beside the two sign-off runs of
``make signoff`` and was stopped by the kernel for want of memory after 36
minutes, with every check up to sdc passed; three sign-off runs of this
block need more than the machine's 47 GB. It was started again with its
out-of-memory priority raised, so that the kernel would pick it first, and
it ran to the end while the ordinary runs finished.

Release run
-----------

The second release run took 71 minutes on 4 jobs and ended::

   PASS  drc          3 of 3 items passed, 3576 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 3655 s
   PASS  gatesim      16 of 16 items passed, 3698 s
   PASS  mutants      2 of 2 items passed, 4235 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_sample=100 bench_latency_samples=9359 synth_cells=65187 die_area_um2=3.2425e+06 core_area_um2=3.1567e+06 cell_area_um2=1.1937e+06 wire_length_um=2.7563e+06 power_mw=136.79 period_ns=6.45 setup_slack_ns=0.32003 hold_slack_ns=0.070846 timed_endpoints=43636 exceptions=16 excepted_endpoints=9020 max_delays_ns=6.45
   SIGNOFF PASS calamine_pex_1_1: 31 passed; not applicable: rebuilt, levels, faults

Its report gives ``"release": true`` and an empty ``not_run`` list. The lock
was compared and passed, and the frozen check found no change beyond the
38 listed exceptions, as in signoff-6. Its DRC ran 590 of the kit's rules
and the density rules, against 862 in the ordinary run of signoff-6, which
also ran the extra rules and passed them. Mutants caught were 28 of 30 and
18 of 20 in control, as in signoff-6.

Not run
-------

- The kit's extra DRC rules in the release run, as its DRC notes; the
  ordinary run of the same build ran and passed them.
- The SRAMs' insides, which sign-off's DRC and LVS leave as black boxes.
- Timing with the metal fill's capacitance, which sign-off's extraction
  leaves out.
- The pin order is not agreed with the two neighbours.
