#!/usr/bin/env python3
# Changed cones of a functional ECO

import argparse
import hashlib
import json
import os
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from gate_netlist import Library, load, progress  # noqa: E402

TOOL = "cones"
PREFIX = "eco1_"
PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1
FUNCTIONAL_MODE = {"scan_en": 0, "test_mode": 0}


class Functions:
    """Output functions of the cells, from Liberty, as Python expressions."""

    def __init__(self, paths):
        self.functions = {}
        for path in paths:
            cell = None
            pin = None
            with open(path) as handle:
                for line in handle:
                    text = line.strip()
                    match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r"pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", text)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match and cell and pin:
                        self.functions[(cell, pin)] = self.compile(match.group(1))

    @staticmethod
    def compile(text):
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", expression)
        if expression.strip() in ("0", "1"):
            expression = "0" if expression.strip() == "0" else "MASK"
        return names, compile(f"({expression}) & MASK", "<liberty>", "eval")

    def evaluate(self, cell, pin, values):
        names, code = self.functions[(cell, pin)]
        return eval(code, {"MASK": MASK}, {"values": values})


def add_macro_views(library, paths):
    for path in paths:
        macros = Library(path)
        for cell in macros.outputs:
            library.outputs[cell] = macros.outputs[cell]
            library.inputs[cell] = macros.inputs[cell]


def source_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


