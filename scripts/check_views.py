#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import hashlib
import json
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import settings as flow_settings  # noqa: E402

TOP = "calamine_pex"
EDGE = 0.005

# Nominal voltage and temperature of each corner's standard cells
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}

# Layers the abstract must block over the whole die, and the supply pin layer
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal2"

# The model's clock-to-output against the routed timing
POLAR_OUTPUT = re.compile(r"polar_(env|phase)\[\d+\]$|polar_valid$")
ARC_TOLERANCE = 0.03
ARC_SHARE = 0.03

# Port groups of both modes, the resets ahead of the APB port
PORT_GROUPS = [("west", re.compile(r"comp_")), ("east", re.compile(r"polar_")),
               ("reset", re.compile(r"(rst_n|apb_presetn)$")), ("apb", re.compile(r"apb_")),
               ("test", re.compile(r"(scan_\w+|test_mode)"))]

# Port slacks of the hand-off constraints against sign-off's
# On sign-off's own wires the copy differs from the source only in the
# reference register, which sign-off picks at each corner and the copy once
# for all corners, so each port must lie within a few picoseconds. On the
# hand-off SPEFs a difference of extraction would add to that, so only each
# group's worst slack is held, and more loosely. The resets are bound
# without clock latency, so nothing cancels such a difference on their way
# through the reset tree, and they get more room.
SIGNOFF_WIRES_TOLERANCE = 0.015
HANDOFF_WIRES_TOLERANCE = {"reset": 0.15}
HANDOFF_WIRES_DEFAULT = 0.05
MODES = ("func", "shift")
CHECKED_SIDES = {"max": ("setup", "slow"), "min": ("hold", "fast")}
INTERNAL_ENDPOINT = re.compile(r"^Warning 1551: .*'([^']+)' is not a valid endpoint\.$")
HELPER_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|::env\(|clock_tree_built|^\s*source\s", re.M)
REFERENCE = re.compile(r"-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]")

# Plain timer session on the routed netlist
# The caller sets top, libraries, netlist, sdc and spef ahead of this.
SESSION = r"""
foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $top

# Make every source in the constraints fail
rename source check_views_source
proc source {args} {
    error "source $args: the constraints read another file"
}
puts "SDC BEGIN"
if {[catch {read_sdc $sdc} message]} {
    puts "SDC ERROR [string map {"\n" " "} $message]"
}
puts "SDC END"
rename source {}
rename check_views_source source
read_spef $spef
report_parasitic_annotation -report_unannotated

# List each endpoint whose worst path starts or ends at a port
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
        set start [get_property $end startpoint]
        set pin [$end pin]
        if {[$pin is_top_level_port] || [get_property $start is_port]} {
            puts [format "SLACK %s %s %.6f %s %s" $side [string map {" " _} [$end check_role]] \
                [expr {[$end slack] * 1e9}] [get_full_name $pin] [get_full_name $start]]
        }
    }
}

# List the early and late clock arrival at every register clock pin
proc arrival {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    expr {$path eq "NULL" ? "-" : [format %.6f [expr {[$path arrival] * 1e9}]]}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts "SINK [expr {$clocks eq "" ? "-" : $clocks}] $cell [arrival $pin min] [arrival $pin max] [get_full_name $pin]"
}

# Count the cells and report the power
set used {}
foreach instance [get_cells *] {
    dict incr used [get_property $instance ref_name]
}
dict for {cell count} $used {
    puts "CELL $cell $count"
}
report_power -digits 6
"""


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def side_of(rect, die):
    if rect[0] <= die[0] + EDGE:
        return "west"
    if rect[2] >= die[2] - EDGE:
        return "east"
    if rect[3] >= die[3] - EDGE:
        return "north"
    if rect[1] <= die[1] + EDGE:
        return "south"
    return "inside"


def read_def(path):
    """Return the die and {pin: {direction, use, shapes}} of a DEF, in microns."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for statement in section.split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words or words[0] != "-":
            continue
        pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while not re.match(r"-?\d", words[index]):
                    index += 2
                pending.append((layer, [float(value) / units for value in words[index:index + 4]]))
                index += 3
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y = float(words[index + 1]) / units, float(words[index + 2]) / units
                if words[index + 3] != "N":
                    raise ValueError(f"pin {words[1]}: orientation {words[index + 3]} is not handled")
                for layer, box in pending:
                    pin["shapes"].append((layer, [box[0] + x, box[1] + y, box[2] + x, box[3] + y]))
                pending = []
                index += 3
            index += 1
        pins[words[1]] = pin
    return die, pins


def read_lef(path):
    """Return the macro name, size, pins and blockages of an abstract LEF."""
    macro, size, pins, obstructions = None, None, {}, {}
    pin = layer = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif key == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": [], "antenna": False}
            pins[words[1]] = pin
        elif key == "OBS":
            in_obs, pin = True, None
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin is not None:
            pin["antenna"] = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [float(value) for value in words[-4:]]
            if in_obs:
                obstructions.setdefault(layer, []).append(values)
            elif pin is not None:
                pin["shapes"].append((layer, values))
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif key == "END" and len(words) == 2 and words[1] in pins:
            pin = None
    return macro, size, pins, obstructions


def read_netlist(path):
    """Return {port: direction} of the top module and its fill cell count."""
    text = Path(path).read_text()
    body = re.search(rf"^module\s+{TOP}\s*\((.*?)^endmodule", text, re.S | re.M).group(1)
    ports = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                           body, re.M):
        for name in (item.strip() for item in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = kind.upper()
            else:
                ports[name] = kind.upper()
    fills = len(re.findall(r"^\s*sg13g2_fill_\w+\s", body, re.M))
    return ports, fills


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """Parse a Liberty file into nested groups."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}():;,]|[^\s{}():;,"]+', text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def parse_group(group):
        nonlocal position
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}":
                return group
            if tokens[position] == ":":
                end = tokens.index(";", position)
                group.attrs[name] = " ".join(value(token) for token in tokens[position + 1:end])
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                args = [value(token) for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(Group(name, args)))
                else:
                    group.attrs[name] = args
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        return group

    root = parse_group(Group("root", []))
    return root.find("library")[0]


