release-1.3: version 1.3 from a clean checkout
==============================================

Version 1.3 was released from a clean clone of commit ``ff508d8`` in
``/work/rel-13``, beside the locked files, with its build folder a link to
an empty folder under ``/var/cache``. ``make v12 v13`` built 1.2, whose
routed DEF is 1.3's frozen start, and 1.3 from the committed files, with
the routed DEFs ``fb4949ea71b8`` and ``c62477abd380`` of signoff-10.
Then ``signoff run signoff/calamine_pex_1_3.toml --release -j 7``, in the
environment that CI gives, took 41 min 17 s beside the S3 run of ``make
signoff``, with a peak of 11.7 GiB, and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS calamine_pex_1_3: 31 passed; not applicable: rebuilt, levels, faults

A release allows nothing open, so **version 1.3 is released** from commit
``ff508d8``. Its figures equal those of signoff-10: setup +0.276304 ns,
hold +0.057561 ns, 119.79 mW, cell area 1,212,681 um2.

A first attempt, started while ``make signoff`` ran the sign-off of 1.3
and 1.0 side by side, was ended by the kernel's out-of-memory killer after
10 min 39 s with 11.6 GiB resident, as the first attempt of release-1.2
was. The second was started once only the S3 run was left.
