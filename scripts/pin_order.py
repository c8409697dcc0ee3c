#!/usr/bin/env python3
"""Pin order of the routed block"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

from check_views import read_def, read_netlist, side_of

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import settings as flow_settings  # noqa: E402
from floorplan import lef_sizes  # noqa: E402

WIDTH = 76
NEIGHBOURS = {
    "west": "the OFDM modulator",
    "east": "the RF drive synthesizer and modulation encoder",
    "north": "the chip's clock, reset, APB and test wiring",
}
ALONG = {"west": "south to north", "east": "south to north", "north": "west to east", "south": "west to east"}

# Evaluate an SDC file with stand-ins for the timer's commands
# The stand-ins print one line for every port fact that a budget needs and
# stop on any command or option they do not know, so that a constraint they
# cannot read is never left out of a table.
SDC_READER = r"""
lassign $argv sdc_path port_list
set ::clocks {}
foreach {name direction} $port_list { dict set ::ports $name $direction }

proc report {args} { puts [join $args "\t"] }

proc get_ports {args} {
    set found {}
    foreach pattern [concat {*}$args] {
        if {[string match -* $pattern]} { error "get_ports: option $pattern is not read" }
        set matched [lsearch -all -inline -glob [dict keys $::ports] [string map {[ \\[ ] \\]} $pattern]]
        if {![llength $matched]} { error "the DEF has no pin that matches '$pattern'" }
        foreach name $matched { lappend found port:$name }
    }
    return $found
}

proc get_pins {args} { lmap pattern [concat {*}$args] { set pattern pin:$pattern } }
proc all_registers {args} { list registers:[join $args] }

proc ports_of {direction} {
    lmap name [dict keys $::ports] { if {[dict get $::ports $name] ne $direction} continue; set name port:$name }
}
proc all_inputs {} { ports_of INPUT }
proc all_outputs {} { ports_of OUTPUT }

proc get_clocks {names} {
    lmap name $names {
        if {![dict exists $::clocks $name]} { error "get_clocks: no clock '$name'" }
        set name clock:$name
    }
}
proc all_clocks {} { lmap name [dict keys $::clocks] { set name clock:$name } }

proc port_names {objects} {
    lmap object $objects { if {![string match port:* $object]} continue; string range $object 5 end }
}

proc create_clock {args} {
    set name ""
    set sources {}
    while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
            -name { set args [lassign $args name] }
            -period { set args [lassign $args period] }
            -waveform { set args [lassign $args waveform] }
            default {
                if {[string match -* $word]} { error "create_clock: option $word is not read" }
                lappend sources {*}$word
            }
        }
    }
    set ports [port_names $sources]
    if {$name eq ""} { set name [lindex $ports 0] }
    dict set ::clocks $name $period
    foreach port $ports { report clock $port $name $period }
}

proc port_delay {kind arguments} {
    set clock ""
    set reference ""
    set limits {max min}
    set values {}
    while {[llength $arguments]} {
        set arguments [lassign $arguments word]
        switch -- $word {
            -clock { set arguments [lassign $arguments clock] }
            -reference_pin { set arguments [lassign $arguments reference] }
            -max { set limits max }
            -min { set limits min }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    error "set_${kind}_delay: option $word is not read"
                }
                lappend values $word
            }
        }
    }
    lassign $values delay objects
    if {![dict exists $::clocks $clock]} { error "set_${kind}_delay: no clock '$clock'" }
    foreach port [port_names $objects] {
        foreach limit $limits { report delay $port $kind $clock $limit [expr {double($delay)}] $reference }
    }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

proc set_case_analysis {value objects} {
    foreach port [port_names $objects] { report held $port $value }
}

proc path_ends {arguments} {
    set ends {from {} to {} value {} hold 0}
    while {[llength $arguments]} {
        set arguments [lassign $arguments word]
        switch -- $word {
            -from { set arguments [lassign $arguments objects]; dict set ends from $objects }
            -to { set arguments [lassign $arguments objects]; dict set ends to $objects }
            -through { set arguments [lassign $arguments objects] }
            -hold { dict set ends hold 1 }
            -setup - -ignore_clock_latency {}
            default {
                if {[string match -* $word]} { error "path exception: option $word is not read" }
                dict set ends value $word
            }
        }
    }
    return $ends
}