def numbers(text):
    return [float(item) for item in text.replace('"', "").split(",") if item.strip()]


def table_value(table, templates, point):
    """Interpolate a Liberty table at {variable: value}."""
    template = templates.get(table.args[0] if table.args else "scalar", {})
    axes = []
    for number in ("1", "2"):
        variable = template.get(f"variable_{number}")
        if variable is None:
            break
        index = table.attrs.get(f"index_{number}", template.get(f"index_{number}"))
        axes.append((numbers(index[0] if isinstance(index, list) else index), point[variable]))
    rows = [numbers(row) for row in table.attrs["values"]]

    def locate(index, at):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = next((position for position, item in enumerate(index) if item >= at), len(index) - 1)
        upper = max(upper, 1)
        lower = upper - 1
        return lower, upper, (at - index[lower]) / (index[upper] - index[lower])

    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, share = locate(*axes[0])
        return line[low] + share * (line[high] - line[low])
    low1, high1, share1 = locate(*axes[0])
    low2, high2, share2 = locate(*axes[1])
    first = rows[low1][low2] + share2 * (rows[low1][high2] - rows[low1][low2])
    second = rows[high1][low2] + share2 * (rows[high1][high2] - rows[high1][low2])
    return first + share1 * (second - first)


def model_pins(library):
    """Return the block cell's {pin: group} and the table templates."""
    templates = {}
    for template in library.find("lu_table_template"):
        entry = {name: (value[0] if isinstance(value, list) else value) for name, value in template.attrs.items()}
        templates[template.args[0]] = entry
    cell = next(cell for cell in library.find("cell") if cell.args[0] == TOP)
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin
    return pins, templates


def clock_to_output(pin, templates, load):
    """Late rise and fall from the clk edge at zero clock slew and the given external load."""
    point = {"input_net_transition": 0.0,
             "total_output_net_capacitance": float(pin.attrs.get("capacitance", 0.0)) + load}
    late = {}
    for timing in pin.find("timing"):
        if timing.attrs.get("related_pin") != "clk" or timing.attrs.get("timing_type") != "rising_edge":
            continue
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                delay = table_value(table, templates, point)
                late[table.kind] = max(late.get(table.kind, delay), delay)
    return late


