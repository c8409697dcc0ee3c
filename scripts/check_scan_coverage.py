#!/usr/bin/env python3
"""Full scan check of a routed netlist.

Every functional flop of a scan clock must lie on a chain. The chains are
traced from scan_in[i] to scan_out[i] through the netlist, as
scripts/scan_lengths.py traces them, and each flop's clock pin is followed
back through buffers, inverters and clock gates to a clock port. A flop is
functional when its output reaches any pin or port; a spare flop whose
output reaches nothing is not. The check fails when a functional flop of a
scan clock is on no chain, when a flop's clock reaches no port, when a
chain is broken, and when a chain holds flops of more than one clock.
"""

import argparse
import sys
import time

from gate_netlist import load, progress
from scan_lengths import single_path_cells, trace

TOOL = "scan_coverage"
CLOCK_GATE_OUTPUT = "GCLK"
CLOCK_GATE_INPUT = "CLK"
FLOP_CLOCK = "CLK"
FLOP_OUTPUTS = ("Q", "Q_N")


def clock_port(netlist, library, repeaters, net):
    """The input port that drives a clock net, through repeaters and clock gates."""
    for _ in range(256):
        port = netlist.input_ports.get(net)
        if port is not None:
            return port
        step = None
        for instance, pin in netlist.pins.get(net, ()):
            if not library.is_output(instance.cell, pin):
                continue
            if instance.cell in repeaters:
                step = instance.pins.get("A", [None])[0]
            elif pin == CLOCK_GATE_OUTPUT:
                step = instance.pins.get(CLOCK_GATE_INPUT, [None])[0]
            break
        if step is None:
            return None
        net = netlist.resolve(step)
    return None


def has_load(netlist, library, net):
    """Whether a net reaches an input pin or an output port."""
    if netlist.output_ports.get(net):
        return True
    return any(not library.is_output(instance.cell, pin) for instance, pin in netlist.pins.get(net, ()))


def main():
    parser = argparse.ArgumentParser(description="Check that every functional flop of the scan clocks "
                                                 "lies on a scan chain.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", help="standard-cell Liberty for pin directions")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--clock", action="append", required=True,
                        help="a clock port whose flops must all be scanned (repeat for each)")
    parser.add_argument("--report", help="file that lists each functional flop on no chain")
    args = parser.parse_args()
    start = time.time()

    library, netlist = load(args.netlist, args.liberty, TOOL)
    repeaters = single_path_cells(library)
    failures = 0

    # flops on the chains, with the chain that holds each
    on_chain = {}
    chain_clocks = {}
    for index in range(args.chains):
        flops, _, error = trace(netlist, repeaters, index)
        if error:
            progress(TOOL, f"FAIL chain {index}: broken after {len(flops)} flops, {error}")
            failures += 1
        for flop in flops:
            on_chain[flop.name] = index
        clocks = set()
        for flop in flops:
            clock = flop.pins.get(FLOP_CLOCK, [None])[0]
            clocks.add(clock_port(netlist, library, repeaters, netlist.resolve(clock)) if clock else None)
        chain_clocks[index] = clocks
        if len(clocks) > 1:
            progress(TOOL, f"FAIL chain {index}: flops of {len(clocks)} clocks "
                           f"({', '.join(sorted(str(clock) for clock in clocks))})")
            failures += 1

    # every flop of the netlist
    counts = {}
    missing = []
    unclocked = []
    idle = 0
    for instance in netlist.instances.values():
        cell = instance.cell
        if cell not in library.sequential or CLOCK_GATE_OUTPUT in library.outputs.get(cell, ()):
            continue
        if FLOP_CLOCK not in library.inputs.get(cell, ()):
            continue
        outputs = [netlist.resolve(instance.pins[pin][0]) for pin in FLOP_OUTPUTS if instance.pins.get(pin)]
        if not any(has_load(netlist, library, net) for net in outputs):
            idle += 1
            if instance.name in on_chain:
                progress(TOOL, f"note: {instance.name} drives nothing but is on chain {on_chain[instance.name]}")
            continue
        clock = instance.pins.get(FLOP_CLOCK, [None])[0]
        port = clock_port(netlist, library, repeaters, netlist.resolve(clock)) if clock else None
        if port is None:
            unclocked.append(instance.name)
            continue
        total, scanned = counts.get(port, (0, 0))
        chained = instance.name in on_chain
        counts[port] = (total + 1, scanned + chained)
        if port in args.clock and not chained:
            missing.append((port, instance.name, cell))

    for port in sorted(counts):
        total, scanned = counts[port]
        kind = "scan clock" if port in args.clock else "not a scan clock"
        progress(TOOL, f"{port} ({kind}): {total} functional flops, {scanned} on chains, "
                       f"{total - scanned} on no chain")
    for port in args.clock:
        if port not in counts:
            progress(TOOL, f"FAIL no functional flop is clocked from {port}")
            failures += 1
    progress(TOOL, f"{idle} flops drive nothing (unused spares) and are not counted")
    for name in unclocked:
        progress(TOOL, f"FAIL {name}: its clock reaches no port")
    failures += len(unclocked)
    for port, name, cell in sorted(missing):
        progress(TOOL, f"FAIL {name} ({cell}, {port}) is on no chain")
    failures += len(missing)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(f"# functional flops of the scan clocks on no chain in {args.netlist}\n")
            for port, name, cell in sorted(missing):
                handle.write(f"{name}\t{cell}\t{port}\n")

    functional = sum(total for port, (total, _) in counts.items() if port in args.clock)
    if failures:
        progress(TOOL, f"FAIL full scan: {len(missing)} of {functional} functional flops of "
                       f"{', '.join(args.clock)} on no chain, {failures} faults in {time.time() - start:.1f} s")
        return 1
    progress(TOOL, f"PASS full scan: all {functional} functional flops of {', '.join(args.clock)} on "
                   f"{args.chains} chains in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
