signoff-7: sign-off of versions 1.0, 1.1 and 1.2
================================================

Version 1.2 was judged on a clean clone of the main branch in
``/work/final12``, with its build folder a link to an empty folder under
``/var/cache``. A first pair of runs on a clone of commit ``f03e70e`` ended
when the machine was stopped, before DRC had finished. On the replacement
machine, the clone was brought to commit ``3f71b94`` with a new empty
build folder: ``make v12`` built version 1.2 in 1 min 12 s and ``make
synth place route gds eco`` rebuilt 1.0 and 1.1 in 3 min 10 s, all from the
committed files:

=======  ==================================  ===============
Version  Routed DEF, sha256                  Routed netlist
=======  ==================================  ===============
1.0      ``422421311d7d``                    ``04608f40e55a``
1.1      ``a68bab3ac52b``                    ``4d3e265a729c``
1.2      ``fb4949ea71b8``                    ``c69dd61a4d9e``
=======  ==================================  ===============

1.0 and 1.1 are those of their releases, as ``eco/start.sha256`` and
signoff-6 give them, and 1.2 is layout 7 of ``runs/power-2.rst``, on which
the figures of ``runs/signoff.csv`` were recorded.

``make signoff`` was not run as one command. Its parts were run as below,
because its three sign-off runs, two at a time, take about three hours.

Versions 1.0 and 1.1
--------------------

Both configurations were run again with the installed sign-off command
(1.6d) on the build of commit ``ce95fb0``, on which the layouts of 1.0 and
1.1 have the hashes above. The later commits change the flow's scripts
(a settings file for a later version, the clock gate feed by size and the
hub buffer as settings, a chain planner as a make variable), and the
rebuild of 1.0 after each of those changes gave the same DEF and netlist,
as did the clean clone above. Both runs took about 1 h 55 min side by side
on 5 jobs each, most of it in DRC (6,710 s and 6,994 s), and ended::

   PASS  drc          3 of 3 items passed, 6710 s
   SIGNOFF PASS calamine_pex: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 6994 s
   SIGNOFF PASS calamine_pex_1_1: 31 passed; not applicable: rebuilt, levels, faults

Their figures lie within 0.2 ps and 0.1% of signoff-6 (1.0: setup
+0.31984 ns, hold +0.070649 ns; 1.1: setup +0.32003 ns, hold +0.070846 ns;
both 136.79 mW), and the record check passed for both. DRC ran the kit's
862 rules with density and found no marker, and LVS compared 175,826 and
175,912 instances with no open, short or port fault. The mutant draw and
the coverage are those of signoff-6.

Version 1.2
-----------

A first run on the replacement machine was started before ``make eco`` had
rebuilt 1.1, and failed ``frozen`` (no file ``build/eco/flow/final.def``)
and ``mutants``. Once 1.1 was rebuilt and the mutant miss was listed in
``tb/pending`` (commit ``efc74bc``), ``signoff run
signoff/calamine_pex_1_2.toml -j 7`` took 46 min 55 s beside the release
run and ended::

   PASS  frozen       4 of 4 items passed, 351 s
   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved
   equivalent, 1 set aside) [open: ...]
   figures: ... power_mw=119.69 period_ns=6.45 setup_slack_ns=0.19967
   hold_slack_ns=0.053938 timed_endpoints=43780
   SIGNOFF OPEN calamine_pex_1_2 (not signed off): 30 passed; open: mutants;
   not applicable: rebuilt, levels, faults

Every other check passed, DRC with density and LVS among them. Coverage
reached 99.27% of lines and 94.24% of branches, and the control mutants
19 of 20. The survivors and their reasons are in *Calamine-PEX
verification*, section *Version 1.2*. Version 1.2 is therefore **not signed
off**. ``make v12-handoff`` then took 6 min 11 s on this run's report and
**failed 2 of its 38 checks**::

   FAIL  func hold port slacks on the hand-off wires: worst of each group at
   fast within its tolerance: ... test 0.199 against 0.139 ns, off in ['test']
   FAIL  shift hold port slacks on the hand-off wires: ... test 0.198 against
   0.139 ns, off in ['test']

On sign-off's own wires the same ports agree within 10.9 ps, so the gap
lies in the views' SPEF, the flow's nominal extraction, which reads the
scan ports' hold at the fast corner 60 ps better than sign-off, where 50 ps
are allowed. Its cause was not found before the session ended.
