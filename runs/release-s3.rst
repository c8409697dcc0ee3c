release-s3: S3 from a clean checkout
====================================

S3 was released from a clean clone of commit ``ed4597b`` in
``/work/rel-s3``, with its build folder a link to an empty folder under
``/var/cache`` and the environment that CI gives (an empty ``HOME`` and
the system's default ``PATH``). ``make s3`` built S3 from the committed
files in about a minute, with the routed DEF ``de0abb1defb1`` of
``runs/s3-1.rst`` and of S3 in ``make signoff`` (``runs/signoff-9.rst``).
Then ``signoff run signoff/calamine_pex_s3.toml --release -j 7`` took
23 min 59 s, beside the sign-off run of 1.2 in ``make signoff``, with a
peak of 7.8 GiB, and ended::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        14 of 14 items passed, 53 s
   PASS  lvs          11 of 11 items passed, 1027 s
   PASS  power        4 of 4 items passed, 1044 s
   PASS  ir           2 of 2 items passed, 1130 s
   PASS  drc          3 of 3 items passed, 1202 s
   PASS  mutants      2 of 2 items passed, 1434 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=44966 die_area_um2=2.2679e+06 ... power_mw=75.36
   period_ns=6.45 setup_slack_ns=0.22538 hold_slack_ns=0.074052 ...
   SIGNOFF PASS calamine_pex_s3: 30 passed; not applicable: frozen,
   rebuilt, levels, faults

A release allows nothing open, and ``tb/pending`` and ``signoff/pending``
hold no row, so **S3 is released** from commit ``ed4597b``. The bench
check ran the ten runs of ``s3/design.json`` at three stages, the mutant
check caught 27 of 30 mutants and 19 of 20 in control logic, and the
figures equal those of s3-1 and of signoff-9.

The DRC check notes that the kit's extra rules were not run, because a
release of over 10,000 cells leaves them out; the rule deck with its
density rules ran in full. S3's limits hold no die area goal yet, so the
``goals`` check judged only the throughput and latency goals, and the die
of 2,267,880 um2 is held by the project's floorplan check alone until the
outline joins the locked limits. The second release below has that goal.

Second release, with the die area goal
--------------------------------------

S3's locked limits now hold a ``die_area_um2`` goal of 2,267,400 to
2,268,400 um2 around its die, and commit ``440a559`` copies them into
``signoff/calamine_pex_s3.limits.toml``. Nothing else among S3's build
inputs changed. S3 was released again from a clean clone of ``440a559`` in
``/work/rel-s3b``, where the locked files lie beside the checkout, with its
build folder a link to an empty folder under ``/var/cache`` and the
environment that CI gives. ``make s3`` rebuilt S3 in 53 s with the routed
DEF of ``make signoff`` in ``runs/signoff-9.rst`` (sha256
``de0abb1defb18d9b...``). Then ``signoff run signoff/calamine_pex_s3.toml
--release -j 7`` took 20 min 42 s with a peak of 7.8 GiB, alone on the
machine, and ended::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        14 of 14 items passed, 44 s
   PASS  drc          3 of 3 items passed, 738 s
   PASS  lvs          11 of 11 items passed, 954 s
   PASS  mutants      2 of 2 items passed, 1236 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=44966 die_area_um2=2.2679e+06 ... power_mw=75.36
   period_ns=6.45 setup_slack_ns=0.22538 hold_slack_ns=0.074052 ...
   SIGNOFF PASS calamine_pex_s3: 30 passed; not applicable: frozen,
   rebuilt, levels, faults

The lock check was applicable and passed: "0 of 91 locked files are
missing or changed", with the new limits file and ``s3/tb.patch`` among
them. The goals check judged the die against the new goal::

   die_area_um2/min   pass   2.2679e+06 (at least 2.2674e+06)
   die_area_um2/max   pass   2.2679e+06 (at most 2.2684e+06)

The die is 2,267,880.25 um2, 480 um2 above the lower bound and 520 um2
below the upper one. **S3 is released** again from ``440a559``, now with
its outline held by sign-off. Every other figure equals that of the first
release.
