release-s3_1: S3.1 from a clean checkout
========================================

S3.1 was released from a clean clone of commit ``e43ac2e`` in
``/work/rel-s31``, beside the locked files, with its build folder a link
to an empty folder under ``/var/cache``. ``make s3 s31`` built S3, whose
routed DEF is S3.1's frozen start, and S3.1 from the committed files, with
the routed DEFs ``de0abb1defb1`` (S3's of signoff-10) and
``d5c6af606f9a``, the DEF of ``runs/s3_1-1.rst``. Then ``signoff run
signoff/calamine_pex_s3_1.toml --release -j 7``, in the environment that
CI gives, took 52 min 26 s beside the release run of 1.4 and a CI run,
with a peak of 8.8 GiB, and ended::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1595 s
   PASS  lvs          11 of 11 items passed, 1377 s
   PASS  gatesim      24 of 24 items passed, 2880 s
   PASS  mutants      2 of 2 items passed, 3139 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS calamine_pex_s3_1: 31 passed; not applicable: rebuilt, levels, faults

A release allows nothing open, so **S3.1 is released** from commit
``e43ac2e``. The later commits up to the record of ``make signoff`` change
no build input of S3.1.

=====================================  ==================  ==================
Figure                                 S3 (signoff-10)     S3.1
=====================================  ==================  ==================
Setup, func, slow                      +0.225376 ns        +0.132018 ns
Hold, fast                             +0.074052 ns        +0.072391 ns
Power, workload                        75.36 mW            75.24 mW
Static IR drop, VDD and VSS            0.29%, 0.31%        0.19%, 0.26%
Mutants, all                           27 of 30            27 of 30
Mutants, control                       19 of 20            19 of 20
Lines                                  99.27%              99.28% (1,097/1,105)
Branches                               94.24%              94.29% (413/438)
Die (goal 2,267,400 to 2,268,400)      2,267,880 um2       2,267,880 um2
DRC (590 rules, density), LVS          clean               clean
=====================================  ==================  ==================

The lock check found none of the 91 locked files missing or changed, and
``frozen`` found no change of ports, pins, pin order or outline against
S3's routed DEF. The mutant survivors are three of S3's, unchanged by the
repair: ``u_input.read_wait`` never reset, ``u_stage_2.floor_level`` never
reset and ``u_stage_1.u_vector.y[15]`` stuck at 1 in the full draw, and
``u_config_cdc.settled`` stuck at 1 in the control draw.