class Design:
    """A netlist with the value of every net under the same random patterns."""

    def __init__(self, library, functions, netlist):
        self.library = library
        self.functions = functions
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        for net, pins in netlist.pins.items():
            for instance, pin in pins:
                if self.is_output(instance, pin):
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net] = self.loads.get(net, 0) + 1
        self.values = {}

    def is_output(self, instance, pin):
        return self.library.is_output(instance.cell, pin)

    def is_state(self, instance):
        return instance.cell in self.library.sequential or not self.library.known(instance.cell)

    def input_pins(self, instance):
        for pin, bits in sorted(instance.pins.items()):
            if self.is_output(instance, pin) or len(bits) != 1:
                continue
            yield pin, self.netlist.resolve(bits[0])

    # value of a net over the patterns, from registers, macros and ports
    def value(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("const:"):
                result = MASK if current == "const:1" else 0
            elif current in self.netlist.input_ports:
                port = self.netlist.input_ports[current]
                held = FUNCTIONAL_MODE.get(port)
                result = source_value("port " + port) if held is None else (MASK if held else 0)
            elif current not in self.drivers:
                result = 0
            else:
                instance, pin = self.drivers[current]
                if self.is_state(instance):
                    if pin == "Q_N":
                        result = ~source_value(f"state {instance.name} Q") & MASK
                    else:
                        result = source_value(f"state {instance.name} {pin}")
                else:
                    sources = dict(self.input_pins(instance))
                    waiting = [source for source in sources.values() if source not in self.values]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    inputs = {name: self.values[source] for name, source in sources.items()}
                    result = self.functions.evaluate(instance.cell, pin, inputs)
            self.values[current] = result
            stack.pop()
        return self.values[net]

    # register and macro inputs, and output ports
    def endpoints(self):
        points = {}
        for instance in self.netlist.instances.values():
            if not self.is_state(instance):
                continue
            for pin, source in self.input_pins(instance):
                points[(instance.name, pin)] = source
        for port in self.netlist.outputs:
            points[("port", port)] = self.netlist.resolve(port)
        return points


def main():
    parser = argparse.ArgumentParser(description="changed cones between two synthesized netlists")
    parser.add_argument("--old", required=True, help="synthesized netlist of the released version")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released routed database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--scan-map", required=True, help="plain and scan flop pairs, as JSON")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--diode", default="sg13g2_antennanp")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library, old_netlist = load(args.old, args.liberty, TOOL)
    add_macro_views(library, args.macro_liberty)
    functions = Functions([args.liberty])
    _, new_netlist = load(args.new, args.liberty, TOOL)
    _, routed_netlist = load(args.routed, args.liberty, TOOL)
    scan_map = json.loads(args.scan_map)
    old = Design(library, functions, old_netlist)
    new = Design(library, functions, new_netlist)
    routed = Design(library, functions, routed_netlist)

    # Compare every endpoint over the patterns
    progress(TOOL, f"simulating {PATTERNS} random patterns on the three netlists")
    old_points = old.endpoints()
    new_points = new.endpoints()
    new_states = sorted(name for name, instance in new_netlist.instances.items()
                        if new.is_state(instance) and name not in old_netlist.instances)
    gone = sorted(key for key in old_points if key not in new_points)
    changed = sorted(key for key, net in new_points.items()
                     if key[0] not in new_states
                     and (key not in old_points or old.value(old_points[key]) != new.value(net)))
    progress(TOOL, f"{len(new_points)} endpoints, {len(changed)} changed, {len(gone)} gone, "
                   f"{len(new_states)} new registers")
    if gone:
        for key in gone:
            progress(TOOL, f"FAIL endpoint {key[0]}/{key[1]} is not in the new netlist")
        sys.exit(1)
    for name in new_states:
        cell = new_netlist.instances[name].cell
        if cell not in scan_map:
            progress(TOOL, f"FAIL new register {name} is a {cell}, which has no scan twin")
            sys.exit(1)

    # Routed nets by value, for logic that the routed database already has
    # Clock and reset trees, delay cells and ties are left out, so that the
    # new cells read data nets only.
    skipped = ("sg13g2_buf_16", "sg13g2_tielo", "sg13g2_tiehi", "sg13g2_dlygate4sd1_1",
               "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1")

    def digest(value):
        return hashlib.sha1(value.to_bytes(PATTERNS // 8, "little")).digest()

    candidates = {}
    room = {}
    for net in list(routed.drivers) + list(routed_netlist.input_ports):
        value = routed.value(net)
        if value in (0, MASK):
            continue
        if net in routed.drivers:
            instance, pin = routed.drivers[net]
            if instance.cell in skipped:
                continue
            if routed.is_state(instance) and not routed.library.known(instance.cell):
                continue
            rank = (0 if routed.is_state(instance) else 1, routed.loads.get(net, 0))
            reference = ["pin", instance.name, pin]
        else:
            port = routed_netlist.input_ports[net]
            rank = (2, 0)
            reference = ["port", port]
        room[net] = args.max_fanout - routed.loads.get(net, 0)
        candidates.setdefault(digest(value), []).append((rank, net, reference))
    for entries in candidates.values():
        entries.sort(key=lambda entry: entry[0])

    def existing(value):
        if value in (0, MASK):
            return None
        return candidates.get(digest(value))

    # Predict the sweep of the layout stage
    # Once the changed endpoints leave their old nets, a gate whose output
    # nothing reads (antenna diodes aside) is removed, which frees a load on
    # each of its inputs. The nets in kept keep their drivers.
    diodes = {}
    readers = {}
    for net, pins in routed_netlist.pins.items():
        for instance, pin in pins:
            if routed.is_output(instance, pin):
                continue
            if instance.cell == args.diode:
                diodes[net] = diodes.get(net, 0) + 1
            else:
                readers[net] = readers.get(net, 0) + 1

    def predict_sweep(kept):
        count = dict(readers)
        freed = {}
        dead = set()
        work = []
        for name, pin in changed:
            net = routed_netlist.resolve(routed_netlist.instances[name].pins[pin][0])
            count[net] = count.get(net, 0) - 1
            freed[net] = freed.get(net, 0) + 1
            work.append(net)
        while work:
            net = work.pop()
            if net in dead or net in kept or count.get(net, 0) > 0 or net in routed_netlist.output_ports:
                continue
            if net not in routed.drivers or routed.is_state(routed.drivers[net][0]):
                continue
            dead.add(net)
            for _, source in routed.input_pins(routed.drivers[net][0]):
                count[source] = count.get(source, 0) - 1
                freed[source] = freed.get(source, 0) + 1
                work.append(source)
        return dead, freed

    # Walk back from each changed endpoint, copying what the routed
    # database lacks. A net whose routed copies have too few free loads is
    # copied too, and the walk is repeated.
    def walk(forced):
        copies = {}
        internal = {}
        reused = set()
        for name in new_states:
            instance = new_netlist.instances[name]
            for pin, bits in instance.pins.items():
                if new.is_output(instance, pin) and bits:
                    internal[new_netlist.resolve(bits[0])] = new_netlist.resolve(bits[0])

        def visit(net):
            net = new_netlist.resolve(net)
            if net in internal or net in reused:
                return
            if net not in forced and existing(new.value(net)):
                reused.add(net)
                return
            if net.startswith("const:") or net not in new.drivers:
                progress(TOOL, f"FAIL net {net} is constant or undriven, and no tie cell drives it")
                sys.exit(1)
            instance, _ = new.drivers[net]
            if new.is_state(instance):
                progress(TOOL, f"FAIL register output {net} matches no routed net")
                sys.exit(1)
            internal[net] = f"{PREFIX}n{len(internal)}"
            copies[instance.name] = instance
            for _, source in new.input_pins(instance):
                visit(source)

        for key in changed:
            visit(new_points[key])
        for name in new_states:
            for pin, source in new.input_pins(new_netlist.instances[name]):
                if pin not in ("CLK", "RESET_B"):
                    visit(source)
        return copies, internal, reused

    for key in changed:
        if key[0] == "port":
            progress(TOOL, f"FAIL output port {key[1]} changed; only register and macro inputs are handled")
            sys.exit(1)

    forced = set()
    while True:
        copies, internal, reused = walk(forced)

        # every load that the new cells and endpoints put on a net
        loads = []
        for name, instance in sorted(copies.items()):
            for pin, source in new.input_pins(instance):
                loads.append((PREFIX + name, pin, source))
        for instance_name, pin in changed:
            loads.append((instance_name, pin, new_netlist.resolve(new_points[(instance_name, pin)])))
        for name in new_states:
            for pin, source in new.input_pins(new_netlist.instances[name]):
                if pin not in ("CLK", "RESET_B"):
                    loads.append((name, pin, source))

        # share them among the routed copies that have room once the sweep
        # is done; a copy that the sweep would take is kept, and the share
        # is made again
        kept = set()
        while True:
            dead, freed = predict_sweep(kept)
            free = {net: room[net] + freed.get(net, 0) for net in room}
            chosen = {}
            short = set()
            revived = set()
            for owner, pin, net in loads:
                if net not in reused:
                    continue
                entries = existing(new.value(net))
                ordered = [entry for entry in entries if entry[1] not in dead] + \
                          [entry for entry in entries if entry[1] in dead]
                for _, routed_net, reference in ordered:
                    if free[routed_net] > 0:
                        free[routed_net] -= 1
                        chosen[(owner, pin)] = reference
                        if routed_net in dead:
                            revived.add(routed_net)
                        break
                else:
                    short.add(net)
                    chosen[(owner, pin)] = entries[0][2]
            if not revived:
                break
            kept |= revived
        # A comb cell is copied rather than overload its routed copies. A
        # register output stays on its own net, and the layout stage gives
        # the new loads a buffer once the sweep has freed what it can.
        copyable = {net for net in short
                    if net in new.drivers and not new.is_state(new.drivers[net][0])}
        for net in sorted(short - copyable):
            progress(TOOL, f"every routed copy of {net} is at the fanout limit, left to the layout stage")
        if not copyable:
            break
        for net in sorted(copyable):
            progress(TOOL, f"routed copies of {net} are at the fanout limit, copying its driver")
        forced |= copyable

    def connection(owner, pin, net):
        net = new_netlist.resolve(net)
        if net in internal:
            return ["net", internal[net]]
        return chosen[(owner, pin)]

    # Fanout of the new nets
    new_loads = {}
    for owner, pin, net in loads:
        if net in internal:
            new_loads[net] = new_loads.get(net, 0) + 1
    for net, count in sorted(new_loads.items()):
        # a new register's output also feeds the scan chain
        limit = args.max_fanout - (1 if internal[net] == net else 0)
        if count > limit:
            progress(TOOL, f"FAIL new net {internal[net]} has {count} loads, above the limit")
            sys.exit(1)

    edits = [[name, pin, connection(name, pin, new_points[(name, pin)])] for name, pin in changed]

    flops = []
    for name in new_states:
        instance = new_netlist.instances[name]
        pins = {}
        for pin, source in new.input_pins(instance):
            if pin in ("CLK", "RESET_B"):
                target = new.value(source)
                alike = sorted(other for other, inst in routed_netlist.instances.items()
                               if routed.is_state(inst) and routed.library.known(inst.cell)
                               and pin in inst.pins and routed.value(inst.pins[pin][0]) == target)
                if not alike:
                    progress(TOOL, f"FAIL no routed register shares {name}/{pin}")
                    sys.exit(1)
                pins[pin] = ["like"] + alike
            else:
                pins[pin] = connection(name, pin, source)
        outputs = {pin: internal[new_netlist.resolve(bits[0])]
                   for pin, bits in instance.pins.items() if new.is_output(instance, pin) and bits}
        flops.append([name, scan_map[instance.cell], pins, outputs])

    # Connections of every copied cell
    cells = []
    for name, instance in sorted(copies.items()):
        pins = {}
        for pin, bits in sorted(instance.pins.items()):
            if not bits:
                continue
            net = new_netlist.resolve(bits[0])
            if new.is_output(instance, pin):
                pins[pin] = ["net", internal[net]]
            else:
                pins[pin] = connection(PREFIX + name, pin, net)
        cells.append([PREFIX + name, instance.cell, pins])
    reused_count = len({tuple(reference) for reference in chosen.values()})
    swept = sorted(routed.drivers[net][0].name for net in dead)
    progress(TOOL, f"{len(swept)} routed cells will be swept")

    # Write the edits for the layout
    def word(value):
        if isinstance(value, list):
            return "{" + " ".join(word(item) for item in value) + "}"
        text = str(value)
        if re.search(r"[\s{}\\\"]", text) or text == "":
            raise SystemExit(f"{TOOL}: name {text!r} can't be written as a Tcl word")
        return "{" + text + "}"

    def pin_list(pins):
        return "{" + " ".join(f"{pin} {word(ref)}" for pin, ref in pins.items()) + "}"

    with open(args.tcl, "w") as handle:
        handle.write(f"# ECO edits, written by eco/cones.py from {os.path.basename(args.new)}\n\n")
        handle.write("# endpoints taken off their old cone: instance, pin, new source\n")
        handle.write("set eco_endpoints {\n")
        for instance_name, pin, ref in edits:
            handle.write(f"    {{{word(instance_name)} {pin} {word(ref)}}}\n")
        handle.write("}\n\n# copied cells: name, master, connections\nset eco_cells {\n")
        for name, cell, pins in cells:
            handle.write(f"    {{{word(name)} {cell} {pin_list(pins)}}}\n")
        handle.write("}\n\n# new registers: name, scan master, inputs, outputs\nset eco_flops {\n")
        for name, cell, pins, outputs in flops:
            handle.write(f"    {{{word(name)} {cell} {pin_list(pins)} "
                         f"{{{' '.join(f'{pin} {word(net)}' for pin, net in outputs.items())}}}}}\n")
        handle.write("}\n")

    # Report the cones
    with open(args.report, "w") as handle:
        handle.write(f"old {args.old}\nnew {args.new}\nrouted {args.routed}\npatterns {PATTERNS}\n\n")
        handle.write(f"endpoints {len(new_points)}\nchanged {len(changed)}\n")
        handle.write(f"new registers {len(new_states)}\ncopied cells {len(cells)}\nswept cells {len(swept)}\n"
                     f"reused nets {reused_count}\n\n")
        for instance_name, pin in changed:
            handle.write(f"changed {instance_name}/{pin}\n")
        for name in new_states:
            handle.write(f"new register {name}\n")
        for name in swept:
            handle.write(f"swept {name}\n")
        counts = {}
        for _, cell, _ in cells:
            counts[cell] = counts.get(cell, 0) + 1
        for cell, count in sorted(counts.items()):
            handle.write(f"copied {count:4d} {cell}\n")
        for (owner, pin), reference in sorted(chosen.items()):
            handle.write(f"reused {' '.join(reference)} for {owner}/{pin}\n")
    progress(TOOL, f"{len(changed)} changed endpoints, {len(cells)} cells to copy, "
                   f"{len(flops)} new registers, {reused_count} routed nets reused")
    progress(TOOL, f"wrote {args.tcl} and {args.report}")


if __name__ == "__main__":
    main()
