signoff-12: make signoff of versions 1.0 to 1.5, S3 and S3.1
============================================================

``make signoff`` ran as one command on a clean clone of commit
``17332d1`` in ``/work/ms15``, beside the locked files, with its build
folder a link to an empty folder under ``/var/cache`` and the environment
that CI gives, alone on the machine. It started at 15:09 UTC.

It rebuilt every layout in 16 minutes, each routed DEF and netlist equal
to those of its record:

=======  ==================  ==================  ==========================
Version  Routed DEF          Routed netlist      Record
=======  ==================  ==================  ==========================
1.0      ``422421311d7d``    ``04608f40e55a``    signoff-11
1.1      ``a68bab3ac52b``    ``4d3e265a729c``    signoff-11
1.2      ``fb4949ea71b8``    ``c69dd61a4d9e``    signoff-11
S3       ``de0abb1defb1``    ``292f04c05f2a``    signoff-11
1.3      ``c62477abd380``    ``e8b24b2198a9``    signoff-11
1.4      ``5bb274972233``    ``a94e488c816c``    signoff-11
1.5      ``3f42e157c162``    ``1e43c4683105``    v1_5-1
S3.1     ``d5c6af606f9a``    ``abdf213db9c7``    signoff-11
=======  ==================  ==================  ==========================

The eight sign-off runs, each with ``--release`` and 7 jobs, two at a
time, longest first, had ended as follows when this record was written
(17:08 UTC)::

   SIGNOFF PASS calamine_pex_1_5: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS calamine_pex_1_4: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS calamine_pex_1_3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS calamine_pex_1_2: 31 passed; not applicable: rebuilt, levels, faults

with the lock check passing in each (0 of 91 locked files missing or
changed). The run of 1.5 is its release verdict (``runs/release-1.5.rst``);
those of 1.4, 1.3 and 1.2 give the figures of signoff-11 again, 1.4's to
the last digit (setup +0.284346 ns, hold +0.062599 ns, 119.83 mW, 306
nets rerouted).

While the next runs went on, ``make v15-handoff`` ran in the same clone
and build, with the same environment, against the sign-off run of 1.5:
it wrote the views of 1.5 and passed the 38 view checks (``check_views:
0 failed``, exit 0 in 512 s). ``make signoff`` finds those views up to
date in its group of 1.5.

By 18:04 UTC two more had ended::

   SIGNOFF PASS calamine_pex: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS calamine_pex_s3_1: 31 passed; not applicable: rebuilt, levels, faults

In the same clone and build, between the runs, the full scan check ran
on every routed netlist: PASS on 1.0 (8,298 functional flops), 1.1,
1.2 and 1.3 (8,299 each), S3 (5,999), S3.1 (6,001) and 1.5 (8,301), and
on 1.4 it failed with exactly ``spare_gap1_01_flop`` and
``spare_input_01_flop`` on no chain, which ``make v14-scan-coverage``
accepts as 1.4's listed miss (exit 0 for the whole command).

The last two ended at 18:12 UTC::

   SIGNOFF PASS calamine_pex_s3: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS calamine_pex_1_1: 31 passed; not applicable: rebuilt, levels, faults

So all eight versions passed at the release bars, each with the lock
check passing. The project's scripts then ran in eight groups, four at a
time, and every one passed: 30 equivalence runs, each EQUIVALENT with
exit 0 (among them ``make v15-equiv-final`` and ``make v13-equiv-v12``),
16 scan shift and 16 reset X-check passes, 13 floorplan checks with 0
failed, 15 fanout checks PASS, the full scan check on every routed
netlist (1.4 failing as listed), the broken copies of the spare rules
failing as they should, the bank table, and the 38 view checks of the
hand-offs of 1.0 to 1.4, S3 and S3.1 (``check_views: 0 failed`` seven
times; 1.5's had passed earlier in the same build and were up to date).
The whole command took 3 h 31 min 5 s (12,665 s), with a peak of
12.9 GiB in one process, and exited with 0::

   make signoff exit 0 after 12665 s
