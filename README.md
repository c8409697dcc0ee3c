# Calamine-PEX

Calamine-PEX is the polar exciter of a solid-state AM IBOC transmitter. It
takes the NRSC-5 hybrid composite as 16-bit I and Q samples at 46.51 kS/s
on its west edge, buffers one OFDM symbol at a time in two SRAMs,
interpolates by 32 to 1.488 MS/s, and runs five iteration stages that floor
and filter the envelope and renormalize and filter the phase. The east
neighbor takes a 16-bit envelope and a 16-bit phase on each of its strobes.
The block is one flat level on IHP SG13G2 at 155 MHz, with twelve SRAMs and
an APB register file on its own clock.

![Routed Calamine-PEX](doc/images/calamine_pex_routed.png)

## Status

Version **1.0** is **signed off**: `make signoff` on a clean clone of
commit `5c7e682` rebuilt the block to GDS and gave SIGNOFF PASS
(30 checks passed, none pending), the same build passed the release
run (`signoff run --release`, SIGNOFF PASS), and the project's own scripts
and `make handoff` passed on it. The figures below come from those runs
(`runs/signoff-5.rst`, `runs/release-1.0.rst`) unless a row says
otherwise; `runs/runs.csv` lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, setup at the slow corner (1.08 V, 125 C) | 6.45 ns with 0.19 ns uncertainty and 5% OCV | +0.320 ns worst slack, both modes, three corners | sign-off slack |
| Hold, all corners including fast | met with 0.05 ns uncertainty | +0.071 ns worst slack (fast, shift mode) | sign-off slack |
| APB clock | 20 ns, asynchronous | met; crossings bounded at 6.45 ns | sign-off slack, crossings |
| Port budgets and port register skew | as locked | met; port skew 0.106 ns | sign-off clocks |
| Throughput | at most 100 cycles a polar sample | 100 | testbench workload |
| Latency L | constant over three resets, at most 9,500 | 9,359 at every start, reset and underrun restart | testbench workload, restarts, underrun |
| Power | workload at the typical corner, functional mode | 136.8 mW (leakage 0.017 mW) | sign-off power |
| Static IR drop | 3% a rail | 0.28% (VDD), 0.28% (VSS) at 136.8 mW | sign-off ir |
| DRC with density, LVS | clean | 0 markers with the kit's density rules on the filled GDS; LVS clean | sign-off drc, lvs |
| Router DRC, antennas | none | 0, 0 | sign-off routing, antenna |
| Size | estimate 103,000 cells; the planned size is the count at `N_STAGES` = 5, the top of the accepted range; ceiling 206,000 | 65,241 cells at `N_STAGES` = 5 (63,339 without buffers and ties), which is the planned size | sign-off size |
| Outline | die 3,242,000 to 3,243,000 um2, frozen | die 2,831.04 x 1,145.34 um (3,242,503 um2), core 2,811.84 x 1,122.66 um, 62.1% at placement start | sign-off goals, floorplan check |
| Per-stage schedule fanout | one stage a register | 619 schedule registers, each within one stage | fanout check on the final netlist |
| Scan | 16 chains, 15 on `clk`, 1 on `apb_pclk` | 16 chains (15 of 536 to 537 flops, 1 of 247) shift correctly | scan shift on the final netlist |
| Equivalence | final netlist equal to the RTL | proved | equivalence, sign-off equiv and rtl |
| Coverage | 90% of lines and branches | 99.3% and 98.5% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; two survivors proved equivalent, one argued | sign-off mutants, mutant proofs |
| Hand-off views | stand-alone and checked | 38 of 38 view checks; the stand-alone SDC's port slacks lie within 8.5 ps of sign-off's | make handoff |

## Version 1.0

Version 1.0 is the block as released from commit `5c7e682`:

- the RTL at `N_STAGES` = 5, frozen at commit `5eaa22e`, with the model,
  the testbench and its runs, and the mutant proofs;
- the constraints of the functional and scan shift modes, and the flow that
  builds the filled, routed block from them on the frozen outline;
