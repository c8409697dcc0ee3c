signoff-9: make signoff of versions 1.0, 1.1, 1.2 and S3
========================================================

``make signoff`` ran as one command on a clean clone of commit
``9e094ec`` in ``/var/cache/final-s3``, with its build folder a link to an
empty folder under ``/var/cache`` and the environment that CI gives::

   env -i HOME=... PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin \
       PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow TMPDIR=/tmp /usr/bin/time -v make signoff

It rebuilt every stage of 1.0 to GDS, made the ECO of 1.1 on it, and laid
out 1.2 and S3, all from the committed files, in about 6 minutes. The
layouts of the three five-stage versions are those of their releases, and
S3's is that of ``runs/s3-1.rst``:

=======  ==================================  ===============
Version  Routed DEF, sha256                  Routed netlist
=======  ==================================  ===============
1.0      ``422421311d7d``                    ``04608f40e55a``
1.1      ``a68bab3ac52b``                    ``4d3e265a729c``
1.2      ``fb4949ea71b8``                    ``c69dd61a4d9e``
S3       ``de0abb1defb1``                    ``292f04c05f2a``
=======  ==================================  ===============

Sign-off
--------

The four sign-off runs went two at a time with 7 jobs each: 1.0 and 1.1
side by side until about the 52nd minute, then S3 and 1.2, which ended
about 29 and 53 minutes later. All four passed::

   SIGNOFF PASS calamine_pex: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS calamine_pex_1_1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS calamine_pex_s3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS calamine_pex_1_2: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check was not applicable in this clone, because it compares the
project's copies with the locked files beside the checkout, and a clone
under ``/var/cache`` has none. It passed for all four configurations in a
clean clone of ``ed4597b`` under ``/work``, whose locked files and limits
equal those of ``9e094ec`` (``signoff run ... --only lock``), and in the
release run of S3 there (``runs/release-s3.rst``). Signoff-8 had run in a
clone under ``/work`` and counted lock among its passes.

====================  ==================  ==================  ==================  ==================
Figure                1.0                 1.1                 1.2                 S3
====================  ==================  ==================  ==================  ==================
Setup slack           +0.31984 ns         +0.32003 ns         +0.19967 ns         +0.22538 ns
Hold slack            +0.070649 ns        +0.070846 ns        +0.053938 ns        +0.074052 ns
Power, workload       136.79 mW           136.79 mW           119.69 mW           75.36 mW
Static IR drop        0.284%              0.285%              0.314%              0.307%
Mutants, all          28 of 30            28 of 30            26 of 30            27 of 30
Mutants, control      19 of 20            19 of 20            19 of 20            19 of 20
Lines, branches       99.25%, 98.54%      99.25%, 98.54%      99.27%, 94.24%      99.27%, 94.24%
Bench runs            8, 20 s             8, 20 s             10, 62 s            10, 47 s
====================  ==================  ==================  ==================  ==================

The figures of 1.0, 1.1 and 1.2 equal those of signoff-8, and those of
S3 equal s3-1's. The record check passed for all four. S3's slack by mode
and corner:

=======  ================  ============  ============
Mode     Corner            Setup (ns)    Hold (ns)
=======  ================  ============  ============
func     slow, 1.08 V      +0.225376     +0.287246
func     typical, 1.20 V   +2.258969     +0.156054
func     fast, 1.32 V      +2.574636     +0.074052
shift    slow, 1.08 V      +3.529410     +0.287217
shift    typical, 1.20 V   +4.639245     +0.156025
shift    fast, 1.32 V      +5.267788     +0.074081
=======  ================  ============  ============

Project scripts and hand-offs
-----------------------------

After the sign-off runs, ``make signoff`` ran the project's scripts and the
hand-offs of all four, and every one passed. The whole command took 2 h
11 min 20 s, with a peak of 12.3 GiB in one process, and exited with 0.

=====================================  ====================  ====================  ====================  ====================
Step                                   1.0                   1.1                   1.2                   S3
=====================================  ====================  ====================  ====================  ====================
crossing probes                        PASS, hits 9, 18 (8)  PASS, 13, 18 (8)      PASS, 13, 18 (8)      PASS, 14, 18 (10)
bench at three stages                  8 runs, 0 failed      8 runs, 0 failed      10 runs, 0 failed     (S3 is three stages)
bench in the four-state simulator      (sign-off bench only) 8 runs, 0 failed      10 runs, 0 failed     10 runs, 0 failed
mutant proofs                          2 proved                                    2 proved              (those of 1.2)
floorplan checks, placed and routed    0 failed              0 failed              0 failed              0 failed
fanout check                           PASS, 954 registers   PASS, 954 registers   PASS, 954, scan       PASS, 654, scan
                                                                                   counted               counted
scan shift, reset from X               16 chains, PASS       16 chains, PASS       16 chains, PASS       16 chains, PASS
equivalence of the routed netlist      exit 0, 43.4 s        exit 0, 41.7 s        exit 0, 41.7 s        exit 0, 32.5 s
hand-off view checks                   38 of 38              38 of 38              38 of 38              38 of 38
=====================================  ====================  ====================  ====================  ====================

The scan shift simulation shifted 601 cycles through the chains of 1.0
and 1.1 (longest 537), 654 through those of 1.2 (590) and 476 through
those of S3 (412). S3's synthesized netlist was proved equal to its RTL in
7.7 s.
