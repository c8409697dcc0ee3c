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

Version **1.5** is the current release of the block. It is version 1.4
with **full scan**: the two flops that carry `error_echo` and `slot_short` since 1.4
now lie on scan chains 0 and 1, so every one of the 8,301 functional
flops of `clk` and `apb_pclk` is on a chain (`doc/scan_chains_1_5.rst`).
Its function, RTL, registers, ID, ports and L are those of 1.4. It is a
**metal-only change** of 1.4's routed layout: every cell, the base
layers, the ports, pins, pin order and outline are those of 1.4 (and of
1.3), and the change wires the two flops and the delay spares of their
clusters into the chains (*Calamine-PEX floorplan*, section *Version
1.5*; `runs/v1_5-1.rst`). It is **signed off and released**: in `make signoff` on a clean clone of
commit `17332d1` beside the locked files, which rebuilt 1.0 to 1.4 byte
for byte and made 1.5 with the DEF of its record, its run at the release
bars gave SIGNOFF PASS, 31 checks, with the lock check passing and
`frozen` finding 0 cells added, removed, resized or moved against 1.4
(`runs/release-1.5.rst`, `runs/signoff-12.rst`). Its hand-off views,
written in the same build, passed 38 of 38 view checks, and its routed
netlist passed the full scan check, the scan shift of all 16 chains and
the equivalence with the RTL of 1.4 (`runs/v1_5-1.rst`). The same `make
signoff`, one command, gave SIGNOFF PASS at the release bars for all eight
versions (1.0, 1.1, 1.2, S3, 1.3, 1.4, 1.5, S3.1), passed every project
script, the full scan check of every version (1.4 failing as listed) and
the view checks of every hand-off, and exited with 0 in 3 h 31 min.

Version **1.4** stays released but is **not full scan**: two of its
8,301 functional flops of `clk` and `apb_pclk`, `error_echo` and
`slot_short`, are on no chain, so scan patterns neither set nor observe
them. The full scan check fails on its routed netlist with exactly those
two (`make v14-scan-coverage` holds that listed miss); the sign-off
command does not trace chains, and its SIGNOFF PASS of 1.4
(`runs/signoff-11.rst`) does not cover scan. The derivative **S3.1** is
S3 with the writer's repair, laid out anew, and is full scan; it is
signed off and released (`runs/release-s3_1.rst`).

| Target | Limit | 1.5 (signoff-12, `17332d1`, release bars) | 1.4 (signoff-11, `c0b066a`, release bars) | S3.1 (release-s3_1, `e43ac2e`) | Source |
|---|---|---|---|---|---|
| Compute clock, setup at the slow corner (1.08 V, 125 C) | 6.45 ns with 0.19 ns uncertainty and 5% OCV | +0.284 ns (+0.284329), func, as 1.4 | +0.284 ns (+0.284346), func; 1.3's read word path, 8 ps better | +0.132 ns (+0.132018), func; the read word path of S3 | sign-off slack |
| Hold, all corners including fast | met with 0.05 ns uncertainty | +0.063 ns (+0.062632) | +0.063 ns (+0.062599, fast, both modes) | +0.072 ns (+0.072391, fast, functional mode) | sign-off slack |
| APB clock | 20 ns, asynchronous | met; crossings bounded at 6.45 ns between registers | met; crossings bounded at 6.45 ns between registers | met; crossings bounded at 6.45 ns | sign-off slack, crossings |
| Port budgets and port register skew | as locked | met; port skew 0.123 ns (limit 0.5 ns) | met | met | sign-off clocks |
| Throughput | at most 100 cycles a polar sample | 100 | 100 | 100 | testbench workload |
| Latency L | constant over three resets, at most 9,500 | 9,359, the RTL of 1.4 | 9,359, also after every restart of the two new runs | 9,167, the same | testbench workload, sync_restart, underrun_restart |
| Power | workload at the typical corner, functional mode; goal of 1.4 and 1.5 at most 123 mW | 119.8 mW (119.83), clock tree 19.3 mW | 119.8 mW (119.83; 1.3: 119.79), clock tree 19.3 mW | 75.2 mW (75.24; S3: 75.36), no goal | sign-off power, goals |
| Static IR drop | 3% a rail | 0.28% (VDD), 0.24% (VSS) | 0.28% (VDD), 0.24% (VSS) | 0.19% (VDD), 0.26% (VSS) | sign-off ir |
| DRC with density, LVS | clean | 0 markers with the kit's density rules (590 rules) on the filled GDS; LVS clean | 0 markers with the kit's density rules (590 rules) on the filled GDS; LVS clean | 0 markers with the kit's density rules (590 rules) on the filled GDS; LVS clean | sign-off drc, lvs |
| Router DRC, antennas | none | 0, 0 | 0, 0 | 0, 0 | sign-off routing, antenna |
| Size | estimate 103,000 cells, ceiling 206,000 (S3: 68,700 and 137,000) | the cells of 1.4 and 1.3 | the cells of 1.3; the repaired RTL synthesizes to 64,110 cells for the proofs | 45,079 synthesized | sign-off size |
| Cell area | | 1,212,681 um2, as 1.3 | 1,212,681 um2, as 1.3 | 841,584 um2 | sign-off placement |
| Outline | die 3,242,000 to 3,243,000 um2 (S3: 2,267,400 to 2,268,400) | 1.3's: 2,831.04 x 1,145.34 um | 1.3's: 2,831.04 x 1,145.34 um | S3's: 2,362.08 x 960.12 um | sign-off goals, frozen |
| Frozen | ports, pins, pin order and outline of the parent | kept, and the base layers of 1.4: 0 cells added, removed, resized or moved, 64 nets rerouted | kept, and the base layers of 1.3: 0 cells added, removed, resized or moved, 306 nets rerouted | kept against S3's routed DEF | sign-off frozen |
| Per-stage schedule fanout | one stage a register | 954 schedule registers, each within one stage, scan inputs counted | 954 schedule registers, each within one stage, scan inputs counted, the used spares counted with the input unit | 654 schedule registers, each within one stage, scan inputs counted | fanout check on the final netlist |
| Scan | full scan: every register on one of 16 chains, 15 on `clk`, 1 on `apb_pclk` | 8,301 of 8,301 functional flops on chains; chains 0 and 1 of 467 and 573 flops, longest 588; all 16 shift correctly (v1_5-1, same netlist) | **missed**: 8,299 of 8,301 functional flops on chains, `error_echo` and `slot_short` on none; all 16 shift correctly | 6,001 of 6,001 on chains, three chains a stage, longest 413; all 16 shift correctly | full scan check and scan shift on the final netlist |
| Equivalence | final netlist equal to the RTL | routed netlist proved against the RTL of 1.4 (v1_5-1); sign-off equiv and rtl passed | routed netlist proved against the repaired RTL | synthesized and routed netlists proved against the RTL of S3.1 | equivalence, sign-off equiv and rtl |
| Coverage | 90% of lines and branches | 99.3% (1,092 of 1,100) and 96.0% (410 of 427), the RTL and bench of 1.4 | 99.3% (1,092 of 1,100) and 96.0% (410 of 427) | 99.3% (1,097 of 1,105) and 94.3% (413 of 438) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20, as 1.4 | 26 of 30, 18 of 20; the survivors are 1.3's | 27 of 30, 19 of 20; the survivors are S3's | sign-off mutants |
| Hand-off views | stand-alone and checked | 38 of 38 view checks | 38 of 38 view checks | 38 of 38 view checks | make v15-handoff, make v14-handoff, make s31-handoff |

