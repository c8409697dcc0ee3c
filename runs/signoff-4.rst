signoff-4: the new limits and the density rules on the signed-off layout
=========================================================================

``make signoff`` ran on a fresh clone of commit ``8de4cd6``, which takes the
locked limits with the die-area goal of the frozen outline, with one
uncommitted change: ``[decks] density = true`` in the sign-off
configuration, so that the kit's density rules ran on the GDS for the first
time. The layout was rebuilt from the committed files and was the one of
signoff-3. The run took 66 minutes, 64 of them in the DRC check. It ended::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   FAIL  drc          3 of 15 items passed, 3863 s
   SIGNOFF FAIL calamine_pex (not signed off): 29 passed; failed: drc

The lock was compared and passed, and the new goal passed at both ends::

   goals die_area_um2/min pass 3.2425e+06 (at least 3.242e+06)
   goals die_area_um2/max pass 3.2425e+06 (at most 3.243e+06)

Every recorded figure came out as in signoff-3. The DRC check failed only on
density rules, because the GDS carried filler cells and no metal or active
fill::

   fail rule/AFil.g:   Min. global Activ density 35.00%
   fail rule/M1.j to M5.j: Min. global Metal1 to Metal5 density 35.00%
   fail rule/M2Fil.h to M5Fil.h: 14, 14, 14 and 13 windows of 800 x 800 um under 25%
   fail rule/TM1.c, TM2.c: Min. global TopMetal1 and TopMetal2 density 25.00%

The kit's density deck, run alone on the same GDS, gave these global
densities:

==========  =======  =======
Layer       Density  Minimum
==========  =======  =======
Activ       34.44%   35%
GatPoly     21.64%   15%
Metal1      29.62%   35%
Metal2      15.48%   35%
Metal3      17.17%   35%
Metal4      17.20%   35%
Metal5      20.07%   35%
TopMetal1   13.81%   25%
TopMetal2    5.72%   25%
==========  =======  =======

The windows failed all over the die, not only over the SRAMs, and every
metal layer lay far under its global minimum, so the cause is the missing
fill, not the SRAMs' black boxes. Fill was therefore added to the flow (see
the next sign-off record). The project's scripts did not run, because
``make signoff`` stops at a failed sign-off run.