proc set_max_delay {args} {
    set ends [path_ends $args]
    foreach port [port_names [dict get $ends from]] { report bounded $port [expr {double([dict get $ends value])}] }
}

proc set_false_path {args} {
    set ends [path_ends $args]
    if {![dict get $ends hold]} return
    foreach port [port_names [dict get $ends from]] { report no_hold $port }
}

# Take every budget at the clock's mean register arrival
# The sign-off helper that finds that arrival needs a timer and a built
# clock tree, so it is replaced here by the reference it stands for.
proc at_mean_arrival {clock} { list -clock $clock -reference_pin mean_arrival }
rename source tcl_source
proc source {path} {
    if {[file tail $path] eq "sdc.tcl" && [file pathtype $path] eq "absolute"} return
    error "source $path is not read"
}

foreach command {set_clock_uncertainty set_propagated_clock set_timing_derate set_driving_cell set_load} {
    proc $command {args} {}
}

tcl_source $sdc_path
"""


class InputError(Exception):
    pass


def microns(value):
    text = f"{value:.2f}"
    return text if abs(float(text) - value) < 1e-6 else f"{value:.3f}"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def compress(names):
    """Join runs of neighbouring bits of one bus into name[first:last]."""
    runs = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if not match:
            runs.append([name, None, None])
            continue
        base, bit = match.group(1), int(match.group(2))
        if runs and runs[-1][0] == base and runs[-1][1] is not None:
            first, last = runs[-1][1], runs[-1][2]
            step = bit - last
            if abs(step) == 1 and (first == last or step == (last - first) // abs(last - first)):
                runs[-1][2] = bit
                continue
        runs.append([base, bit, bit])
    return [base if first is None else f"{base}[{first}]" if first == last else f"{base}[{first}:{last}]"
            for base, first, last in runs]


def join_words(items):
    items = list(items)
    if len(items) < 3:
        return " and ".join(items)
    return ", ".join(items[:-1]) + " and " + items[-1]


def table(headings, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def wrap(text, width):
    # Keep "x = 0.36" on one line
    lines = textwrap.wrap(re.sub(r"\b([xy]) = ", "\\1\0=\0", text), width, break_on_hyphens=False)
    return [line.replace("\0", " ") for line in lines]


def paragraph(text):
    return wrap(text, WIDTH) + [""]


def bullet(text):
    lines = wrap(text, WIDTH - 2)
    return ["* " + lines[0]] + ["  " + line for line in lines[1:]]


def read_pins(def_path, netlist_path):
    """Signal pins of the DEF by edge, checked against the routed netlist's ports."""
    die, pins = read_def(def_path)
    ports, _ = read_netlist(netlist_path)
    signal = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    missing = sorted(set(ports) - set(signal))
    if missing:
        raise InputError(f"{netlist_path} has ports without a pin in {def_path}: " + ", ".join(missing[:6]))
    extra = sorted(set(signal) - set(ports))
    if extra:
        raise InputError(f"{def_path} has pins that {netlist_path} has no port for: " + ", ".join(extra[:6]))
    edges = {}
    for name, pin in signal.items():
        if pin["direction"] != ports[name]:
            raise InputError(f"{name} is {pin['direction']} in the DEF and {ports[name]} in the netlist")
        if len(pin["shapes"]) != 1:
            raise InputError(f"{name} has {len(pin['shapes'])} shapes in the DEF, the table takes exactly one")
        layer, box = pin["shapes"][0]
        edge = side_of(box, die)
        if edge == "inside":
            raise InputError(f"{name} does not touch a die edge")
        edges.setdefault(edge, []).append({
            "name": name, "direction": pin["direction"], "layer": layer, "edge": edge,
            "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2,
            "width": box[2] - box[0], "height": box[3] - box[1]})
    for edge, items in edges.items():
        key = (lambda item: item["y"]) if edge in ("west", "east") else (lambda item: item["x"])
        items.sort(key=key)
        for item, after in zip(items, items[1:] + [None]):
            item["pitch"] = None if after is None else key(after) - key(item)
            if after is not None and item["pitch"] < 1e-6:
                raise InputError(f"{item['name']} and {after['name']} lie at the same place")
    return die, edges


