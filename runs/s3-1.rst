s3-1: first layout and sign-off of S3
=====================================

S3 is version 1.2 at three stages on an outline of its own
(*Calamine-PEX specification*, section *Derivative S3*). This record
covers its first synthesis, the layout judged at placement and global
route, one rework of the scan chains, the routed layout and its first
sign-off run. The runs were made on the working tree that became commits
``06624b3`` to ``f810af9``, whose build inputs are equal.

Synthesis
---------

``make s3-synth`` gave 44,974 cells with the eight SRAMs (1,273,443 um2),
5,999 of them registers, and an estimated slack of +0.003 ns on the stage
3 rotator. That is 65% of the estimate of about 68,700 cells and 69% of
the 65,544 cells of version 1.2. Sign-off counts 43,572 cells without
buffers and ties, against a ceiling of 137,000. The floorplan document
derives the outline from this count (core 2,342.88 x 937.44 um, die
2,362.08 x 960.12 um, 61.96% at the start).

Placement and global route
--------------------------

The first placement had a worst slack of +0.25 ns and no TNS, at 63.5%
placed utilization. The floorplan check failed on one pin:
``polar_env[4]`` stood on a Metal5 mesh strap that crosses stage 3's
SRAM B. The geometry step took the gaps between the SRAM's own straps and
did not know which mesh straps stay across an SRAM. It now drops a gap
that such a strap blocks, and versions 1.0, 1.1 and 1.2 still rebuild
with the same routed DEFs, since none of their side pins met a strap.

The first layout also had a longest chain of 423 flops, 9.9% above the
mean of the 15 ``clk`` chains (385) but 12.8% above the mean of all 16
(375). The floorplan check gained a chain length rule, which failed on
that layout::

   FAIL  scan chain lengths: longest 423 flops, +12.8% on the mean of 375 over all chains, at most 10% above

``s3/settings.tcl`` now holds S3's chains to the mean of all 16 chains
(``scan_length_mean``), and the planner cut them again:

======================  ==========  ==========
Figure                  First       Now
======================  ==========  ==========
Longest chain           423         412
Mean over 16 chains     375         375
Shortest ``clk`` chain  310         310
Pins outside flops      41.0 um     39.1 um
======================  ==========  ==========

At placement the worst slack was +0.21 ns before repair and +0.25 ns after
it. The clock tree has its root at (1,035.8, 944.8) um over the channel
of stages 1 and 2, 68 branches through 14 hubs, and balanced to an aim of
1.669 ns in three rounds (201, 25 and 0 pad buffers). Hold repair added
860 buffers, 612 endpoints of them into the SRAM data inputs. After the
tree, setup slack was +0.307 ns at the slow corner and hold +0.100 ns at
the fast one, and after repair on the global routes +0.314 ns and
+0.180 ns. Global route left no overflow (670 tracks short in the first
routes, 6 after rip-up, none after the extra iterations), and the picture
showed no crowding at the SRAM columns.

Routing
-------

Detailed routing finished with 0 violations and 0 antenna violations, and
``make s3`` ran from the netlist to GDS in 48 s on 8 threads. Both
floorplan checks, placed and routed, passed every rule.

.. image:: ../doc/images/calamine_pex_s3_routed.png

Sign-off
--------

``signoff run signoff/calamine_pex_s3.toml -j 7`` passed every check in
27 min with a peak of 7.8 GiB, but ended SIGNOFF FAIL on ``record``,
because ``runs/signoff.csv`` had no row for S3 yet::

   PASS  mutants      2 of 2 items passed, 1617 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL calamine_pex_s3 (not signed off): 29 passed; failed: record; ...

Its figures were then written with ``--record`` (``--only`` on the checks
that own them) and committed in ``f810af9``. ``runs/signoff-9.rst``
gives the full run of ``make signoff`` that followed.

================================  ===========  =================================
Figure                            S3           Where
================================  ===========  =================================
Setup, func, slow                 +0.22538 ns  SRAM ``A_DOUT[31]`` of
                                               ``u_input.u_sram_0`` to
                                               ``read_word[0][31]``
Setup, shift, slow                +3.5294 ns
Hold, func, fast                  +0.074052 ns ``u_input.write_word[4]`` to
                                               SRAM ``A_DIN[4]``
Hold, shift, fast                 +0.074081 ns the same
Hold, func, slow                  +0.28725 ns  the same
Port register skew, ``clk``       0.087 ns     slow corner, limit 0.5 ns
Power, workload, typical          75.36 mW
Static IR drop                    0.31%        VSS, 3.68 mV; VDD 0.29%
Mutants                           27 of 30     19 of 20 in control
Lines, branches                   99.27%,      1,089 of 1,097; 409 of 434
                                  94.24%
L                                 9,167        every start
================================  ===========  =================================

Flow and sign-off timing
~~~~~~~~~~~~~~~~~~~~~~~~

The flow's final report and sign-off find the same worst paths. Setup at
the slow corner ends at ``u_input.read_word[0][31]`` in both, +0.25 ns in
the flow against +0.225 ns in sign-off, so the flow is 25 ps optimistic.
Hold at the fast corner ends at the SRAM data inputs of the input unit in
both, ``A_DIN[4]`` at +0.140 ns in the flow against +0.074 ns in
sign-off, 66 ps apart. The flow times the routed block on its own
estimate of the wires, while sign-off extracts them with the minimum
capacitance at the fast corner. The same gap was seen on version 1.2. The
margin that covers it is ``route_hold_margin`` of 0.18 ns, which the hold
repair on the global routes (``flow/global_route.tcl``) keeps at every
endpoint, SRAM inputs included, so that about 0.1 ns is left once the
wires are extracted. The ``cts_hold_margin`` of 0.1 ns applies only to the
repair after the clock tree, on placement estimates, and is spent before
routing.

Power by group
~~~~~~~~~~~~~~

Sign-off's power on the workload, functional mode, typical corner, beside
version 1.2 (runs/signoff-8.rst):

=============  ===========  ===========
Group          1.2 (mW)     S3 (mW)
=============  ===========  ===========
Clock          19.13        12.57
Sequential     32.97        21.97
Combinational  11.46        7.10
Macro          56.13        33.72
Internal       102.72       64.51
Switching      16.95        10.84
Leakage        0.018        0.012
Total          119.69       75.36
=============  ===========  ===========

S3 draws 63% of 1.2's power. The SRAMs draw 60% of 1.2's with eight of
twelve macros, and the flops, clock tree and logic shrink with the two
stages that S3 lacks.

Not run here
------------

The release run, the hand-off views, the scan shift simulation and the
equivalence of the routed netlist ran in ``make signoff`` and in CI, and
are recorded there.
