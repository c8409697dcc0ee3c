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

The block is **not signed off**. It is routed with clean router checks and
met timing in the flow; the whole sign-off run has not yet been taken on it.
The figures below come from commit `cef45ce` unless a row says
otherwise; `runs/runs.csv` names the run behind each.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, slow corner (1.08 V, 125 C) | 6.45 ns, setup uncertainty 0.19 ns | +0.260 ns setup slack on extracted wires | flow, route-6 |
| Hold, fast corner | met, uncertainty 0.05 ns | +0.131 ns | flow, route-6 |
| APB clock | 20 ns, asynchronous | met (about +10 ns at placement) | flow, place-8 |
| Throughput | at most 100 cycles a polar sample | 100 (strobes every 100 cycles) | testbench workload |
| Latency L | constant over three resets, at most 9,500 | 9,359 after power-on and three resets | testbench workload |
| Size | planned 103,000 cells (ceiling 206,000) | 65,253 cells after synthesis | synthesis |
| Outline | about 5:2 at 62% starting utilization | 2,811.84 x 1,122.66 um core, 2.50:1, 62.1% | floorplan check |
| Router DRC, unrouted nets, antennas | none | 0, 0, 0 | flow, route-6 |
| Per-stage schedule fanout | one stage a register | 954 schedule bits, each within one stage | fanout check |
| Scan | 16 chains, 15 on `clk`, 1 on `apb_pclk` | 16 chains (525 to 526 and 247 flops) shift correctly | scan shift check |
| Equivalence | netlist equal to RTL | synthesized netlist proved | equivalence |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | passed | sign-off coverage |
| Static IR drop | 3% a rail | not yet measured | |
| DRC and LVS | clean | not yet run | |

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
through detailed routing, early sign-off on the placed layout, and the
project's own floorplan, scan, reset and fanout checks. Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis to `build/synth/calamine_pex.v` |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make place` | floorplan, scan, grid, placement (`build/flow/placed.def`) |
| `make route gds` | clock tree, routing, fill, final views and GDS (`build/flow/final.*`) |
| `make bench` | the testbench through the sign-off command |
| `make check-floorplan` | floorplan and scan rules on the placed layout |
| `make early` | early sign-off on the placed layout |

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
| `runs/` | the run table and a record of each run that decided something |
