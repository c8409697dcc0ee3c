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

The block is **signed off**: `make signoff` on a clean checkout of commit
`c3901ee` rebuilt it to GDS, the whole sign-off run gave SIGNOFF PASS (30
checks passed, none pending), and the project's own scripts passed. The
figures below come from that run (`runs/signoff-3.rst`) unless a row says
otherwise; `runs/runs.csv` lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, setup at the slow corner (1.08 V, 125 C) | 6.45 ns with 0.19 ns uncertainty and 5% OCV | +0.320 ns worst slack, both modes, three corners | sign-off slack |
| Hold, all corners including fast | met with 0.05 ns uncertainty | +0.070 ns worst slack (fast, shift mode) | sign-off slack |
| APB clock | 20 ns, asynchronous | met; crossings bounded at 6.45 ns | sign-off slack, crossings |
| Port budgets and port register skew | as locked | met; port skew 0.106 ns | sign-off clocks |
| Throughput | at most 100 cycles a polar sample | 100 | testbench workload |
| Latency L | constant over three resets, at most 9,500 | 9,359 at every start and reset | testbench workload |
| Static IR drop | 3% a rail | 0.33% (VSS), 0.32% (VDD) at 136.8 mW | sign-off ir |
| DRC, LVS | clean | 0 markers, LVS clean | sign-off drc, lvs |
| Router DRC, antennas | none | 0, 0 | sign-off routing, antenna |
| Size | planned 103,000 cells (ceiling 206,000) | 65,241 cells, 63,339 without buffers and ties | sign-off size |
| Outline | about 5:2 at 62% starting utilization | core 2,811.84 x 1,122.66 um, 2.50:1, 62.1% | floorplan check |
| Per-stage schedule fanout | one stage a register | 619 schedule registers, each within one stage | fanout check on the final netlist |
| Scan | 16 chains, 15 on `clk`, 1 on `apb_pclk` | 16 chains (15 of 536 to 537 flops, 1 of 247) shift correctly | scan shift on the final netlist |
| Equivalence | final netlist equal to the RTL | proved | equivalence, sign-off equiv and rtl |
| Coverage | 90% of lines and branches | 99.3% and 98.5% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |

Three mutants survive and are listed with their reasons in the
verification guide, as are the checks that the testbench prints as `MISS`.
The pin order (`doc/pin_order.rst`) is written for the two neighbours and
is not yet agreed with them.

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
command, synthesis and its equivalence proof, the layout at full size
through detailed routing and GDS, early sign-off on the placed layout,
sign-off's layout and timing checks on the routed layout, the routed
netlist's equivalence proof, and the project's own floorplan, scan, reset
and fanout checks, in about 18 minutes (`doc/ci.rst`). Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis to `build/synth/calamine_pex.v` |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make place` | floorplan, scan, grid, placement (`build/flow/placed.def`) |
| `make route gds` | clock tree, routing, fill, final views and GDS (`build/flow/final.*`) |
| `make bench` | the testbench through the sign-off command |
| `make check-floorplan` | floorplan and scan rules on the placed layout |
| `make early` | early sign-off on the placed layout |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC in `build/handoff/`, checked |
| `make signoff` | every stage to GDS, the whole sign-off run, then the project's own scripts (about an hour) |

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
| `doc/ci.rst` | what CI runs and how long it takes |
| `runs/` | the run table and a record of each run that decided something |
