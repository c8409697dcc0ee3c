signoff-11: make signoff of versions 1.0 to 1.4, S3 and S3.1
=============================================================

First attempt
-------------

``make signoff`` ran as one command on a clean clone of commit
``607fe84`` in ``/work/ms14``, beside the locked files, with its build
folder a link to an empty folder under ``/var/cache`` and the environment
that CI gives. It rebuilt every layout in 13 minutes, each routed DEF equal
to the one of its record:

=======  ==================================  ==================================
Version  Routed DEF, sha256                  Record
=======  ==================================  ==================================
1.0      ``422421311d7d``                    signoff-10
1.1      ``a68bab3ac52b``                    signoff-10
1.2      ``fb4949ea71b8``                    signoff-10
S3       ``de0abb1defb1``                    signoff-10
1.3      ``c62477abd380``                    signoff-10
1.4      ``5bb274972233``                    release-1.4 (after the fill fix)
S3.1     ``d5c6af606f9a``                    s3_1-1, release-s3_1
=======  ==================================  ==================================

Its sign-off runs of 1.4 and 1.3 started side by side. A CI run, started
on the same machine at the same time, reached its own layout sign-off
25 minutes later, and the kernel's out-of-memory killer then ended the
sign-off process of 1.4 (11.2 GB resident)::

   Out of memory: Killed process 21516 (python3) total-vm:16373716kB, anon-rss:11179712kB

The run of 1.3 went on and gave ``SIGNOFF PASS calamine_pex_1_3: 31
passed``, and make then stopped with exit 2 after 1 h 19 min. The CI run
passed every step (``doc/ci.rst``). Three sign-off processes of the full
block do not fit the machine's 47 GB together, so nothing else that runs
sign-off may share it with ``make signoff``.

Second attempt
--------------

Since commit ``c0b066a`` every run of ``make signoff`` holds the release
bars (``--release``), so that one command gives the release verdict of
all seven versions and 1.4 needs no third run beside it, and the runs go
longest first. ``make signoff`` ran again on a clean clone of ``c0b066a``
in ``/work/ms14b``, alone on the machine.

It rebuilt every layout in 10 minutes with the same seven routed DEFs
and the routed netlists ``04608f40e55a`` (1.0), ``4d3e265a729c`` (1.1),
``c69dd61a4d9e`` (1.2), ``292f04c05f2a`` (S3), ``e8b24b2198a9`` (1.3),
``a94e488c816c`` (1.4) and ``abdf213db9c7`` (S3.1). The sign-off runs,
each with ``--release`` and 7 jobs, two at a time, ended::

   SIGNOFF PASS calamine_pex_1_3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS calamine_pex_1_4: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS calamine_pex_1_2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS calamine_pex_s3_1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS calamine_pex: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS calamine_pex_1_1: 31 passed; not applicable: rebuilt, levels, faults

   SIGNOFF PASS calamine_pex_s3: 30 passed; not applicable: frozen, rebuilt, levels, faults

All seven passed at the release bars with the lock check passing, so this
run is also the release verdict of 1.4 (``runs/release-1.4.rst``) and a
second one of S3.1. After the runs, the project's scripts ran in seven
groups, four at a time, and every one passed: the crossing probes (0
failures), the bench at three stages and in the four-state simulator, the
mutant proofs of 1.0, 1.2 and 1.3, the floorplan checks on the placed and
routed DEFs (12 runs, 0 failed), the fanout checks (14 runs, each PASS),
the scan shift and reset X-check on each routed netlist (14 passes), 29
equivalence runs, each EQUIVALENT with exit 0, among them ``make
v13-equiv-v12``, the bank table (``gated_banks: 88 of 88 banks as
chosen``), the spare list and the broken copies of the spare rules, and
the 38 view checks of each of the seven hand-offs (``check_views: 0
failed`` seven times). The whole command took 2 h 42 min 40 s, with a
peak of 12.6 GiB in one process, and exited with 0.

The figures of 1.0 to 1.3 and S3 equal those of signoff-10, and those of
1.4 and S3.1 those of ``runs/release-1.4.rst`` and
``runs/release-s3_1.rst``; the record check passed in every run.

