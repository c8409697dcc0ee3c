mutants-1: mutant proofs on the RTL of version 1.2
==================================================

The proofs of ``make mutant-proofs`` were run on the RTL of version 1.2
(``build/v1_2/src/rtl``, from ``make v12-src``) for the four survivors that
sign-off's mutant check left on it. The tree was commit ``6c74577`` with the
new patches in ``tests/mutants/v1_2/``, the wrappers beside them and the
targets of ``tools/v1_2_mutant_proofs.mk``. The equivalence checker was given
one thread, on the 15-core machine with other work beside it. The
checker's lines behind this record are in ``tools/logs/mutants-1.txt``.

Each mutant copy is synthesized and its netlist proved equal to its own RTL
register by register, as for version 1.0. The CORDIC mutant is then proved
equal to the original RTL from any state. The reset mutants are compared
with the original netlist from reset, behind ``pex_reset_sync`` with
``test_mode`` at 0 and clears taken at the clock edge. The patches of c and
d change ``pex_stage.sv``, and each of their proofs holds one stage, built
with ``STAGE`` at 2 or 5.

Commands
--------

::

   make v12-mutant-proofs
   make v12-mutant-proof-vector V12_VECTOR_MUTANT=tests/mutants/v1_2/failing/vector-y21-stuck.patch
   make v12-mutant-proof-input V12_INPUT_MUTANT=tests/mutants/v1_2/failing/comp-ready-unreset.patch
   make v12-mutant-attempts
   make mutant-proofs

Results
-------

The wall time is that of the last proof of each mutant. The steps before it
(synthesis and the proofs of each netlist against its own RTL) took 2 to
18 s more.

====  ==================================  =====================  =========  ====  =========================
Item  Mutant                              Proof                  Wall time  Exit  Outcome
====  ==================================  =====================  =========  ====  =========================
a     ``read_wait`` never reset           input buffer, from     32.0 s     0     proved
                                          reset
b     ``y[15]`` stuck at 1 in ``y >= 0``  vectoring CORDIC,      0.58 s     0     proved
                                          from any state
c     ``floor_level`` never reset         stage 2, from reset    549 s      2     argued, not proved
                                                                 (of 600)
d     ``pointer`` never reset             stage 5, from reset    1.42 s     1     differs at the stage's
                                                                                  pins, argued, not proved
====  ==================================  =====================  =========  ====  =========================

``make v12-mutant-proofs`` (a and b) passed in 35.5 s, and ``make
v12-mutant-attempts`` (c and d) exited with status 2 after 578.6 s, printing
``mutants: levels not proved`` and ``mutants: pointer not proved``. The
verdict lines of the last proof of each were::

   a  Verdict: EQUIVALENT (exit 0)       from reset, registers free, 2 boxes at their pins
   b  Verdict: EQUIVALENT (exit 0)       register by register
   c  Verdict: INCONCLUSIVE (exit 2)     budget used up at 549 s, floor_level[0] differs in
                                         tick 1 under a guessed pairing, no trace found
   d  Verdict: NOT-EQUIVALENT (exit 1)   first difference at A_ADDR[6] of SRAM A

``make mutant-proofs`` on the RTL of version 1.0 passed in 9.0 s, with the
same commands as before the change (``make -n`` output compared).

Failing inputs
--------------

====================================================  ===================  ====  ==============================
Patch (``tests/mutants/v1_2/failing/``)               Proof                Exit  First difference
====================================================  ===================  ====  ==============================
``vector-y21-stuck.patch``, bit 21 stuck at 1         from any state       1     ``angle[12]``, after 1.03 s
``comp-ready-unreset.patch``, ``comp_ready`` unreset  from reset           1     ``comp_ready``, after 0.17 s
``pointer-unreset.patch`` (item d)                    stage from reset     1     ``A_ADDR[6]`` of SRAM A
====================================================  ===================  ====  ==============================

Each make target failed on these, so each style of proof was seen to fail.

The FLOOR copy
--------------

While the synchronizer holds the stage in reset, the original copy is
cleared and the mutant's takes the schedule's FLOOR at every edge. They
agree from the first edge after release, and the only reader, the floor of
``bypass``, loads when ``vector_done`` is high, which the same reset
clears. The relation that holds, the two copies equal or ``vector_done``
low, is not an equality. The checker pairs the two copies, sees them differ
in the first tick and finds no other relation within its budget. Four
variants of the job were tried by hand on the same netlists (lines in
``tools/logs/mutants-1.txt``):

=============================================  =====================================
Variant                                        Outcome
=============================================  =====================================
reset held for three ticks                     exit 2 at the 300 s budget, same pair
registers alike after a few ticks, no reset    exit 2 after 22 s, same pair
unreset registers powered up alike             exit 2 at the 300 s budget, same pair
first ticks unseen, or reset input held high   refused by the checker (exit 4)
=============================================  =====================================

The first try synthesized the stage by flags as for version 1.0. The proof
of that netlist against its own RTL ended with exit 2 after 46 s, because
synthesis had joined 76 register bits with others that load the same value
(the stage's schedule copies among them) and dropped 3 constant bits. ``tools/mutant_synth.tcl`` keeps them, and all
version 1.2 copies now go through it.

The pointer
-----------

On stage 5 alone the mutant is not equivalent. The pointer offsets every
SRAM address from the first write after reset, the SRAMs are compared at
their pins, and the stage loads ``out_env``, ``out_i`` and ``out_q`` in
every slot, valid or not. Whether the block hides the offset depends on
every stage before it keeping its samples invalid until the history is
rewritten. A proof of that needs the SRAM contents as state and all five
stages, and was not tried.

Not run
-------

``make ci-checks`` was not run as a whole, because its three-stage runs use
8 jobs. Of the failing patches of version 1.0, only
``comp-ready-unreset.patch`` was run again, and it still fails with exit 1.
No open model checker was tried on c.
