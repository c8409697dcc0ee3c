#!/usr/bin/env python3
"""Scan chains by stage"""

import argparse
import csv
import importlib.util
import math
import re
import sys
import time
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "scripts"))
import settings as flow_settings  # noqa: E402
from check_fanout import SCHEDULE, Cone, column  # noqa: E402
from gate_netlist import load  # noqa: E402

# Load the planner of version 1.0 by its path, because a plain import of
# scan_chains would find this file, which has the same name.
planner_spec = importlib.util.spec_from_file_location("location_chains", ROOT / "flow/scan_chains.py")
location_chains = importlib.util.module_from_spec(planner_spec)
planner_spec.loader.exec_module(location_chains)

TOOL = "scan_chains"

# Longest chain over an even share
LENGTH_GOAL = 1.10


def progress(text):
    print(f"{TOOL}: {text}", flush=True)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def is_schedule(name):
    return any(pattern.match(name) for pattern in SCHEDULE)


def load_columns(cone, library, netlist, instance):
    """Columns of a register's functional loads."""
    columns = set()
    for pin in library.outputs[instance.cell]:
        for bit in instance.pins.get(pin, ()):
            loads, _ = cone.reach(netlist.resolve(bit))
            columns.update(loads)
    return columns


def link_schedule(members):
    """Join each schedule register to a flop of its load column, which follows it."""
    by_column = {}
    for number, flop in enumerate(members):
        by_column.setdefault(flop["column"], []).append(number)
    links = []
    for number, flop in enumerate(members):
        if not flop["schedule"]:
            continue
        links += [(math.dist((flop["x"], flop["y"]), (members[other]["x"], members[other]["y"])), number, other)
                  for other in by_column.get(flop["home"], ()) if other != number]
    links.sort()

    # Take the shortest links first
    # A schedule register may follow another one of its column, so runs of
    # them form. A link that closes a loop is refused.
    after, before = {}, {}
    head_of = {number: number for number in range(len(members))}
    tail_of = dict(head_of)
    for _, first, second in links:
        if first in after or second in before or head_of[first] == second:
            continue
        after[first], before[second] = second, first
        head, tail = head_of.pop(first), tail_of.pop(second)
        tail_of[head], head_of[tail] = tail, head
    alone = [members[number]["plain"] for number, flop in enumerate(members)
             if flop["schedule"] and number not in after]
    if alone:
        raise SystemExit(f"{TOOL}: {len(alone)} schedule registers find no free flop of their load column "
                         f"in their group, such as {alone[:3]}")

    # Make one item of each run
    items = []
    for number in range(len(members)):
        if number in before:
            continue
        run = [members[number]]
        while number in after:
            number = after[number]
            run.append(members[number])
        items.append({"x": sum(flop["x"] for flop in run) / len(run), "y": sum(flop["y"] for flop in run) / len(run),
                      "end_ok": run[-1]["end_ok"] and not run[-1]["schedule"], "flops": run})
    linked = [math.dist((a["x"], a["y"]), (b["x"], b["y"]))
              for item in items for a, b in zip(item["flops"], item["flops"][1:])]
    return items, linked


def split(items, count, limit):
    """Cut items sorted by x into runs of at most limit flops, least total x extent."""
    items = sorted(items, key=lambda item: (item["x"], item["y"]))
    sizes = [0]
    for item in items:
        sizes.append(sizes[-1] + len(item["flops"]))
    xs = [item["x"] for item in items]
    total = len(items)
    unreachable = float("inf")
    cost = [0.0] + [unreachable] * total
    starts = []

    # Extend by one run a round
    # The window holds the run starts that keep the run within the limit, by
    # rising cost, so its head is the cheapest start.
    for _ in range(count):
        next_cost = [unreachable] * (total + 1)
        start_of = [0] * (total + 1)
        window = deque()
        for end in range(1, total + 1):
            start = end - 1
            if cost[start] < unreachable:
                value = cost[start] - xs[start]
                while window and window[-1][0] >= value:
                    window.pop()
                window.append((value, start))
            while window and sizes[end] - sizes[window[0][1]] > limit:
                window.popleft()
            if window:
                next_cost[end] = window[0][0] + xs[end - 1]
                start_of[end] = window[0][1]
        cost = next_cost
        starts.append(start_of)
    if cost[total] == unreachable:
        raise SystemExit(f"{TOOL}: {sizes[-1]} flops do not fit {count} chains of at most {limit}")

    # Walk the cuts back
    bounds = [total]
    for start_of in reversed(starts):
        bounds.append(start_of[bounds[-1]])
    bounds.reverse()
    return [items[low:high] for low, high in zip(bounds, bounds[1:])]