def read_constraints(sdc_path, pins):
    """Clocks, port delays, held values and asynchronous ports of one SDC file."""
    port_list = " ".join(f"{{{name}}} {pin['direction']}" for name, pin in pins.items())
    environment = dict(os.environ, SIGNOFF_MODE="1")
    result = subprocess.run(["tclsh", "/dev/stdin", str(sdc_path), port_list], input=SDC_READER, text=True,
                            capture_output=True, env=environment)
    if result.returncode != 0:
        message = result.stderr.strip().splitlines()[0] if result.stderr.strip() else "tclsh failed"
        raise InputError(f"{sdc_path}: {message}")
    facts = {"clock": {}, "delay": {}, "held": {}, "bounded": {}, "no_hold": set(), "periods": {}}
    for line in result.stdout.splitlines():
        kind, port, *rest = line.split("\t")
        if kind == "clock":
            facts["clock"][port] = (rest[0], float(rest[1]))
            facts["periods"][rest[0]] = float(rest[1])
        elif kind == "delay":
            direction, clock, limit, value, reference = rest
            entry = facts["delay"].setdefault(port, {"direction": direction, "clock": clock, "reference": reference})
            if (entry["direction"], entry["clock"]) != (direction, clock):
                raise InputError(f"{sdc_path}: {port} has delays against both {entry['clock']} and {clock}")
            entry[limit] = float(value)
        elif kind == "held":
            facts["held"][port] = rest[0]
        elif kind == "bounded":
            facts["bounded"][port] = float(rest[0])
        elif kind == "no_hold":
            facts["no_hold"].add(port)
    return facts


def budgets(sdc_path, pins):
    """The budget of every pin in one mode, or an error for a pin without one."""
    facts = read_constraints(sdc_path, pins)
    found = {}
    for name, pin in sorted(pins.items()):
        delay = facts["delay"].get(name)
        if name in facts["clock"]:
            clock, period = facts["clock"][name]
            found[name] = {"kind": "clock", "clock": clock, "period": period}
            continue
        if delay is not None:
            wanted = "input" if pin["direction"] == "INPUT" else "output"
            if delay["direction"] != wanted:
                raise InputError(f"{sdc_path}: {name} is an {pin['direction'].lower()} with an "
                                 f"{delay['direction']} delay")
            for limit in ("max", "min"):
                if limit not in delay:
                    raise InputError(f"{sdc_path}: {name} has no -{limit} {wanted} delay")
        if name in facts["held"]:
            found[name] = {"kind": "held", "value": facts["held"][name],
                           "clock": delay["clock"] if delay else None}
        elif delay is not None:
            found[name] = {"kind": "delay", "direction": delay["direction"], "clock": delay["clock"],
                           "period": facts["periods"][delay["clock"]], "max": delay["max"], "min": delay["min"],
                           "reference": delay["reference"]}
        elif name in facts["bounded"] and name in facts["no_hold"]:
            found[name] = {"kind": "async", "clock": None, "bound": facts["bounded"][name]}
        else:
            kind = "input" if pin["direction"] == "INPUT" else "output"
            raise InputError(f"{sdc_path}: {name} has no {kind} delay, is no clock, is not held and is "
                             "not an asynchronous input")
    return found


def budget_cell(budget):
    if budget["kind"] == "clock":
        return f"clock {budget['period']:.2f}"
    if budget["kind"] == "held":
        return f"held {budget['value']}"
    if budget["kind"] == "async":
        return f"async {budget['bound']:.2f}"
    return f"{budget['max']:.2f} / {budget['min']:.2f}"


def budget_sentence(pins, function, shift):
    """What the neighbour must meet for a group of pins, in its own terms."""
    names = join_words(f"``{name}``" for name in compress(pins))
    clock, period = function["clock"], function["period"]
    limit, early = function["max"], function["min"]
    if function["direction"] == "input":
        text = (f"Drive {names} from ``{clock}`` ({period:.2f} ns) so that every change reaches the pin at "
                f"most {limit:.2f} ns after the rising edge")
        if early == 0.0:
            text += " and never before that edge"
        else:
            text += f" and no earlier than {early:.2f} ns after it"
        text += f". This leaves the block {period - limit:.2f} ns."
    else:
        text = (f"Capture {names} on ``{clock}`` ({period:.2f} ns) with at most {limit:.2f} ns for your own "
                f"path from the pin to your register, setup included. The block keeps the old value until")
        if early == 0.0:
            text += " the edge, so your shortest path from the pin must cover your hold time."
        else:
            text += (f" {-early:.2f} ns after the edge, so your shortest path from the pin, less your hold "
                     f"time, must be at least {early:.2f} ns.")
    if shift["kind"] == "delay":
        text += (f" In the shift mode ({shift['period']:.2f} ns on ``{shift['clock']}``) the limit is "
                 f"{shift['max']:.2f} ns")
        text += "." if shift["min"] == early else f" and the minimum {shift['min']:.2f} ns."
    elif shift["kind"] == "held":
        text += f" In the shift mode the pins are held at {shift['value']}."
    return text


