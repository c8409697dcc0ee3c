#!/usr/bin/env python3
"""Scan chain ordering"""

import argparse
import csv
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings as flow_settings  # noqa: E402


def serpentine(flops, north_first=True):
    """Order flops in bands across their box, north to south or back."""
    if not flops:
        return []
    xs = [flop["x"] for flop in flops]
    ys = [flop["y"] for flop in flops]
    area = max(1.0, (max(xs) - min(xs)) * (max(ys) - min(ys)))
    band = max(4.0, math.sqrt(area / len(flops)))
    top = max(ys)
    rows = {}
    for flop in flops:
        rows.setdefault(int((top - flop["y"]) / band), []).append(flop)
    order = []
    for count, row in enumerate(sorted(rows, reverse=not north_first)):
        order += sorted(rows[row], key=lambda flop: flop["x"], reverse=count % 2 == 1)
    return order


def chain_order(flops, start_x):
    """Run down one half of the slice and back up the other, ending north."""
    middle = sorted(flop["x"] for flop in flops)[len(flops) // 2]
    west = [flop for flop in flops if flop["x"] < middle]
    east = [flop for flop in flops if flop["x"] >= middle]
    first, second = (west, east) if abs(start_x - min(f["x"] for f in flops)) <= abs(
        start_x - max(f["x"] for f in flops)) else (east, west)
    return serpentine(first, north_first=True) + serpentine(second, north_first=False)


def end_safely(order):
    """Move the last flop that may end a chain to its end."""
    for index in range(len(order) - 1, -1, -1):
        if order[index]["end_ok"]:
            order.append(order.pop(index))
            return order
    raise SystemExit("scan_chains: no flop in the chain may end it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--flops", required=True, help="flops and scan ports after global placement")
    parser.add_argument("--tcl", required=True, help="chains for the stitching stage")
    parser.add_argument("--csv", required=True, help="chains, one flop a line")
    args = parser.parse_args()

    values = flow_settings.load(args.settings)
    clk_chains = int(values["scan_chains_clk"])
    apb_chains = int(values["scan_chains_apb"])
    main_clock, apb_clock = values["scan_clock_main"], values["scan_clock_apb"]

    # Read the placed flops
    flops = {main_clock: [], apb_clock: []}
    ports = {}
    with open(args.flops) as source:
        for row in csv.DictReader(source):
            if row["kind"] == "port":
                ports[row["name"]] = (float(row["x"]), float(row["y"]))
                continue
            if row["domain"] not in flops:
                raise SystemExit(f"scan_chains: {row['name']} is clocked by '{row['domain']}'")
            flops[row["domain"]].append({"name": row["name"], "x": float(row["x"]),
                                         "y": float(row["y"]), "end_ok": row["end_ok"] == "1"})
    for clock, members in flops.items():
        print(f"scan_chains: {len(members)} flops on {clock}")

    # Cut the main clock's flops into slices from west to east
    chains = {}
    members = sorted(flops[main_clock], key=lambda flop: (flop["x"], flop["y"]))
    for index in range(clk_chains):
        part = members[len(members) * index // clk_chains:len(members) * (index + 1) // clk_chains]
        chains[index] = part
    slices = sorted(chains, key=lambda index: ports[f"scan_in[{index}]"][0])
    chains = {index: chains[slot] for index, slot in zip(slices, range(clk_chains))}
    apb = sorted(flops[apb_clock], key=lambda flop: (flop["x"], flop["y"]))
    for offset in range(apb_chains):
        chains[clk_chains + offset] = apb[len(apb) * offset // apb_chains:len(apb) * (offset + 1) // apb_chains]

    # Order each chain and end it on a safe flop
    with open(args.tcl, "w") as tcl, open(args.csv, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["chain", "position", "name", "x", "y"])
        tcl.write("# Scan chains\n\nset scan_chains {\n")
        for index in sorted(chains):
            if not chains[index]:
                raise SystemExit(f"scan_chains: chain {index} is empty")
            order = end_safely(chain_order(chains[index], ports[f"scan_in[{index}]"][0]))
            length = sum(math.dist((a["x"], a["y"]), (b["x"], b["y"])) for a, b in zip(order, order[1:]))
            print(f"scan_chains: chain {index}: {len(order)} flops, {length / 1000:.1f} mm between them")
            tcl.write(f"    {index} {{\n")
            for position, flop in enumerate(order):
                tcl.write(f"        {{{flop['name']}}}\n")
                writer.writerow([index, position, flop["name"], flop["x"], flop["y"]])
            tcl.write("    }\n")
        tcl.write("}\n")
    print(f"scan_chains: wrote {args.tcl} and {args.csv}")


if __name__ == "__main__":
    main()
