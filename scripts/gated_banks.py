#!/usr/bin/env python3
# Gated banks and their load enables

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

FLOP_PINS = {"CLK", "D", "Q", "RESET_B", "SCD", "SCE"}
HELD_LOW = ("scan_en", "test_mode")
EXHAUSTIVE_LEAVES = 18
REPEATS = 16


def log(text):
    print(f"gated_banks: {text}", file=sys.stderr, flush=True)


# Liberty: pin directions and functions
def read_liberty(paths):
    cells = {}
    token = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^)"]+?)"?\s*\)|direction\s*:\s*"?(\w+)|function\s*:\s*"([^"]*)"')
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for match in token.finditer(handle.read()):
                kind, name, direction, function = match.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, {"out": {}, "in": set()})
                elif kind in ("pin", "bus"):
                    pin = re.sub(r"\[\d+\]$", "", name)
                elif direction and cell is not None and pin is not None:
                    if direction == "output":
                        cell["out"].setdefault(pin, None)
                    elif direction == "input":
                        cell["in"].add(pin)
                elif function is not None and cell is not None and pin in cell["out"]:
                    cell["out"][pin] = function
    return cells


def compile_function(text):
    # values are bit-parallel integers, and MASK holds as many ones as there are states
    if text in ("0", "1"):
        code = compile("MASK" if text == "1" else "0", text, "eval")
        return (lambda pins: eval(code, {}, pins)), []
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    python = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    code = compile(f"({python}) & MASK", text, "eval")
    return (lambda pins: eval(code, {}, pins)), names


# Structural Verilog of one flat module
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[(){}.,;\[\]:#]", text)
    cells = {}
    inputs = []
    buses = {}
    position = 0

    def name_at(index):
        name = tokens[index]
        return name[1:] if name.startswith("\\") else name

    def expression(index):
        # one net, a bit of a bus, a constant or a concatenation
        if tokens[index] == "{":
            nets = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                found, index = expression(index)
                nets.extend(found)
            return nets, index + 1
        name = name_at(index)
        index += 1
        if index < len(tokens) and tokens[index] == "[" and not tokens[index - 1].startswith("\\"):
            name = f"{name}[{tokens[index + 1]}]"
            index += 3
        elif name in buses:
            return [f"{name}[{bit}]" for bit in buses[name]], index
        return [name], index

    while position < len(tokens):
        word = tokens[position]
        if word in ("input", "output", "wire"):
            end = tokens.index(";", position)
            bits = None
            if tokens[position + 1] == "[":
                high, low = int(tokens[position + 2]), int(tokens[position + 4])
                bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
                names = [name_at(i) for i in range(position + 6, end) if tokens[i] != ","]
            else:
                names = [name_at(i) for i in range(position + 1, end) if tokens[i] != ","]
            for name in names:
                if bits is not None:
                    buses[name] = bits
                if word == "input":
                    inputs.extend([f"{name}[{bit}]" for bit in bits] if bits is not None else [name])
            position = end + 1
        elif word in ("module", "endmodule"):
            position = tokens.index(";", position) + 1 if word == "module" else position + 1
        else:
            kind, instance = word, name_at(position + 1)
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    nets, position = expression(position + 3)
                    pins[pin] = nets
                    position += 1
                else:
                    position += 1
            cells[instance] = (kind, pins)
            position += 2
    return cells, inputs


class Design:
    def __init__(self, cells, inputs, library):
        self.inputs = inputs
        self.driver = {}
        self.loads = defaultdict(list)
        self.logic = {}
        self.flops = {}
        self.gates = {}
        self.leaves = set(inputs)
        functions = {}
        for instance, (kind, pins) in cells.items():
            info = library.get(kind)
            if info is None:
                sys.exit(f"gated_banks: no Liberty cell for {kind} ({instance})")
            outputs = {pin: nets for pin, nets in pins.items() if pin in info["out"]}
            if "GCLK" in outputs:
                self.gates[instance] = pins
            elif "IQ" in str(info["out"].get("Q")) and set(pins) <= FLOP_PINS:
                self.flops[instance] = pins
            for pin, nets in outputs.items():
                for bit, net in enumerate(nets):
                    self.driver[net] = (instance, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]")
            for pin, nets in pins.items():
                if pin not in outputs:
                    for net in nets:
                        self.loads[net].append(instance)
            combinational = [pin for pin, function in info["out"].items()
                             if function and not re.search(r"IQ|int_|CLK", function)]
            if len(combinational) == len(outputs) == 1 and instance not in self.flops:
                pin = combinational[0]
                key = (kind, pin)
                if key not in functions:
                    functions[key] = compile_function(info["out"][pin])
                function, names = functions[key]
                self.logic[outputs[pin][0]] = (function, [(name, pins[name][0]) for name in names])
            else:
                for nets in outputs.values():
                    self.leaves.update(nets)
        self.order = self.sort()
        self.rank = {net: index for index, net in enumerate(self.order)}

    def sort(self):
        # combinational nets in an order in which every input comes first
        order, state = [], {}
        for start in self.logic:
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) or net not in self.logic:
                    continue
                state[net] = 1
                stack.append((net, True))
                for _, source in self.logic[net][1]:
                    if source in self.logic and not state.get(source):
                        stack.append((source, False))
        return order

    def cone(self, nets):
        # combinational nets and leaves behind the given nets
        seen, stack, leaves = set(), list(nets), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.logic:
                stack.extend(source for _, source in self.logic[net][1])
            else:
                leaves.add(net)
        return sorted((net for net in seen if net in self.logic), key=self.rank.get), leaves

    def within(self, net, target, depth):
        # target among the inputs of the gates up to depth levels behind net
        frontier = {net}
        for _ in range(depth):
            following = set()
            for item in frontier:
                if item in self.logic:
                    for _, source in self.logic[item][1]:
                        if source == target:
                            return True
                        following.add(source)
            frontier = following
        return False

    def evaluate(self, values, nets, overrides, mask):
        local = dict(overrides)
        for net in nets:
            function, sources = self.logic[net]
            pins = {name: local.get(source, values.get(source, 0)) for name, source in sources}
            pins["MASK"] = mask
            local[net] = function(pins)
        return local


# Sign-off facts: activity a pin and setup slack an endpoint
def read_activity(path):
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = line_form.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = float(match.group(2))
    return activity


def read_slack(paths):
    slack = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 6 and fields[:3] == ["slack", "max", "setup"]:
                    instance, _, pin = fields[5].rpartition("/")
                    if pin == "D":
                        value = float(fields[4])
                        slack[instance] = min(value, slack.get(instance, value))
    return slack


def read_modules(paths):
    # the module of each instance name, and the modules from the top down
    modules, children = {}, {}
    form = re.compile(r"\b(pex_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", re.S)
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            children[name] = []
            for kind, instance in form.findall(body):
                modules.setdefault(instance, kind)
                if kind not in children[name]:
                    children[name].append(kind)
    used = {kind for kinds in children.values() for kind in kinds}
    order, stack = [], sorted(set(children) - used, reverse=True)
    while stack:
        name = stack.pop()
        if name not in order:
            order.append(name)
            stack.extend(reversed(children.get(name, [])))
    return modules, order


def register_name(flop):
    return re.sub(r"(\[\d+\])*\$.*$", "", flop).rsplit(".", 1)[-1]


def leaf_activity(activity, design, net):
    if net in design.inputs:
        return activity.get(net)
    instance, pin = design.driver[net]
    return activity.get(f"{instance}.{pin}")


# Per-flop tests on random states
def judge_flop(design, values, flop, cone, others, enable, rng, mask):
    q = design.flops[flop]["Q"][0]
    d = design.flops[flop]["D"][0]
    width = mask.bit_length()
    flipped = design.evaluate(values, cone, {q: values[q] ^ mask}, mask)
    redrawn = design.evaluate(values, cone, {net: rng.getrandbits(width) for net in others}, mask)
    e0, d0, q0 = values[enable], values[d], values[q]
    e1, d1 = flipped.get(enable, e0), flipped.get(d, d0)
    e2, d2 = redrawn.get(enable, e0), redrawn.get(d, d0)
    opened = e0 & e1
    return {
        "opened": bin(e0).count("1"),
        "unheld": ~e0 & (d0 ^ q0) & mask != 0,
        "follows": opened & (d0 ^ d1) & ~(d0 ^ q0) & mask != 0,
        "inverts": opened & (d0 ^ d1) & (d0 ^ q0) != 0,
        "reads_bank": e0 & e2 & (d0 ^ d2) != 0,
    }


def classify(tests):
    if tests["inverts"] or tests["reads_bank"]:
        return "self"
    if tests["unheld"]:
        return "unheld"
    if tests["follows"]:
        return "inner"
    return "hold"


def gated_banks(design):
    # the flops behind each gate
    banks = defaultdict(list)
    gate_of_clock = {pins["GCLK"][0]: gate for gate, pins in design.gates.items()}
    for flop, pins in design.flops.items():
        gate = gate_of_clock.get(pins["CLK"][0])
        if gate:
            banks[gate].append(flop)
    return banks


def judge_banks(design, banks, rng):
    # Every flop is tried on states in which each leaf of its gate's enable
    # takes every combination, repeated with random values on all other
    # leaves, so that a rare enable still opens. Scan is held off.
    kinds, data, sampled = {}, {}, []
    for gate, flops in sorted(banks.items()):
        enable = design.gates[gate]["GATE"][0]
        bank_q = {design.flops[flop]["Q"][0] for flop in flops}
        _, gate_leaves = design.cone([enable])
        gate_leaves -= set(HELD_LOW)
        cones = {}
        for flop in flops:
            nets, leaves = design.cone([design.flops[flop]["D"][0], enable])
            others = [net for net in bank_q if net in leaves and net != design.flops[flop]["Q"][0]]
            cones[flop] = (nets, others, leaves)
        data[gate] = set().union(*(leaves for _, _, leaves in cones.values())) - bank_q - gate_leaves - set(HELD_LOW)
        if gate_leaves & bank_q:
            kinds.update((flop, "change") for flop in flops)
            continue
        controls = sorted(gate_leaves)
        if len(controls) > EXHAUSTIVE_LEAVES:
            sampled.append(gate)
            controls = []
        states = 1 << len(controls)
        repeats = max(REPEATS, 4096 // states)
        width = states * repeats
        mask = (1 << width) - 1
        values = {}
        for index, net in enumerate(controls):
            pattern = sum(1 << state for state in range(states) if state >> index & 1)
            values[net] = sum(pattern << (states * repeat) for repeat in range(repeats))
        for leaves in [bank_q] + [leaves for _, _, leaves in cones.values()]:
            for net in leaves:
                if net not in values:
                    values[net] = 0 if net in HELD_LOW else rng.getrandbits(width)
        union = sorted(set().union(*(set(nets) for nets, _, _ in cones.values())), key=design.rank.get)
        values.update(design.evaluate(values, union, {}, mask))
        opened = None
        for flop in flops:
            nets, others, _ = cones[flop]
            tests = judge_flop(design, values, flop, nets, others, enable, rng, mask)
            kinds[flop] = classify(tests)
            opened = tests["opened"]
        log(f"{gate}: {len(flops)} flops on {width} states, open in {opened}")
        if not 0 < opened < width:
            sys.exit(f"gated_banks: {gate} is open in {opened} of {width} states, which can't show its hold")
    for gate in sampled:
        log(f"{gate}: its enable has too many leaves to try them all, so its states were random")
    return kinds, data


def bank_class(kinds):
    found = set(kinds)
    return next(kind for kind in ("change", "self", "unheld", "inner", "hold") if kind in found)


QUIET_RATIO = 1.5

REASONS = {
    "change": ("kept", "its gate opens on a change"),
    "self": ("kept", "its next state reads the bank itself"),
    "unheld": ("kept", "it has no hold arm to take off"),
    "moves": ("kept", "its D input moves between loads"),
    "shared": ("kept", "its gate is shared by banks with different load conditions"),
    "quiet": ("loses enable", "its D input is quiet while the gate is closed"),
    "timing": ("loses enable", "its hold multiplexer is on a path within {margin} ns of failing"),
}


def choose(verdict, ratio, worst, margin):
    if verdict not in ("hold", "inner"):
        return verdict
    if worst is not None and worst < margin:
        return "timing"
    if verdict == "inner":
        return "shared"
    return "quiet" if ratio <= QUIET_RATIO else "moves"


def write_table(path, rows, margin, module_order, note):
    groups, instances = {}, defaultdict(int)
    for row in rows:
        key = (row["module"], row["gate"].rsplit(".", 2)[-2], row["registers"])
        groups.setdefault(key, []).append(row)
        instances[key[:2]] += 1
    lines = [".. " + "\n   ".join(note), "", ".. list-table::", "   :header-rows: 1", "   :widths: 16 30 8 10 10 10 16", "",
             "   * - Unit", "     - Bank", "     - Bits", "     - Loads a slot",
             "     - Source toggles per bit toggle", "     - Worst setup (ns)", "     - Choice"]
    ranked = sorted(groups.items(), key=lambda item: (module_order.index(item[0][0]), item[0]))
    for (module, gate, registers), members in ranked:
        choices = {row["choice"] for row in members}
        if len(choices) > 1:
            sys.exit(f"gated_banks: the instances of {module} {gate} differ: {sorted(choices)}")
        choice = choices.pop()
        action, reason = REASONS[choice]
        if members[0]["class"] == "inner" and choice == "timing":
            action, reason = "own gates, loses enable", "the words shared a gate with different load conditions, and " + reason
        bits = sorted({row["flops"] for row in members})
        loads = [row["loads_per_slot"] for row in members]
        ratios = [row["source_per_q"] for row in members if row["source_per_q"] is not None]
        slacks = [row["worst_setup_ns"] for row in members if row["worst_setup_ns"] is not None]
        # name the instances where a module's gate falls in several rows
        if len(members) < instances[(module, gate)]:
            paths = [re.sub(r"g_\w+\.", "", row["gate"].rsplit(".", 2)[0]) for row in members]
            unit = f"``{module}`` in " + ", ".join(f"``{path}``" for path in sorted(paths))
        else:
            unit = f"``{module}``" + (f" ({len(members)})" if len(members) > 1 else "")
        lines += [
            f"   * - {unit}",
            f"     - ``{gate}``: " + ", ".join(f"``{name}``" for name in registers.split(",")),
            "     - " + " or ".join(str(bit) for bit in bits),
            f"     - {min(loads):.3g}" + (f" to {max(loads):.3g}" if max(loads) > 1.05 * min(loads) else ""),
            f"     - {max(ratios):.3g}" if ratios and members[0]["class"] in ("hold", "inner") else "     -",
            f"     - {min(slacks):+.3f}" if slacks else "     -",
            f"     - {action}: {reason.format(margin=margin)}",
        ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def bit_name(flop):
    return re.sub(r"\$.*$", "", flop)


def compare_after(after, banks, rows, rng):
    # In the next version a bank that loses its enable has no hold arm left,
    # and a kept one is judged as before.
    flops_after = {bit_name(flop): flop for flop in after.flops}
    kinds, _ = judge_banks(after, gated_banks(after), rng)
    mismatches = []
    for row in rows:
        removed = row["choice"] in ("quiet", "timing")
        found = [flops_after.get(bit_name(flop)) for flop in banks[row["gate"]]]
        if None in found or any(flop not in kinds for flop in found):
            row["class_after"] = "missing"
        else:
            row["class_after"] = bank_class(kinds[flop] for flop in found)
        expected = "unheld" if removed else row["class"]
        if row["class_after"] != expected:
            mismatches.append(f"{row['gate']}: {'removed' if removed else 'kept'} as {row['class']}, "
                              f"{row['class_after']} in the later netlist")
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Judge every gated bank of a synthesized netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--timing", action="append", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=0.3)
    parser.add_argument("--slot-cycles", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--make-target", default="v13-gated-banks")
    parser.add_argument("--after", help="netlist of the next version, checked against the choices")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    log(f"{len(library)} cells in {len(args.liberty)} Liberty files")
    cells, inputs = read_netlist(args.netlist)
    design = Design(cells, inputs, library)
    log(f"{len(cells)} cells, {len(design.flops)} flops, {len(design.gates)} clock gates")
    activity = read_activity(args.activity)
    slack = read_slack(args.timing)
    log(f"activity of {len(activity)} pins, setup slack of {len(slack)} D pins from {len(args.timing)} reports")
    modules, module_order = read_modules(args.rtl)

    banks = gated_banks(design)
    gated = sum(len(flops) for flops in banks.values())
    close = sum(1 for flops in banks.values() for flop in flops
                if design.within(design.flops[flop]["D"][0], design.flops[flop]["Q"][0], 3))
    log(f"{gated} flops on gated clocks, {close} with their own output within three gates of D")
    kinds, data = judge_banks(design, banks, random.Random(args.seed))

    cycle_rate = activity["clk"] / 2
    slot_rate = cycle_rate / args.slot_cycles
    missing = []
    rows = []
    for gate in sorted(banks):
        flops = sorted(banks[gate])
        verdict = bank_class(kinds[flop] for flop in flops)

        # loads from the gated clock, and the busiest source against the busiest bit
        def pin(name):
            value = activity.get(name)
            if value is None:
                missing.append(f"{gate}: activity of {name}")
            return value or 0.0

        load_rate = max(pin(f"{flop}.CLK") for flop in flops) / 2
        busiest_q = max(pin(f"{flop}.Q") for flop in flops)
        rates = []
        for net in sorted(data[gate]):
            rate = leaf_activity(activity, design, net)
            if rate is None:
                missing.append(f"{gate}: activity of {net}")
            else:
                rates.append((rate, net))
        source_rate, source = max(rates) if rates else (0.0, "")
        ratio = source_rate / busiest_q if busiest_q else (0.0 if not source_rate else float("inf"))
        worst = min((slack[flop] for flop in flops if flop in slack), default=None)
        choice = choose(verdict, ratio, worst, args.margin)
        path = gate.rsplit(".", 2)[0]
        rows.append({
            "gate": gate,
            "module": modules.get(path.rsplit(".", 1)[-1], path),
            "registers": ",".join(sorted({register_name(flop) for flop in flops})),
            "flops": len(flops),
            "held": sum(1 for flop in flops
                        if design.within(design.flops[flop]["D"][0], design.flops[flop]["Q"][0], 3)),
            "class": verdict,
            "loads_per_slot": load_rate / slot_rate,
            "busiest_source": source,
            "source_per_q": ratio,
            "worst_setup_ns": worst,
            "choice": choice,
        })
        log(f"{gate}: {verdict}, {choice}")

    if missing:
        for item in missing[:20]:
            log(f"missing {item}")
        sys.exit(f"gated_banks: {len(missing)} facts missing from the sign-off reports")

    mismatches = []
    if args.after:
        cells, inputs = read_netlist(args.after)
        after = Design(cells, inputs, library)
        log(f"{args.after}: {len(cells)} cells, {len(after.flops)} flops")
        mismatches = compare_after(after, banks, rows, random.Random(args.seed))
        for item in mismatches:
            log(f"mismatch {item}")
        log(f"{len(rows) - len(mismatches)} of {len(rows)} banks as chosen in {args.after}")

    removed = sum(row["flops"] for row in rows if row["choice"] in ("quiet", "timing"))
    log(f"enables off in {sum(row['choice'] in ('quiet', 'timing') for row in rows)} banks, {removed} flops")
    columns = list(rows[0])
    with open(args.tsv, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(
                f"{row[column]:.4g}" if isinstance(row[column], float) else
                ("" if row[column] is None else str(row[column])) for column in columns) + "\n")
    log(f"wrote {args.tsv}, {len(rows)} banks")
    if args.rst:
        def short_hash(name):
            return hashlib.sha256(open(name, "rb").read()).hexdigest()[:12]

        note = [f"Generated by scripts/gated_banks.py from {args.netlist} (sha256 {short_hash(args.netlist)}),",
                f"the activity in {args.activity} and the setup slack of {len(args.timing)} timing reports.",
                f"The choices were checked in {args.after} (sha256 {short_hash(args.after)})." if args.after else
                "No later netlist was checked.",
                f"Run make {args.make_target} to write it again."]
        write_table(args.rst, rows, args.margin, module_order, note)
        log(f"wrote {args.rst}")
    if mismatches:
        sys.exit(f"gated_banks: {len(mismatches)} banks differ from the choices in {args.after}")


if __name__ == "__main__":
    main()
