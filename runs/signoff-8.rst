signoff-8: make signoff of versions 1.0, 1.1 and 1.2
====================================================

``make signoff`` ran as one command on a clean clone of commit
``3c998c9`` in ``/work/final12``, with its build folder a link to an empty
folder under ``/var/cache``::

   /usr/bin/time -v make signoff

It rebuilt every stage of 1.0 to GDS, made the ECO of 1.1 on it and laid
out 1.2, all from the committed files, in 6 minutes. The layouts are those
of the releases and of signoff-7:

=======  ==================================  ===============
Version  Routed DEF, sha256                  Routed netlist
=======  ==================================  ===============
1.0      ``422421311d7d``                    ``04608f40e55a``
1.1      ``a68bab3ac52b``                    ``4d3e265a729c``
1.2      ``fb4949ea71b8``                    ``c69dd61a4d9e``
=======  ==================================  ===============

Sign-off
--------

The three sign-off runs went two at a time with 7 jobs each: 1.0 and 1.1
side by side from the 7th minute to about the 50th, and 1.2 from the 49th
to the 96th. All three passed::

   PASS  drc          3 of 3 items passed, 2808 s
   SIGNOFF PASS calamine_pex: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 2697 s
   SIGNOFF PASS calamine_pex_1_1: 31 passed; not applicable: rebuilt, levels, faults

   PASS  bench        14 of 14 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 2713 s
   PASS  drc          3 of 3 items passed, 2808 s
   SIGNOFF PASS calamine_pex_1_2: 31 passed; not applicable: rebuilt, levels, faults

====================  ==================  ==================  ==================
Figure                1.0                 1.1                 1.2
====================  ==================  ==================  ==================
Setup slack           +0.31984 ns         +0.32003 ns         +0.19967 ns
Hold slack            +0.070649 ns        +0.070846 ns        +0.053938 ns
Power, workload       136.79 mW           136.79 mW           119.69 mW
Static IR drop        0.28%               0.28%               0.31%
Mutants, all          28 of 30            28 of 30            26 of 30
Mutants, control      19 of 20            19 of 20            19 of 20
Lines, branches       99.25%, 98.54%      99.25%, 98.54%      99.27%, 94.24%
Bench runs            8, 38 s             8, 38 s             10, 51 s in all
====================  ==================  ==================  ==================

The figures of 1.0 and 1.1 equal those of signoff-7, and those of 1.2
equal signoff-7's apart from the bench and mutant checks, which now run
the two added runs of ``v1_2/tb.patch``. The bar of 26 mutants is met, so
the row of ``tb/pending`` is gone and nothing is open. The mutant check of
1.1 counted 19 of 20 in control logic, where signoff-6 gave 18. The record
check passed for all three.

Project scripts and hand-offs
-----------------------------

After the sign-off runs, ``make signoff`` ran the project's scripts and the
hand-offs of all three versions, and every one passed. The whole command
took 2 h 10 min 31 s, with a peak of 12.4 GiB in one process, and exited
with 0.

=====================================  ==========================  ==========================  ==========================
Step                                   1.0                         1.1                         1.2
=====================================  ==========================  ==========================  ==========================
crossing probes                        PASS, hits 9, 18 (8)        PASS, hits 9, 18 (8)        PASS, hits 9, 18 (8)
bench at three stages                  8 runs, 0 failed            8 runs, 0 failed            10 runs, 0 failed
bench in the four-state simulator      (sign-off bench only)       8 runs, 0 failed            10 runs, 0 failed
mutant proofs                          2 proved                                                2 proved
floorplan checks, placed and routed    0 failed                    0 failed                    0 failed
fanout check                           PASS, 954 registers         PASS, 954 registers         PASS, 954, scan counted
scan shift, reset from X               16 chains, PASS             16 chains, PASS             16 chains, PASS
equivalence of the routed netlist      exit 0, 47.7 s              exit 0, 47.0 s              exit 0, 42.1 s
hand-off view checks                   38 of 38                    38 of 38                    38 of 38
=====================================  ==========================  ==========================  ==========================

The crossing hits are those of the STATUS coincidence and of the LEVELS
copy (deciding the slot), as in signoff-7. The hand-off views now carry one
SPEF a corner (``runs/views-1.rst``), and the scan ports' hold at the fast
corner reads::

   1.0  PASS  func hold port slacks on the hand-off wires: ... test 0.136 against 0.140 ns
   1.1  PASS  func hold port slacks on the hand-off wires: ... test 0.136 against 0.140 ns
   1.2  PASS  func hold port slacks on the hand-off wires: ... test 0.137 against 0.139 ns

CI's own run of ``.ci/run`` on another clean clone of the same commit
passed every step in 19 min 35 s beside the scripts above
(``doc/ci.rst``), and the release run of 1.2 on a third passed
(``runs/release-1.2.rst``).

Not run here: ``make v12-mutant-attempts``, which fails by design on the
two survivors that stay argued (``runs/mutants-1.rst``), and the scan
tables and pictures, whose inputs did not change.