- the hand-off views that `make handoff` writes and checks (GDS, LEF,
  Liberty at three corners, routed netlist, SPEF, and stand-alone SDC of
  both modes), described in `doc/integration.rst`;
- the pin order (`doc/pin_order.rst`) and the scan chain table
  (`doc/scan_chains.rst`), both generated from the release build.

Still open:

- The pin order is written for the two neighbours and is **not agreed** with
  them. That agreement cannot happen inside this repository, so it remains
  the one open condition of completion; nothing beyond what
  `doc/pin_order.rst` states is claimed for the order.
- One mutant survives on an argument rather than a test (`settled` of the
  configuration crossing stuck at 1); the verification guide gives the
  cases that were tried.
- The other weaknesses that `doc/verification.rst` lists, among them that
  sign-off's extraction leaves out the metal fill, whose capacitance cost
  about 35 ps of setup slack at the slow corner in the flow's own timing.

## RTL freeze

The RTL is frozen at commit `5eaa22e`, and the outline with it: a die of
2,831.04 x 1,145.34 um and a core of 2,811.84 x 1,122.66 um, fixed in
`flow/settings.tcl` (*Calamine-PEX specification*, section *RTL freeze*).
A later RTL change needs a reason from a report, a review or a failing
test.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the testbench, its mutants and coverage through the sign-off
command, the crossing probes, the bench at three stages and the mutant
proofs, synthesis and its equivalence proof, the layout at full size
through detailed routing and GDS, early sign-off on the placed layout,
sign-off's layout and timing checks on the routed layout, the routed
netlist's equivalence proof, and the project's own floorplan, scan, reset
and fanout checks, in about 34 minutes (`doc/ci.rst`). Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis to `build/synth/calamine_pex.v` |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make place` | floorplan, scan, grid, placement (`build/flow/placed.def`) |
| `make route gds` | clock tree, routing, fill, final views and GDS (`build/flow/final.*`) |
| `make bench` | the testbench through the sign-off command |
| `make check-floorplan` | floorplan and scan rules on the placed layout |
| `make early` | early sign-off on the placed layout |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and stand-alone SDC in `build/handoff/`, checked against sign-off's report |
| `make pin-order` | `doc/pin_order.rst` from the routed build |
| `make scan-table` | `doc/scan_chains.rst` from the routed build |
| `make crossing-probe` | the testbench with read-only probes on the clock crossings' coincidences |
| `make stages-3` | every testbench run with the design built at `N_STAGES` = 3 |
| `make mutant-proofs` | equivalence proofs of the two mutants that no test can kill |
| `make ci-checks` | the three targets above, as CI runs them |
| `make signoff` | every stage to GDS, the whole sign-off run, then the project's own scripts and the hand-off views (about two hours) |

Make `build/` a link to a folder outside the checkout before you start.
Every stage is redone when the content of its inputs changes.

## Tools

The project needs the installed sign-off command, `signoff`, which judges
every result (`signoff/calamine_pex.toml`, with the locked limits in
`signoff/calamine_pex.limits.toml`); only its SIGNOFF PASS counts as signed
off. Synthesis, layout, simulation and equivalence use the tools that
`tools/README.rst` lists with their versions. The layout scripts use
OpenROAD's commands, pictures come from OpenROAD and the GDS merge from
KLayout, with the IHP SG13G2 PDK from `$PDK_ROOT`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, arithmetic, slot schedule, latency, size, floorplan and clocking |
| `doc/interface.rst` | ports, protocols, register map, resets, where requests meet |
| `doc/floorplan.rst` | the floorplan and every size and margin derived |
| `doc/design_review.rst` | the review findings and what covers each |
| `doc/verification.rst` | testbench runs, listed misses, mutant survivors, project checks |
| `doc/integration.rst` | hand-off views and what the chip must provide |
| `doc/pin_order.rst` | pin order on each edge, generated from the routed DEF |
| `doc/scan_chains.rst` | scan chains for the tester, generated from the routed build |
| `doc/ci.rst` | what CI runs and how long it takes |
| `runs/` | the run table and a record of each run that decided something |
