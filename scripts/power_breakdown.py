#!/usr/bin/env python3
"""Power breakdown by cell class and unit"""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

TOOL = "power_breakdown"

# Clock tree cells by instance name, as the clock tree stage names them
CLOCK_TREE = re.compile(r"^(clkbuf_|clock_(root|drop|trunk|hub|branch|pad|split))")
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
UNITS_KEPT_APART = ("u_mac_env", "u_mac_i", "u_mac_q", "u_vector", "u_rotate", "u_cordic")

# A flop whose output moves in fewer than this share of clock cycles is idle.
IDLE_SHARE = 0.01


def progress(text):
    print(f"{TOOL}: {text}", file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "")


def cell_class(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "sram"
    if cell in CLOCK_GATES:
        return "clock gate"
    if CLOCK_TREE.match(instance):
        return "clock tree"
    if re.match(r"sg13g2_s?df", cell):
        return "flop"
    if re.match(r"sg13g2_(fill|decap|antenna|tie)", cell):
        return "fill, tie, antenna"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffer"
    return "combinational"


def unit_of(instance):
    name = re.sub(r"^g_stage_\d\.", "", plain(instance))
    parts = name.split(".")
    if len(parts) < 2:
        return "top"
    if parts[0].startswith("u_stage_") and len(parts) > 2 and parts[1] in UNITS_KEPT_APART:
        return f"{parts[0]}.{parts[1]}"
    if parts[0].startswith("u_output") and len(parts) > 2 and parts[1] in UNITS_KEPT_APART:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def bank_of(instance):
    name = re.sub(r"^g_stage_\d\.", "", plain(instance)).split("$")[0]
    name = re.sub(r"u_stage_\d", "u_stage_k", name)
    return re.sub(r"\[\d+\]", "", name)


def read_activity(path):
    """Toggle rates of flop outputs and the clock's rate, from sign-off's annotation."""
    rates = {}
    clock_rate = None
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if not match:
            continue
        name = plain(match.group(1))
        if name == "clk":
            clock_rate = float(match.group(2))
        elif name.endswith(".Q"):
            rates[name[:-2]] = float(match.group(2))
    if clock_rate is None:
        raise SystemExit(f"{TOOL}: FAIL no activity for clk in {path}")
    return rates, clock_rate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("activity", help="sign-off's activity/activity.tcl")
    parser.add_argument("--banks", type=int, default=25, help="flop banks to list")
    args = parser.parse_args()

    # Read the instances and the activity
    rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        raise SystemExit(f"{TOOL}: FAIL no power table in {args.instances}")
    rates, clock_rate = read_activity(args.activity)
    progress(f"{len(rows)} instances, {len(rates)} flop outputs with activity")

    # Sum by class, by unit and by flop bank
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.Counter())
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    idle = [0, 0.0]
    missing = 0
    total = 0.0
    for row in rows:
        instance, cell = row["instance"], row["cell"]
        internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        power = float(row["total_w"])
        total += power
        kind = cell_class(instance, cell)
        entry = by_class[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        if kind in ("flop", "sram", "clock gate"):
            by_unit[unit_of(instance)][kind] += power
        if kind != "flop":
            continue
        rate = rates.get(plain(instance))
        if rate is None:
            missing += 1
            continue
        share = rate / (clock_rate / 2)
        bank = banks[bank_of(instance)]
        bank[0] += 1
        bank[1] += power
        bank[2] += share
        bank[3] += "DFFE" in instance
        if share < IDLE_SHARE:
            idle[0] += 1
            idle[1] += power
    if missing:
        raise SystemExit(f"{TOOL}: FAIL {missing} flops have no output activity")

    # Print the class table
    print(f"Total {total * 1e3:.2f} mW over {len(rows)} instances")
    print()
    print(f"| {'Class':20s} | {'Cells':>7s} | {'Internal mW':>11s} | {'Switching mW':>12s} | {'Leakage mW':>10s} | {'Total mW':>8s} |")
    print(f"|{'-' * 22}|{'-' * 9}|{'-' * 13}|{'-' * 14}|{'-' * 12}|{'-' * 10}|")
    for kind, (count, internal, switching, leakage) in sorted(by_class.items(), key=lambda item: -sum(item[1][1:])):
        print(f"| {kind:20s} | {count:7d} | {internal * 1e3:11.2f} | {switching * 1e3:12.2f} | "
              f"{leakage * 1e3:10.3f} | {(internal + switching + leakage) * 1e3:8.2f} |")
    print()

    # Print flops, SRAMs and gates by unit
    print(f"| {'Unit':22s} | {'Flops mW':>8s} | {'SRAMs mW':>8s} | {'Gates mW':>8s} |")
    print(f"|{'-' * 24}|{'-' * 10}|{'-' * 10}|{'-' * 10}|")
    for unit in sorted(by_unit):
        counts = by_unit[unit]
        print(f"| {unit:22s} | {counts['flop'] * 1e3:8.2f} | {counts['sram'] * 1e3:8.2f} | {counts['clock gate'] * 1e3:8.2f} |")
    print()

    # Print the largest flop banks
    flops = sum(bank[0] for bank in banks.values())
    print(f"Flops whose output moves in under {IDLE_SHARE:.0%} of cycles: {idle[0]} of {flops}, "
          f"{idle[1] * 1e3:.2f} mW")
    print()
    print(f"| {'Flop bank (all stages)':44s} | {'Bits':>5s} | {'With enable':>11s} | {'mW':>6s} | {'Output moves':>12s} |")
    print(f"|{'-' * 46}|{'-' * 7}|{'-' * 13}|{'-' * 8}|{'-' * 14}|")
    for name, (count, power, share, enabled) in sorted(banks.items(), key=lambda item: -item[1][1])[:args.banks]:
        print(f"| {name:44s} | {count:5d} | {enabled:11d} | {power * 1e3:6.2f} | {share / count:12.4f} |")
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
