bench-1: testbench, coverage and mutants after the closure checks
=================================================================

The sign-off checks ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` ran on the working tree that became the closure commit, with two
new runs (``underrun`` and ``crossings``) and the sweeps added to
``restarts`` and ``reset_compute``. Every run passed::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        12 of 12 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 677 s
   mutants all      93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
   mutants control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 1 set aside)

The mutant draw did not move, so the same three mutants survive. Two of them
are now proved equivalent by ``make mutant-proofs``, and the third is shown
in the verification guide to be invisible at the pins.

=====================  ===============  ===============
Figure                 signoff-3        bench-1
=====================  ===============  ===============
runs                   6                8
CPU time of the runs   about 22 s       40.0 s (under load)
lines covered          99.3%            99.3%
branches covered       98.5%            98.5%
mutants, all           28 of 30         28 of 30
mutants, control       19 of 20         19 of 20
L                      9,359            9,359
=====================  ===============  ===============

``make ci-checks`` then passed on the same tree in 2 minutes 18 seconds:
the crossing probes hit the counter coincidence 9 times, the STATUS
coincidence 9 times and the LEVELS copy 18 times (8 deciding the slot), the
three-stage runs passed with L = 9,167, and both mutant proofs ended with
exit 0.

Not run here: the netlist runs (gatesim), which the whole sign-off run
makes.
