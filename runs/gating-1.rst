gating-1: the load enables of version 1.3 against version 1.2
=============================================================

Version 1.3 takes the inner load condition off 24 gated banks of version
1.2 and gives each read word of the input unit a gate of its own
(``v1_3/rtl.patch`` of commit ``bb8b844``). This run judged every gated
bank of 1.2 from sign-off's activity and timing, checked the choices in
1.3's synthesized netlist, and showed that 1.3 does what 1.2 does, by
proof and by the testbench. Everything ran in one clone with its own build
folder, beside other runs on the machine, so the times are under load.

Activity and timing of 1.2
--------------------------

``make v12`` rebuilt the layout of 1.2 in 4 min 13 s, with the routed DEF
of its release (sha256 ``fb4949ea71b8``). Sign-off then ran its power and
slack checks alone::

   signoff run signoff/calamine_pex_1_2.toml --only power,slack \
       --out build/signoff/calamine_pex_1_2 -j 4

   PASS  slack        39 of 39 items passed, 261 s
   PASS  power        4 of 4 items passed, 1205 s
   figures: power_mw=119.69 period_ns=6.45 setup_slack_ns=0.19967 hold_slack_ns=0.053938

The figures equal those of ``runs/signoff-8.rst``, so the activity is that
of the released layout on the workload.

Gated banks
-----------

``make v13-gated-banks`` read 1.2's synthesized netlist (65,556 cells,
8,299 flops, 88 clock gates), the activity of 274,653 pins and the setup
slack of 8,292 D pins from the six timing reports of both modes. Of the
3,943 flops on gated clocks, 2,406 have their own output within three
gates of their D input. The script wrote ``doc/gated_banks_1_3.rst``:

==================================================  =====  ======
Choice                                              Banks  Flops
==================================================  =====  ======
Loses enable, D input quiet while the gate is shut  23     805
Own gates and loses enable, near-failing path       1      128
Kept, D input moves between loads                   36     1,086
Kept, next state reads the bank                     22     1,796
Kept, gate opens on a change                        6      128
==================================================  =====  ======

The quiet banks have a busiest source that toggles 1.0 to 1.3 times as
often as their busiest bit, and the banks whose D input moves 1.93 to 865
times, so the bound of 1.5 lies in a wide gap. Of the banks with a hold
arm equal to their gate, only the read words are within 0.3 ns of failing
(+0.200 ns), and the next are the MACs' ``rounded`` at +0.692 ns. Two kept
banks that read themselves are nearer. The CORDICs' iteration registers
(+0.283 ns) have no enable inside their gate. The interpolator's
accumulator ``sum_i``, ``sum_q``, ``sum_level`` (+0.287 ns) has one equal
to its gate (``flush`` or ``acc_valid``), and is kept because its next
state reads itself, as the patch keeps it.

In 1.3's synthesized netlist all 88 banks are as chosen: each of the 24
has no hold arm left, and each kept bank is judged as in 1.2. The check
was seen to fail with 1.2's own netlist given as the later one::

   gated_banks: mismatch u_stage_3.u_result_gate.u_cell: removed as hold, hold in the later netlist
   gated_banks: 64 of 88 banks as chosen in build/v1_2/synth/calamine_pex.v
   gated_banks: 24 banks differ from the choices in build/v1_2/synth/calamine_pex.v

The table therefore matches ``v1_3/rtl.patch`` bank for bank.

=========================  ==============  ==============
At synthesis               1.2             1.3
=========================  ==============  ==============
Cells                      65,556          64,119
Area with the SRAMs        1,844,654 um2   1,830,370 um2
Clock gates                88              89
Flops on gated clocks      3,943           3,943
Own output within 3 gates  2,406           1,487
=========================  ==============  ==============

Synthesis flattens the logic, so the 1,437 cells (14,284 um2) can't be
given by unit from the netlists' names.

Equivalence
-----------

``make v13-equiv`` proved 1.3's synthesized netlist equal to its own RTL
as for 1.2 (exit 0, 9.6 s). ``make v13-equiv-v12`` proves the same netlist
equal to a copy of 1.2's RTL, with every clock gate taken as the enable of
its flops and ``scan_en`` held at 0. The attempts:

=========================================  =====================================  =======
Setting                                    Verdict                                Wall
=========================================  =====================================  =======
Any power-up, registers free               undecided (exit 2), no relation found  625 s
Registers paired one to one                undecided (exit 2), 312 without        82 s
                                           partner
