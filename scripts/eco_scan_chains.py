#!/usr/bin/env python3
"""Chain data of a metal change that puts spare flops on the scan chains.

Reads the chain data and scan flop list of the layout that the change
starts from, and the change's link list (flop, the chain flop that it goes
before, and its clock), and writes both files with each flop in its place.
The positions are the flops' centres in the routed DEF. The written chains
are what the change intends; scripts/scan_table.py and
scripts/check_scan_coverage.py check them against the routed netlist.
"""

import argparse
import csv
import re
import sys


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_links(path):
    rows = []
    with open(path) as source:
        lines = [line for line in source if line.strip() and not line.startswith("#")]
    for row in csv.DictReader(lines, delimiter="\t"):
        for field in ("flop", "next", "clock"):
            if not row.get(field):
                raise SystemExit(f"eco_scan_chains: {path}: a link has no {field}")
        rows.append(row)
    if not rows:
        raise SystemExit(f"eco_scan_chains: {path} names no link")
    return rows


def cell_sizes(lef_path):
    sizes = {}
    macro = None
    with open(lef_path) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def centres(def_path, names, sizes):
    wanted = {escaped(name): name for name in names}
    found = {}
    units = None
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(def_path) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                continue
            match = placed.match(line)
            if match and match.group(1) in wanted:
                name, master = wanted[match.group(1)], match.group(2)
                if master not in sizes:
                    raise SystemExit(f"eco_scan_chains: no size for {master} of {name}")
                width, height = sizes[master]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                found[name] = (int(match.group(3)) / units + width / 2, int(match.group(4)) / units + height / 2)
    missing = [name for name in names if name not in found]
    if missing:
        raise SystemExit(f"eco_scan_chains: {def_path} places no {missing[0]}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the chain data of a metal change that puts "
                                                 "spare flops on the scan chains.")
    parser.add_argument("--chains", required=True, help="chain data of the start")
    parser.add_argument("--flops", required=True, help="scan flop list of the start")
    parser.add_argument("--links", required=True, help="the change's link list")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the change")
    parser.add_argument("--lef", required=True, help="standard-cell LEF, for the cells' sizes")
    parser.add_argument("--out-chains", required=True)
    parser.add_argument("--out-flops", required=True)
    args = parser.parse_args()

    links = read_links(args.links)
    with open(args.chains) as source:
        chain_rows = list(csv.DictReader(source))
    chains = {}
    where = {}
    for row in chain_rows:
        chain = int(row["chain"])
        chains.setdefault(chain, []).append((int(row["position"]), row))
        where[plain(row["name"])] = chain
    for chain in chains:
        chains[chain] = [row for _, row in sorted(chains[chain], key=lambda item: item[0])]

    places = centres(args.def_path, [link["flop"] for link in links], cell_sizes(args.lef))
    for link in links:
        flop, following = link["flop"], link["next"]
        if flop in where:
            raise SystemExit(f"eco_scan_chains: {flop} is already on chain {where[flop]}")
        if following not in where:
            raise SystemExit(f"eco_scan_chains: {following} is on no chain of {args.chains}")
        chain = where[following]
        members = chains[chain]
        index = next(i for i, row in enumerate(members) if plain(row["name"]) == following)
        x, y = places[flop]
        members.insert(index, {"chain": str(chain), "position": "", "name": escaped(flop),
                               "x": f"{x:.3f}", "y": f"{y:.3f}"})
        where[flop] = chain
        print(f"eco_scan_chains: {flop} into chain {chain} at position {index}, before {following}")

    with open(args.out_chains, "w", newline="") as target:
        writer = csv.DictWriter(target, fieldnames=["chain", "position", "name", "x", "y"], lineterminator="\n")
        writer.writeheader()
        for chain in sorted(chains):
            for position, row in enumerate(chains[chain]):
                writer.writerow({"chain": chain, "position": position, "name": row["name"],
                                 "x": row["x"], "y": row["y"]})
        for chain in sorted(chains):
            print(f"eco_scan_chains: chain {chain}: {len(chains[chain])} flops")

    with open(args.flops) as source:
        text = source.read().rstrip("\n")
    with open(args.out_flops, "w") as target:
        target.write(text + "\n")
        for link in links:
            x, y = places[link["flop"]]
            target.write(f"flop,{escaped(link['flop'])},{x:.3f},{y:.3f},{link['clock']},1\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
