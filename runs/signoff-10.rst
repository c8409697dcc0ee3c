signoff-10: make signoff of versions 1.0, 1.1, 1.2, S3 and 1.3
==============================================================

``make signoff`` ran as one command on a clean clone of commit
``ff508d8`` in ``/work/rel-ms13``, with the locked files beside the
checkout, its build folder a link to an empty folder under ``/var/cache``
and the environment that CI gives::

   env -i HOME=... PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin \
       PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow TMPDIR=/tmp /usr/bin/time -v make signoff

It rebuilt 1.0, 1.1, 1.2 and S3 with the routed DEFs of signoff-9 and
built 1.3 with the DEF of ``runs/v1_3-1.rst``:

=======  ==================================  ===============
Version  Routed DEF, sha256                  Routed netlist
=======  ==================================  ===============
1.0      ``422421311d7d``                    ``04608f40e55a``
1.1      ``a68bab3ac52b``                    ``4d3e265a729c``
1.2      ``fb4949ea71b8``                    ``c69dd61a4d9e``
S3       ``de0abb1defb1``                    ``292f04c05f2a``
1.3      ``c62477abd380``                    ``e8b24b2198a9``
=======  ==================================  ===============

Sign-off
--------

The five runs went two at a time with 7 jobs each, 1.3 and 1.0 first,
then 1.1 and 1.2, then S3. All five passed, and the lock check passed in
each, since the clone lay beside the locked files::

   SIGNOFF PASS calamine_pex: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS calamine_pex_1_3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS calamine_pex_1_1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS calamine_pex_1_2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS calamine_pex_s3: 30 passed; not applicable: frozen, rebuilt, levels, faults

================  ==============  ==============  ==============  ==============
Figure            1.0             1.1             1.2             1.3
================  ==============  ==============  ==============  ==============
Setup slack       +0.31984 ns     +0.32003 ns     +0.19967 ns     +0.27630 ns
Hold slack        +0.070649 ns    +0.070846 ns    +0.053938 ns    +0.057561 ns
Power, workload   136.79 mW       136.79 mW       119.69 mW       119.79 mW
Static IR drop    0.284%          0.285%          0.315%          0.284%
Mutants, all      28 of 30        28 of 30        26 of 30        26 of 30
Mutants, control  19 of 20        19 of 20        19 of 20        18 of 20
Lines, branches   99.25%, 98.54%  99.25%, 98.54%  99.27%, 94.24%  99.27%, 95.98%
Cell area         1,193,097 um2   1,193,710 um2   1,214,911 um2   1,212,681 um2
================  ==============  ==============  ==============  ==============

The figures of 1.0, 1.1, 1.2 and S3 equal those of signoff-9, and those
of 1.3 equal v1_3-1's (``runs/v1_3-1.rst``). The record check passed for
all five, and the goals of 1.3 (cell area at most 1,214,911 um2, power at
most 123 mW) passed.

Project scripts and hand-offs
-----------------------------

After the sign-off runs, ``make signoff`` ran the project's scripts and
the hand-offs of all five, and every one passed: the crossing probes, the
bench at three stages and in the four-state simulator, the mutant proofs
of 1.0, 1.2 and 1.3, the floorplan checks on the placed and routed DEFs
(1.3's spare rules among them: reach 190.0 um placed and 189.6 um routed),
the fanout checks, the scan shift and reset X-check on each routed
netlist, every equivalence run (each ended EQUIVALENT with exit 0), the
spare list, the broken copies of the spare rules, the cells by unit, and
the 38 view checks of each of the five hand-offs (``check_views: 0
failed`` five times). The whole command took 3 h 32 min 5 s, with a peak
of 12.3 GiB in one process, and exited with 0. It shared the machine for
41 minutes with a CI run and, from the S3 run on, with the release run of
1.3 (``runs/release-1.3.rst``).

Not run here
------------

The commit of this run did not yet hold ``make v13-equiv-v12`` (1.3's
synthesized netlist against the RTL of 1.2) and ``make v13-gated-banks``,
which ``make signoff`` runs from commit ``6a8def1`` on. Both were run on
the same synthesized netlist of 1.3 (sha256 74b5d2fca340) in
``runs/gating-1.rst``: the proof ended EQUIVALENT with exit 0 in 927 s,
and the bank table agreed with 1.3's netlist on 88 of 88 banks. Neither
has run inside a ``make signoff`` yet.