def assign(cost):
    """Least-cost match of rows to columns of a square matrix, by the Hungarian method."""
    size = len(cost)
    unreachable = float("inf")
    row_potential = [0.0] * (size + 1)
    column_potential = [0.0] * (size + 1)
    row_of = [0] * (size + 1)
    way = [0] * (size + 1)
    for row in range(1, size + 1):
        row_of[0] = row
        column = 0
        slack = [unreachable] * (size + 1)
        used = [False] * (size + 1)
        while row_of[column]:
            used[column] = True
            current = row_of[column]
            step = unreachable
            chosen = 0
            for other in range(1, size + 1):
                if used[other]:
                    continue
                value = cost[current - 1][other - 1] - row_potential[current] - column_potential[other]
                if value < slack[other]:
                    slack[other], way[other] = value, column
                if slack[other] < step:
                    step, chosen = slack[other], other
            for other in range(size + 1):
                if used[other]:
                    row_potential[row_of[other]] += step
                    column_potential[other] -= step
                else:
                    slack[other] -= step
            column = chosen

        # Shift the matches along the path found
        while column:
            previous = way[column]
            row_of[column] = row_of[previous]
            column = previous
    return {row_of[column] - 1: column - 1 for column in range(1, size + 1)}


def flops_of(items):
    return [flop for item in items for flop in item["flops"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--flops", required=True, help="flops and scan ports after global placement")
    parser.add_argument("--tcl", required=True, help="chains for the stitching stage")
    parser.add_argument("--csv", required=True, help="chains, one flop a line")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--liberty", help="standard-cell Liberty for pin directions")
    args = parser.parse_args()
    start = time.time()

    values = flow_settings.load(args.settings)
    clk_chains = int(values["scan_chains_clk"])
    apb_chains = int(values["scan_chains_apb"])
    stage_count = int(values["stage_count"])
    margin = flow_settings.number(values, "scan_slice_margin")
    main_clock, apb_clock = values["scan_clock_main"], values["scan_clock_apb"]
    stages = [f"stage {k}" for k in range(1, stage_count + 1)]

    # Read the placed flops
    flops = []
    ports = {}
    with open(args.flops) as source:
        for row in csv.DictReader(source):
            if row["kind"] == "port":
                ports[row["name"]] = (float(row["x"]), float(row["y"]))
                continue
            if row["domain"] not in (main_clock, apb_clock):
                raise SystemExit(f"{TOOL}: {row['name']} is clocked by '{row['domain']}'")
            flops.append({"name": row["name"], "plain": plain(row["name"]), "x": float(row["x"]),
                          "y": float(row["y"]), "domain": row["domain"], "end_ok": row["end_ok"] == "1"})
    for clock in (main_clock, apb_clock):
        progress(f"{sum(flop['domain'] == clock for flop in flops)} flops on {clock}")

    # Trace each flop's functional loads
    library, netlist = load(args.netlist, args.liberty, TOOL)
    missing = [flop["plain"] for flop in flops if flop["plain"] not in netlist.instances]
    if missing:
        raise SystemExit(f"{TOOL}: {len(missing)} placed flops are not in {args.netlist}, "
                         f"such as {missing[:3]}")
    cone = Cone(library, netlist)
    for flop in flops:
        columns = load_columns(cone, library, netlist, netlist.instances[flop["plain"]])
        flop["column"] = column(flop["plain"])
        flop["home"] = next(iter(columns)) if len(columns) == 1 and columns != {"port"} else flop["column"]
        flop["schedule"] = is_schedule(flop["plain"])
    moved = sum(flop["home"] != flop["column"] for flop in flops)
    progress(f"traced {len(flops)} flops through {cone.visits} nets in {time.time() - start:.1f} s, "
             f"{moved} serve a column other than their own")

    # Sort the flops into chain groups
    groups = {name: [] for name in stages + ["other", "apb"]}
    for flop in flops:
        if flop["domain"] == apb_clock:
            groups["apb"].append(flop)
        elif flop["home"] in stages:
            groups[flop["home"]].append(flop)
        else:
            groups["other"].append(flop)
    clk_total = sum(len(groups[name]) for name in groups if name != "apb")
    even = math.ceil(clk_total / clk_chains)
    progress(f"{clk_total} flops on {main_clock} in {clk_chains} chains, {even} a chain if even")

    # Hold the longest chain to the mean of the main clock's chains, or of all
    basis = values.get("scan_length_mean", "clk")
    if basis == "all":
        even = math.ceil(len(flops) / (clk_chains + apb_chains))
    elif basis != "clk":
        raise SystemExit(f"{TOOL}: scan_length_mean is '{basis}', wants clk or all")
    limit = math.floor(even * LENGTH_GOAL)
    progress(f"mean over {basis} chains {even} flops, at most {limit} a chain")

    # Give every stage the fewest chains that keep its largest within the limit
    stage_chains = max(math.ceil(len(groups[name]) / limit) for name in stages)
    other_chains = clk_chains - stage_chains * stage_count
    if other_chains < 1:
        raise SystemExit(f"{TOOL}: {clk_chains} chains on {main_clock} leave none beside "
                         f"{stage_chains} a stage for {stage_count} stages")
    counts = {name: stage_chains for name in stages}
    counts.update(other=other_chains, apb=apb_chains)
    progress(f"{stage_chains} chains a stage, {other_chains} for the other units on {main_clock}")

    # Cut each group into compact chains
    chains = []
    for name, members in groups.items():
        schedule = sum(flop["schedule"] for flop in members)
        joined = sum(flop["home"] != flop["column"] for flop in members)
        progress(f"group {name}: {len(members)} flops ({joined} joined by their loads, "
                 f"{schedule} schedule registers), {counts[name]} chains")
        if len(members) < counts[name]:
            raise SystemExit(f"{TOOL}: group {name} has too few flops for {counts[name]} chains")
        group_limit = limit if name != "apb" else math.ceil(len(members) / counts[name] * LENGTH_GOAL)
        items, linked = link_schedule(members)
        if linked:
            progress(f"group {name}: {len(linked)} schedule links, {sum(linked) / 1000:.1f} mm, "
                     f"{sum(length > 100 for length in linked)} over 100 um, longest {max(linked):.0f} um")
        for part in split(items, counts[name], group_limit):
            chains.append({"group": name, "items": part, "flops": flops_of(part)})

    # Give each chain the frozen pins over its flops
    # A pin beyond a chain's span costs far more than any distance to its
    # centre, so the match keeps every pin over its flops where it can.
    def pin_x(index):
        return (ports[f"scan_in[{index}]"][0] + ports[f"scan_out[{index}]"][0]) / 2

    def pin_cost(chain, index):
        xs = [flop["x"] for flop in chain["flops"]]
        outside = max(min(xs) - pin_x(index), pin_x(index) - max(xs), 0.0)
        return 1000.0 * outside + abs(pin_x(index) - sum(xs) / len(xs))

    numbered = {}
    for indices, part in ((range(clk_chains), [chain for chain in chains if chain["group"] != "apb"]),
                          (range(clk_chains, clk_chains + apb_chains),
                           [chain for chain in chains if chain["group"] == "apb"])):
        match = assign([[pin_cost(chain, index) for index in indices] for chain in part])
        for row, chain in enumerate(part):
            numbered[indices[match[row]]] = chain

    # Order each chain and end it on a safe flop
    far = []
    wrong_next = []
    schedule_total = 0
    for index in sorted(numbered):
        chain = numbered[index]
        items = location_chains.end_safely(location_chains.chain_order(chain["items"], pin_x(index)))
        order = chain["flops"] = flops_of(items)
        length = sum(math.dist((a["x"], a["y"]), (b["x"], b["y"])) for a, b in zip(order, order[1:]))
        xs = [flop["x"] for flop in order]
        distance = max(min(xs) - pin_x(index), pin_x(index) - max(xs), 0.0)
        if index < clk_chains and distance > margin:
            far.append(f"chain {index} {distance:.1f} um")
        for flop, after in zip(order, order[1:] + [None]):
            if flop["schedule"]:
                schedule_total += 1
                if after is None or after["column"] != flop["home"]:
                    wrong_next.append(flop["plain"])
        progress(f"chain {index}: {chain['group']}, {len(order)} flops, {length / 1000:.1f} mm between "
                 f"them, pins at x {pin_x(index):.1f} over flops at {min(xs):.1f} to {max(xs):.1f}")

    # Report the longest chain and the rules
    longest = max(range(clk_chains), key=lambda index: len(numbered[index]["flops"]))
    size = len(numbered[longest]["flops"])
    progress(f"longest chain {longest} ({numbered[longest]['group']}), {size} flops, "
             f"{100 * (size / even - 1):+.1f}% on {even}, goal at most {limit}")
    progress(f"{schedule_total - len(wrong_next)} of {schedule_total} schedule registers drive the scan "
             f"input of a flop in their load column")
    if wrong_next:
        raise SystemExit(f"{TOOL}: {len(wrong_next)} schedule registers lead the chain into another "
                         f"column or to a scan output, such as {wrong_next[:3]}")
    if far:
        raise SystemExit(f"{TOOL}: scan pins beyond {margin:g} um of their flops: {far}")

    # Write the chains
    with open(args.tcl, "w") as tcl, open(args.csv, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["chain", "position", "name", "x", "y"])
        tcl.write("# Scan chains\n\nset scan_chains {\n")
        for index in sorted(numbered):
            tcl.write(f"    {index} {{\n")
            for position, flop in enumerate(numbered[index]["flops"]):
                tcl.write(f"        {{{flop['name']}}}\n")
                writer.writerow([index, position, flop["name"], flop["x"], flop["y"]])
            tcl.write("    }\n")
        tcl.write("}\n")
    progress(f"wrote {args.tcl} and {args.csv}")


if __name__ == "__main__":
    main()