def free_runs(tracks, blocked):
    """Runs of consecutive tracks that no blocked interval covers, as (first, last, count)."""
    runs = []
    previous = None
    for index, position in enumerate(tracks):
        if any(low < position < high for low, high in blocked):
            continue
        if runs and previous == index - 1:
            runs[-1][1] = position
            runs[-1][2] += 1
        else:
            runs.append([position, position, 1])
        previous = index
    return [tuple(run) for run in runs]


def read_layout(def_path):
    """Tracks, SRAM places and supply shapes on Metal5 from the DEF."""
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)",
                                                      text, re.M):
        tracks[(layer, axis)] = [(int(start) + index * int(step)) / units for index in range(int(count))]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    macros = {}
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (RM_\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        macros[name] = (master, int(x) / units, int(y) / units, orient)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    shapes = []
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
        if layer != "Metal5" or width == "0":
            continue
        x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
        half = int(width) / 2
        low_x, high_x = sorted((int(x0), int(x1)))
        low_y, high_y = sorted((int(y0), int(y1)))
        if low_y == high_y:
            low_y, high_y = low_y - half, high_y + half
        else:
            low_x, high_x = low_x - half, high_x + half
        shapes.append((low_x / units, low_y / units, high_x / units, high_y / units))
    return tracks, macros, shapes


def side_room(edge, items, layout, values):
    """Free Metal5 tracks across the SRAM that stands behind a side edge."""
    tracks, macros, shapes = layout
    sizes = lef_sizes(flow_settings.words(values, "sram_lefs"))
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        if master not in sizes:
            raise InputError(f"{name} is a {master}, which the SRAM LEFs of the settings do not hold")
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    if not boxes:
        raise InputError("the DEF places no SRAM, so the free tracks behind the side pins are unknown")
    name = min(boxes, key=lambda key: boxes[key][0]) if edge == "west" else max(boxes, key=lambda key: boxes[key][2])
    box = boxes[name]
    clearance = flow_settings.number(values, "metal5_clearance")
    layer = items[0]["layer"]
    blocked = [(shape[1] - clearance, shape[3] + clearance) for shape in shapes
               if shape[0] < box[2] and shape[2] > box[0] and shape[1] < box[3] and shape[3] > box[1]]
    along = [y for y in tracks.get((layer, "Y"), []) if box[1] <= y <= box[3]]
    if not along:
        raise InputError(f"the DEF has no {layer} tracks across {name}")
    runs = free_runs(along, blocked)
    used = {index for item in items for index, run in enumerate(runs) if run[0] - 1e-6 <= item["y"] <= run[1] + 1e-6}
    outside = sum(1 for item in items if not any(run[0] - 1e-6 <= item["y"] <= run[1] + 1e-6 for run in runs))
    return {"sram": name, "box": box, "runs": runs, "used": used, "outside": outside,
            "tracks": sum(run[2] for run in runs)}


def north_room(items, layout, die):
    """Runs of free tracks along the north edge, between the pins."""
    tracks, _, _ = layout
    layer = items[0]["layer"]
    along = [x for x in tracks.get((layer, "X"), []) if die[0] < x < die[2]]
    if not along:
        raise InputError(f"the DEF has no {layer} tracks along the north edge")
    taken = [(item["x"] - item["width"] / 2, item["x"] + item["width"] / 2) for item in items]
    return free_runs(along, taken), len(along)


def pin_rows(items, function, shift):
    rows = []
    for item in items:
        name = item["name"]
        pitch = "" if item["pitch"] is None else microns(item["pitch"])
        clock = function[name]["clock"] or "none"
        rows.append((f"``{name}``", "in" if item["direction"] == "INPUT" else "out", item["layer"],
                     microns(item["x"]), microns(item["y"]), f"{microns(item['width'])} x {microns(item['height'])}",
                     pitch, clock, budget_cell(function[name]), budget_cell(shift[name])))
    return rows


def budget_groups(items, function, shift):
    groups = {}
    for item in items:
        name = item["name"]
        if function[name]["kind"] != "delay":
            continue
        own, test = function[name], shift[name]
        key = (own["direction"], own["clock"], own["max"], own["min"], test["kind"],
               test.get("clock"), test.get("max"), test.get("min"), test.get("value"))
        groups.setdefault(key, []).append(name)
    return [(names, function[names[0]], shift[names[0]]) for names in groups.values()]


def other_pins(items, function, shift):
    """Sentences on the clock, held and asynchronous pins of an edge."""
    lines = []
    clocks = [item["name"] for item in items if function[item["name"]]["kind"] == "clock"]
    if clocks:
        periods = join_words(f"``{name}`` at {function[name]['period']:.2f} ns" for name in clocks)
        shifted = join_words(sorted({f"{shift[name]['period']:.2f} ns" for name in clocks
                                     if shift[name]["kind"] == "clock"}))
        lines += paragraph(f"The clock pins carry {periods} in functional use"
                           + (f" and {shifted} in the shift mode." if shifted else "."))
    held = [item["name"] for item in items if function[item["name"]]["kind"] == "held"]
    if held:
        names = join_words(f"``{name}``" for name in held)
        values = join_words(sorted({function[name]["value"] for name in held}))
        text = f"{names} are held at {values} in functional use"
        tested = sorted({shift[name]["value"] for name in held if shift[name]["kind"] == "held"})
        text += f" and at {join_words(tested)} in the shift mode." if tested else "."
        lines += paragraph(text + " They carry no budget while they are held.")
    resets = [item["name"] for item in items if function[item["name"]]["kind"] == "async"]
    if resets:
        names = join_words(f"``{name}``" for name in resets)
        bounds = join_words(sorted({f"{function[name]['bound']:.2f} ns" for name in resets}))
        lines += paragraph(
            f"{names} are asynchronous resets, which you may assert and release at any time. They carry "
            f"no budget at the pin, because the block bounds its own path from each pin to {bounds} and "
            f"checks no hold on it. In functional use the block releases them through its own "
            f"synchronizers, and under ``test_mode`` they act directly.")
    return lines


def write_document(args, die, edges, function, shift, layout, values):
    width, height = die[2] - die[0], die[3] - die[1]
    counts = {edge: len(items) for edge, items in edges.items()}
    source = (f"Generated by scripts/pin_order.py from {args.def_path} (sha256 {digest(args.def_path)}), "
              f"{args.netlist}, {args.sdc} and {args.shift_sdc}. Run make {args.make_target} to write it again.")
    lines = textwrap.wrap(source, WIDTH, initial_indent=".. ", subsequent_indent="   ",
                          break_on_hyphens=False, break_long_words=False) + [""]
    lines += ["=" * len(args.title), args.title, "=" * len(args.title), ""]

    # Introduction
    placed = [f"{counts[edge]} on the {edge} edge toward {NEIGHBOURS.get(edge, 'nothing')}"
              for edge in ("west", "east", "north", "south") if counts.get(edge)]
    by_layer = {}
    for edge in ("west", "east", "north", "south"):
        if edge in edges:
            by_layer.setdefault(join_words(sorted({item["layer"] for item in edges[edge]})), []).append(edge)
    phrases = [(join_words(names), layer) for layer, names in by_layer.items()]
    layers = f"The {phrases[0][0]} pins are on {phrases[0][1]}" + "".join(
        f" and the {names} pins on {layer}" for names, layer in phrases[1:]) + "."
    lines += paragraph(
        f"Calamine-PEX is a flat hard block of {width:,.2f} x {height:,.2f} um with "
        f"{sum(counts.values())} signal pins: {join_words(placed)}."
        + ("" if counts.get("south") else " The south edge has no pins.")
        + f" {layers}")
    lines += paragraph(
        "This order is not yet agreed with either neighbour. It is the order that the routed layout holds "
        "now, and nothing beyond what this document states is claimed for it.")
    lines += paragraph(
        f"The tables are written by scripts/pin_order.py from the routed DEF ({args.def_path}), the routed "
        f"netlist and both constraint files, so you write them again with make {args.make_target} instead of editing "
        f"them.")

    # Legend
    references = {budget["reference"] for mode in (function, shift) for budget in mode.values()
                  if budget["kind"] == "delay"}
    lines += heading("Reading the tables", "-")
    lines += paragraph(
        "Coordinates are the centre of the pin shape in um from the south-west corner of the die, and the "
        "size is its width x height. The pitch is the distance from a pin's centre to the next pin's in "
        "the table.")
    if references == {"mean_arrival"}:
        where = ("the rising edge of the pin's clock as the block's registers see it on average, because the "
                 "constraint files refer every port delay to the mean clock arrival of the registers. Your "
                 "clock must therefore be balanced to the block's clock tree latency, which the timing "
                 "models give.")
    else:
        where = "the rising edge of the pin's clock at its clock pin."
    lines += paragraph(
        "The two budget columns give the maximum and minimum port delay in ns of the functional mode "
        f"({args.sdc}) and the scan shift mode ({args.shift_sdc}), as sign-off reads them. Every delay "
        f"counts from {where}")
    lines += table(["Entry", "Meaning"], [
        ("``D / m``", "port delay, maximum D and minimum m ns"),
        ("``clock T``", "the pin is the source of a clock of period T ns"),
        ("``held v``", "the mode holds the pin at v"),
        ("``async T``", "asynchronous reset, the block bounds its own path to T ns"),
    ])
    lines += paragraph(
        "For an input with a maximum delay D against a clock of period T, your data must reach the pin "
        "within D ns of the clock edge, and a minimum of 0.00 ns means it must not change before that edge. "
        "For an output with a maximum delay D, you have D ns for your own path from the pin to your "
        "register, setup included. Each edge section below states its budgets in these terms.")

    # One section an edge
    for edge in ("west", "east", "north", "south"):
        items = edges.get(edge)
        if not items:
            continue
        title = f"{edge.capitalize()} edge"
        lines += heading(title, "-")
        fixed = f"x = {microns(items[0]['x'])} um" if edge in ("west", "east") else f"y = {microns(items[0]['y'])} um"
        lines += paragraph(
            f"The {len(items)} pins toward {NEIGHBOURS.get(edge, 'the chip')} stand at {fixed}, "
            f"listed {ALONG[edge]}.")
        lines += table(["Pin", "Dir", "Layer", "x (um)", "y (um)", "Size (um)", "Pitch (um)", "Clock",
                        "Functional", "Shift"], pin_rows(items, function, shift))
        groups = budget_groups(items, function, shift)
        if groups:
            lines += heading(f"Budgets of the {edge} edge", "~")
            for names, own, test in groups:
                lines += bullet(budget_sentence(names, own, test))
            lines.append("")
        lines += other_pins(items, function, shift)

    lines += changes(edges, die, layout, values)
    return "\n".join(lines).rstrip() + "\n"


def changes(edges, die, layout, values):
    lines = heading("Changes still possible", "-")
    lines += paragraph(
        "The outline is frozen, so every change below keeps the die, its edges and the supply pins as they "
        "are. Each of them still needs a new run of the layout from the floorplan on (placement, clock "
        "tree, routing, sign-off and the hand-off views), because the pins are placed with the floorplan "
        "and the wires behind them are routed to those places. This document and the scan chain table are "
        "then written again from the new DEF.")

    lines += heading("Moving pins along their edge", "~")
    for edge in ("west", "east"):
        items = edges.get(edge)
        if not items:
            continue
        room = side_room(edge, items, layout, values)
        low, high = room["box"][1], room["box"][3]
        first = min(item["y"] for item in items)
        last = max(item["y"] for item in items)
        free = len(room["runs"]) - len(room["used"])
        text = (f"The {edge} pins stand behind ``{room['sram']}``, which blocks Metal1 to Metal4, so their "
                f"wires cross it on Metal5 between its supply straps. From y = {microns(low)} to "
                f"{microns(high)} um the straps leave {len(room['runs'])} gaps with {room['tracks']} free "
                f"Metal5 tracks. The flow puts one pin in each gap, and the {len(items)} pins now take the "
                f"{len(room['used'])} gaps from y = {microns(first)} to {microns(last)} um, so "
                f"{free} gaps are free for pins to move into, below and above the present group.")
        if room["outside"]:
            text += f" {room['outside']} of the pins lie outside the gaps."
        lines += paragraph(text)
    items = edges.get("north")
    if items:
        runs, total = north_room(items, layout, die)
        wide = [run for run in runs if run[2] > 3]
        lines += paragraph(
            f"The north pins are on Metal4, and nothing else on the block uses Metal4 at the north edge, so "
            f"they can move along the whole edge. Of its {total} Metal4 tracks, {len(items)} hold a pin. The "
            f"free spans between pin groups are listed below (gaps of three tracks or fewer inside a group "
            f"are left out). The floorplan keeps the test pins {flow_settings.number(values, 'pin_clearance'):g} "
            "um from the APB and clock pins, and puts each chain's pins over its own slice of flops, which "
            "is a rule of the flow and not of the layout.")
        lines += table(["From x (um)", "To x (um)", "Free tracks"],
                       [(microns(low), microns(high), count) for low, high, count in wide])

    lines += heading("Changing the order", "~")
    lines += paragraph(
        "Any order of the pins within an edge can be placed on the same tracks. The scan pins are a special case, because the chains are cut "
        "into slices in the west-to-east order of their scan_in pins. Moving them changes which flops each "
        "chain holds, and the chain lengths can change by one flop.")

    lines += heading("Changing layers", "~")
    lines += paragraph(
        "The west and east pins must stay on Metal5 while they stand behind the outer SRAMs. They can move "
        "to Metal3 only where they leave the SRAM's span and enter a logic band above or below it. The "
        "north pins can move from Metal4 to Metal2, the other vertical layer. Every layer change needs the "
        "new layout run above and a new abstract, so the neighbours' own routing to the pins changes too.")

    lines += heading("What cannot change", "~")
    lines += paragraph(
        "The side of each port stays as it is, because the data flows from the composite port on the west "
        "edge to the polar port on the east edge, and the clock root sits under the clock pin at the north "
        f"edge. Signal pins and wires stay on {values['signal_layer_bottom']} to {values['signal_layer_top']}, "
        "since TopMetal1 carries the supply mesh and the SRAM straps and TopMetal2 carries only the block's "
        "supply pins. Neither the outline nor the supply pins move.")
    return lines


def load_inputs(def_path, netlist_path, sdc_path, shift_sdc_path):
    """Pins by edge and the budgets of both modes."""
    die, edges = read_pins(def_path, netlist_path)
    pins = {item["name"]: item for items in edges.values() for item in items}
    return die, edges, budgets(sdc_path, pins), budgets(shift_sdc_path, pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--shift-sdc", required=True, help="scan shift constraints")
    parser.add_argument("--settings", default=str(ROOT / "flow/settings.tcl"))
    parser.add_argument("--out", required=True, help="document to write")
    parser.add_argument("--title", default="Calamine-PEX pin order", help="title of the document")
    parser.add_argument("--make-target", default="pin-order", help="target named in the document")
    args = parser.parse_args()

    try:
        # Read the pins and both modes' budgets
        print(f"pin_order: reading {args.def_path} and {args.netlist}", flush=True)
        print(f"pin_order: reading {args.sdc} and {args.shift_sdc}", flush=True)
        die, edges, function, shift = load_inputs(args.def_path, args.netlist, args.sdc, args.shift_sdc)
        print("pin_order: " + ", ".join(f"{len(items)} {edge}" for edge, items in sorted(edges.items())), flush=True)

        # Measure the room left on each edge
        values = flow_settings.load(args.settings)
        layout = read_layout(args.def_path)
        text = write_document(args, die, edges, function, shift, layout, values)
    except (InputError, OSError, subprocess.CalledProcessError) as error:
        print(f"pin_order: FAIL {error}", file=sys.stderr)
        return 1

    # Write the document only once every check has passed
    out = Path(args.out)
    scratch = out.with_name(out.name + ".tmp")
    scratch.write_text(text)
    scratch.replace(out)
    print(f"pin_order: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
