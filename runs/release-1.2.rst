release-1.2: version 1.2 from a clean checkout
==============================================

Version 1.2 was released from a clean clone of commit ``3c998c9`` in
``/work/rel12``, with its build folder a link to an empty folder under
``/var/cache``. ``make synth place route gds eco v12`` rebuilt 1.0 and 1.1
and built 1.2 from the committed files, with the routed DEFs of
signoff-8 (``422421311d7d``, ``a68bab3ac52b`` and ``fb4949ea71b8``). Then
``signoff run signoff/calamine_pex_1_2.toml --release -j 7`` took 34 min
12 s, beside the sign-off run of 1.2 in ``make signoff``, with a peak of
12.5 GiB, and ended::

   PASS  frozen       4 of 4 items passed, 326 s
   PASS  lvs          11 of 11 items passed, 1470 s
   PASS  drc          3 of 3 items passed, 1774 s
   PASS  mutants      2 of 2 items passed, 2041 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=119.69 period_ns=6.45 setup_slack_ns=0.19967
   hold_slack_ns=0.053938 ...
   SIGNOFF PASS calamine_pex_1_2: 31 passed; not applicable: rebuilt,
   levels, faults

A release allows nothing open, and ``tb/pending`` and ``signoff/pending``
hold no row, so **version 1.2 is released** from commit ``3c998c9``. The
bench check ran the ten runs of ``v1_2/design.json``, and the mutant check
caught 26 of 30 mutants and 19 of 20 in control logic.

A first attempt, started while ``make signoff`` ran the sign-off of 1.0
and 1.1 side by side, was ended by the kernel's out-of-memory killer after
13 min 53 s, in its ``sdc`` check, with 12 GiB resident. Three sign-off runs
need more than the machine's 47 GiB, so the release run was started again
once only the run of 1.2 was left.

The release runs of the earlier commits ``3f71b94`` and ``efc74bc`` failed,
the first on ``frozen``, because it started before 1.1 had been rebuilt,
and the second on the mutant bar, then missed by one.
