v1_4-1: version 1.4 as a metal-only change of version 1.3
=========================================================

Version 1.4 repairs the writer's restart after an input error
(``runs/bench-4.rst``). Version 1.3 was laid out with spare cells for such
a fix, so the first question was whether the change fits them. This record
covers the choice, ``make v14`` on commit ``b375718`` and the sign-off run
that recorded its figures (``so14rec``)::

   signoff run signoff/calamine_pex_1_4.toml --only bench,size,placement,routing,power,slack,exceptions,constrained --record -j 7

with the checks of the layout run before it on the same build
(``so14b``).

Whether the change fits the spares
----------------------------------

The synthesized netlists of 1.3 and 1.4 differ at 141 register inputs in
``u_input`` (``eco/cones.py``, 372 cells in their new cones), because
synthesis folds ``restart`` into the writer's next-state logic. Copying
those cones is a placement ECO, not a metal fix. In 1.3's routed netlist,
however, ``restart`` (``flush`` or not ``enable``) is one gate,
``_073729_``, and its fanout splits cleanly: four of its loads lead only to
the writer's registers, ``comp_ready`` and the busy flags, and the rest
only to the reader. The underrun enters the writer's state through one
gate, ``_102665_``. So the repair needs new logic only for the two new
registers, ``restart_writer`` and the gate on the underrun, and four loads
of ``restart`` and one of the underrun move to it:

=============================  ===========================  ======================
Function                       Gates                        Cluster
=============================  ===========================  ======================
``error_echo``                 nor2, inv, flop              ``input_01``
state ENDED, underrun gate,    inv, nand2, mux2, aoi22      ``input_01``
ENABLE and not ENDED
``slot_cycle`` < 99            nor2, oai21, nand2, aoi22,   ``stage2_01``
                               buf
``slot_short``,                flop, nand2, mux2, inv,      ``gap1_01``
``restart_writer``             inv, oai21, buf
=============================  ===========================  ======================

That is 19 cells, each of a kind that its cluster holds, within about
100 um of the signals it takes. The schedule copy holds ``slot_cycle``
inverted (a reset value of 127 on flops that reset to 0), so the
comparator takes the flops' outputs as they are. The RTL was written so
that the two registers reset to 0, as a spare flop does, and so that the
busy flags clear on ``restart_writer`` alone, which the proof below shows
to be equal to the repaired RTL. The change therefore fits the spares, and
1.4 is made as a metal change rather than a new layout.

The edit
--------

``v1_4/eco.tcl`` opened 1.3's ``final.odb``, whose DEF and netlist match
``v1_4/start.sha256``, and applied ``v1_4/edits.tcl``::

   eco: 62 pins joined, 19 spare cells used
   eco: 51 nets to route again
   eco: 98916 fill shapes cleared in 147.52 248.38 1155.68 953.66 um
   eco: 287 nets have new wires, 236 more than the edit touched
   eco: 640 fill shapes removed beside changed wires outside the cleared box
   eco: 0 cells differ from the start
   eco: 0 router violations
   eco: 0 antenna violations

The first attempt stopped at the spares' dont_touch, on the cells and then
on their tie nets, which the script now lifts for the pins it moves and
puts back. The second stopped at the fanout limit: the reset branch of the
first flop chosen for the new flop's reset already had 8 loads, so the
edit takes the clock and reset of other neighbours with room (7 and 8
loads on the two ``clk`` leaves afterwards, against the limit of 8). The
whole stage takes about 8 s, and ``eco/finish.tcl`` (refill, checks and
final views, as for version 1.1) about 6 s. A second run by ``make v14``
gave the same DEF (sha256 ``bf4b11af51b0``). The first release run then
found metal fill too close to five wires that the router had moved at the
same length; since commit ``607fe84`` the change compares shapes, finds
305 moved nets (254 beyond the edit) and removes 672 fill shapes beside
them, and the routed DEF is ``5bb274972233`` (``runs/release-1.4.rst``).

The flow's timing of the routed layout, and the paths through the used
cells:

==========================  ===========  ===========
Figure                      1.3 start    1.4
==========================  ===========  ===========
func, slow, setup           +0.291 ns    +0.306 ns
func, fast, hold            +0.110 ns    +0.110 ns
Through the used spares     none         setup +0.633 ns, hold +0.327 ns
==========================  ===========  ===========

The worst path through the spares runs from ``u_config_cdc.enable``
through the new ``writer_hold`` gates and ``restart_writer`` into
``u_input.even_q[1]``.

Proof
-----

``make v14-equiv-final`` proved the routed netlist equal to the repaired
RTL in 53 s::

   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0

Sign-off's ``equiv`` check failed once, on ``u_input.busy[0]``,
``u_input.busy[1]`` and ``u_input.comp_ready``: its reference, the
synthesized netlist of 1.4, was older than the last change of the RTL
patch (the busy flags on ``restart_writer`` alone). After ``make
v14-synth`` it passed.

Sign-off
--------

``so14b`` was started for every check but the bench, coverage, mutants,
gate simulation, power, record and goals, and stopped to free the machine
for the release run before ``rtl``, ``routing``, ``ir``, ``drc`` and
``lvs`` had ended. Every check that had ended passed: size, placement,
structure, grid, antenna, equiv, macros, parasitics, electrical, corners,
slack, crossings, clocks, exceptions, sdc, constrained and ``frozen`` with
``base_layers``, which holds the same cells in the same places as 1.3's
routed DEF, fill too, and the ports, pins, pin order and outline. ``so14rec`` passed
the bench with its twelve runs and wrote the figures to
``runs/signoff.csv``:

===============================  =================  =================
Figure                           1.3 (signoff-10)   1.4 (so14rec)
===============================  =================  =================
Setup, func, slow                +0.276304 ns       +0.284346 ns
Hold, func, fast                 +0.057561 ns       +0.062599 ns
Power, workload                  119.79 mW          119.83 mW
Of which clock tree              19.33 mW           19.34 mW
Cell area                        1,212,681 um2      1,212,681 um2
Bench, L                         9,359              9,359
===============================  =================  =================

The worst setup path is 1.3's, ``u_input.u_sram_1`` ``A_DOUT[3]`` into
``u_input.read_word[1][3]``, 8 ps better after the rerouting around it,
and the worst hold is 1.3's into ``A_DIN[62]`` of the same SRAM. The new
flops and gates add 0.04 mW. ``runs/release-1.4.rst`` gives the release
run.
