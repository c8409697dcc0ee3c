s3_1-1: first layout and sign-off of S3.1
=========================================

S3.1 is S3 with the writer's repair of version 1.4 (``v1_4/rtl.patch``
after S3's patches, and the bench with ``v1_4/tb.patch``). S3 has no spare
cells, so S3.1 is laid out anew by S3's flow and settings on S3's outline,
SRAM places and pins (``make s31`` on commit ``b375718``). Sign-off's
layout checks ran first (``so31b``, every check but the bench, coverage,
mutants, gate simulation, power, record and goals), then the checks that
own the recorded figures with ``--record`` (``so31rec``).

An earlier layout, made before the RTL patch reached its last form
(``slot_short`` reset to 0, the busy flags on ``restart_writer`` alone),
passed ``slack``, ``electrical``, ``frozen`` and ``equiv`` with setup
+0.167 ns; it was laid out again from the final patch, and its figures are
not used.

=====================================  ==================  ==================
Figure                                 S3 (signoff-10)     S3.1 (so31rec)
=====================================  ==================  ==================
Synthesized cells (sign-off's count)   44,966              45,079
Placed cells                                               53,550
Placed cell area                       841,669 um2         841,584 um2
Hold buffers at global route                               1,355
Setup, func, slow                      +0.225376 ns        +0.132018 ns
Hold, func, fast                       +0.074052 ns        +0.072391 ns
Power, workload, typical               75.36 mW            75.24 mW
L (bench)                              9,167               9,167
=====================================  ==================  ==================

The worst setup path is the input SRAM's read into the read word, as in
S3: ``u_input.u_sram_1`` ``A_DOUT[13]`` into ``u_input.read_word[1][13]``.
S3.1 keeps S3's read words behind one shared gate with their hold
multiplexer (only version 1.3 gave each word a gate of its own), so this
path has the 0.09 ns less slack that placement gave it this time; the
flow's own figure after routing was +0.163 ns. The worst hold is into
``A_DIN[62]`` of the same SRAM. The pin order on every edge equals S3's:
``scripts/pin_order.py`` on the routed DEF of S3.1 wrote the table of
``doc/pin_order_s3.rst`` again, apart from its header. The scan chains
differ and have a table of their own (``doc/scan_chains_s3_1.rst``, 6,001
flops, longest chain 413).

``so31b`` was stopped to free the machine for the release run before
``rtl``, ``ir``, ``drc`` and ``lvs`` had ended. Every check that had ended
passed: size, placement, structure, grid, antenna, crossings, equiv,
parasitics, macros, electrical, corners, slack, frozen (ports, pins, pin
order and outline against S3's routed DEF), clocks, constrained,
exceptions, sdc and routing.
``so31rec`` passed the bench with its twelve runs and wrote the figures to
``runs/signoff.csv``. ``runs/release-s3_1.rst`` gives the release run.
