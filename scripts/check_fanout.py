#!/usr/bin/env python3
# Schedule register fan-out by stage

import argparse
import re
import sys
import time

from gate_netlist import load, progress

TOOL = "check_fanout"

# Kit scan pins: the scan path is stitched by location and crosses stages
# by design, so it is listed but not held to the rule. Chains stitched by
# stage are held to it with --count-scan.
SCAN_PINS = {"SCD", "SCE"}

# schedule registers by instance name, with or without a cell suffix
SCHEDULE = [
    re.compile(r"^u_sched\.(strobe|cycle|tap|coef_read|floor|carrier|pending_floor|"
               r"pending_carrier|sched_west|sched_east)(\[\d+\])?(\$|$)"),
    re.compile(r"^(g_stage_\d\.)?u_stage_\d\.(schedule|sched_out)(\[\d+\])?(\$|$)"),
    re.compile(r"^(g_stage_\d\.)?u_stage_\d\.(slot_cycle|flush|tap|coef|floor_level)(\[\d+\])?(\$|$)"),
    re.compile(r"^u_output\.(slot_cycle|flush|floor|carrier)(\[\d+\])?(\$|$)"),
]

# schedule bus fields by bit, most significant first
BUS_FIELDS = [("slot_start", 1), ("slot_cycle", 7), ("flush", 1), ("tap", 7), ("coef", 36),
              ("floor", 16), ("carrier", 16)]
BUS_REGISTERS = {"schedule", "sched_out", "sched_west", "sched_east"}


def bus_field(bit):
    top = sum(width for _, width in BUS_FIELDS) - 1
    for field, width in BUS_FIELDS:
        if top - width < bit <= top:
            return field
        top -= width
    return f"bit{bit}"


# Units of cells whose names carry none, such as spares that a metal fix uses
CELL_UNITS = {}


def column(name):
    name = CELL_UNITS.get(name, name)
    match = re.search(r"(?:^|\.)u_stage_(\d)\.", name)
    if match:
        return f"stage {match.group(1)}"
    head = name.split(".")[0]
    if head in ("u_sched", "u_input", "u_interp"):
        return "west"
    if head == "u_output":
        return "output"
    if head in ("u_apb_regs", "u_config_cdc", "u_apb_reset_sync"):
        return "apb"
    if head == "u_reset_sync":
        return "reset"
    return "top"


def register_group(name):
    # group bits by register and bus field
    base = name.split("$")[0]
    match = re.match(r"^(.*)\.(\w+)(?:\[(\d+)\])?$", base)
    unit, register, bit = match.group(1), match.group(2), match.group(3)
    unit = re.sub(r"^g_stage_\d\.", "", unit)
    if register in BUS_REGISTERS and bit is not None:
        return f"{unit}.{register}.{bus_field(int(bit))}"
    return f"{unit}.{register}"


class Cone:
    """Sequential loads reached from a net through combinational cells."""

    def __init__(self, library, netlist):
        self.library = library
        self.netlist = netlist
        self.memo = {}
        self.visits = 0

    def children(self, net):
        # (instance, pin) loads of a net, and the nets that its gates drive
        loads = []
        nets = []
        for instance, pin in self.netlist.pins.get(net, ()):
            cell = instance.cell
            if self.library.is_output(cell, pin):
                continue
            if self.library.known(cell) and cell not in self.library.sequential:
                for out_pin in self.library.outputs[cell]:
                    nets.extend(self.netlist.resolve(bit) for bit in instance.pins.get(out_pin, ()))
            else:
                loads.append((instance, pin))
        return loads, nets

    def reach(self, net):
        # post-order walk, so that every net is folded after the nets it drives
        stack = [(net, False)]
        on_path = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            loads, nets = self.children(current)
            if not expanded:
                on_path.add(current)
                stack.append((current, True))
                for bit in nets:
                    if bit not in self.memo and bit not in on_path:
                        stack.append((bit, False))
                continue
            on_path.discard(current)
            self.visits += 1
            own_loads = {}
            own_scan = {}
            for bit in nets:
                sub_loads, sub_scan = self.memo.get(bit, ({}, {}))
                for key, value in sub_loads.items():
                    own_loads.setdefault(key, value)
                for key, value in sub_scan.items():
                    own_scan.setdefault(key, value)
            for instance, pin in loads:
                target = own_scan if pin in SCAN_PINS else own_loads
                target.setdefault(column(instance.name), f"{instance.name}/{pin}")
            for port in self.netlist.output_ports.get(current, ()):
                target = own_scan if port.startswith("scan_out") else own_loads
                target.setdefault("port", port)
            self.memo[current] = (own_loads, own_scan)
        return self.memo[net]


