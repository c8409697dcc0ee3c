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
