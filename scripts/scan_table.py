#!/usr/bin/env python3
"""Scan chain table of the routed block"""

import argparse
import csv
import subprocess
import sys
import textwrap
from pathlib import Path

from gate_netlist import load
from pin_order import (WIDTH, InputError, budgets, digest, heading, join_words, microns, paragraph, read_pins,
                       table)
from scan_lengths import SCAN_IN_PIN, single_path_cells, trace

SPARE_PREFIX = "spare_"

TITLE = "Calamine-PEX scan chains"


def plain(name):
    return name.replace("\\", "")


def spans(numbers):
    """Write sorted chain numbers as ranges, 0 to 14 and 15."""
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return join_words(str(low) if low == high else f"{low} to {high}" for low, high in runs)


def read_chains(path):
    """Chains of the flow's chain data, flop names by position."""
    chains = {}
    with open(path) as source:
        for row in csv.DictReader(source):
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), plain(row["name"])))
    if not chains:
        raise InputError(f"{path} holds no chain")
    if sorted(chains) != list(range(len(chains))):
        raise InputError(f"{path} numbers its chains {spans(chains)}, not 0 to {len(chains) - 1}")
    ordered = {}
    for index, members in sorted(chains.items()):
        members.sort()
        if [position for position, _ in members] != list(range(len(members))):
            raise InputError(f"{path}: chain {index} has positions missing or repeated")
        ordered[index] = [name for _, name in members]
    return ordered


def chain_clocks(chains, path):
    """The one clock of each chain, from the flops' domains at placement."""
    domains = {}
    with open(path) as source:
        for row in csv.DictReader(source):
            if row["kind"] == "flop":
                domains[plain(row["name"])] = row["domain"]
    clocks = {}
    for index, names in chains.items():
        missing = [name for name in names if name not in domains]
        if missing:
            raise InputError(f"{path} gives no clock for {missing[0]} of chain {index}")
        found = sorted({domains[name] for name in names})
        if len(found) != 1:
            raise InputError(f"chain {index} mixes the clocks {join_words(found)}")
        clocks[index] = found[0]
    return clocks


def check_trace(chains, netlist_path, liberty):
    """Trace every chain through the routed netlist and compare it with the chain data."""
    library, netlist = load(netlist_path, liberty, "scan_table")
    repeaters = single_path_cells(library)
    inverted = {}
    for index, names in chains.items():
        flops, parity, error = trace(netlist, repeaters, index)
        if error:
            raise InputError(f"chain {index} breaks in {netlist_path} after {len(flops)} flops, {error}")
        traced = [flop.name for flop in flops]
        if len(traced) != len(names):
            raise InputError(f"chain {index} holds {len(names)} flops in the chain data but {len(traced)} "
                             f"in the trace of {netlist_path}")
        for position, (expected, found) in enumerate(zip(names, traced)):
            if expected != found:
                raise InputError(f"chain {index} has {expected} at position {position} in the chain data "
                                 f"but {found} in the trace")
        inverted[index] = bool(parity)
        print(f"scan_table: chain {index:2d}: {len(traced)} flops, trace agrees", flush=True)

    # Every scan input and scan flop belongs to a chain
    extra = sorted(port for port in netlist.inputs
                   if port.startswith("scan_in[") and int(port[len("scan_in["):-1]) not in chains)
    if extra:
        raise InputError(f"{netlist_path} has {join_words(extra)}, which the chain data has no chain for")
    # Spare flops are scan cells with their inputs tied and stand in no
    # chain, unless a metal change has put them on one
    chained = {name for names in chains.values() for name in names}
    scan_flops = sum(1 for name, instance in netlist.instances.items()
                     if SCAN_IN_PIN in instance.pins and instance.cell in library.sequential
                     and (not name.startswith(SPARE_PREFIX) or name in chained))
    in_chains = sum(len(names) for names in chains.values())
    if scan_flops != in_chains:
        raise InputError(f"{netlist_path} has {scan_flops} scan flops but the chains hold {in_chains}")
    return inverted


def shift_settings(function, shift, clocks):
    """Test pins, the bound of a free scan_en, and clock periods of both modes."""
    held = {}
    bounds = {}
    for name in ("scan_en", "test_mode"):
        functional = function[name]["value"] if function[name]["kind"] == "held" else None
        if name == "scan_en" and shift[name]["kind"] == "async":
            held[name] = ("1 to shift, 0 to capture", functional)
            bounds[name] = shift[name]["bound"]
            continue
        if shift[name]["kind"] != "held":
            raise InputError(f"the shift constraints do not hold {name}")
        held[name] = (shift[name]["value"], functional)
    periods = {}
    for mode, budget in (("shift", shift), ("function", function)):
        for item in budget.values():
            if item["kind"] == "clock":
                periods[(mode, item["clock"])] = item["period"]
    for clock in sorted(set(clocks.values())):
        if ("shift", clock) not in periods:
            raise InputError(f"the shift constraints have no clock {clock}")
    return held, bounds, periods