def main():
    parser = argparse.ArgumentParser(description="Check that no schedule register drives loads "
                                                 "in more than one stage.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", help="standard-cell Liberty for pin directions")
    parser.add_argument("--stages", type=int, help="stage count, by default that of the netlist")
    parser.add_argument("--verbose", action="store_true", help="list every register bit")
    parser.add_argument("--count-scan", action="store_true",
                        help="count scan inputs and scan outputs like every other load")
    parser.add_argument("--cell-units", help="table with the columns name and unit, for cells whose names "
                                             "carry no unit")
    args = parser.parse_args()
    start = time.time()

    # Read the units of the listed cells
    if args.cell_units:
        with open(args.cell_units) as handle:
            header, *rows = [line.split("\t") for line in handle.read().splitlines() if line.strip()]
        if "name" not in header or "unit" not in header:
            progress(TOOL, f"FAIL {args.cell_units} has no name and unit columns")
            return 2
        for row in rows:
            CELL_UNITS[row[header.index("name")]] = row[header.index("unit")] + "." + row[header.index("name")]
        progress(TOOL, f"{len(CELL_UNITS)} cells take their unit from {args.cell_units}")

    library, netlist = load(args.netlist, args.liberty, TOOL)

    # find the schedule registers
    registers = []
    for name, instance in netlist.instances.items():
        if instance.cell not in library.sequential:
            continue
        for pattern in SCHEDULE:
            if pattern.match(name):
                registers.append(instance)
                break
    progress(TOOL, f"{len(registers)} schedule register bits found")

    # Count the stages by their instances
    if args.stages is None:
        numbers = {int(match.group(1)) for name in netlist.instances
                   if (match := re.search(r"(?:^|\.)u_stage_(\d+)\.", name))}
        args.stages = len(numbers)
        if numbers != set(range(1, args.stages + 1)):
            progress(TOOL, f"FAIL stage instances are not numbered 1 to {args.stages}: {sorted(numbers)}")
            return 2
        progress(TOOL, f"{args.stages} stages in the netlist")

    units = ["u_sched"] + [f"u_stage_{k}" for k in range(1, args.stages + 1)] + ["u_output"]
    found = {register_group(instance.name).split(".")[0] for instance in registers}
    missing = [unit for unit in units if unit not in found]
    if missing:
        progress(TOOL, f"FAIL no schedule registers found in {', '.join(missing)}")
        return 2

    # trace each register's cone
    cone = Cone(library, netlist)
    groups = {}
    violations = []
    scan_hops = 0
    for index, instance in enumerate(sorted(registers, key=lambda item: item.name)):
        loads = {}
        scan = {}
        for pin in library.outputs[instance.cell]:
            for bit in instance.pins.get(pin, ()):
                sub_loads, sub_scan = cone.reach(netlist.resolve(bit))
                for key, value in sub_loads.items():
                    loads.setdefault(key, value)
                for key, value in sub_scan.items():
                    scan.setdefault(key, value)
        own = column(instance.name)
        if args.count_scan:
            home = set(loads) or {own}
            foreign_scan = [key for key in scan if key not in home]
            for key, value in scan.items():
                loads.setdefault(key, value)
        else:
            foreign_scan = [key for key in scan if key != own]
        scan_hops += bool(foreign_scan)
        group = groups.setdefault(register_group(instance.name),
                                  {"column": own, "bits": 0, "worst": 0, "reached": set()})
        group["bits"] += 1
        group["worst"] = max(group["worst"], len(loads))
        group["reached"].update(loads)
        if args.verbose:
            print(f"  {instance.name:60s} {len(loads)} {sorted(loads)}")
        if len(loads) > 1:
            violations.append((instance.name, loads))
        if (index + 1) % 200 == 0:
            progress(TOOL, f"traced {index + 1} of {len(registers)} registers")
    progress(TOOL, f"traced {len(registers)} registers through {cone.visits} nets "
                   f"in {time.time() - start:.1f} s")

    # table per stage
    order = ["west"] + [f"stage {k}" for k in range(1, args.stages + 1)] + ["output"]
    print()
    print(f"{'stage':8s} {'register':34s} {'bits':>5s} {'worst':>6s}  loads in")
    for stage in order:
        rows = sorted((name, group) for name, group in groups.items() if group["column"] == stage)
        if not rows:
            continue
        stage_worst = max(group["worst"] for _, group in rows)
        bits = sum(group["bits"] for _, group in rows)
        for name, group in rows:
            reached = ", ".join(sorted(group["reached"])) or "none"
            print(f"{stage:8s} {name:34s} {group['bits']:5d} {group['worst']:6d}  {reached}")
        print(f"{stage:8s} {'(all)':34s} {bits:5d} {stage_worst:6d}")
        print()
    if args.count_scan:
        print(f"{TOOL}: {scan_hops} schedule registers reach another column through a scan input "
              f"(scan loads counted)")
    else:
        print(f"{TOOL}: {scan_hops} schedule registers feed a scan input in another stage "
              f"(scan path, not counted)")
    scan_note = (f", {scan_hops} reach another column through a scan input"
                 if args.count_scan else "")

    # verdict
    if violations:
        for name, loads in violations[:20]:
            detail = "; ".join(f"{key}: {loads[key]}" for key in sorted(loads))
            print(f"{TOOL}: VIOLATION {name} reaches {len(loads)} stages ({detail})")
        if len(violations) > 20:
            print(f"{TOOL}: ... and {len(violations) - 20} more")
        print(f"{TOOL}: FAIL {len(violations)} of {len(registers)} schedule registers drive loads "
              f"in more than one stage{scan_note}")
        return 1
    worst = max(group["worst"] for group in groups.values())
    print(f"{TOOL}: PASS {len(registers)} schedule registers, each drives loads in at most "
          f"{worst} stage{scan_note} ({time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
