#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import filecmp
import re
import subprocess
import sys
import tempfile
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--model-sdc", required=True, help="constraints the timing models were written from")
    parser.add_argument("--sdc-source", action="append", default=[], help="constraint file that is handed off")
    parser.add_argument("--work", help="folder for the timer's scripts and logs (default: a temporary one)")
    parser.add_argument("--settings", default=str(ROOT / "flow/settings.tcl"))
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

    # Compare the extracted wires with the ports
    spef_path = views / f"{TOP}.spef"
    print(f"check_views: reading {spef_path}", flush=True)
    design, spef_ports, nets, section = None, {}, 0, None
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*D_NET"):
                nets += 1
                section = None
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "ports" and line.strip() and not line.startswith("*"):
                name, kind = line.split()[:2]
                spef_ports[name] = {"I": "INPUT", "O": "OUTPUT", "B": "INOUT"}[kind]
    wrong = sorted(name for name in ports if spef_ports.get(name) != ports[name])
    report.check("SPEF design and ports", design == TOP and not wrong and len(spef_ports) == len(ports),
                 f"{design}, {len(spef_ports)} ports, {nets} nets" + (f", differ {wrong[:4]}" if wrong else ""))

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
read_spef {spef_path}
unset_timing_derate
report_parasitic_annotation
{queries}
"""
    print("check_views: timing the routed netlist at the slow corner", flush=True)
    log = run_sta(script, work, "check_views_routed")
    counts = [int(count) for count in re.findall(r"^Found (\d+) (?:partially )?unannotated drivers", log, re.M)]
    report.check("SPEF annotation", len(counts) == 2 and sum(counts) == 0,
                 f"{sum(counts)} drivers without extracted wires" if counts else "no annotation report")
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

    # Compare the constraint copies
    wrong = [source for source in args.sdc_source
             if not (views / Path(source).name).exists() or not filecmp.cmp(source, views / Path(source).name,
                                                                           shallow=False)]
    report.check("SDC copies", not wrong and bool(args.sdc_source),
                 f"{len(args.sdc_source)} files" + (f", differ {wrong}" if wrong else ""))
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