def clock_trees(pins, templates):
    """Describe the clock tree latencies of a model at zero clock slew."""
    point = {"input_net_transition": 0.0, "related_pin_transition": 0.0}
    parts = []
    for clock in ("clk", "apb_pclk"):
        latency = [table_value(table, templates, point) for timing in pins[clock].find("timing")
                   if timing.attrs.get("timing_type") in ("min_clock_tree_path", "max_clock_tree_path")
                   for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
        parts.append(f"{clock} tree {min(latency):.3f} to {max(latency):.3f} ns" if latency else f"{clock} tree missing")
    return ", ".join(parts)


def run_sta(script, work, name):
    """Run a Tcl script in the static timer and return its log."""
    script_path = Path(work) / f"{name}.tcl"
    script_path.write_text(script)
    result = subprocess.run(["sta", "-no_splash", "-exit", str(script_path)], capture_output=True, text=True)
    log = result.stdout + result.stderr
    (Path(work) / f"{name}.log").write_text(log)
    if result.returncode != 0 or re.search(r"^Error", log, re.M):
        raise RuntimeError(f"the timer failed on {script_path}, see {name}.log")
    return log


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def group_of(port):
    return next((name for name, pattern in PORT_GROUPS if pattern.match(port)), "other")


def port_of(end, start):
    return end if "/" not in end else start


def run_session(name, values, work):
    """Run the plain timer session with the given Tcl variables and return its log."""
    script_path = Path(work) / f"{name}.tcl"
    script_path.write_text("".join(f"set {key} {{{value}}}\n" for key, value in values.items()) + SESSION)
    result = subprocess.run(["sta", "-no_splash", "-exit", str(script_path)], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    (Path(work) / f"{name}.log").write_text(result.stdout)
    outside = re.sub(r"^SDC BEGIN$.*?^SDC END$", "", result.stdout, flags=re.S | re.M)
    if result.returncode != 0 or re.search(r"^Error", outside, re.M) or "SDC END" not in result.stdout:
        raise RuntimeError(f"the timer failed on {script_path}, see {name}.log")
    print(f"check_views: {name} done", flush=True)
    return result.stdout


# Count the drivers without extracted wires
# Spare cells leave their outputs open, so their drivers have no wires to
# extract. They are counted apart, and every other driver must be annotated.
SPARE_PREFIX = "spare_"


def unannotated(log):
    blocks = re.findall(r"^Found (\d+) (?:partially )?unannotated drivers\.\n((?: \S+\n)*)", log, re.M)
    counts = [int(count) for count, _ in blocks]
    pins = [pin for _, listed in blocks for pin in listed.split()]
    spares = sum(1 for pin in pins if pin.startswith(SPARE_PREFIX))
    if len(counts) != 2 or len(pins) != sum(counts):
        return None, spares
    return sum(counts) - spares, spares


def read_session(log):
    """Return what a timer session printed: SDC messages, port slacks, clock sinks, cells and leakage."""
    span = re.search(r"^SDC BEGIN$(.*?)^SDC END$", log, re.S | re.M).group(1)
    session = {"sdc": [line.strip() for line in span.splitlines() if line.strip()],
               "annotation": unannotated(log),
               "slacks": {}, "sinks": [], "cells": {}, "leakage": {}}
    for side, role, slack, end, start in re.findall(r"^SLACK (\w+) (\S+) (\S+) (\S+) (\S+)$", log, re.M):
        session["slacks"][(side, end, start)] = (role, float(slack))
    for clocks, cell, early, late, pin in re.findall(r"^SINK (\S+) (\S+) (\S+) (\S+) (\S+)$", log, re.M):
        session["sinks"].append((clocks, cell, None if early == "-" else float(early),
                                 None if late == "-" else float(late), pin))
    for cell, count in re.findall(r"^CELL (\S+) (\d+)$", log, re.M):
        session["cells"][cell] = int(count)
    for group, leakage in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+(\S+)\s",
                                     log, re.M):
        session["leakage"][group] = float(leakage)
    return session


def read_signoff_timing(path):
    """Return sign-off's port slacks {(side, end, start): (role, slack)} and its clock references."""
    slacks, references = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "slack" and (words[3] == "1" or "/" not in words[6]):
            slacks[(words[1], words[5], words[6])] = (words[2].replace(" ", "_"), float(words[4]))
        elif words[0] == "reference":
            references[words[1]] = (words[2], float(words[3]))
    return slacks, references


def middle(sink):
    return (sink[2] + sink[3]) / 2


def leakage_values(paths):
    """Return the cells of the Liberty files that carry a non-zero leakage value."""
    carrying = set()
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        for (start, cell), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            body = text[start:end]
            values = re.findall(r"cell_leakage_power\s*:\s*\"?([-\d.eE+]+)", body)
            values += re.findall(r"leakage_power\s*\([^)]*\)\s*\{[^}]*?\bvalue\s*:\s*\"?([-\d.eE+]+)", body)
            if any(float(value) != 0 for value in values):
                carrying.add(cell)
    return carrying


def clock_power_report(sessions, libraries, srams, build):
    """Describe the clock insertion delay and leakage of each corner, as text and as a dict."""
    figures = {"build": build, "corners": {}}
    lines = ["Calamine-PEX clock insertion and leakage", "",
             f"Layout:       {build['def']} (sha256 {build['def_sha256'][:12]})",
             f"Netlist:      {build['netlist']}",
             f"Parasitics:   {build['spef']}",
             f"Constraints:  {build['sdc']}", "",
             "Each corner is timed in a plain timer session of its own, with that corner's",
             "Liberty alone. Clock arrivals are those of the rising clock edge at the clock",
             "pins, with the constraints' 5% derates. Min is the earliest early arrival, max",
             "the latest late arrival, and mean the mean of each pin's midpoint, as the port",
             "budgets count it.", "",
             f"{'Clock':<10}{'Sinks':<11}{'Corner':<8}{'Pins':>6}{'Min (ns)':>10}{'Mean (ns)':>11}{'Max (ns)':>10}"]
    leakage_lines = ["Leakage is the sum of the kit's Liberty values over every instance, at each",
                     "corner's voltage and temperature. The SRAMs' fast view is at -55 C.", "",
                     f"{'Corner':<8}{'Leakage (uW)':>14}{'Of it SRAMs (uW)':>18}  Liberty"]
    for corner, session in sessions.items():
        entry = {"clocks": {}, "leakage": {}}
        for clock in ("clk", "apb_pclk"):
            for kind in ("registers", "SRAMs"):
                pins = [sink for sink in session["sinks"] if sink[0] == clock and sink[2] is not None
                        and sink[3] is not None and (sink[1] in srams) == (kind == "SRAMs")]
                if not pins:
                    continue
                low, high = min(sink[2] for sink in pins), max(sink[3] for sink in pins)
                mean = sum(middle(sink) for sink in pins) / len(pins)
                entry["clocks"].setdefault(clock, {})[kind] = {"pins": len(pins), "min_ns": round(low, 4),
                                                              "mean_ns": round(mean, 4), "max_ns": round(high, 4)}
                lines.append(f"{clock:<10}{kind:<11}{corner:<8}{len(pins):>6}{low:>10.3f}{mean:>11.3f}{high:>10.3f}")
        carrying = leakage_values(libraries[corner])
        bare = {cell: count for cell, count in session["cells"].items() if cell not in carrying}
        total = session["leakage"].get("Total")
        if not carrying or not total:
            entry["leakage"] = {"note": "the kit's Liberty carries no leakage values at this corner"}
            leakage_lines.append(f"{corner:<8}{'none':>14}{'':>18}  the kit's Liberty carries no leakage values")
        else:
            entry["leakage"] = {"total_uw": round(total * 1e6, 3),
                                "srams_uw": round(session["leakage"]["Macro"] * 1e6, 3),
                                "instances_without_value": sum(bare.values()), "cells_without_value": sorted(bare)}
            note = (f"{sum(bare.values())} instances of {', '.join(sorted(bare))} carry no value and count as 0"
                    if bare else "every cell in use carries a value")
            leakage_lines.append(f"{corner:<8}{total * 1e6:>14.2f}{session['leakage']['Macro'] * 1e6:>18.2f}  {note}")
        figures["corners"][corner] = entry
        lines.append("")
    return "\n".join(lines + leakage_lines) + "\n", figures


def header_of(text):
    """Return the opening comment block of a file as prose, and the rest of the file."""
    lines = text.splitlines()
    count = next((index for index, line in enumerate(lines) if not line.startswith("#")), len(lines))
    return " ".join(line.lstrip("#").strip() for line in lines[:count]), "\n".join(lines[count:])


def internal_endpoints(text):
    """Return the pin patterns at which a set_max_delay of the constraints ends, joined lines and all."""
    commands = re.sub(r"\\\n\s*", " ", text).splitlines()
    patterns = []
    for command in commands:
        if re.match(r"\s*set_max_delay\s", command):
            for names in re.findall(r"-to\s+\[get_pins\s+\{([^}]*)\}\]", command):
                patterns += names.split()
    return [re.compile(re.escape(pattern).replace(r"\*", "[^/]*") + "$") for pattern in patterns]


def sdc_messages(messages, patterns):
    """Split a session's SDC messages into the timer's notes on named internal endpoints and the rest."""
    named, other = [], []
    for message in messages:
        found = INTERNAL_ENDPOINT.match(message)
        if found and any(pattern.match(found.group(1)) for pattern in patterns):
            named.append(found.group(1))
        else:
            other.append(message)
    return sorted(set(named)), other


def corner_libraries(args, work):
    """Return the kit's Liberty files of each corner, as the layout settings give them."""
    both = Path(work) / "check_views_settings.tcl"
    both.write_text(f"source {args.settings}\nsource {args.route_settings}\n")
    values = flow_settings.load(str(both))
    slow = values["slow_libs"].split()
    return values, {"slow": slow, "typ": [path.replace("slow_1p08V_125C", "typ_1p20V_25C") for path in slow],
                    "fast": values["fast_libs"].split()}


def register_mean(session, clock, srams):
    pins = [middle(sink) for sink in session["sinks"]
            if sink[0] == clock and sink[1] not in srams and sink[2] is not None and sink[3] is not None]
    return sum(pins) / len(pins) if pins else None


def check_constraints(args, report, views, work, netlist_path, spef_paths):
    """Read each hand-off SDC in plain timer sessions and compare its port slacks with sign-off's."""
    values, libraries = corner_libraries(args, work)
    srams = {values["stage_sram"], values["input_sram"]}

    # Check where each copy comes from and what is left in it
    copies = {}
    for source in map(Path, args.sdc_source):
        copy = views / source.name
        mode = next((mode for mode in MODES if source.stem.endswith(f"_{mode}")), None)
        if mode is None or not copy.exists():
            report.check(f"{source.name} copy", False, "missing" if mode else "no mode in the file name")
            continue
        head, body = header_of(copy.read_text())
        origin = re.search(r"from (\S+) \(sha256 ([0-9a-f]+)\)", head)
        current = bool(origin) and Path(origin.group(1)).name == source.name \
            and digest(source).startswith(origin.group(2))
        leftover = HELPER_WORDS.search(body)
        origin_text = "generated from the current source" if current else "not generated from the current source"
        leftover_text = f", '{leftover.group(0).strip()}' left in it" if leftover else ", without helper or flow names"
        report.check(f"{source.name} copy", current and not leftover, origin_text + leftover_text)
        copies[mode] = copy
    if not copies:
        return None

    # Read sign-off's report of this layout
    signoff = Path(args.signoff)
    summary = signoff / "report.json"
    modes = []
    if not summary.exists():
        report.check("sign-off report", False, f"{summary} is missing, so there is nothing to compare with")
    else:
        data = json.loads(summary.read_text())
        inputs = data.get("inputs", {})
        expected = {"final.def": digest(args.def_path),
                    **{Path(source).name: digest(source) for source in args.sdc_source}}
        stale = [name for name, value in expected.items()
                 if not any(Path(key).name == name and found == value for key, found in inputs.items())]
        inputs_text = f"run on another {', '.join(stale)}" if stale else "run on this final.def and these constraints"
        report.check("sign-off report", not stale, f"{summary}, verdict {data.get('verdict')}, {inputs_text}")
        modes = [] if stale else list(copies)
    timing, wires = {}, {}
    for mode in modes:
        for corner in sorted({corner for _, corner in CHECKED_SIDES.values()}):
            folders = sorted((signoff / "timing" / mode).glob(f"{corner}_*"))
            if len(folders) != 1 or not (folders[0] / "sta.tsv").exists():
                report.check(f"sign-off timing {mode} {corner}", False,
                             f"no single {signoff}/timing/{mode}/{corner}_*/sta.tsv")
                continue
            timing[(mode, corner)] = read_signoff_timing(folders[0] / "sta.tsv")
    for corner in sorted({corner for _, corner in CHECKED_SIDES.values()}) if modes else []:
        found = sorted((signoff / "parasitics").glob(f"{corner}_*.spef"))
        if len(found) != 1:
            report.check(f"sign-off parasitics {corner}", False, f"no single {signoff}/parasitics/{corner}_*.spef")
            continue
        wires[corner] = found[0]

    # Time each copy on the hand-off wires at every corner, and on sign-off's at slow and fast
    jobs = {}
    for mode, copy in copies.items():
        for corner in ("slow", "typ", "fast") if mode == "func" else ("slow", "fast"):
            common = {"top": TOP, "libraries": " ".join(libraries[corner]), "netlist": netlist_path, "sdc": copy}
            jobs[(mode, corner, "hand-off")] = {**common, "spef": spef_paths[corner]}
            if corner in wires:
                jobs[(mode, corner, "sign-off")] = {**common, "spef": wires[corner]}
    print(f"check_views: {len(jobs)} timer sessions without the helper, {args.jobs} at a time", flush=True)
    sessions = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(run_session, f"check_views_{key[0]}_{key[1]}_{key[2].replace('-', '')}",
                                    variables, work) for key, variables in jobs.items()}
        for key, future in futures.items():
            try:
                sessions[key] = read_session(future.result())
            except RuntimeError as error:
                report.check(f"timer session {' '.join(key)}", False, str(error))
    functional = {corner: sessions[("func", corner, "hand-off")] for corner in ("slow", "typ", "fast")
                  if ("func", corner, "hand-off") in sessions}
    bare = [" ".join(key) for key, session in sessions.items() if session["annotation"][0] != 0]
    spares = max((session["annotation"][1] for session in sessions.values()), default=0)
    report.check("timer sessions", len(sessions) == len(jobs) and not bare,
                 f"{len(sessions)} of {len(jobs)} ran, every driver annotated"
                 + (f" but {spares} open spare outputs" if spares else "")
                 + (f" except in {bare}" if bare else ""))

    # Read each copy with every source refused
    # The timer warns of each pin that a set_max_delay -to of the copy makes
    # an endpoint, which the copy asks for, so only those warnings may stand.
    for mode, copy in copies.items():
        keys = [key for key in jobs if key[0] == mode and key in sessions]
        named, messages = sdc_messages(sorted({message for key in keys for message in sessions[key]["sdc"]}),
                                       internal_endpoints(copy.read_text()))
        report.check(f"{copy.name} without the helper", bool(keys) and not messages,
                     f"read in {len(keys)} sessions with source refused, "
                     + (f"{len(messages)} messages: {' | '.join(messages[:3])}" if messages else "no error or warning")
                     + (f", but the notes on {len(named)} endpoints that set_max_delay -to names" if named else ""))

    # Justify the tolerances from the references and the wires
    for corner in sorted(wires):
        gaps = []
        for mode, copy in copies.items():
            session = sessions.get((mode, corner, "sign-off"))
            if session is None or (mode, corner) not in timing:
                continue
            arrivals = {sink[4]: sink for sink in session["sinks"] if sink[2] is not None and sink[3] is not None}
            ours = dict(REFERENCE.findall(copy.read_text()))
            for clock, (pin, figure) in timing[(mode, corner)][1].items():
                if clock in ours and ours[clock] in arrivals and pin in arrivals:
                    gap = middle(arrivals[ours[clock]]) - middle(arrivals[pin])
                    gaps.append(f"{mode} {clock} {gap * 1000:+.1f} ps (sign-off's pin at "
                                f"{middle(arrivals[pin]):.4f} ns here, {figure:.4f} ns in its report)")
        if gaps:
            print(f"info  {corner} reference arrivals on sign-off's wires, copy against sign-off: {'; '.join(gaps)}")
    if not wires:
        return functional, libraries, srams
    print(f"info  tolerance on sign-off's wires: {SIGNOFF_WIRES_TOLERANCE * 1000:.0f} ps on every port path. "
          "The copy counts the budgets of every corner from one reference register, sign-off those of each "
          "corner from its own register nearest the mean, and nothing else differs. The gaps above are what "
          "is left.", flush=True)
    scales = {corner: re.search(r"^\*C_UNIT\s+(\S+)", path.open().read(4096), re.M) for corner, path in wires.items()}
    shifts = []
    for corner in sorted(wires):
        ours, theirs = sessions.get(("func", corner, "hand-off")), sessions.get(("func", corner, "sign-off"))
        if ours and theirs and register_mean(ours, "clk", srams) and register_mean(theirs, "clk", srams):
            shifts.append(f"{(register_mean(theirs, 'clk', srams) - register_mean(ours, 'clk', srams)) * 1000:.0f} ps "
                          f"at {corner}")
    print(f"info  tolerance on the hand-off wires: {HANDOFF_WIRES_DEFAULT * 1000:.0f} ps on each group's worst "
          "slack. The hand-off SPEFs come from the same extraction as sign-off's, with the same rules and cut "
          "resistances, and sign-off scales capacitance by "
          + " and ".join(f"{match.group(1) if match else '?'} at {corner}" for corner, match in sorted(scales.items()))
          + ", as the hand-off copies of those corners do. On sign-off's wires the mean clk arrival at the registers is later by " + " and ".join(shifts)
          + ", which mostly cancels between the launching register and the reference. The reset group gets "
          + f"{HANDOFF_WIRES_TOLERANCE['reset'] * 1000:.0f} ps, because set_max_delay -ignore_clock_latency bounds "
          "it and no clock latency cancels there.", flush=True)

    # Compare the port slacks, setup at slow and hold at fast
    for mode in copies:
        for side, (kind, corner) in CHECKED_SIDES.items():
            if (mode, corner) not in timing:
                continue
            theirs = {key: value for key, value in timing[(mode, corner)][0].items() if key[0] == side}
            session = sessions.get((mode, corner, "sign-off"))
            if session is not None:
                ours = {key: value for key, value in session["slacks"].items() if key[0] == side}
                unmatched = sorted(port_of(key[1], key[2]) for key in set(theirs) ^ set(ours))
                gaps = sorted((abs(ours[key][1] - theirs[key][1]), port_of(key[1], key[2]))
                              for key in set(theirs) & set(ours))
                wrong = [f"{port} {gap * 1000:.1f} ps" for gap, port in gaps if gap > SIGNOFF_WIRES_TOLERANCE]
                largest = f"largest {gaps[-1][0] * 1000:.1f} ps ({gaps[-1][1]})" if gaps else "none compared"
                report.check(f"{mode} {kind} port slacks on sign-off's wires",
                             bool(theirs) and not unmatched and not wrong,
                             f"{len(gaps)} port paths at {corner} within {SIGNOFF_WIRES_TOLERANCE * 1000:.0f} ps, "
                             f"{largest}" + (f", off {wrong[-4:]}" if wrong else "")
                             + (f", found on one side only {unmatched[:4]}" if unmatched else ""))
            session = sessions.get((mode, corner, "hand-off"))
            if session is not None:
                worst = {}
                for label, slacks in (("ours", session["slacks"]), ("theirs", theirs)):
                    for key, (role, slack) in slacks.items():
                        if key[0] == side:
                            group = group_of(port_of(key[1], key[2]))
                            worst.setdefault(group, {})[label] = min(slack, worst.get(group, {}).get(label, slack))
                parts, wrong = [], []
                for group in [name for name, _ in PORT_GROUPS] + ["other"]:
                    if group not in worst:
                        continue
                    ours, signed = worst[group].get("ours"), worst[group].get("theirs")
                    tolerance = HANDOFF_WIRES_TOLERANCE.get(group, HANDOFF_WIRES_DEFAULT)
                    if ours is None or signed is None or abs(ours - signed) > tolerance:
                        wrong.append(group)
                    parts.append(f"{group} " + (f"{ours:.3f} against {signed:.3f} ns"
                                                if ours is not None and signed is not None else "on one side only"))
                report.check(f"{mode} {kind} port slacks on the hand-off wires", bool(parts) and not wrong,
                             f"worst of each group at {corner} within its tolerance: "
                             + ", ".join(parts) + (f", off in {wrong}" if wrong else ""))
    return functional, libraries, srams


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--model-sdc", required=True, help="constraints the timing models were written from")
    parser.add_argument("--sdc-source", action="append", default=[], help="constraint file that is handed off")
    parser.add_argument("--work", help="folder for the timer's scripts and logs (default: a temporary one)")
    parser.add_argument("--settings", default=str(ROOT / "flow/settings.tcl"))
    parser.add_argument("--route-settings", default=str(ROOT / "flow/settings_route.tcl"))
    parser.add_argument("--signoff", required=True, help="sign-off's output folder for this layout")
    parser.add_argument("--reports", help="folder for the clock and leakage report (default: DIR/reports)")
    parser.add_argument("--jobs", type=int, default=4, help="timer sessions at a time")
    args = parser.parse_args()

    views = Path(args.dir)
    report = Report()
    work = Path(args.work) if args.work else Path(tempfile.mkdtemp(prefix="check_views."))
    work.mkdir(parents=True, exist_ok=True)

    print(f"check_views: reading {args.def_path}", flush=True)
    die, def_pins = read_def(args.def_path)
    signal_pins = {name for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    supply_pins = {name for name in def_pins if name not in signal_pins}

    # Compare the abstract with the DEF
    lef_path = views / f"{TOP}.lef"
    print(f"check_views: reading {lef_path}", flush=True)
    macro, size, lef_pins, obstructions = read_lef(lef_path)
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("LEF macro and size", macro == TOP and size is not None
                 and abs(size[0] - width) < EDGE and abs(size[1] - height) < EDGE,
                 f"{macro} {size}, die {width:.2f} x {height:.2f}")
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    report.check("LEF pin names", not missing and not extra,
                 f"{len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
                 + (f", missing {missing[:4]}" if missing else "") + (f", extra {extra[:4]}" if extra else ""))
    wrong = []
    for name in sorted(signal_pins & set(lef_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        lef_layers = sorted({layer for layer, _ in ours["shapes"]})
        def_layers = sorted({layer for layer, _ in theirs["shapes"]})
        lef_sides = sorted({side_of(box, [0.0, 0.0, *size]) for _, box in ours["shapes"]})
        def_sides = sorted({side_of(box, die) for _, box in theirs["shapes"]})
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            wrong.append(f"{name} {ours['direction']}/{ours['use']} against {theirs['direction']}/{theirs['use']}")
        elif lef_layers != def_layers:
            wrong.append(f"{name} on {lef_layers} against {def_layers}")
        elif lef_sides != def_sides or "inside" in lef_sides:
            wrong.append(f"{name} on the {lef_sides} side against {def_sides}")
    report.check("LEF signal pins", not wrong,
                 f"{len(signal_pins)} pins by direction, layer and side" + (f", {wrong[:4]}" if wrong else ""))

    bare = sorted(name for name in signal_pins & set(lef_pins) if not lef_pins[name]["antenna"])
    report.check("LEF antenna values", not bare, f"{len(signal_pins) - len(bare)} signal pins with a gate or "
                 "diffusion area" + (f", none on {bare[:4]}" if bare else ""))

    # Check the supply pins and blockages
    wrong = []
    for name in sorted(supply_pins):
        ours, theirs = lef_pins.get(name), def_pins[name]
        if ours is None:
            continue
        layers = {layer for layer, _ in ours["shapes"]}
        if ours["use"] != theirs["use"] or layers != {SUPPLY_LAYER} or len(ours["shapes"]) != len(theirs["shapes"]):
            wrong.append(f"{name} {ours['use']} {len(ours['shapes'])} shapes on {sorted(layers)}, "
                         f"DEF {theirs['use']} {len(theirs['shapes'])}")
    report.check("LEF supply pins", not wrong and len(supply_pins) == 2,
                 f"{sorted(supply_pins)} on {SUPPLY_LAYER}" + (f", {wrong}" if wrong else ""))
    open_layers = [layer for layer in BLOCKED_LAYERS
                   if not any(box[0] <= EDGE and box[1] <= EDGE and box[2] >= size[0] - EDGE
                              and box[3] >= size[1] - EDGE for box in obstructions.get(layer, []))]
    report.check("LEF blockages", not open_layers and SUPPLY_LAYER not in obstructions,
                 f"die blocked on {', '.join(layer for layer in BLOCKED_LAYERS if layer not in open_layers)}"
                 + (f", open on {open_layers}" if open_layers else "")
                 + (f", blocked on {SUPPLY_LAYER} too" if SUPPLY_LAYER in obstructions else ""))

    # Compare the netlist ports with the DEF
    netlist_path = views / f"{TOP}.v"
    print(f"check_views: reading {netlist_path}", flush=True)
    ports, fills = read_netlist(netlist_path)
    wrong = sorted(name for name in signal_pins if ports.get(name) != def_pins[name]["direction"])
    wrong += sorted(set(ports) - signal_pins)
    report.check("netlist ports", not wrong, f"{len(ports)} ports" + (f", differ {wrong[:4]}" if wrong else ""))
    report.check("netlist without fill", fills == 0, f"{fills} fill cells")

    # Compare each corner's extracted wires with the ports
    spef_paths = {corner: views / f"{TOP}_{corner}.spef" for corner in CORNERS}
    headers, problems = {}, []
    for corner, spef_path in spef_paths.items():
        print(f"check_views: reading {spef_path}", flush=True)
        if not spef_path.exists():
            problems.append(f"{spef_path.name} missing")
            continue
        design, scale, spef_ports, nets, section = None, None, {}, 0, None
        with open(spef_path) as spef:
            for line in spef:
                if line.startswith("*DESIGN "):
                    design = line.split('"')[1]
                elif line.startswith("*C_UNIT"):
                    words = line.split()
                    scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}.get(words[2].upper(), float("nan"))
                elif line.startswith("*D_NET"):
                    nets += 1
                    section = None
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif section == "ports" and line.strip() and not line.startswith("*"):
                    name, kind = line.split()[:2]
                    spef_ports[name] = {"I": "INPUT", "O": "OUTPUT", "B": "INOUT"}[kind]
        wrong = sorted(name for name in ports if spef_ports.get(name) != ports[name])
        if design != TOP or wrong or len(spef_ports) != len(ports):
            problems.append(f"{spef_path.name}: {design}, {len(spef_ports)} ports" + (f", differ {wrong[:4]}" if wrong else ""))
        headers[corner] = (nets, scale)
    if len(headers) == len(CORNERS):
        if len({nets for nets, _ in headers.values()}) != 1:
            problems.append("net counts differ " + ", ".join(f"{corner} {nets}" for corner, (nets, _) in headers.items()))
        if not (headers["fast"][1] or 0) < (headers["typ"][1] or 0) < (headers["slow"][1] or 0):
            problems.append("capacitance units not fast below typ below slow")
    report.check("SPEF design and ports", not problems,
                 f"{TOP}, {len(ports)} ports, " + ", ".join(
                     f"{corner} {nets} nets at {scale * 1000 if scale else float('nan'):.0f} fF a unit"
                     for corner, (nets, scale) in headers.items())
                 + (f", {problems[:3]}" if problems else ""))

    # Read each timing model back in the timer
    libraries = {corner: views / f"{TOP}_{corner}.lib" for corner in CORNERS}
    script = "".join(f"""
set library [read_liberty {path}]
foreach pin [get_lib_pins -of_objects [get_lib_cells {TOP}_{corner}/{TOP}]] {{
    puts "PIN {corner} [get_name $pin] [get_property $pin direction]"
}}
""" for corner, path in libraries.items())
    print("check_views: reading the timing models in the timer", flush=True)
    log = run_sta(script, work, "check_views_liberty")
    read_back = {corner: {} for corner in CORNERS}
    for corner, name, direction in re.findall(r"^PIN (\w+) (\S+) (\w+)$", log, re.M):
        read_back[corner][name] = direction.upper()
    buses = {name.split("[")[0] for name in ports if "[" in name}
    models = {}
    for corner, path in libraries.items():
        pins = {name: direction for name, direction in read_back[corner].items() if name not in buses}
        wrong = sorted(name for name in ports if pins.get(name) != ports[name]) + sorted(set(pins) - set(ports))
        report.check(f"{corner} model pins", not wrong and bool(pins),
                     f"{len(pins)} pins read back" + (f", differ {wrong[:4]}" if wrong else ""))
        library = read_liberty(path)
        voltage, temperature = float(library.attrs["nom_voltage"]), float(library.attrs["nom_temperature"])
        report.check(f"{corner} model corner", (voltage, temperature) == CORNERS[corner],
                     f"{voltage} V, {temperature} C")
        models[corner] = model_pins(library)
        print(f"info  {corner} model: {clock_trees(*models[corner])}", flush=True)

    # Compare the clock-to-output arcs of the polar outputs
    match = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", Path(args.model_sdc).read_text(), re.M)
    load = float(match.group(1)) if match else 0.0
    polar = sorted(name for name in ports if POLAR_OUTPUT.match(name))
    arcs = {}
    for corner, (pins, templates) in models.items():
        arcs[corner] = {name: clock_to_output(pins[name], templates, load) for name in polar if name in pins}
        complete = [name for name in polar if len(arcs[corner].get(name, {})) == 2]
        report.check(f"{corner} polar arcs", len(complete) == len(polar),
                     f"{len(complete)} of {len(polar)} outputs with rise and fall from clk")
    unordered = [name for name in polar for edge in ("cell_rise", "cell_fall")
                 if not (arcs["fast"].get(name, {}).get(edge, 0) < arcs["typ"].get(name, {}).get(edge, 0)
                         < arcs["slow"].get(name, {}).get(edge, 0))]
    spans = ", ".join(f"{corner} {min(min(arc.values()) for arc in arcs[corner].values()):.3f} to "
                      f"{max(max(arc.values()) for arc in arcs[corner].values()):.3f} ns"
                      for corner in CORNERS if arcs[corner])
    report.check("polar arcs by corner", not unordered, f"fast below typ below slow ({spans})"
                 + (f", out of order {unordered[:4]}" if unordered else ""))

    # Time the routed netlist on its extracted wires at the slow corner
    values = flow_settings.load(args.settings)
    reads = "".join(f"read_liberty {path}\n" for path in values["slow_libs"].split())
    queries = "".join(f"""
foreach edge {{rise fall}} {{
    set path [find_timing_paths -${{edge}}_to [get_ports {{{name}}}] -path_delay max]
    puts "ARRIVAL {name} $edge [get_property [lindex [get_property $path points] end] arrival]"
}}""" for name in polar)
    script = f"""{reads}read_verilog {netlist_path}
link_design {TOP}
set clock_tree_built 1
read_sdc {args.model_sdc}
read_spef {spef_paths["slow"]}
unset_timing_derate
report_parasitic_annotation -report_unannotated
{queries}
"""
    print("check_views: timing the routed netlist at the slow corner", flush=True)
    log = run_sta(script, work, "check_views_routed")
    missing, spares = unannotated(log)
    report.check("SPEF annotation", missing == 0,
                 (f"{missing} drivers without extracted wires" if missing is not None else "no annotation report")
                 + (f", besides {spares} open spare outputs" if spares else ""))
    routed = {(name, edge): float(value) for name, edge, value in re.findall(r"^ARRIVAL (\S+) (\w+) (\S+)$", log, re.M)}
    worst, wrong = 0.0, []
    for name in polar:
        for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
            model = arcs["slow"].get(name, {}).get(table)
            timed = routed.get((name, edge))
            if model is None or timed is None:
                wrong.append(f"{name} {edge} not found")
                continue
            gap = model - timed
            worst = max(worst, abs(gap))
            if abs(gap) > max(ARC_TOLERANCE, ARC_SHARE * timed):
                wrong.append(f"{name} {edge} {model:.3f} against {timed:.3f} ns")
    report.check("slow polar arcs against routed timing", not wrong and len(routed) == 2 * len(polar),
                 f"{len(routed)} arrivals without derates at {load} pF, largest gap {worst * 1000:.1f} ps"
                 + (f", {wrong[:4]}" if wrong else ""))

    # Read the hand-off constraints without the helper and compare with sign-off
    checked = check_constraints(args, report, views, work, netlist_path, spef_paths)

    # Write the clock and leakage report
    if checked and len(checked[0]) == 3:
        sessions, libraries, srams = checked
        build = {"def": str(args.def_path), "def_sha256": digest(args.def_path), "netlist": str(netlist_path),
                 "spef": " ".join(str(path) for path in spef_paths.values()), "sdc": str(views / Path(args.sdc_source[0]).name)}
        text, figures = clock_power_report(sessions, libraries, srams, build)
        reports = Path(args.reports) if args.reports else views / "reports"
        reports.mkdir(parents=True, exist_ok=True)
        (reports / "clocks_power.txt").write_text(text)
        (reports / "clocks_power.json").write_text(json.dumps(figures, indent=1) + "\n")
        print(f"check_views: wrote {reports / 'clocks_power.txt'} and clocks_power.json", flush=True)
        # Spare flops have their clock pin tied, so they stand apart
        lost = {corner: sum(1 for sink in session["sinks"] if not sink[4].startswith(SPARE_PREFIX)
                            and ("," in sink[0] or sink[0] == "-" or sink[2] is None or sink[3] is None))
                for corner, session in sessions.items()}
        spare_sinks = sum(1 for sink in sessions["slow"]["sinks"] if sink[4].startswith(SPARE_PREFIX))
        report.check("clock and leakage report", not any(lost.values()),
                     f"{len(sessions['slow']['sinks']) - spare_sinks} register clock pins with one clock and an "
                     "arrival at "
                     + ", ".join(f"{corner} ({count} without)" if count else corner for corner, count in lost.items())
                     + (f", {spare_sinks} tied spare flops apart" if spare_sinks else ""))
    else:
        report.check("clock and leakage report", False, "the functional sessions on the hand-off wires did not all run")
    drivers = re.findall(r"^\s*set_driving_cell", Path(args.model_sdc).read_text(), re.M)
    report.check("model constraints without drivers", not drivers, f"{len(drivers)} set_driving_cell lines")

    # Check the merged GDS
    gds_path = views / f"{TOP}.gds"
    print(f"check_views: reading {gds_path}", flush=True)
    layout = kdb.Layout()
    layout.read(str(gds_path))
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].bbox().to_dtype(layout.dbu) if tops else None
    report.check("GDS top cell", tops == [TOP] and box is not None
                 and abs(box.left - die[0]) < EDGE and abs(box.bottom - die[1]) < EDGE
                 and abs(box.right - die[2]) < EDGE and abs(box.top - die[3]) < EDGE,
                 f"{tops}, {box}")

    print(f"check_views: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
