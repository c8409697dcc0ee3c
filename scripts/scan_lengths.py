#!/usr/bin/env python3
# Scan chain lengths from a stitched netlist

import argparse
import sys
import time

from gate_netlist import load, progress

TOOL = "scan_lengths"
SCAN_IN_PIN = "SCD"
SCAN_ENABLE_PIN = "SCE"
SCAN_OUT_GATE = "sg13g2_and2_"


def single_path_cells(library):
    # buffers and inverters, with their polarity
    cells = {}
    for cell, outputs in library.outputs.items():
        if cell in library.sequential or len(outputs) != 1 or len(library.inputs[cell]) != 1:
            continue
        if cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_dlygate"):
            cells[cell] = 0
        elif cell.startswith("sg13g2_inv"):
            cells[cell] = 1
    return cells


def next_elements(netlist, repeaters, net, parity):
    # scan inputs and scan outputs behind a net, through buffers and inverters
    found = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        current, polarity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in netlist.output_ports.get(current, ()):
            if port.startswith("scan_out["):
                found.append(("port", port, polarity))
        for instance, pin in netlist.pins.get(current, ()):
            if pin == SCAN_IN_PIN:
                found.append(("flop", instance, polarity))
            elif instance.cell in repeaters and pin == "A":
                for out_pin in ("X", "Y"):
                    for bit in instance.pins.get(out_pin, ()):
                        stack.append((netlist.resolve(bit), polarity ^ repeaters[instance.cell]))
            elif instance.cell.startswith(SCAN_OUT_GATE) and pin == "A" and gated_by_enable(netlist, repeaters, instance):
                for bit in instance.pins.get("X", ()):
                    stack.append((netlist.resolve(bit), polarity))
    return found


def gated_by_enable(netlist, repeaters, instance):
    # the AND gate in front of a scan output passes the chain while scan_en is high
    other = instance.pins.get("B", [None])[0]
    return other is not None and driven_by(netlist, repeaters, netlist.resolve(other), "scan_en")


def driven_by(netlist, repeaters, net, port):
    # whether a net follows an input port through buffers and inverters
    parity = 0
    for _ in range(64):
        if netlist.input_ports.get(net) == port:
            return parity == 0
        step = None
        for instance, pin in netlist.pins.get(net, ()):
            if instance.cell in repeaters and pin in ("X", "Y"):
                step = instance.pins.get("A", [None])[0]
                parity ^= repeaters[instance.cell]
        if step is None:
            return False
        net = netlist.resolve(step)
    return False


def trace(netlist, repeaters, index):
    net = netlist.resolve(f"scan_in[{index}]")
    parity = 0
    flops = []
    visited = set()
    while True:
        found = next_elements(netlist, repeaters, net, parity)
        if len(found) != 1:
            names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found)
            after = flops[-1].name if flops else f"scan_in[{index}]"
            return flops, parity, f"after {after}: {len(found)} next elements ({names or 'none'})"
        kind, element, parity = found[0]
        if kind == "port":
            if element != f"scan_out[{index}]":
                return flops, parity, f"ends at {element}"
            return flops, parity, None
        if element.name in visited:
            return flops, parity, f"loops back to {element.name}"
        visited.add(element.name)
        flops.append(element)
        outputs = [pin for pin in ("Q", "Q_N") if element.pins.get(pin)]
        if not outputs:
            return flops, parity, f"{element.name} has no output"
        # Q_N continues the chain inverted
        nets = [(netlist.resolve(element.pins[pin][0]), pin == "Q_N") for pin in outputs]
        chosen = None
        for candidate, inverted in nets:
            if next_elements(netlist, repeaters, candidate, parity ^ inverted):
                chosen = (candidate, parity ^ inverted)
                break
        if chosen is None:
            return flops, parity, f"{element.name} drives no scan input or scan output"
        net, parity = chosen


def main():
    parser = argparse.ArgumentParser(description="Trace scan_in[i] to scan_out[i] and write "
                                                 "each chain's length for $readmemh.")
    parser.add_argument("netlist")
    parser.add_argument("output", help="hex file: one word a chain, length in bits 15:0, "
                                       "bit 16 set where the chain inverts")
    parser.add_argument("--liberty", help="standard-cell Liberty for pin directions")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()
    start = time.time()

    library, netlist = load(args.netlist, args.liberty, TOOL)
    repeaters = single_path_cells(library)

    # trace every chain
    words = []
    failures = 0
    enable_faults = 0
    in_chains = 0
    for index in range(args.chains):
        flops, parity, error = trace(netlist, repeaters, index)
        in_chains += len(flops)
        faults = sum(1 for flop in flops
                     if not driven_by(netlist, repeaters,
                                      netlist.resolve(flop.pins.get(SCAN_ENABLE_PIN, ["none"])[0]),
                                      "scan_en"))
        enable_faults += faults
        first = flops[0].name if flops else "-"
        last = flops[-1].name if flops else "-"
        note = " inverted" if parity else ""
        if error:
            failures += 1
            progress(TOOL, f"chain {index:2d}: BROKEN after {len(flops)} flops, {error}")
            words.append(0)
        else:
            progress(TOOL, f"chain {index:2d}: {len(flops):5d} flops{note}, {first} ... {last}")
            words.append(len(flops) | (parity << 16))
        if faults:
            progress(TOOL, f"chain {index:2d}: {faults} flops with {SCAN_ENABLE_PIN} not on scan_en")

    # write the lengths
    with open(args.output, "w") as handle:
        handle.write(f"// scan chain lengths of {args.netlist}\n")
        for index, word in enumerate(words):
            handle.write(f"{word:05x}\n")
    scan_flops = sum(1 for instance in netlist.instances.values()
                     if SCAN_IN_PIN in instance.pins and instance.cell in library.sequential)
    progress(TOOL, f"{in_chains} flops in {args.chains} chains, {scan_flops} scan flops in the "
                   f"netlist, written to {args.output} in {time.time() - start:.1f} s")
    if in_chains != scan_flops:
        progress(TOOL, f"{scan_flops - in_chains} scan flops are on no chain")
    if failures:
        progress(TOOL, f"FAIL {failures} chains do not reach their scan output")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
