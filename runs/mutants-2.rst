mutants-2: bench, coverage and mutants of version 1.3
=====================================================

Sign-off's design, bench, coverage and mutant checks were run on the RTL of
version 1.3 in a clean clone at commit ``bb8b844``, after ``make v13-src``
and with nothing else built. The mutant proofs followed on the same copy of
the RTL, with the targets of ``tools/v1_3_mutant_proofs.mk`` and the patches
in ``tests/mutants/v1_3/`` (commits ``9821caf`` and ``87ac944``). The
checker was given one thread, on the 15-core machine with a load average of
about 25 from other work. Its lines behind this record are in
``tools/logs/mutants-2.txt``.

Commands
--------

::

   make v13-src
   signoff run signoff/calamine_pex_1_3.toml --only design,bench,coverage,mutants --out build/so13-mut
   make v13-bench
   make v13-bench-verilator
   make v13-stages-3
   make v13-crossing-probe
   make v13-mutant-proof-vector
   make v13-mutant-proof-input
   make v13-mutant-proofs
   make v13-mutant-proof-vector V13_VECTOR_MUTANT=tests/mutants/failing/vector-y21-stuck.patch
   make v13-mutant-proof-input V13_INPUT_MUTANT=tests/mutants/v1_2/failing/comp-ready-unreset.patch
   make v13-mutant-attempt-result
   make v13-mutant-attempt-result V13_RESULT_MUTANT=tests/mutants/v1_3/failing/result-gate-at-take.patch

Sign-off checks
---------------

All four checks passed, with the verdict ``SIGNOFF PARTIAL`` that a run with
``--only`` gives. The mutant check took 517 s.

::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 60 s
           note: the runs took 84 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 517 s

=========================  ======================  ======================  ==========
Figure                     Version 1.2             Version 1.3             Bar
=========================  ======================  ======================  ==========
Mutants, all               26 of 30                26 of 30                26
Mutants, control           19 of 20                18 of 20                14
Lines                      99.27% (1,089/1,097)    99.27% (1,084/1,092)    90%
Branches                   94.24% (409/434)        95.98% (406/423)        90%
=========================  ======================  ======================  ==========

The version 1.2 column is that of ``runs/signoff-8.rst``. Of the full draw,
three mutants were proved equivalent by sign-off (the rotation CORDIC's
``busy`` stuck at 0, a clock gate's test enable inverted, and the
position term of the input buffer's even word, a bank that kept its
enable) and one was set aside (an SRAM's write pin while idle). Two of the
control draw were set aside. The survivors:

=======  ============================================================  ==============================
Draw     Mutant                                                        Outcome
=======  ============================================================  ==============================
all      ``pex_input.sv:339``, ``u_input.read_wait`` never reset       proved (below)
all      ``pex_stage.sv:129``, ``u_stage_2.floor_level`` never reset   argued, as for 1.2
all      ``pex_cordic_vector.sv:96``, ``y[15]`` stuck at 1 in          proved (below)
         ``y >= 0``
all      ``pex_stage.sv:253``, stage 5 ``pointer`` never reset         argued, as for 1.2
control  ``pex_output.sv:233``, ``u_output.u_result_gate.enable``      argued, attempt without answer
         inverted                                                      (below)
control  ``pex_config_cdc.sv:55``, ``u_config_cdc.settled`` stuck      not visible at the pins, as
         at 1                                                          for 1.0
=======  ============================================================  ==============================

Bench runs
----------

Every target passed ten runs of ten. The times are CPU seconds under the
load given above.

==============================  ==========  ====================================
Target                          CPU time    Notes
==============================  ==========  ====================================
``make v13-bench``              230.1 s     four-state simulator
``make v13-bench-verilator``    106.7 s
``make v13-stages-3``           223.2 s     four-state, ``N_STAGES`` = 3
``make v13-crossing-probe``     both pass   ``restarts``: 13 clip, 6 SATURATED,
                                            4 clear; ``crossings``: 9 STATUS,
                                            18 LEVELS (8 deciding)
==============================  ==========  ====================================

Proofs
------

``make v13-mutant-proofs`` (a and b) passed as a whole in 35.7 s after the
commits above. The single targets before it gave the times in the table.

``pex_input.sv`` of 1.3 differs from that of 1.2 after the ``read_wait``
block, where the read words get a gate each, so the patch of 1.2 no longer
applies. ``tests/mutants/v1_3/read-wait-unreset.patch`` makes the same
change on 1.3's file. ``pex_cordic_vector.sv`` is unchanged and its patch is
reused.

====  ==================================  =====================  =========  ====  =========================
Item  Mutant                              Proof                  Wall time  Exit  Outcome
====  ==================================  =====================  =========  ====  =========================
a     ``read_wait`` never reset           input buffer, from     40.4 s     0     proved
                                          reset
b     ``y[15]`` stuck at 1 in ``y >= 0``  vectoring CORDIC,      0.98 s     0     proved
                                          from any state
c     result gate enable inverted         output unit behind     558 s      2     argued, not proved
                                          the schedule, from     (of 600)
                                          reset
====  ==================================  =====================  =========  ====  =========================

The proof of c runs on ``tests/mutants/v1_3/pex_output_slots.sv``, which
puts ``pex_output`` behind ``pex_sched`` and ``pex_reset_sync`` (with
``test_mode`` at 0) and stands one register in for each stage column on the
strobe's way west and the schedule's way east. The samples of the last
stage, ``scan_en`` and the configuration inputs are free. The wrapper
leaves the schedule's taps and coefficients unread, so synthesis drops
them, and a register by register proof of the netlist against its own RTL
fails on them (exit 2, 318 registers without a partner). The target
therefore compares the mutant netlist with the original RTL from reset.
The checker pairs the result registers, sees them differ and finds no other
relation within its budget. The relation that holds, that the two agree
whenever a strobe can load a valid sample, needs the count since the last
strobe and the output unit's slot cycle together. The checker's note that
registers without a reset might allow a proof under
``unset_registers: chosen_after_reset`` was tried by hand on the same
netlists with a budget of 300 s, and it also ended with exit 2 after 273 s.

Failing inputs
--------------

==========================================================  =====================  ====  ==============================
Patch                                                       Proof                  Exit  First difference
==========================================================  =====================  ====  ==============================
``tests/mutants/failing/vector-y21-stuck.patch``            from any state         1     ``angle[12]``, after 1.80 s
``tests/mutants/v1_2/failing/comp-ready-unreset.patch``     from reset             1     ``comp_ready``, after 0.32 s
``tests/mutants/v1_3/failing/result-gate-at-take.patch``    output unit, from      1     ``polar_env[13]``, after
                                                            reset                        100.6 s
==========================================================  =====================  ====  ==============================

The last opens the result gate at cycle 12, when the CORDIC starts, so the
port carries the previous slot's result. Each target failed on its patch,
so each style of proof was seen to fail.

Not run
-------

Gate-level simulation, the equivalence of the netlists and the rest of
sign-off belong to the full run of 1.3 and were not part of this one. No
open model checker was tried on c.