def port_timing(chains, clocks, shift):
    """Shift budgets of the chain ports, each against its own chain's clock."""
    found = {}
    for index in chains:
        for name in (f"scan_in[{index}]", f"scan_out[{index}]"):
            budget = shift[name]
            if budget["kind"] != "delay":
                raise InputError(f"{name} has no port delay in the shift constraints")
            if budget["clock"] != clocks[index]:
                raise InputError(f"{name} is timed against {budget['clock']} but chain {index} shifts on "
                                 f"{clocks[index]}")
            found[name] = budget
    return found


def write_document(args, chains, clocks, inverted, pins, held, bounds, periods, timing):
    lines = []
    source = (f"Generated by scripts/scan_table.py from {args.chains} (sha256 {digest(args.chains)}), "
              f"{args.flops}, the trace of {args.netlist} (sha256 {digest(args.netlist)}), {args.def_path}, "
              f"{args.sdc} and {args.shift_sdc}. Run make {args.make_target} to write it again.")
    lines += textwrap.wrap(source, WIDTH, initial_indent=".. ", subsequent_indent="   ",
                           break_on_hyphens=False, break_long_words=False) + [""]
    lines += ["=" * len(TITLE), TITLE, "=" * len(TITLE), ""]

    # Introduction
    total = sum(len(names) for names in chains.values())
    longest = max(len(names) for names in chains.values())
    by_clock = {}
    for index, clock in clocks.items():
        by_clock.setdefault(clock, []).append(index)
    groups = join_words(f"chain{'s' if len(indexes) > 1 else ''} {spans(indexes)} on ``{clock}``"
                        for clock, indexes in by_clock.items())
    edges = sorted({pins[f"{kind}[{index}]"]["edge"] for index in chains for kind in ("scan_in", "scan_out")})
    lines += paragraph(
        f"Calamine-PEX contains {total:,} scan flops on {len(chains)} chains. Chain i runs from "
        f"``scan_in[i]`` to ``scan_out[i]``, both on the {join_words(edges)} edge, and shifts on one clock "
        f"only: {groups}. The longest chain holds {longest} flops, so a full load or unload takes "
        f"{longest} shift cycles.")
    lines += paragraph(
        f"The table is written by scripts/scan_table.py from the chain data of the routed build "
        f"({args.chains}) after every chain has been traced through the routed netlist with the same "
        f"length and flop order. The order of the flops, first at ``scan_in[i]``, is in that file.")

    # Settings
    lines += heading("Shift mode", "-")
    lines += paragraph(f"The shift mode is set by the pins below, as {args.shift_sdc} gives it.")
    rows = []
    for name, (value, functional) in held.items():
        rows.append((f"``{name}``", value, functional if functional is not None else "not held"))
    for clock in sorted(set(clocks.values())):
        period = periods[("shift", clock)]
        functional = periods.get(("function", clock))
        rows.append((f"``{clock}``", f"{period:.2f} ns ({1000 / period:.1f} MHz)",
                     f"{functional:.2f} ns" if functional is not None else ""))
    lines += table(["Pin", "Shift mode", "Functional use"], rows)
    lines += paragraph(
        "Hold ``rst_n`` and ``apb_presetn`` high while you shift. Under ``test_mode`` the reset "
        "synchronizers are bypassed, so a low reset clears the flops directly. No chain crosses between "
        "the two clocks, so their phase relation does not matter to the shift. Each ``scan_out[i]`` passes "
        "a gate on ``scan_en`` and reads 0 while ``scan_en`` is low.")

    # Port timing in the tester's terms
    inputs = sorted({(item["max"], item["min"], item["period"]) for name, item in timing.items()
                     if name.startswith("scan_in")})
    outputs = sorted({(item["max"], item["min"], item["period"]) for name, item in timing.items()
                      if name.startswith("scan_out")})
    lines += heading("Shift timing", "-")
    text = ("Every time below counts from a rising edge of the chain's clock as its registers see it on "
            "average, which is the reference of the constraint files. Add the block's clock tree latency, "
            "which the timing models give, to refer them to the clock pin.")
    for limit, early, period in inputs:
        start = "the edge" if early == 0.0 else f"{early:.2f} ns after the edge"
        text += (f" Change ``scan_in[i]`` between {start} and {limit:.2f} ns after it. The bit is taken at "
                 f"the next rising edge, {period:.2f} ns later.")
    for limit, early, period in outputs:
        end = "the next rising edge" if early == 0.0 else f"{-early:.2f} ns after the next rising edge"
        text += (f" ``scan_out[i]`` has settled {period - limit:.2f} ns after a rising edge and holds until "
                 f"{end}, so strobe it in that window.")
    text += (" A bit applied at ``scan_in[i]`` appears at ``scan_out[i]`` after as many rising edges as the "
             "chain holds flops.")
    lines += paragraph(text)
    if "scan_en" in bounds:
        lines += paragraph(
            f"``scan_en`` has no clock in this mode, so that both shift and capture are timed. Change it only "
            f"while both clocks are stopped, at least {bounds['scan_en']:.2f} ns before the next rising edge "
            f"of either clock, which is its bound from the pin to every scan flop, clock gate and "
            f"``scan_out`` gate. Its hold check is given up, so after the last edge leave it unchanged for the "
            f"time that *Calamine-PEX integration notes*, section *Version 1.3*, give.")

    # One row a chain
    lines += heading("Chains", "-")
    rows = []
    for index, names in chains.items():
        entry, leaving = pins[f"scan_in[{index}]"], pins[f"scan_out[{index}]"]
        rows.append((index, len(names), f"``{clocks[index]}``", f"{periods[('shift', clocks[index])]:.2f}",
                     entry["edge"], f"{microns(entry['x'])}, {microns(entry['y'])}",
                     f"{microns(leaving['x'])}, {microns(leaving['y'])}", entry["layer"],
                     "yes" if inverted[index] else "no"))
    lines += table(["Chain", "Flops", "Clock", "Period (ns)", "Edge", "scan_in x, y (um)", "scan_out x, y (um)",
                    "Layer", "Inverts"], rows)
    if not any(inverted.values()):
        lines += paragraph("No chain inverts, so ``scan_out[i]`` gives back exactly the bits applied at "
                           "``scan_in[i]``.")
    else:
        lines += paragraph("A chain marked as inverting gives back the complement of the bits applied at "
                           "its ``scan_in[i]``.")

    # Flops that an ECO added to the chains of its start
    if args.since:
        start = read_chains(args.since)
        known = {name for names in start.values() for name in names}
        added = [(index, position, name) for index, names in chains.items()
                 for position, name in enumerate(names) if name not in known]
        current = {name for names in chains.values() for name in names}
        gone = sorted(known - current)
        if gone:
            raise InputError(f"{len(gone)} flops of {args.since} are in no chain, the first {gone[0]}")
        lines += heading("Flops added since the start", "-")
        lines += paragraph(
            f"These flops are new against the chains of {args.since} (sha256 {digest(args.since)}), and "
            f"every other flop keeps its order. Position 0 is the flop next to ``scan_in[i]``, and the flops "
            f"after a new one in its chain move one position on.")
        rows = []
        for index, position, name in added:
            names = chains[index]
            before = names[position - 1] if position > 0 else f"scan_in[{index}]"
            after = names[position + 1] if position + 1 < len(names) else f"scan_out[{index}]"
            rows.append((f"``{name}``", index, position, f"``{before}``", f"``{after}``"))
        lines += table(["Flop", "Chain", "Position", "After", "Before"], rows)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain data of the flow, one flop a line")
    parser.add_argument("--flops", required=True, help="scan flops with their clock domains")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--shift-sdc", required=True, help="scan shift constraints")
    parser.add_argument("--liberty", help="standard-cell Liberty for pin directions")
    parser.add_argument("--since", help="chain data of an ECO's start, whose new flops get a table")
    parser.add_argument("--make-target", default="scan-table", help="target named in the header")
    parser.add_argument("--out", required=True, help="document to write")
    args = parser.parse_args()

    try:
        # Read the chains and their clocks
        print(f"scan_table: reading {args.chains} and {args.flops}", flush=True)
        chains = read_chains(args.chains)
        clocks = chain_clocks(chains, args.flops)
        print(f"scan_table: {len(chains)} chains, {sum(len(names) for names in chains.values())} flops", flush=True)

        # Trace them through the routed netlist
        inverted = check_trace(chains, args.netlist, args.liberty)

        # Read the pins and both modes' settings
        print(f"scan_table: reading {args.def_path}, {args.sdc} and {args.shift_sdc}", flush=True)
        _, edges = read_pins(args.def_path, args.netlist)
        pins = {item["name"]: item for items in edges.values() for item in items}
        for index in chains:
            for name in (f"scan_in[{index}]", f"scan_out[{index}]"):
                if name not in pins:
                    raise InputError(f"{args.def_path} has no pin {name} for chain {index}")
        function, shift = budgets(args.sdc, pins), budgets(args.shift_sdc, pins)
        held, bounds, periods = shift_settings(function, shift, clocks)
        timing = port_timing(chains, clocks, shift)
        text = write_document(args, chains, clocks, inverted, pins, held, bounds, periods, timing)
    except KeyError as error:
        print(f"scan_table: FAIL an input lacks the field or entry {error}", file=sys.stderr)
        return 1
    except (InputError, OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"scan_table: FAIL {error}", file=sys.stderr)
        return 1

    # Write the document only once every check has passed
    out = Path(args.out)
    scratch = out.with_name(out.name + ".tmp")
    scratch.write_text(text)
    scratch.replace(out)
    print(f"scan_table: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
