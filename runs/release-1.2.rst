release-1.2: version 1.2 from a clean checkout
==============================================

On the clean clone of signoff-7 (commit ``efc74bc``, empty build folder,
layouts with the hashes given there), ``signoff run
signoff/calamine_pex_1_2.toml --release --out build/signoff-release-1.2
-j 7`` took 33 min 17 s beside the sign-off run and ended::

   PASS  frozen       4 of 4 items passed, 349 s
   FAIL  mutants      1 of 2 items passed, 1987 s
   figures: ... power_mw=119.69 setup_slack_ns=0.19967 hold_slack_ns=0.053938
   SIGNOFF FAIL calamine_pex_1_2 (not signed off): 30 passed; failed: mutants;
   not applicable: rebuilt, levels, faults

A release allows nothing open, so the mutant miss of ``tb/pending`` fails
it; every other check passed. **Version 1.2 is not released.** An earlier
release run on commit ``3f71b94`` also failed ``frozen``, because it
started before 1.1 had been rebuilt.
