# Flat gate-level netlist reader

import os
import re
import sys
import time

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<punct>.)
""", re.VERBOSE | re.DOTALL)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0",
            "supply1", "tri", "reg"}


def kit_liberty():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib",
                        "sg13g2_stdcell_typ_1p20V_25C.lib")


def progress(tool, text):
    print(f"{tool}: {text}", flush=True)


class Library:
    """Pin directions of the standard cells, and which cells hold state."""

    def __init__(self, path):
        self.outputs = {}
        self.inputs = {}
        self.sequential = set()
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1)
                    self.outputs[cell] = set()
                    self.inputs[cell] = set()
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                if match and pin:
                    if match.group(1) == "output":
                        self.outputs[cell].add(pin)
                    elif match.group(1) == "input":
                        self.inputs[cell].add(pin)
                    continue
                if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text) or \
                        text.startswith("clock_gating_integrated_cell"):
                    self.sequential.add(cell)

    def known(self, cell):
        return cell in self.outputs

    def is_output(self, cell, pin):
        return pin in self.outputs.get(cell, ())


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    """Single flat module: ports, instances and the pins on each net bit."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self._parse(path)
        self._index()

    # split into tokens
    def _tokens(self, text):
        tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value))
        return tokens

    def _parse(self, path):
        with open(path) as handle:
            tokens = self._tokens(handle.read())
        self.tokens = tokens
        position = 0
        count = len(tokens)
        while position < count:
            kind, value = tokens[position]
            if kind == "name" and value == "module":
                if self.module is not None:
                    raise SystemExit(f"{path}: more than one module, expected a flat netlist")
                self.module = tokens[position + 1][1]
                position = self._skip_to(position, ";") + 1
            elif kind == "name" and value in ("input", "output", "inout", "wire", "tri",
                                              "supply0", "supply1", "reg"):
                position = self._declaration(position)
            elif kind == "name" and value == "assign":
                position = self._assign(position)
            elif kind == "name" and value == "endmodule":
                position += 1
            elif kind == "name":
                position = self._instance(position)
            else:
                position += 1
        del self.tokens

    def _skip_to(self, position, symbol):
        while self.tokens[position][1] != symbol:
            position += 1
        return position

    def _range(self, position):
        # [msb:lsb] after a declaration keyword
        if self.tokens[position][1] != "[":
            return None, position
        msb = int(self.tokens[position + 1][1])
        lsb = int(self.tokens[position + 3][1])
        return (msb, lsb), position + 5

    def _declaration(self, position):
        keyword = self.tokens[position][1]
        position += 1
        bits, position = self._range(position)
        while True:
            name = self.tokens[position][1]
            if bits:
                self.ranges[name] = bits
            if keyword in ("input", "output"):
                target = self.inputs if keyword == "input" else self.outputs
                target.extend(self.expand(name))
            position += 1
            if self.tokens[position][1] == ",":
                position += 1
                continue
            return self._skip_to(position, ";") + 1

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def _expression(self, position):
        # net bits of one expression, most significant first
        kind, value = self.tokens[position]
        if value == "{":
            bits = []
            position += 1
            while self.tokens[position][1] != "}":
                part, position = self._expression(position)
                bits.extend(part)
                if self.tokens[position][1] == ",":
                    position += 1
            return bits, position + 1
        if kind == "number":
            match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", value)
            if not match:
                return [f"const:{value}"], position + 1
            width = int(match.group(1) or 32)
            radix = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
            digits = match.group(3).replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                return [f"const:x"] * width, position + 1
            number = int(digits, radix)
            return [f"const:{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)], position + 1
        if kind == "name":
            position += 1
            if self.tokens[position][1] == "[":
                first = int(self.tokens[position + 1][1])
                if self.tokens[position + 2][1] == ":":
                    last = int(self.tokens[position + 3][1])
                    step = -1 if first >= last else 1
                    bits = [f"{value}[{bit}]" for bit in range(first, last + step, step)]
                    return bits, position + 5
                return [f"{value}[{first}]"], position + 3
            return self.expand(value), position
        raise SystemExit(f"{self.path}: cannot read expression at token {value!r}")

    def _assign(self, position):
        left, position = self._expression(position + 1)
        position += 1  # '='
        right, position = self._expression(position)
        for target, source in zip(left, right):
            self.aliases[target] = source
        return self._skip_to(position, ";") + 1

    def _instance(self, position):
        cell = self.tokens[position][1]
        position += 1
        if self.tokens[position][1] == "#":
            depth = 0
            position += 1
            while True:
                value = self.tokens[position][1]
                depth += value == "("
                depth -= value == ")"
                position += 1
                if depth == 0:
                    break
        name = self.tokens[position][1]
        instance = Instance(name, cell)
        position += 2  # name and '('
        while self.tokens[position][1] != ")":
            if self.tokens[position][1] == ",":
                position += 1
                continue
            # .PIN(expression)
            pin = self.tokens[position + 1][1]
            position += 3
            if self.tokens[position][1] == ")":
                instance.pins[pin] = []
            else:
                bits, position = self._expression(position)
                instance.pins[pin] = bits
            position += 1
        self.instances[name] = instance
        return self._skip_to(position, ";") + 1

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 1000:
            net = self.aliases[net]
            seen += 1
        return net

    def _index(self):
        # pins on every net bit, with assign aliases folded in
        self.pins = {}
        for instance in self.instances.values():
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    keys = [(pin, bits[0])]
                else:
                    width = len(bits)
                    keys = [(f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits)]
                for key, bit in keys:
                    self.pins.setdefault(self.resolve(bit), []).append((instance, key))
        self.output_ports = {}
        for port in self.outputs:
            self.output_ports.setdefault(self.resolve(port), []).append(port)
        self.input_ports = {self.resolve(port): port for port in self.inputs}


def load(path, library_path=None, tool="netlist"):
    start = time.time()
    library_path = library_path or kit_liberty()
    progress(tool, f"reading cell library {library_path}")
    library = Library(library_path)
    progress(tool, f"reading netlist {path}")
    if not os.path.isfile(path):
        progress(tool, f"FAIL no netlist at {path}")
        sys.exit(2)
    netlist = Netlist(path)
    macros = sum(1 for instance in netlist.instances.values() if not library.known(instance.cell))
    flops = sum(1 for instance in netlist.instances.values() if instance.cell in library.sequential)
    progress(tool, f"{len(netlist.instances)} instances ({flops} sequential cells, {macros} macros), "
                   f"{len(netlist.pins)} nets, read in {time.time() - start:.1f} s")
    return library, netlist
