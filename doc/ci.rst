Calamine-PEX continuous integration
===================================

Every landing on ``main`` is built and judged from a clean checkout at full
size: the testbench and its mutants, synthesis, the layout through detailed
routing and GDS, and the checks that hold the routed block to its
constraints, its floorplan and its RTL. A run should take about 30 minutes
and may take at most 180.

CI calls ``.ci/run`` with an empty home folder and the system's default
``PATH``. The script sets ``PDK_ROOT`` to ``/opt/pdk`` and ``FLOW_HOME`` to
``/opt/orfs/flow`` where they are not set, installs the Debian packages it
needs (``make``, ``patch``, ``python3``, ``python3-numpy`` and ``time``), makes sure that
``python3`` can import KLayout's module for the GDS merge, empties
``build/`` and runs ``make ci``.

Steps
-----

``make ci`` runs the steps below in this order and stops at the first one
that fails. Each step is a make target of its own, so you can run a failed
step again alone, for example ``make ci-layout-signoff``. The times were
measured on one clean run of ``.ci/run`` on the 15-core machine, while
two sign-off runs of ``make signoff`` shared it.

=====================  ==========================================================  ========
Target                 Runs                                                        Time
=====================  ==========================================================  ========
``ci-sim``             ``ci-bench`` and ``ci-checks`` side by side:                   723 s
                       sign-off's lock, design, bench, mutants and coverage
                       checks (``build/signoff-ci``), and ``make
                       crossing-probe``, ``make stages-3`` (every bench run at
                       three stages, for every version), ``make
                       mutant-proofs``, ``make v12-mutant-proofs`` and
                       ``make v13-mutant-proofs``
``ci-synth``           synthesis of versions 1.0, 1.2, 1.3 and 1.4 and of S3 and       54 s
                       S3.1, four at a time, each with its equivalence with its
                       RTL
``ci-layout``          ``make place route gds`` of version 1.0 beside ``make          234 s
                       v12``: floorplan, scan, placement, clock tree, routing,
                       fill, final views and GDS of both
``ci-floorplan``       ``make check-floorplan`` on the placed and the routed DEF       17 s
``ci-early``           ``signoff run --early`` on the placed DEF                       63 s
                       (``build/signoff-early``)
``ci-layout-signoff``  sign-off's placement, macros, grid, routing, antenna,          446 s
                       slack, sdc, constrained and exceptions checks on the
                       routed DEF (``build/signoff-layout``)
``ci-fanout``          schedule fanout on the synthesized and the routed netlist        5 s
``ci-netsim``          scan shift and reset from X on the routed netlist                6 s
``ci-equiv``           equivalence of the routed netlist with the RTL                  50 s
                       (``make equiv-final``)
``ci-eco-bench``       the patched testbench of version 1.1 through sign-off's         29 s
                       lock, design and bench checks (``build/signoff-ci-eco``)
``ci-eco``             ``make eco``: the patched copy, its synthesis, the              67 s
                       changed cones, the ECO stage on the routed layout through
                       detailed routing, refill, final views and GDS
``ci-eco-equiv``       ``make eco-equiv eco-equiv-final``: the patched netlist         67 s
                       and the ECO's routed netlist against the patched RTL
``ci-v12-bench``       the testbench on the RTL of version 1.2 through sign-off's      38 s
                       lock, design and bench checks (``build/signoff-ci-v12``)
``ci-v12-checks``      ``make v12-floorplan v12-fanout v12-netsim                      81 s
                       v12-equiv-final``: floorplan and scan rules, fanout with
                       scan loads counted, scan shift and reset from X, and the
                       routed netlist's equivalence, on the layout of version 1.2
``ci-s3-bench``        the testbench on the RTL of S3 through sign-off's lock,         29 s
                       design and bench checks (``build/signoff-ci-s3``)
``ci-s3``              ``make s3``: floorplan, scan, placement, clock tree,            65 s
                       routing, fill, final views and GDS of S3
``ci-s3-early``        ``signoff run --early`` on S3's placed DEF                      40 s
                       (``build/signoff-early-s3``)
``ci-s3-checks``       ``make s3-floorplan s3-fanout s3-netsim s3-equiv-final``        56 s
                       on the layout of S3
``ci-v13-bench``       the testbench on the RTL of version 1.3 through sign-off's      42 s
                       lock, design and bench checks (``build/signoff-ci-v13``)
``ci-v13``             ``make v13``: floorplan, scan, placement with the spare         96 s
                       cells, clock tree, routing, fill, final views, timing of
                       both modes and GDS of 1.3
``ci-v13-early``       ``signoff run --early`` on 1.3's placed DEF                     73 s
                       (``build/signoff-early-v13``)
``ci-v13-checks``      ``make v13-floorplan v13-fanout v13-netsim                      81 s
                       v13-equiv-final`` on the layout of 1.3, the spare rules
                       among the floorplan rules
``ci-v14-bench``       the twelve runs of version 1.4 through sign-off's lock,         88 s
                       design and bench checks (``build/signoff-ci-v14``)
``ci-v14``             ``make v14``: the metal change on 1.3's routed layout,          39 s
                       incremental routing, refill, timing of both modes and GDS