1.3's read stage as a middle step          stopped, not decided                   420 s
From reset (rst_n, apb_presetn low)        **EQUIVALENT (exit 0)**                727 s
The same, through ``make v13-equiv-v12``   **EQUIVALENT (exit 0)**                927 s
=========================================  =====================================  =======

The checker itself suggested the reset. With registers paired, 312 have no
partner: the clock gates, and flops that synthesis drops as constant or
unread (such as the low byte of ``u_output.partial_low``). The pass
says::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
   free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset,
   no tick of any clock counted: rst_n=0, apb_presetn=0, all at once; the golden powers up in whatever state
   serves; control_rule: off (glitches on clocks and resets are not looked for); clock_gates: as_enables (a
   library clock gate may stand for the enable of its flip-flops); boxes, compared at their pins alone: 12

The proof was seen to fail on two broken copies of 1.2, given by
``V13_V12_GOLDEN_PATCH`` from ``tests/broken/v1_3/``:

================================  ===============================================  ======
Patch                             Verdict                                          Wall
================================  ===============================================  ======
``id-revision-2.patch``           NOT-EQUIVALENT (exit 1), ``apb_prdata[4]``       26 s
``result-phase-truncated.patch``  undecided (exit 2), no trace to a port            2599 s
================================  ===============================================  ======

The first changes the ID word, which an APB read shows soon after reset.
The second truncates ``result_phase`` instead of rounding it, which reaches
``polar_phase`` only after thousands of cycles. There the checker found
paired registers that differ but no run to a port, and ended undecided::

   diagnosis: no trace: runs made paired registers differ, but no port showed it
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2597 s

Both runs fail ``make v13-equiv-v12``, which passes only on exit 0.

Testbench
---------

The ten runs of 1.2's locked bench passed on 1.3's RTL in both simulators
(``make v13-bench`` and ``make v13-bench-verilator``, seed 1, four runs at
a time). The times are CPU seconds of each run, Verilator's without its
build:

==================  ===============  ===============
Run                 Simulator        Verilator
==================  ===============  ===============
``workload``        59.9 s, PASS     25.2 s, PASS
``restarts``        71.0 s, PASS     31.9 s, PASS
``offsets``         32.5 s, PASS     13.1 s, PASS
``reset_compute``   6.9 s, PASS      1.3 s, PASS
``reset_register``  1.7 s, PASS      0.2 s, PASS
``errors``          1.3 s, PASS      0.1 s, PASS
``underrun``        42.1 s, PASS     17.4 s, PASS
``crossings``       4.2 s, PASS      0.7 s, PASS
``levels_slot``     10.0 s, PASS     2.4 s, PASS
``long_slots``      20.1 s, PASS     7.3 s, PASS
Total               249.6 s          99.4 s
==================  ===============  ===============

``workload`` measured L = 9,359, as on 1.2.

Sign-off's gatesim check ran the same ten runs on 1.3's synthesized
netlist (sha256 ``74b5d2fca340``) and on the routed netlist of a layout of
the same commit made here (``make v13``, routed DEF ``c62477abd380``), each
from three random starts and from all ones, as the whole sign-off of 1.2
does::

   signoff run signoff/calamine_pex_1_3.toml --only gatesim \
       --out build/signoff/calamine_pex_1_3-gatesim -j 4

   PASS  gatesim      20 of 20 items passed, 1326 s

Every item reads ``passes from seed1, seed2, seed3, ones``. The CPU
seconds of each run, over its four starts:

==================  ===================  ===================
Run                 Synthesized          Routed
==================  ===================  ===================
``workload``        145 to 165 s         146 to 152 s
``restarts``        173 to 193 s         186 to 205 s
``offsets``         69 to 86 s           72 to 83 s
``reset_compute``   6.1 to 8.2 s         6.4 to 7.8 s
``reset_register``  0.9 to 1.2 s         0.9 to 1.1 s
``errors``          0.5 to 0.7 s         0.5 to 0.6 s
``underrun``        90 to 106 s          91 to 103 s
``crossings``       3.3 to 3.9 s         3.2 to 3.9 s
``levels_slot``     11.6 to 12.6 s       11.8 to 15.1 s
``long_slots``      38 to 43 s           36 to 38 s
==================  ===================  ===================

``make v13-netsim`` then passed on the routed netlist, as for 1.2::

   SCAN SHIFT PASS 16 chains
   RESET XCHECK PASS

Not checked
-----------

The proof holds ``scan_en`` at 0 and starts from reset, so shift is left
to the scan shift simulation and a state that no reset reaches is not
compared. Glitches on clocks and resets are not looked for. The choice of
a bank rests on one workload.