Still open:

- Version 1.4 is not full scan (above).
- The pin order is that of 1.0 (S3's for S3.1) and still **not agreed**
  with the neighbours.
- `underrun_restart` alone takes about 70 s of CPU time, so the twelve
  bench runs take far longer than the aim of 40 s; the weaknesses of the
  new runs are listed in `doc/verification.rst`.
- `scan_en` has no hold check, as in 1.3: the tester changes it only
  while both test clocks are stopped (*Calamine-PEX integration notes*,
  section *Version 1.3*).
- The mutant survivors that 1.3 and S3 argue stay argued, and the
  unreset `read_wait`, proved on 1.2 and 1.3, is argued again on 1.4 and
  S3.1, since its proof on the repaired input buffer ends with no answer
  (`make s31-mutant-attempt-input`, `doc/verification.rst`).
- No simulation captures into the two flops of 1.5 and no ATPG run
  measures fault coverage (`doc/verification.rst`, *Version 1.5*).

### Earlier versions

Version **1.3** is 1.2 laid out anew with 66 clusters of spare cells for
metal-only fixes, paid for by the load enables that the clock gates made
redundant, and with `scan_en` timed in a shift mode of its own. Its cell
area is 1,212,681 um2 with 12,933 um2 of spares, within the goal of
1,214,911 um2 (1.2's), and it draws 119.8 mW on the workload against
1.2's 119.7 mW and the goal of 123 mW. It is **signed off and
released**: `make signoff`, run as one command on a clean clone of commit
`ff508d8` beside the locked files, with an empty build folder, rebuilt
1.0, 1.1, 1.2 and S3 byte for byte, built 1.3, gave SIGNOFF PASS for all
five with the lock check passing, and passed the project's scripts and
the 38 view checks of each hand-off, in 3 h 32 min (`runs/signoff-10.rst`).
The release run of 1.3 from another clean clone of `ff508d8` gave SIGNOFF
PASS with nothing open (`runs/release-1.3.rst`, `runs/v1_3-1.rst`). The
proof of 1.3 against the RTL of 1.2 and the bank table also pass inside
`make signoff` since signoff-11.

Version **1.2** is **signed off and released**. It is version 1.1 with
clock gates on the banks that load once a slot or less, laid out anew with
scan chains stitched by stage, and draws 119.7 mW on the workload instead
of 136.8 mW, within the goal of 123 mW. `make signoff`, run as one command
on a clean clone of commit `3c998c9` with an empty build folder, rebuilt
versions 1.0 and 1.1 byte for byte, built 1.2, gave SIGNOFF PASS for all
three, and passed every project script and the 38 view checks of each
version's hand-off views. The release run of 1.2 from another clean clone
of the same commit gave SIGNOFF PASS with nothing open
(`runs/signoff-8.rst`, `runs/release-1.2.rst`, `runs/power-2.rst`).

Two runs added to the bench of 1.2 (`v1_2/tb.patch`) lift its mutant
score to the bar of 26 of 30: `long_slots` runs a clipping stream with
strobes 105 and 130 cycles apart, and `levels_slot` holds every invalid
sample to the LEVELS pair rule that *Calamine-PEX interface*, section
*East polar port*, now gives. The hand-off views now carry one SPEF a
corner, extracted as sign-off extracts, which brought the hold of the
scan ports at the fast corner within 2 ps of sign-off's
(`runs/views-1.rst`).

The derivative **S3**, version 1.2 at three iteration stages with eight
SRAMs on an outline of its own (2,362.08 x 960.12 um), is **signed off
and released**. `make signoff`, run as one command on a clean clone of
commit `9e094ec` with an empty build folder, rebuilt versions 1.0, 1.1 and
1.2 byte for byte, built S3, gave SIGNOFF PASS for all four in 2 h 11 min,
and passed every project script and the 38 view checks of each version's
hand-off views. The release run of S3 from a clean clone of `ed4597b`,
whose build inputs are those of `9e094ec`, gave SIGNOFF PASS with nothing
open (`runs/signoff-9.rst`, `runs/release-s3.rst`, `runs/s3-1.rst`).
Its outline is now a goal of its locked limits, and a second release run
from a clean clone of `440a559`, with the locked files beside it, gave
SIGNOFF PASS with the die of 2,267,880 um2 within 2,267,400 to 2,268,400
um2 and the lock check passing (`runs/release-s3.rst`). S3
draws 75.4 mW on the workload, with L of 9,167 polar samples. The lock
check was not applicable in the clone of `make signoff`, which lay where
the locked files are not beside it, and passed for all four
configurations in the release clone (`runs/signoff-9.rst`).

Versions **1.0** and **1.1** stay signed off: the installed sign-off
command gave SIGNOFF PASS for both again on layouts with the same hashes
(`runs/signoff-8.rst`, `runs/signoff-9.rst`). Their columns keep the figures of signoff-5 and
signoff-6, with which the new runs agree within 0.2 ps and 0.1%.
`runs/runs.csv` lists every run.

The table below gives the earlier versions, each from the run that its
column names.

| Target | Limit | 1.0 (signoff-5, `5c7e682`) | 1.1 (signoff-6, `926b878`) | 1.2 (signoff-8, `3c998c9`) | S3 (signoff-9, `9e094ec`) | 1.3 (signoff-10, `ff508d8`) | Source |
|---|---|---|---|---|---|---|---|
| Compute clock, setup at the slow corner (1.08 V, 125 C) | 6.45 ns with 0.19 ns uncertainty and 5% OCV | +0.320 ns worst slack, both modes, three corners | +0.320 ns (+0.320034) | +0.200 ns (+0.19967) | +0.225 ns (+0.225376), func, slow corner | +0.276 ns (+0.276304), func, slow corner; the read word path without its multiplexer | sign-off slack |
| Hold, all corners including fast | met with 0.05 ns uncertainty | +0.071 ns (fast, shift mode) | +0.071 ns (+0.070846, fast, shift mode) | +0.054 ns (+0.053938, fast, functional mode) | +0.074 ns (+0.074052, fast, functional mode) | +0.058 ns (+0.057561, fast, both modes) | sign-off slack |
| APB clock | 20 ns, asynchronous | met; crossings bounded at 6.45 ns | met; crossings bounded at 6.45 ns | met; crossings bounded at 6.45 ns | met; crossings bounded at 6.45 ns | met; crossings bounded at 6.45 ns between registers, reset bypass listed in the shift mode | sign-off slack, crossings |
| Port budgets and port register skew | as locked | met; port skew 0.106 ns | met | met; port skew 0.181 ns (limit 0.5 ns) | met; port skew 0.087 ns (limit 0.5 ns) | met; port skew 0.124 ns (limit 0.5 ns); `scan_en` bound at 6.45 ns, least slack +3.920 ns | sign-off clocks |
| Throughput | at most 100 cycles a polar sample | 100 | 100 | 100 | 100 | 100 | testbench workload |
| Latency L | constant over three resets, at most 9,500 | 9,359 at every start, reset and underrun restart | 9,359, equal to ID's L field | 9,359, equal to ID's L field | 9,167 at every start, equal to ID's L field at three stages | 9,359, equal to ID's L field | testbench workload, restarts, underrun |
| Power | workload at the typical corner, functional mode; goal of 1.2 at most 123 mW | 136.8 mW (leakage 0.017 mW) | 136.8 mW (leakage 0.017 mW) | 119.7 mW (119.69), clock tree 19.1 mW | 75.4 mW (75.36), clock tree 12.6 mW; no goal | 119.8 mW (119.79), clock tree 19.3 mW; goal of 1.3 at most 123 mW met | sign-off power, goals |
| Static IR drop | 3% a rail | 0.28% (VDD), 0.28% (VSS) | 0.28% (VDD), 0.28% (VSS) | 0.31% (VDD), 0.29% (VSS) | 0.29% (VDD), 0.31% (VSS) | 0.28% (VDD), 0.24% (VSS) | sign-off ir |
| DRC with density, LVS | clean | 0 markers with the kit's density rules on the filled GDS; LVS clean | 0 markers with the kit's density rules (862 rules) on the refilled GDS; LVS clean | 0 markers with the kit's density rules on the filled GDS; LVS clean | 0 markers with the kit's density rules on the filled GDS; LVS clean | 0 markers with the kit's density rules on the filled GDS; LVS clean | sign-off drc, lvs |
| Router DRC, antennas | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | sign-off routing, antenna |
| Size | estimate 103,000 cells; the planned size is the count at `N_STAGES` = 5, the top of the accepted range; ceiling 206,000 | 65,241 cells at `N_STAGES` = 5, which is the planned size | 65,187 synthesized from the patched RTL; the layout keeps 1.0's cells and adds 99 | 65,544 synthesized, 88 of them clock gates | 44,974 cells at `N_STAGES` = 3 with 8 SRAMs, 65% of the estimate of 68,700, which is S3's planned size; ceiling 137,000 | 64,107 synthesized, 1,437 fewer than 1.2; 990 spare cells added in the layout | sign-off size, frozen |
| Cell area | goal of 1.3 at most 1,214,911 um2, spares included | about 1,193,100 um2 | about 1,193,710 um2 | 1,214,911 um2 | 841,669 um2 | 1,212,681 um2, 12,933 um2 of them spares | sign-off placement, goals |
| Outline | die 3,242,000 to 3,243,000 um2, frozen | die 2,831.04 x 1,145.34 um (3,242,503 um2), core 2,811.84 x 1,122.66 um | unchanged | unchanged | goal of S3's limits: die 2,267,400 to 2,268,400 um2; die 2,362.08 x 960.12 um (2,267,880 um2), core 2,342.88 x 937.44 um (second release of S3, `440a559`) | unchanged | sign-off goals, frozen |
| ECO size | goals of `signoff/calamine_pex_1_1.toml`: at most 110 cells added, 40 removed, 0 resized or moved, 500 nets rerouted | | 99 added, 37 removed, 0 resized, 0 moved, 401 nets rerouted | | |  | sign-off frozen, goals |
| Frozen | 1.1: ports, pins, pin order, outline, placement and clock tree of 1.0, apart from the listed exceptions; 1.2: ports, pins, pin order and outline of 1.1 | | kept; TopMetal2 and TopVia2 unchanged | kept | none; own outline, pins in 1.2's order per edge | ports, pins, pin order and outline of 1.2 kept | sign-off frozen |
| Per-stage schedule fanout | one stage a register | 619 schedule registers, each within one stage | the same | 954 schedule registers (the stages' local copies now included), each within one stage, scan inputs counted | 654 schedule registers, each within one stage, scan inputs counted | 954 schedule registers, each within one stage, scan inputs counted | fanout check on the final netlist |
| Scan | full scan: every register on one of 16 chains, 15 on `clk`, 1 on `apb_pclk`; 1.2: chains within one stage, longest within 10% of 537 | 16 chains (15 of 536 to 537 flops, 1 of 247) shift correctly; 8,298 of 8,298 functional flops on chains | chain 15 holds 248 flops; all 16 shift correctly; 8,299 of 8,299 on chains | two chains a stage, five for the other units, longest 590; all 16 shift correctly; 8,299 of 8,299 on chains | three chains a stage, six for the other units, longest 412, within 10% of the mean of all 16 (375); all 16 shift correctly; 5,999 of 5,999 on chains | chains by stage as in 1.2, longest 588; all 16 shift correctly; 8,299 of 8,299 on chains, the unused spare flops on none | scan shift on the final netlist; full scan check on the same routed netlists (run v1_5-1) |
| Equivalence | final netlist equal to the RTL | proved | proved against the patched RTL | synthesized and routed netlists proved against the RTL of 1.2 | synthesized and routed netlists proved against the RTL of S3 | synthesized and routed netlists proved against the RTL of 1.3, and the synthesized netlist against the RTL of 1.2 with clock gates as enables | equivalence, sign-off equiv and rtl |
| Coverage | 90% of lines and branches | 99.3% and 98.5% | 99.3% and 98.5% | 99.3% and 94.2% | 99.3% and 94.2% | 99.3% and 96.0% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; two survivors proved equivalent, one argued | 28 of 30, 18 of 20; the survivors of 1.0 and an unreset `flush` of stage 3, argued | 26 of 30, 19 of 20; the two survivors of 1.0 proved equivalent, two lost resets argued | 27 of 30, 19 of 20; the survivors are three of 1.2's | 26 of 30, 18 of 20; two survivors proved on the RTL of 1.3, two lost resets and the inverted result gate argued | sign-off mutants, mutant proofs |
| Hand-off views | stand-alone and checked | 38 of 38 view checks | 38 of 38 view checks for the views of 1.1 | 38 of 38 view checks, with one SPEF a corner (scan ports' hold at fast 0.137 ns against sign-off's 0.139 ns) | 38 of 38 view checks | 38 of 38 view checks, spare outputs and clocks counted apart | make handoff, make eco-handoff, make v12-handoff, make s3-handoff |

## Version 1.5

Version 1.5 (*Calamine-PEX specification*, section *Version 1.5*) is
1.4 with its two spare flops on the scan chains. `make v15` makes the
change on the routed database of 1.4 with 1.4's change script:
`v1_5/scan_links.tsv` names each flop's place in its chain, its
`scan_en` branch and the delay spare that carries its output to the next
flop, and `v1_5/edits.tcl` turns each line into pin edits. 10 pins are
joined and 10 nets routed again, with no cell moved.
`scripts/eco_scan_chains.py` writes its chain data, and
`scripts/check_scan_coverage.py`, run on every version's routed netlist,
checks that every functional flop of both clocks is on a chain.

![The input column of 1.5, used spares highlighted](doc/images/calamine_pex_1_5_after.png)

## Version 1.4 and S3.1

Version 1.4 (*Calamine-PEX specification*, section *Version 1.4 and
S3.1*) is the RTL of 1.3 with `v1_4/rtl.patch`: the writer restarts in the
cycle after a sync error or an underrun, ahead of the flush that the error
raises, lets that flush pass it by unless an early strobe flushes in the
same cycle, and leaves an underrun found in its restart cycle to the
reader. The bench of 1.2 gains two runs in `v1_4/tb.patch`
(`sync_restart`, `underrun_restart`). `make v14` makes the change on the
routed database of 1.3: `v1_4/edits.tcl` joins 19 spare cells of the
clusters `input_01`, `gap1_01` and `stage2_01` to the writer's nets,
`v1_4/eco.tcl` routes the 51 touched nets again and redraws the metal
fill, and no cell moves (*Calamine-PEX floorplan*, section *Version 1.4*).
S3.1 is the RTL of S3 with the same patch, laid out by `make s31` with
S3's flow and settings.

![The input column of 1.4, used spares highlighted](doc/images/calamine_pex_1_4_after.png)

## Version 1.3

Version 1.3 (*Calamine-PEX specification*, section *Version 1.3*) keeps
the function, registers, ports, pins, pin order, outline and L of 1.2,
and ID still reads 0x248F0015. Its RTL is that of 1.2 with
`v1_3/rtl.patch`. Where a bank's clock gate opens exactly when the bank
loads and its input is quiet while the gate is closed, or where its hold
multiplexer lay on a path within 0.3 ns of failing, the bank loads on
every edge of its gated clock and the multiplexer is gone. The two read
words of the input unit get a gate each, which takes the multiplexer off
1.2's worst path. Synthesis gives 1,437 cells and 14,284 um2 fewer than
1.2 (`runs/v1_3-units.rst`). That area pays for 66 clusters of spare
cells, 990 cells and 12,933 um2 in all, which leave no register more than
189.6 um (x plus y) from a cluster, so that a later fix can be made in
metal only (*Calamine-PEX floorplan*, section *Version 1.3*, and the list
in *Calamine-PEX integration notes*). Its shift-mode file
(`constraints/calamine_pex_1_3_shift.sdc`) leaves `scan_en` free, so
that shift and capture at 20 ns are both timed, and bounds `scan_en` like
an asynchronous input at every scan flop, clock gate and `scan_out`
gate. `make v13` lays it out with the flow and settings of 1.2 and the
spare step, and times the routed block in both modes. *Calamine-PEX
design review*, section *Version 1.3*, gives the six faults of the plan
and the findings of its second review, V1 to V20.

![Routed version 1.3 with its spare clusters](doc/images/calamine_pex_1_3_routed.png)

Still open in version 1.3:

- The pin order is that of 1.0 and still **not agreed** with the
  neighbours.
- The mutant bar is met with no margin. The new control survivor, the
  inverted enable of the output unit's result gate, is argued and not
  proved: its proof attempt ends with no answer
  (`make v13-mutant-attempt-result`, `runs/mutants-2.rst`), and the lost
  resets of stage 2's FLOOR copy and stage 5's pointer stay argued as in
  1.2.
- The proof of 1.3 against the RTL of 1.2 starts from reset, holds
  `scan_en` at 0 and checks no glitches (`runs/gating-1.rst`).
- `scan_en` has no hold check: the tester must change it only while both
  test clocks are stopped, and keep capture edges of the two clocks apart,
  as *Calamine-PEX integration notes*, section *Version 1.3*, gives.
- The ten bench runs take 84 s in sign-off's bench check, above the aim of
  40 s.
- The weaknesses that `doc/verification.rst` lists for 1.3.

## Derivative S3

S3 (*Calamine-PEX specification*, section *Derivative S3*) is version 1.2
built at `N_STAGES` = 3, for a transmitter line that does not need the
band limiting of five stages. It keeps the ports, registers and port
behaviour of 1.2, and ID reads 0x23CF0013. Its RTL is that of 1.2 with
`s3/rtl.patch`, which sets the default stage count to 3, and its bench
adds `s3/tb.patch`, which builds the dut at that default. `make s3` lays
it out with the flow of 1.2 and `s3/settings.tcl` on the outline that
*Calamine-PEX floorplan*, section *Derivative S3*, derives from its first
synthesis of 44,974 cells (65% of the estimate of 68,700, and 69% of the
65,544 of 1.2): die 2,362.08 x 960.12 um, core 2,342.88 x 937.44 um at
61.96% at the start. The scripts that assumed five stages, ten stage
SRAMs or a fixed clock channel now find these from the netlist and the
outline, and versions 1.0, 1.1 and 1.2 still rebuild byte for byte.
*Calamine-PEX design review*, section *Derivative S3*, gives the review
findings D1 to D14.

![Routed S3](doc/images/calamine_pex_s3_routed.png)

Still open in S3:

- The pin order keeps that of 1.2 on each edge at new positions
  (`doc/pin_order_s3.rst`) and is **not agreed** with either neighbour.
- Two mutant survivors rest on proofs made on the units of 1.2, which S3
  shares byte for byte, and the third (stage 2's FLOOR copy) is argued.
- The listed weaknesses of 1.2 and of S3 in `doc/verification.rst`.

## Version 1.2

Version 1.2 (*Calamine-PEX specification*, section *Version 1.2*) keeps
the function, registers, ports, pins, pin order and outline of 1.1, and
ID still reads 0x248F0015. Its RTL is that of 1.1 with `v1_2/rtl.patch`,
which puts 72 banks of registers behind clock gates of their own: the
stages' sample, envelope, phasor, centre, result, pointer and FLOOR
registers, the MAC and CORDIC results, the input unit's words, the
interpolator's sums and outputs, the output unit's results, and the
schedule's levels. Each gate's enable is the condition under which its
registers load, so every register's next state is that of 1.1. `make v12`
lays it out with the flow of 1.0, its own settings (`v1_2/settings.tcl`:
gate branches by size, smaller hub and branch buffers, leaf clusters of
200 um) and its own chain planner (`v1_2/scan_chains.py`).
`runs/power-1.rst` reads the power of 1.1 apart and predicts the gains,
and `runs/power-2.rst` records the seven layouts and the clock tree trials
that led to 119.7 mW: the flops draw 13.5 mW less and the clock tree
3.6 mW less.

Still open in version 1.2:

- The pin order is that of 1.0 and still **not agreed** with the
  neighbours.
- Scan patterns of the earlier versions do not fit, since the chains
  changed, and `scan_en` must settle before a capture edge, which no mode
  of the constraints times (*Calamine-PEX integration notes*, section
  *Version 1.2*).
- The mutant bar is met with no margin, and two of the four survivors, the
  lost resets of stage 2's FLOOR copy and stage 5's pointer, are argued
  and not proved (`runs/mutants-1.rst`).
- The ten bench runs take 57 s of CPU time, above the aim of 40 s.
- The weaknesses that `doc/verification.rst` lists for 1.2.

## Version 1.1

Version 1.1 adds two register entries (*Calamine-PEX interface*, section
*Register map*):

- ID at offset 0x0C, read only, with the stage count, the register map
  revision and L for that stage count (0x248F0015 at five stages).
- STATUS[3] SATURATED, set by every clip event that leaves its counter at
  255, sticky and cleared by a write of one.

It reaches the block as an ECO, so `rtl/`, `tb/`, the constraints and the
layout scripts stay those of version 1.0, and `make route gds` still
rebuilds the released database exactly (`eco/start.sha256` holds its DEF
and netlist). The RTL and testbench changes are `eco/rtl.patch` and
`eco/tb.patch`, which `make eco` applies to a copy in `build/eco/src/`. The
ECO stage (`eco/`) synthesizes the patched RTL with the script of version
1.0, finds the 12 changed register inputs and the new register by
simulating both netlists, copies 96 cells of their cones into the routed
database, sweeps the 37 cells that nothing reads any more, places the new
cells among the APB registers with every other cell locked, stitches the
new flop into chain 15 (`doc/scan_chains_1_1.rst`), routes the touched nets
again and refills the metal fill that it cleared. `runs/eco-1.rst` gives
the cones, the placement and the routing, with pictures of the area before
and after.

Still open in version 1.1:

- The pin order is unchanged from version 1.0 and still **not agreed** with
  the neighbours.
- Only the output clip counter reaches 255 in the testbench, so the
  SATURATED terms of the other six counters are covered by the equivalence
  proof of the netlist against the patched RTL, not by a run.
- One more mutant survives on the patched RTL than on version 1.0 (an
  unreset `flush` of stage 3, which sign-off's own proof settled for 1.0
  and not within its time for 1.1). The verification guide gives the
  argument, and the bars still pass.
- The weaknesses of both versions that `doc/verification.rst` lists.

## Version 1.0

Version 1.0 is the block as released from commit `5c7e682`:

- the RTL at `N_STAGES` = 5, frozen at commit `5eaa22e`, with the model,
  the testbench and its runs, and the mutant proofs;
- the constraints of the functional and scan shift modes, and the flow that
  builds the filled, routed block from them on the frozen outline;
- the hand-off views that `make handoff` writes and checks (GDS, LEF,
  Liberty at three corners, routed netlist, SPEF, one a corner since run
  views-1, and stand-alone SDC of both modes), described in
  `doc/integration.rst`;
- the pin order (`doc/pin_order.rst`) and the scan chain table
  (`doc/scan_chains.rst`), both generated from the release build.

It stays buildable by its own targets (`make synth place route gds`,
`make handoff`, and `signoff run signoff/calamine_pex.toml`).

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
proofs of 1.0, 1.2 and 1.3, synthesis and its equivalence proof, the layout at
full size through detailed routing and GDS, early sign-off on the placed
layout, sign-off's layout and timing checks on the routed layout, the
routed netlist's equivalence proof, and the project's own floorplan, scan,
reset and fanout checks. For version 1.1 it then runs the patched testbench
through the sign-off command, the ECO stage through detailed routing and
GDS, and the equivalence proofs of its netlists. For version 1.2 it runs
the ten testbench runs on its RTL (the eight of 1.1 and the two of
`v1_2/tb.patch`) through the sign-off command, its synthesis and layout
through detailed routing and GDS beside those of 1.0, and its floorplan,
fanout, scan and equivalence checks. For S3 it runs the same ten runs
through the sign-off command, its synthesis, its layout through detailed
routing and GDS, early sign-off on its placed layout and its floorplan,
fanout, scan and equivalence checks. For version 1.3 it runs the same ten
runs on its RTL through the sign-off command, its synthesis and layout
through detailed routing and GDS with both modes timed, early sign-off on
its placed layout, its floorplan and spare rules, fanout, scan and
equivalence checks, and the mutant proofs on its RTL. For version 1.4 it
runs the twelve runs of its bench through the sign-off command, the bench
at three stages, the metal change on 1.3's routed layout through
incremental routing and GDS with both modes timed, and its floorplan and
spare rules, fanout, scan and equivalence checks; for version 1.5 the
metal change on 1.4's routed layout and the same checks; for S3.1 the
same twelve runs, its layout through detailed routing and GDS, early
sign-off and the same checks. The full scan check runs on the routed
netlist of every version, and on 1.4 it must fail with its two listed
flops (`doc/ci.rst`). The mutants and coverage of the patched RTL
of 1.1, of 1.2, of S3, of 1.3, of 1.4 and of S3.1, and the proof of 1.3
against the RTL of 1.2, run in `make signoff` only. Other targets:

| Target | Does |
|---|---|---|
| `make synth` | synthesis to `build/synth/calamine_pex.v` |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make place` | floorplan, scan, grid, placement (`build/flow/placed.def`) |
| `make route gds` | clock tree, routing, fill, final views and GDS (`build/flow/final.*`) |
| `make bench` | the testbench through the sign-off command |
| `make check-floorplan` | floorplan and scan rules on the placed layout |
| `make early` | early sign-off on the placed layout |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlist and stand-alone SDC in `build/handoff/`, checked against sign-off's report |
| `make pin-order` | `doc/pin_order.rst` from the routed build |
| `make scan-table` | `doc/scan_chains.rst` from the routed build |
| `make crossing-probe` | the testbench with read-only probes on the clock crossings' coincidences |
| `make stages-3` | every testbench run with the design built at `N_STAGES` = 3, for every version |
| `make mutant-proofs` | equivalence proofs of the two mutants that no test can kill |
| `make v12-mutant-proofs` | the same two proofs on the RTL of 1.2 |
| `make ci-checks` | the four targets above, as CI runs them |
| `make eco` | version 1.1: the patched copy, its synthesis, the changed cones, the ECO stage on the routed layout of 1.0, refill, final views and GDS (`build/eco/flow/final.*`) |
| `make eco-equiv`, `make eco-equiv-final` | equivalence of the patched netlist and of the ECO's routed netlist with the patched RTL |
| `make eco-bench`, `make eco-bench-verilator`, `make eco-crossing-probe` | the patched testbench and its probes on the patched RTL |
| `make eco-checks` | floorplan, fanout, scan shift, reset X-check and equivalence on the layout of version 1.1 |
| `make eco-handoff`, `make eco-scan-table`, `make eco-pictures` | hand-off views, scan chain table and pictures of version 1.1 |
| `make v12` | version 1.2: the patched copy, its synthesis and its layout through GDS (`build/v1_2/flow/final.*`) |
| `make v12-equiv`, `make v12-equiv-final` | equivalence of the synthesized and the routed netlist of 1.2 with its RTL |
| `make v12-bench`, `make v12-bench-verilator`, `make v12-stages-3`, `make v12-crossing-probe` | the testbench and its probes on the RTL of 1.2 |
| `make v12-mutant-attempts` | proofs from reset of the two unreset registers of `pex_stage` that survive on 1.2; neither passes, so it fails |
| `make v12-checks` | floorplan, fanout with scan loads counted, scan shift, reset X-check and equivalence on the layout of 1.2 |
| `make v12-handoff`, `make v12-scan-table`, `make v12-pictures` | hand-off views, scan chain table and pictures of 1.2 |
| `make s3` | S3: the patched copy, its synthesis and its layout through GDS (`build/s3/flow/final.*`) |
| `make s3-equiv`, `make s3-equiv-final` | equivalence of the synthesized and the routed netlist of S3 with its RTL |
| `make s3-bench`, `make s3-bench-verilator`, `make s3-crossing-probe` | the testbench and its probes on the RTL of S3 |
| `make s3-checks` | floorplan, fanout with scan loads counted, scan shift, reset X-check and equivalence on the layout of S3 |
| `make s3-handoff`, `make s3-pin-order`, `make s3-scan-table`, `make s3-pictures` | hand-off views, pin order, scan chain table and pictures of S3 |
| `make v13` | version 1.3: the patched copy, its synthesis and its layout with spare cells through GDS, timed in both modes (`build/v1_3/flow/final.*`) |
| `make v13-equiv`, `make v13-equiv-final`, `make v13-equiv-v12` | equivalence of the synthesized and the routed netlist of 1.3 with its RTL, and of its synthesized netlist with the RTL of 1.2 |
| `make v13-bench`, `make v13-bench-verilator`, `make v13-stages-3`, `make v13-crossing-probe`, `make v13-mutant-proofs` | the testbench, its probes and the mutant proofs on the RTL of 1.3 |
| `make v13-checks`, `make v13-spare-broken` | floorplan and spare rules, fanout, scan shift, reset X-check and equivalence on the layout of 1.3, and the spare rules on broken copies |
| `make v13-handoff`, `make v13-scan-table`, `make v13-spare-table`, `make v13-gated-banks`, `make v13-unit-table`, `make v13-pictures` | hand-off views, scan chain table, spare list, gated bank table, cells by unit and pictures of 1.3 |
| `make v14` | version 1.4: the patched copy, its synthesis for the proofs, and the metal change on the routed layout of 1.3 through incremental routing, refill, both modes timed and GDS (`build/v1_4/flow/final.*`) |
| `make v14-equiv`, `make v14-equiv-final` | equivalence of the synthesized and the routed netlist of 1.4 with its RTL |
| `make v14-bench`, `make v14-bench-verilator`, `make v14-stages-3`, `make v14-crossing-probe` | the testbench and its probes on the RTL of 1.4 |
| `make v14-checks`, `make v14-handoff`, `make v14-pictures` | floorplan and spare rules with the used spares named, fanout, scan shift, reset X-check and equivalence on the layout of 1.4, its hand-off views, and pictures of the changed area |
| `make s31` | S3.1: the patched copy, its synthesis and its layout through GDS (`build/s3_1/flow/final.*`) |
| `make s31-equiv`, `make s31-equiv-final`, `make s31-bench`, `make s31-bench-verilator`, `make s31-crossing-probe` | equivalence, testbench and probes of S3.1 |
| `make s31-checks`, `make s31-handoff`, `make s31-scan-table`, `make s31-pictures` | the checks, hand-off views, scan chain table and pictures of S3.1 |
| `make v15` | version 1.5: the metal change on the routed layout of 1.4 that puts 1.4's two spare flops on the scan chains, through incremental routing, refill, both modes timed, GDS and chain data (`build/v1_5/flow/`) |
| `make v15-checks`, `make v15-handoff`, `make v15-scan-table`, `make v15-pictures` | floorplan and spare rules, fanout, scan shift, full scan and equivalence with the RTL of 1.4 on the layout of 1.5, its hand-off views, its scan chain table and pictures of the changed area |
| `make v14-scan-coverage` | the full scan check on 1.4, which must fail with exactly its two listed flops |
| `make signoff` | every stage of 1.0 to GDS, the ECO of 1.1, the layouts of 1.2, S3, 1.3 and S3.1 and the metal changes of 1.4 and 1.5, the eight sign-off runs two at a time, then the project's own scripts and the hand-off views of all eight |

Make `build/` a link to a folder outside the checkout before you start.
Every stage is redone when the content of its inputs changes.

Run `make signoff` on a clean clone with an empty build folder, in a
folder where the project's locked files lie beside the checkout, as in CI
and the release runs, so that sign-off's lock check is applicable. A
record of a run where it was not applicable says so, as
`runs/signoff-9.rst` does.

## Tools

The project needs the installed sign-off command, `signoff`, which judges
every result (`signoff/calamine_pex.toml`, with the locked limits in
`signoff/calamine_pex.limits.toml`, and one configuration for each of
versions 1.1, 1.2, 1.3 and 1.4 and of S3 and S3.1); only its SIGNOFF PASS counts as signed
off. Synthesis, layout, simulation and equivalence use the tools that
`tools/README.rst` lists with their versions. The layout scripts use
OpenROAD's commands, pictures come from OpenROAD and the GDS merge from
KLayout, with the IHP SG13G2 PDK from `$PDK_ROOT`.

## Documents

| Document | Contents |
|---|---|---|
| `doc/specification.rst` | function, arithmetic, slot schedule, latency, size, floorplan and clocking |
| `doc/interface.rst` | ports, protocols, register map, resets, where requests meet |
| `doc/floorplan.rst` | the floorplan and every size and margin derived |
| `doc/design_review.rst` | the review findings and what covers each |
| `doc/verification.rst` | testbench runs, listed misses, mutant survivors, project checks |
| `doc/integration.rst` | hand-off views and what the chip must provide |
| `doc/pin_order.rst` | pin order on each edge, generated from the routed DEF |
| `doc/scan_chains.rst` | scan chains for the tester, generated from the routed build |
| `doc/scan_chains_1_1.rst` | the same for version 1.1, with the new flop's place |
| `doc/scan_chains_1_2.rst` | the same for version 1.2, chains by stage |
| `doc/pin_order_s3.rst`, `doc/scan_chains_s3.rst` | pin order and scan chains of S3 |
| `doc/scan_chains_1_3.rst`, `doc/spares_1_3.rst`, `doc/gated_banks_1_3.rst` | scan chains, spare cells by cluster and gated banks of version 1.3 (the chains hold for 1.4, and the spares less the 19 that `v1_4/edits.tcl` uses) |
| `doc/scan_chains_s3_1.rst` | scan chains of S3.1, whose pin order is S3's |
| `doc/ci.rst` | what CI runs and how long it takes |
| `runs/` | the run table and a record of each run that decided something |