``ci-v14-checks``      ``make v14-floorplan v14-fanout v14-netsim                      82 s
                       v14-equiv-final`` on the layout of 1.4, with the used
                       spares named; since ``7e76957`` also ``make
                       v14-scan-coverage``, which passes only while the full
                       scan check fails on 1.4 with its two listed flops
``ci-v15``             ``make v15``: the metal change on 1.4's routed layout,          new
                       incremental routing, refill, timing of both modes, GDS
                       and chain data of 1.5
``ci-v15-checks``      ``make v15-floorplan v15-fanout v15-netsim                      new
                       v15-scan-coverage v15-equiv-final`` on the layout of 1.5
``ci-s31-bench``       the twelve runs of S3.1 through sign-off's lock, design         65 s
                       and bench checks (``build/signoff-ci-s31``)
``ci-s31``             ``make s31``: the layout of S3.1 through GDS                    71 s
``ci-s31-early``       ``signoff run --early`` on S3.1's placed DEF                    37 s
                       (``build/signoff-early-s31``)
``ci-s31-checks``      ``make s31-floorplan s31-fanout s31-netsim                      55 s
                       s31-equiv-final`` on the layout of S3.1
Total                                                                               2,799 s
=====================  ==========================================================  ========

The whole run took 46 minutes 40 seconds on commit ``3152824``, in a
clean clone and the environment that CI gives, with a peak of 4.6 GiB in
one process. It shared the machine with the two sign-off runs of ``make
signoff`` that ran at the time, so every step took longer than alone. The
last run on an idle machine, on commit ``06e9b79`` before the steps of 1.3,
took 19 minutes 15 seconds. The steps of 1.5 and the full scan check
in the checks of every version (``check-scan-coverage``, about 5 s a
netlist) came after that run and have not been timed in CI; alone on the
machine, ``make v15`` took about 40 s and ``v15-equiv-final`` 62 s
(run v1_5-1). The steps of 1.4 and S3.1 add about 7 minutes
under that load, most of it in the bench, whose run ``underrun_restart``
alone takes about a minute; ``ci-sim`` also runs the twelve runs of 1.4 at
three stages. ``ci-v12-bench``, ``ci-s3-bench`` and ``ci-v13-bench`` run
the ten runs of version 1.2, ``levels_slot`` and ``long_slots`` among them,
and ``ci-sim`` the mutant proofs of 1.2 and 1.3 beside those of 1.0. The
mutants and the coverage of versions 1.1 to 1.4 and of S3 and S3.1, and the
proof of 1.3 against the RTL of 1.2 (12 to 15 minutes), are left to ``make
signoff``, which runs the whole sign-off of each version, since the mutant
check alone takes about 45 minutes. The run is above the aim of 30
minutes; with the machine to itself it should stay well under 45.

Every sign-off run in CI uses 8 jobs, and only one runs at a time. Its
verdict decides the step. SIGNOFF FAIL exits with 1 and stops CI, while
SIGNOFF PARTIAL (checks left out by ``--only`` or ``--early``) and SIGNOFF
OPEN (every miss listed in ``signoff/pending``) exit with 0. A router
violation, negative slack, an unconstrained endpoint, a constraint that
matches nothing, an illegal macro, an unconnected supply pin or an open net
therefore fails CI unless ``signoff/pending`` lists it.

Equivalence of the routed netlist
---------------------------------

``make equiv-final`` proves ``build/flow/final.v`` equal to the RTL. The
netlist holds the stitched scan chains, the AND gates that drive
``scan_out`` from ``scan_en``, and no fill cells. To check another netlist,
set ``FINAL_NETLIST``. The job differs from the one of ``make equiv`` in
these points:

- ``scan_en`` and ``test_mode`` are held at 0, because the shift path is
  covered by the scan shift simulation.
- ``scan_out`` is removed from the reference and from a copy of the netlist.

Both jobs list ``clk`` and ``apb_pclk`` as clocks, leave the glitch and
crossing rule off, and stop the search after 3600 s. Only exit status 0
passes. The routed netlist was proved equivalent in 50 s.

``make eco-equiv-final`` runs the same job on the ECO's routed netlist
(``build/eco/flow/final.v``) against the patched RTL in ``build/eco/src/``,
and ``make eco-equiv`` runs the job of ``make equiv`` on the patched
netlist. In the run above they took 59 s and 21 s.

Note that a real fault does not always end as "not equivalent". In a
copy of the routed netlist with one XOR gate replaced by an OR gate, the
checker named that gate as the suspect and ended with status 2 (no answer)
after 556 s. The step failed, as it must.

Running CI on your machine
--------------------------

You can repeat a CI run in a clone of your own, with the same environment
that CI gives:

.. code-block:: sh

   git clone /work/main /var/cache/ci-trial
   cd /var/cache/ci-trial
   env -i HOME=$(mktemp -d) \
       PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin \
       sh .ci/run

Each step prints ``ci: STEP started`` with the time of day and then
``ci: STEP passed in N s`` or ``ci: STEP FAILED``. The reports of the
sign-off runs lie in ``build/signoff-*/report.json``, those of the
equivalence proofs in ``build/synthwork/equiv`` and ``build/flowwork/equiv``,
and those of the netlist checks in ``build/checks``.
