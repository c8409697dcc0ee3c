release-1.4: version 1.4 from a clean checkout
==============================================

First attempt
-------------

The first release run of 1.4 used a clean clone of commit ``3be0871`` in
``/work/rel-14``, beside the locked files, with an empty build folder
under ``/var/cache``. ``make v13 v14`` rebuilt 1.3 with its released
routed DEF ``c62477abd380`` and made the metal change with the DEF
``bf4b11af51b0`` of ``runs/v1_4-1.rst``. ``signoff run
signoff/calamine_pex_1_4.toml --release -j 7`` then passed lock, design,
size, structure, antenna, placement, crossings, grid, bench, parasitics,
electrical, corners, slack, frozen, coverage, clocks, exceptions, sdc,
constrained, equiv, routing, macros, lvs, power, rtl and ir, and failed
the kit's DRC deck on metal fill::

   FAIL  drc          3 of 5 items passed, 2081 s
           fail rule/M2Fil.c: 1 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um' at (2679.19, 619.64) in calamine_pex
           fail rule/M3Fil.c: 4 of '5.18. M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um' at (1214.91, 70.34) in calamine_pex, (1215.36, 70.34) in calamine_pex, (1407.22, 224.88) in calamine_pex and 1 more

All five places lie outside the area whose fill the change clears and
draws anew. The metal change finds the nets that the router moved by
comparing each net's wire with the start, and removes the fill beside
their new wires. It compared only the length and the count of shapes, and
the router had moved wires of some nets outside the edit to other tracks
at the same length, so the fill beside those tracks stayed. Since commit
``607fe84`` the shapes themselves are compared: 305 nets count as moved
instead of 287, 672 fill shapes are removed beside them instead of 640,
and none of the five fill shapes is left in the new layout (routed DEF
``5bb274972233``). The run was stopped in its mutant check, once the DRC
verdict was known, to give the machine to ``make signoff``; its mutants
are taken from the sign-off run of 1.4 in that command.

Release
-------

``make signoff`` on a clean clone of commit ``c0b066a``, beside the locked
files and alone on the machine, holds every sign-off run to the release
bars (``runs/signoff-11.rst``). It rebuilt 1.3 with its released routed DEF
``c62477abd380`` and made the metal change with the routed DEF
``5bb274972233`` (routed netlist ``a94e488c816c``), and ``signoff run
signoff/calamine_pex_1_4.toml --release -j 7`` ended::

   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS calamine_pex_1_4: 31 passed; not applicable: rebuilt, levels, faults

A release allows nothing open, so **version 1.4 is released** from commit
``c0b066a``. The kit's deck ran its 590 rules with the density rules on
the filled GDS and found nothing, and LVS compared 174,354 instances,
78,793 nets and 186 ports with no fault. ``frozen`` found no change of the
ports, pins, pin order, outline and base layers against 1.3's routed DEF,
and counted 0 cells added, removed, resized or moved and 306 nets
rerouted. The lock check found none of the 91 locked files missing or
changed.

=====================================  ==================  ==================
Figure                                 1.3 (signoff-10)    1.4
=====================================  ==================  ==================
Setup, func, slow                      +0.276304 ns        +0.284346 ns
Hold, fast                             +0.057561 ns        +0.062599 ns
Power, workload                        119.79 mW           119.83 mW
Of which clock tree                    19.33 mW            19.34 mW
Static IR drop, VDD and VSS            0.28%, 0.24%        0.28%, 0.24%
Mutants, all                           26 of 30            26 of 30
Mutants, control                       18 of 20            18 of 20
Lines                                  99.27%              99.27% (1,092/1,100)
Branches                               95.98%              96.02% (410/427)
Bench, twelve runs, CPU                84 s (ten runs)     134 s
=====================================  ==================  ==================

The mutant survivors are those of 1.3 (*Calamine-PEX verification
guide*, section *Version 1.4 and S3.1*).
