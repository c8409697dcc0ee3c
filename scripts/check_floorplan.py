#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import settings as flow_settings  # noqa: E402
import spares as spare_plan  # noqa: E402

LENGTH_GOAL = 1.10
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_(\w+?_\d\d)_(\w+)$")

STAGE_SRAM = re.compile(r"(?:^|[./])u_stage_(\d+)[./]u_sram_([ab])[./]u_macro$")
INPUT_SRAM = re.compile(r"(?:^|[./])u_input[./]u_sram_([01])[./]u_macro$")

# Direction of an SRAM's pin edge (south in R0) after each DEF orientation
PIN_EDGE = {"N": "south", "FN": "south", "S": "north", "FS": "north",
            "W": "east", "FE": "east", "E": "west", "FW": "west"}

# LEF symmetries that each DEF orientation needs
NEEDS = {"N": set(), "S": {"X", "Y"}, "FN": {"Y"}, "FS": {"X"},
         "W": {"R90"}, "E": {"R90", "X", "Y"}, "FW": {"R90", "X"}, "FE": {"R90", "Y"}}


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    """Return sizes, pin directions and layer directions from LEF files."""
    sizes, directions, layers = {}, {}, {}
    for path in paths:
        macro = pin = layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin, layer = words[1], None, None
                directions[macro] = {}
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "DIRECTION" and layer and macro is None:
                layers[layer] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, directions, layers


def read_block_pins(paths):
    """Return {macro: ({pin: centre}, symmetry)} for the signal pins of block LEFs."""
    blocks = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                blocks[macro] = ({}, set())
            elif macro and words[0] == "SYMMETRY":
                blocks[macro][1].update(words[1:])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and words[0] == "OBS":
                pin = None
            elif pin and words[0] == "RECT" and pin not in blocks[macro][0]:
                low_x, low_y, high_x, high_y = (float(value) for value in words[1:5])
                blocks[macro][0][pin] = ((low_x + high_x) / 2, (low_y + high_y) / 2)
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return blocks


def read_supply_pins(paths):
    """Return {macro: [(pin, layer, rect)]} for the supply pins of block LEFs."""
    pins = {}
    for path in paths:
        macro = pin = layer = None
        supply = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = []
            elif macro and words[0] == "PIN":
                pin, supply = words[1], False
            elif pin and words[0] == "USE":
                supply = words[1] in ("POWER", "GROUND")
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and supply and words[0] == "RECT":
                pins[macro].append((pin, layer, [float(value) for value in words[1:5]]))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def place_rect(rect, component, size):
    """Move a rectangle from macro coordinates into the die by the DEF orientation."""
    width, height = size
    x, y = component["x"], component["y"]
    corners = [(rect[0], rect[1]), (rect[2], rect[3])]
    turned = {
        "N": lambda px, py: (x + px, y + py),
        "FS": lambda px, py: (x + px, y + height - py),
        "S": lambda px, py: (x + width - px, y + height - py),
        "FN": lambda px, py: (x + width - px, y + py),
        "W": lambda px, py: (x + height - py, y + px),
        "E": lambda px, py: (x + py, y + width - px),
        "FW": lambda px, py: (x + py, y + px),
        "FE": lambda px, py: (x + height - py, y + width - px),
    }[component["orient"]]
    points = [turned(px, py) for px, py in corners]
    return [min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points)]


def place_point(point, component, size):
    box = place_rect([point[0], point[1], point[0], point[1]], component, size)
    return box[0], box[1]


def read_def(path):
    """Read the parts of a DEF that the checks need."""
    text = Path(path).read_text()
    design = {"units": 1000, "rows": [], "pins": {}, "components": {}, "blockages": [],
              "nets": {}, "wire_layers": set(), "vias": {}, "supply_vias": {}, "supply_wires": []}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units:
        design["units"] = int(units.group(1))
    scale = 1.0 / design["units"]
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design["die"] = [int(value) * scale for value in die.groups()]
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        design["rows"].append((int(x) * scale, int(y) * scale, (int(x) + int(count) * int(step)) * scale))

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return [statement.strip() for statement in found.group(1).split(";")] if found else []

    for statement in section("PINS"):
        if not statement.startswith("-"):
            continue
        name = plain(statement.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) * scale if place else None,
            "y": int(place.group(2)) * scale if place else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL"}
    for statement in section("COMPONENTS"):
        if not statement.startswith("-"):
            continue
        words = statement.split()
        place = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][plain(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
            "orient": place.group(4) if place else None}
    for statement in section("BLOCKAGES"):
        match = re.search(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            design["blockages"].append({"soft": "SOFT" in match.group(1) or "PARTIAL" in match.group(1),
                                        "box": [int(value) * scale for value in match.groups()[1:]]})
    for statement in section("VIAS"):
        match = re.search(r"- (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if match:
            design["vias"][match.group(1)] = (match.group(2), match.group(4))
    for statement in section("SPECIALNETS"):
        if not statement.startswith("-"):
            continue
        name = plain(statement.split()[1])
        points = re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)\s*(?:NEW|$)", statement + " NEW")
        design["supply_vias"][name] = [(int(x) * scale, int(y) * scale, via) for x, y, via in points]
        for layer, width, shape, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
            if width == "0":
                continue
            x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
            half = int(width) / 2
            low_x, high_x = sorted((int(x0), int(x1)))
            low_y, high_y = sorted((int(y0), int(y1)))
            if low_y == high_y:
                low_y, high_y = low_y - half, high_y + half
            else:
                low_x, high_x = low_x - half, high_x + half
            design["supply_wires"].append({"net": name, "layer": layer, "shape": shape,
                                           "box": [low_x * scale, low_y * scale, high_x * scale, high_y * scale]})
    for statement in section("NETS"):
        if not statement.startswith("-"):
            continue
        head = statement.split("+", 1)[0]
        name = plain(head.split()[1])
        design["nets"][name] = [(plain(inst), plain(pin)) for inst, pin in
                                re.findall(r"\( (\S+) (\S+) \)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            design["wire_layers"].add(layer)
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covered(box, blockages):
    return any(not item["soft"] and item["box"][0] <= box[0] + 0.005 and item["box"][1] <= box[1] + 0.005
               and item["box"][2] >= box[2] - 0.005 and item["box"][3] >= box[3] - 0.005 for item in blockages)


def core_box(design, row_height):
    rows = design["rows"]
    return [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height]


def pin_places(design, macros, blocks, sizes):
    """Return a function that places an (instance, pin) of a net."""
    components = design["components"]

    def place(inst, pin):
        if inst == "PIN":
            found = design["pins"].get(pin)
            return (found["x"], found["y"]) if found and found["x"] is not None else None
        item = components.get(inst)
        if item is None or item["x"] is None or item["master"] not in sizes:
            return None
        if inst in macros and pin in blocks[item["master"]][0]:
            return place_point(blocks[item["master"]][0][pin], item, sizes[item["master"]])
        box = box_of(item, sizes)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    return place


def count_nets(design, place, macros, sizes):
    """Count the nets that must cross each SRAM, and sum the placed wire length."""
    boxes = {name: box_of(item, sizes) for name, item in macros.items()}
    crossing = {name: 0 for name in macros}
    total = sram_total = 0.0
    sram_nets = 0
    for name, members in design["nets"].items():
        points = [place(inst, pin) for inst, pin in members]
        points = [point for point in points if point is not None]
        if len(points) < 2:
            continue
        low_x, high_x = min(p[0] for p in points), max(p[0] for p in points)
        low_y, high_y = min(p[1] for p in points), max(p[1] for p in points)
        length = high_x - low_x + high_y - low_y
        total += length
        if any(inst in macros for inst, _ in members):
            sram_total += length
            sram_nets += 1
        for macro, box in boxes.items():
            if low_x <= box[0] and high_x >= box[2] and low_y >= box[1] and high_y <= box[3]:
                crossing[macro] += 1
    return crossing, total, sram_total, sram_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--start-def", help="DEF at placement start (default: 2_scan.def beside it)")
    parser.add_argument("--settings", default=str(ROOT / "flow/settings.tcl"))
    parser.add_argument("--used-spares", help="table of the spare cells that a metal change uses (name first)")
    args = parser.parse_args()

    values = flow_settings.load(args.settings)
    number = lambda name: flow_settings.number(values, name)  # noqa: E731
    sizes, directions, layer_direction = read_lef([values["tech_lef"], values["cell_lef"]]
                                                  + values["sram_lefs"].split())
    report = Report()
    print(f"check_floorplan: reading {args.def_path}")
    design = read_def(args.def_path)
    row_height = number("row_height")
    core = core_box(design, row_height)
    die = design["die"]
    components = design["components"]
    macros = {name: item for name, item in components.items() if item["master"] in
              (values["stage_sram"], values["input_sram"])}
    cells = {name: item for name, item in components.items() if name not in macros}

    # Utilization at placement start
    start_path = args.start_def or str(Path(args.def_path).with_name("2_scan.def"))
    if Path(start_path).exists():
        start = read_def(start_path)
        area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in start["components"].values())
        start_core = core_box(start, row_height)
        utilization = area / ((start_core[2] - start_core[0]) * (start_core[3] - start_core[1]))
        target, tolerance = number("core_utilization"), number("utilization_tolerance")
        report.check("utilization at start", abs(utilization - target) <= tolerance,
                     f"{100 * utilization:.2f}% of the core, target {100 * target:.1f}% +- {100 * tolerance:.1f}")
    else:
        report.check("utilization at start", False, f"no start DEF {start_path}")
    area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in components.values())
    print(f"info  placed utilization: {100 * area / ((core[2] - core[0]) * (core[3] - core[1])):.2f}%, "
          f"{len(cells)} cells")

    # Aspect ratio
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    report.check("aspect ratio", number("aspect_ratio_min") <= aspect <= number("aspect_ratio_max"),
                 f"core {width:.2f} x {height:.2f} um, {aspect:.2f}:1, "
                 f"allowed {values['aspect_ratio_min']} to {values['aspect_ratio_max']}")

    # Outline
    # A version with a fixed outline must keep it, and the die must be the
    # core with its margins.
    margin_x, margin_y = number("die_margin_x"), number("die_margin_y")
    frozen = [float(word) for word in values.get("frozen_core", "").split()]
    planned = [margin_x, margin_y] + ([round(margin_x + frozen[0], 4), round(margin_y + frozen[1], 4)]
                                      if frozen else [core[2], core[3]])
    planned_die = [0.0, 0.0, round(planned[2] + margin_x, 4), round(planned[3] + margin_y, 4)]
    report.check("outline", all(abs(a - b) < 0.005 for a, b in zip(core + die, planned + planned_die)),
                 f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {width:.2f} x {height:.2f} um at "
                 f"({core[0]:.2f}, {core[1]:.2f})" + (f", fixed core {frozen[0]:.2f} x {frozen[1]:.2f} um"
                                                      if frozen else ", no fixed outline"))

    # SRAM places and orientations
    stage_count = int(number("stage_count"))
    stage, buffers = {}, {}
    for name in macros:
        if match := STAGE_SRAM.search(name):
            stage[(int(match.group(1)), match.group(2))] = macros[name]
        elif match := INPUT_SRAM.search(name):
            buffers[int(match.group(1))] = macros[name]
    complete = (set(stage) == {(k, half) for k in range(1, stage_count + 1) for half in "ab"}
                and set(buffers) == {0, 1} and len(macros) == 2 * stage_count + 2)
    report.check("SRAM count", complete, f"{len(macros)} SRAMs, {len(stage)} in stages, {len(buffers)} in input")
    if not complete:
        return finish(report)
    unplaced = [name for name, item in macros.items() if item["status"] not in ("FIXED", "FIRM")]
    report.check("SRAMs fixed", not unplaced, f"{len(unplaced)} not fixed {unplaced[:3]}")
    boxes = {key: box_of(item, sizes) for key, item in stage.items()}
    wrong = [f"stage {k}{half} {stage[(k, half)]['orient']}" for (k, half) in sorted(stage)
             if stage[(k, half)]["orient"] != ("W" if half == "a" else "FW")]
    report.check("stage SRAM orientation", not wrong, "A in W (R90), B in FW (MXR90)"
                 + (f", wrong: {wrong}" if wrong else ""))
    blocks = read_block_pins(values["sram_lefs"].split())
    illegal = [f"{name} {item['orient']}" for name, item in sorted(macros.items())
               if not NEEDS.get(item["orient"], {"?"}) <= blocks[item["master"]][1]]
    report.check("SRAM orientations legal", not illegal, "every orientation allowed by the LEF's SYMMETRY "
                 + " ".join(sorted(set().union(*(blocks[item["master"]][1] for item in macros.values()))))
                 + (f", illegal: {illegal[:4]}" if illegal else ""))
    unfaced = [k for k in range(1, stage_count + 1)
               if PIN_EDGE.get(stage[(k, "a")]["orient"]) != "east"
               or PIN_EDGE.get(stage[(k, "b")]["orient"]) != "west"
               or boxes[(k, "a")][2] > boxes[(k, "b")][0]]
    report.check("stage SRAMs face their column", not unfaced, "A pins east, B pins west, A west of B"
                 + (f", wrong in stages {unfaced}" if unfaced else ""))

    # Stage columns
    depth = sizes[values["stage_sram"]][1]
    columns = [round(boxes[(k, "b")][0] - boxes[(k, "a")][2], 3) for k in range(1, stage_count + 1)]
    input_band = 2 * depth + number("input_column") + number("input_gap")
    channel = number("stage_channel")
    planned = (width - input_band - (stage_count - 1) * channel) / stage_count - 2 * depth
    report.check("stage logic columns", max(columns) - min(columns) < 0.01
                 and abs(columns[0] - planned) <= number("site_width")
                 and columns[0] >= number("stage_column_min"),
                 f"{columns} um, {planned:.2f} um from the core width, at least {values['stage_column_min']} um")
    core_middle = (core[1] + core[3]) / 2
    levels = [k for k in range(1, stage_count + 1)
              if abs(boxes[(k, "a")][1] - boxes[(k, "b")][1]) > 0.01
              or abs((boxes[(k, "a")][1] + boxes[(k, "a")][3]) / 2 - core_middle) > row_height]
    report.check("stage SRAMs level and centred", not levels, "A and B at the same y, centred within a row"
                 + (f", wrong in stages {levels}" if levels else ""))
    order = [boxes[(k, half)] for k in range(1, stage_count + 1) for half in "ab"]
    gaps = [round(boxes[(k + 1, "a")][0] - boxes[(k, "b")][2], 3) for k in range(1, stage_count)]
    report.check("stage columns west to east",
                 all(a[2] <= b[0] for a, b in zip(order, order[1:])) and all(abs(gap - channel) < 0.01 for gap in gaps)
                 and abs(boxes[(stage_count, "b")][2] - core[2]) <= number("site_width"),
                 f"channels {gaps} um, planned {channel:g}, stage {stage_count} B "
                 f"{core[2] - boxes[(stage_count, 'b')][2]:.2f} um from the east core edge")
    input_boxes = sorted((box_of(item, sizes), item["orient"]) for item in buffers.values())
    (west_box, west_orient), (east_box, east_orient) = input_boxes
    turned = buffers[0]["orient"] == "W" and buffers[1]["orient"] == "FW"
    facing = PIN_EDGE.get(west_orient) == "east" and PIN_EDGE.get(east_orient) == "west"
    column = east_box[0] - west_box[2]
    report.check("input SRAMs face each other", turned and facing and abs(column - number("input_column")) < 0.01,
                 f"sram_0 {buffers[0]['orient']}, sram_1 {buffers[1]['orient']}, column {column:.2f} um")
    centre_offset = (west_box[1] + west_box[3]) / 2 - core_middle
    gap = boxes[(1, "a")][0] - east_box[2]
    report.check("input column place", abs(centre_offset) <= row_height and abs(gap - number("input_gap")) < 0.01
                 and abs(west_box[0] - core[0]) < 0.01,
                 f"centre {centre_offset:+.2f} um from the core's, {gap:.2f} um from stage 1")
    lowest = (west_box[3] - west_box[1]) + number("sram_margin_rows") * row_height
    report.check("core height over the input SRAMs", height >= lowest,
                 f"{height:.2f} um, at least {lowest:.2f} um")

    # Bit i of both SRAMs of a pair at one height
    def pin_y(item, pin):
        centres = blocks[item["master"]][0]
        return place_point(centres[pin], item, sizes[item["master"]])[1] if pin in centres else None

    pairs = [(f"stage {k}", stage[(k, "a")], stage[(k, "b")], ["A_DOUT"]) for k in range(1, stage_count + 1)]
    pairs.append(("input", buffers[0], buffers[1], ["A_DOUT", "A_DIN"]))
    spread_pins = []
    worst = 0.0
    compared = 0
    for label, west_item, east_item, buses in pairs:
        for bus in buses:
            bits = sorted(int(pin[len(bus) + 1:-1]) for pin in blocks[west_item["master"]][0]
                          if pin.startswith(bus + "["))
            for bit in bits:
                west_y, east_y = pin_y(west_item, f"{bus}[{bit}]"), pin_y(east_item, f"{bus}[{bit}]")
                if west_y is None or east_y is None:
                    spread_pins.append(f"{label} {bus}[{bit}] missing")
                    continue
                compared += 1
                worst = max(worst, abs(west_y - east_y))
                if abs(west_y - east_y) > row_height:
                    spread_pins.append(f"{label} {bus}[{bit}] {abs(west_y - east_y):.2f} um")
    report.check("bit pairs level", compared > 0 and not spread_pins,
                 f"{compared} bit pairs, worst {worst:.2f} um apart, allowed {row_height:g}"
                 + (f", {len(spread_pins)} apart: {spread_pins[:3]}" if spread_pins else ""))

    # SRAM supply pins on the grid
    supply_pins = read_supply_pins(values["sram_lefs"].split())
    net_of_pin = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
    landings = {}
    for net, points in design["supply_vias"].items():
        landings[net] = [(x, y) for x, y, via in points if design["vias"].get(via, ("", ""))[0] == "Metal4"]
    if not any(landings.values()):
        report.check("SRAM supply pins reach the grid", False, "the DEF has no supply vias on Metal4")
    else:
        total = missed = 0
        for name, item in macros.items():
            for pin, layer, rect in supply_pins[item["master"]]:
                placed = place_rect(rect, item, sizes[item["master"]])
                total += 1
                net = net_of_pin.get(pin, pin)
                if not any(placed[0] <= x <= placed[2] and placed[1] <= y <= placed[3]
                           for x, y in landings.get(net, [])):
                    missed += 1
        report.check("SRAM supply pins reach the grid", missed == 0,
                     f"{total - missed} of {total} Metal4 supply pin shapes carry a grid via")

    # Grid layers
    straps = {}
    for wire in design["supply_wires"]:
        if wire["shape"] == "STRIPE":
            straps.setdefault((wire["net"], wire["layer"]), []).append(wire["box"])
    grid_layers = ["Metal5", "TopMetal1", "TopMetal2"]
    absent = [f"{net} {layer}" for net in ("VDD", "VSS") for layer in grid_layers if not straps.get((net, layer))]
    report.check("grid layers", not absent, ", ".join(
        f"{layer} {sum(len(straps.get((net, layer), [])) for net in ('VDD', 'VSS'))}" for layer in grid_layers)
        + " straps" + (f", none for {absent}" if absent else ""))

    # Metal5 straps on the SRAM supply pins
    bare = []
    total = 0
    for name, item in macros.items():
        for pin, layer, rect in supply_pins[item["master"]]:
            placed = place_rect(rect, item, sizes[item["master"]])
            total += 1
            if not any(box[0] <= placed[0] + 0.005 and box[1] <= placed[1] + 0.005 and box[2] >= placed[2] - 0.005
                       and box[3] >= placed[3] - 0.005 for box in straps.get((net_of_pin.get(pin, pin), "Metal5"), [])):
                bare.append(f"{name} {pin}")
    report.check("Metal5 straps on SRAM supply pins", total > 0 and not bare,
                 f"{total - len(bare)} of {total} supply pin shapes lie under a Metal5 strap of their net"
                 + (f", bare: {bare[:2]}" if bare else ""))

    # Free Metal5 tracks across each SRAM
    # A track is free over an SRAM when no supply metal on Metal5 comes
    # within the clearance of its centre line anywhere along the SRAM.
    pitch, track_clearance = number("track_pitch_y"), number("metal5_clearance")
    metal5 = [wire["box"] for wire in design["supply_wires"] if wire["layer"] == "Metal5"]

    def free_tracks(box):
        blocked = sorted((wire[1] - track_clearance, wire[3] + track_clearance) for wire in metal5
                         if wire[0] < box[2] and wire[2] > box[0] and wire[1] < box[3] and wire[3] > box[1])
        tracks = [index * pitch for index in range(math.ceil(box[1] / pitch), math.floor(box[3] / pitch) + 1)]
        return [y for y in tracks if not any(low < y < high for low, high in blocked)]

    place = pin_places(design, macros, blocks, sizes)
    crossing, wire_length, sram_length, sram_nets = count_nets(design, place, macros, sizes)
    macro_boxes = {name: box_of(item, sizes) for name, item in macros.items()}
    short = []
    free_counts = {}
    headroom = number("sram_track_headroom")
    for name, box in macro_boxes.items():
        free_counts[name] = len(free_tracks(box))
        if free_counts[name] < headroom * crossing[name]:
            short.append(f"{name} {free_counts[name]} for {crossing[name]}")
    report.check("free Metal5 tracks across SRAMs", not short,
                 f"{min(free_counts.values())} to {max(free_counts.values())} free tracks an SRAM, "
                 f"at least {headroom:g} times its {min(crossing.values())} to {max(crossing.values())} "
                 f"crossing nets" + (f", short: {short[:3]}" if short else ""))
    print(f"info  placed HPWL {wire_length / 1e6:.3f} m, of which {sram_length / 1e3:.1f} mm on "
          f"{sram_nets} nets at SRAM pins")

    # Channel blockages
    channels = [[boxes[(k, "b")][2], boxes[(k, "b")][1], boxes[(k + 1, "a")][0], boxes[(k, "b")][3]]
                for k in range(1, stage_count)]
    open_channels = [box for box in channels if not covered(box, design["blockages"])]
    report.check("channel blockages", not open_channels,
                 f"{len(channels) - len(open_channels)} of {len(channels)} channels blocked")
    intruders = [name for name, item in cells.items() if item["x"] is not None and item["master"] in sizes
                 and any(overlaps(box_of(item, sizes), box) for box in channels)]
    report.check("channels free of cells", not intruders, f"{len(intruders)} cells in channels {intruders[:3]}")

    # Logic in data-flow order
    # Combinational cells carry no unit name, so each unit is placed by the
    # centre of its named registers. The output unit shares the east end with
    # the last stage, and its envelope half is drawn west in the north band
    # by the scheduler's settings, so it need only lie east of the stage
    # before the last.
    def unit(name):
        for part in re.split(r"[./]", name):
            if part.startswith("u_"):
                return part
        return None

    xs = {}
    for name, item in cells.items():
        if item["x"] is not None and unit(name):
            xs.setdefault(unit(name), []).append(item["x"])
    flow_units = ["u_input", "u_interp"] + [f"u_stage_{k}" for k in range(1, stage_count + 1)]
    centres = {name: sum(xs[name]) / len(xs[name]) for name in flow_units + ["u_output"] if name in xs}
    ordered = all(name in centres for name in flow_units) and all(
        centres[a] < centres[b] for a, b in zip(flow_units, flow_units[1:]))
    before_last = centres.get(f"u_stage_{stage_count - 1}", core[2])
    report.check("logic in data-flow order", ordered and centres.get("u_output", 0) > before_last,
                 ", ".join(f"{name[2:]} {centres[name]:.0f}" for name in centres) + " um")

    # Pin sides
    north_channels = [[boxes[(k, "b")][2], boxes[(k + 1, "a")][0]] for k in range(1, stage_count)]
    clock_stage, clock_channel = min(enumerate(north_channels, 1),
                                     key=lambda item: abs(sum(item[1]) / 2 - (die[0] + die[2]) / 2))
    height_mid = (die[1] + die[3]) / 2
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    def on_edge(pin, side):
        return {"west": abs(pin["x"] - die[0]) < 1, "east": abs(pin["x"] - die[2]) < 1,
                "north": abs(pin["y"] - die[3]) < 1, "south": abs(pin["y"] - die[1]) < 1}[side]

    def within(pin, span):
        return span[0] <= pin["x"] <= span[1]

    apb_xs = sorted(pin["x"] for name, pin in signal_pins.items() if name.startswith("apb_") and pin["x"] is not None)
    apb_span = [apb_xs[0], apb_xs[-1]] if apb_xs else [0.0, 0.0]
    clock_xs = [signal_pins[name]["x"] for name in ("clk", "rst_n") if name in signal_pins] or [0.0]
    pin_clearance = number("pin_clearance")
    keepouts = [(apb_span[0] - pin_clearance, apb_span[1] + pin_clearance),
                (min(clock_xs) - pin_clearance, max(clock_xs) + pin_clearance)]

    def clear(pin):
        return not any(low + 0.005 < pin["x"] < high - 0.005 for low, high in keepouts)

    # The outer SRAMs' Metal5 straps must leave each side pin's track free
    west_outer = min(macro_boxes.values(), key=lambda box: box[0])
    east_outer = max(macro_boxes.values(), key=lambda box: box[2])

    def free_across(pin, box):
        if not box[1] <= pin["y"] <= box[3]:
            return True
        return not any(wire[0] < box[2] and wire[2] > box[0]
                       and wire[1] - track_clearance < pin["y"] < wire[3] + track_clearance for wire in metal5)

    clock_label = f"north channel of stages {clock_stage} and {clock_stage + 1}"
    test_label = "north edge, clear of the APB and clock pins"
    rules = [("comp_", "west", lambda pin: free_across(pin, west_outer), "west edge, on free Metal5 tracks"),
             ("polar_", "east", lambda pin: free_across(pin, east_outer), "east edge, on free Metal5 tracks"),
             ("apb_", "north", lambda pin: True, "north edge"),
             ("clk", "north", lambda pin: within(pin, clock_channel), clock_label),
             ("rst_n", "north", lambda pin: within(pin, clock_channel), clock_label),
             ("scan_", "north", clear, test_label),
             ("test_mode", "north", clear, test_label)]
    for prefix, side, where, label in rules:
        group = {name: pin for name, pin in signal_pins.items()
                 if (name.startswith(prefix) if prefix.endswith("_") else name == prefix)}
        wrong = [name for name, pin in group.items() if pin["x"] is None or not on_edge(pin, side) or not where(pin)]
        report.check(f"pins {prefix}*" if prefix.endswith("_") else f"pin {prefix}", group and not wrong,
                     f"{len(group)} pins, wanted on the {label}" + (f", wrong: {wrong[:4]}" if wrong else ""))
        if side in ("west", "east") and group and not wrong:
            middle = sum(pin["y"] for pin in group.values()) / len(group)
            report.check(f"pins {prefix}* centred", abs(middle - height_mid) < 0.05 * (die[3] - die[1]),
                         f"middle at {middle:.1f} um, die centre {height_mid:.1f} um")
    known = [name for name in signal_pins if any(
        name.startswith(prefix) if prefix.endswith("_") else name == prefix for prefix, *_ in rules)]
    report.check("every pin has a side", len(known) == len(signal_pins),
                 f"{len(signal_pins) - len(known)} pins without a rule")

    # APB pins over the input column
    planned_span = (len(apb_xs) - 1) * number("pin_pitch_north")
    column_centre = (west_box[2] + east_box[0]) / 2
    offset = (apb_span[0] + apb_span[1]) / 2 - column_centre
    report.check("pins apb_* centred over the input column",
                 apb_xs and abs(offset) <= number("site_width")
                 and abs(apb_span[1] - apb_span[0] - planned_span) <= number("site_width"),
                 f"{apb_span[1] - apb_span[0]:.2f} um span ({planned_span:.2f} planned), "
                 f"centre {offset:+.2f} um from the column's")

    # Scan pins in chain order
    clk_chains, apb_chains = int(values["scan_chains_clk"]), int(values["scan_chains_apb"])
    chain_x = {}
    apart = []
    for index in range(clk_chains + apb_chains):
        ends = [signal_pins.get(f"{kind}[{index}]") for kind in ("scan_in", "scan_out")]
        if None in ends or None in (end["x"] for end in ends):
            apart.append(f"chain {index} unplaced")
            continue
        chain_x[index] = (ends[0]["x"] + ends[1]["x"]) / 2
        if abs(ends[0]["x"] - ends[1]["x"]) > number("pin_pitch_test") + 0.01:
            apart.append(f"chain {index} {abs(ends[0]['x'] - ends[1]['x']):.2f} um")
    order = [chain_x.get(index) for index in range(clk_chains)]
    ordered = None not in order and all(a < b for a, b in zip(order, order[1:]))
    report.check("scan pins in chain order", ordered and not apart,
                 f"scan_in[i] beside scan_out[i], chains 0 to {clk_chains - 1} west to east"
                 + (f", apart: {apart[:3]}" if apart else "") + ("" if ordered else ", out of order"))

    # Routing layers
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    allowed = order[1:5]
    bad_pins = [name for name, pin in signal_pins.items() if pin["layer"] not in allowed]
    report.check("signal pin layers", not bad_pins, f"all on Metal2 to Metal5" if not bad_pins else f"{bad_pins[:4]}")
    cross = [name for name, pin in signal_pins.items() if pin["layer"] in layer_direction and
             (layer_direction[pin["layer"]] == "VERTICAL") != on_edge(pin, "north")]
    report.check("pin layer directions", not cross, "vertical layers on the north edge, horizontal on the sides"
                 + (f", wrong: {cross[:4]}" if cross else ""))
    settings_layers = {name: values[name] for name in values if name.startswith("pin_layer_") or name in
                       ("signal_layer_bottom", "signal_layer_top")}
    high = {name: layer for name, layer in settings_layers.items() if order.index(layer) > order.index("Metal5")}
    report.check("layer settings", not high, f"{settings_layers}" if not high else f"above Metal5: {high}")
    high_wires = sorted(layer for layer in design["wire_layers"] if layer in order and order.index(layer) > 4)
    report.check("signal wires", not high_wires,
                 f"{len(design['wire_layers'])} layers routed" + (f", above Metal5: {high_wires}" if high_wires else ""))

    used = set()
    if args.used_spares:
        with open(args.used_spares) as handle:
            used = {line.split("\t")[0] for line in handle.read().splitlines()[1:] if line.strip()}
    chains = check_scan(report, values, design, directions, used)
    check_spares(report, values, design, sizes, directions, macros, core, used)

    # Scan pins over their own slices
    # The slices are cut after the first placement, so the floorplan can
    # only estimate them, and a pin pair may lie a little beyond its flops.
    margin = number("scan_slice_margin")
    distances = {}
    for index, chain in enumerate(chains[:clk_chains]):
        xs = [components[flop]["x"] for flop in chain]
        if xs and index in chain_x:
            distances[index] = max(min(xs) - chain_x[index], chain_x[index] - max(xs), 0.0)
    far = [f"chain {index} {distance:.1f} um" for index, distance in distances.items() if distance > margin]
    report.check("scan pins over their slices", len(distances) == clk_chains and not far,
                 f"pins of {len(distances)} chains at most {max(distances.values(), default=0):.1f} um "
                 f"outside their flops' span, allowed {margin:g}" + (f", far: {far[:3]}" if far else ""))
    return finish(report)


def check_scan(report, values, design, directions, used=frozenset()):
    """Trace each chain from scan_in to scan_out through the DEF's nets.

    Spare flops that a metal change uses may stand on a chain; the trace
    follows them, and the rule that every scan flop is stitched counts the
    design's own flops.
    """
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if design["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
        return directions.get(components[inst]["master"], {}).get(pin, "INPUT")

    def driver(net):
        for inst, pin in nets.get(net, []):
            if direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def single_input(inst):
        pins = [pin for pin, kind in directions[components[inst]["master"]].items()
                if kind == "INPUT" and (inst, pin) in net_of]
        return pins[0] if len(pins) == 1 else None

    gates = values["scan_clock_gate_cells"].split()

    def clock_root(net, depth=0):
        source = driver(net)
        if source is None or depth > 40:
            return ""
        inst, pin = source
        if inst == "PIN":
            return pin
        if components[inst]["master"] in gates:
            return clock_root(net_of.get((inst, "CLK")), depth + 1)
        other = single_input(inst)
        return clock_root(net_of.get((inst, other)), depth + 1) if other else ""

    def source_pin(net, inverted=False, depth=0):
        """The port that drives a net in true polarity through buffers, delay cells and inverters."""
        source = driver(net) if net else None
        if source is None or depth > 40:
            return ""
        inst, pin = source
        if inst == "PIN":
            return "" if inverted else pin
        master = components[inst]["master"]
        if not any(kind in master for kind in ("buf", "inv", "dlygate")):
            return ""
        flip = inverted != ("inv" in master)
        return source_pin(net_of.get((inst, single_input(inst))), flip, depth + 1)

    # Repair may resize the gate, so match the cell family
    gate_family = re.sub(r"_\d+$", "", values["scan_out_gate_cell"])

    def is_repeater(inst):
        master = components[inst]["master"] if inst in components else ""
        if re.sub(r"_\d+$", "", master) == gate_family:
            return source_pin(net_of.get((inst, "B"))) == values["scan_enable_port"]
        return any(kind in master for kind in ("buf", "inv", "dlygate"))

    def reached(net, inverted=False, depth=0):
        """Loads of a net with their polarity, seen through buffers and inverters."""
        found = []
        for inst, pin in nets.get(net, []):
            if direction(inst, pin) == "OUTPUT":
                continue
            if inst != "PIN" and is_repeater(inst) and depth < 20:
                output = [p for p, kind in directions[components[inst]["master"]].items() if kind == "OUTPUT"]
                flip = inverted != ("inv" in components[inst]["master"])
                found += reached(net_of.get((inst, output[0])), flip, depth + 1)
            else:
                found.append((inst, pin, inverted))
        return found

    scan_flops = {name for name, item in components.items() if "SCD" in directions.get(item["master"], {})
                  and not name.startswith(SPARE_PREFIX)}
    used_flops = {name for name in used if name in components
                  and "SCD" in directions.get(components[name]["master"], {})}
    domain = {name: clock_root(net_of.get((name, "CLK"))) for name in scan_flops | used_flops}
    pattern = re.compile(values["scan_first_stage_pattern"])
    ties = set(values["tie_cells"].split())

    def first_stage(name):
        if pattern.search(name):
            return True
        source = driver(net_of.get((name, "D")))
        if source is None:
            return False
        inst, _ = source
        if inst == "PIN" or components[inst]["master"] in ties:
            return True
        return inst in domain and domain[inst] != domain[name]

    clk_chains, apb_chains = int(values["scan_chains_clk"]), int(values["scan_chains_apb"])
    chains = []
    seen = {}
    problems = []
    lengths = []
    inverted = 0
    for index in range(clk_chains + apb_chains):
        want = values["scan_clock_main"] if index < clk_chains else values["scan_clock_apb"]
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while True:
            loads = reached(net) if net else []
            next_flops = [inst for inst, pin, _ in loads if pin == "SCD" and (inst in scan_flops or inst in used_flops)]
            ends = [pin for inst, pin, _ in loads if inst == "PIN" and pin == f"scan_out[{index}]"]
            inverted += sum(1 for inst, pin, flip in loads if flip and (pin == "SCD" or inst == "PIN"))
            if ends and chain:
                break
            if len(next_flops) != 1:
                problems.append(f"chain {index} breaks after {len(chain)} flops ({len(next_flops)} next)")
                break
            flop = next_flops[0]
            if flop in seen:
                problems.append(f"chain {index} meets {flop} of chain {seen[flop]}")
                break
            seen[flop] = index
            chain.append(flop)
            net = net_of.get((flop, "Q"))
        lengths.append(len(chain))
        chains.append(chain)
        domains = {domain[flop] for flop in chain}
        if chain and domains != {want}:
            problems.append(f"chain {index} holds clocks {sorted(domains)}, wants {want}")
        if chain and first_stage(chain[-1]):
            problems.append(f"chain {index} ends on a first synchronizer stage {chain[-1]}")
    report.check("scan chains", not problems,
                 f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops" + (f", {problems[:4]}" if problems else ""))

    # Longest chain against the mean of the main clock's chains, or of all
    basis = values.get("scan_length_mean", "clk")
    counted = lengths if basis == "all" else lengths[:clk_chains]
    mean = math.ceil(sum(counted) / len(counted)) if counted else 0
    longest = max(lengths[:clk_chains], default=0)
    report.check("scan chain lengths", basis in ("clk", "all") and counted and longest <= math.floor(mean * LENGTH_GOAL),
                 f"longest {longest} flops, {100 * (longest / max(mean, 1) - 1):+.1f}% on the mean of {mean} "
                 f"over {basis} chains, at most {100 * (LENGTH_GOAL - 1):.0f}% above")
    print(f"info  {inverted} chain links invert the shifted data")
    missing = sorted(scan_flops - set(seen))
    report.check("every scan flop in a chain", not missing,
                 f"{len(scan_flops) - len(missing)} of {len(scan_flops)} stitched"
                 + (f", missing {missing[:3]}" if missing else ""))
    if used_flops:
        print(f"info  used spare flops on a chain: {sum(1 for name in used_flops if name in seen)} of "
              f"{len(used_flops)}")
    plain_flops = [name for name, item in components.items()
                   if re.match(r"sg13g2_df", item["master"])]
    report.check("flops replaced by scan flops", not plain_flops, f"{len(plain_flops)} plain flops left")
    return chains


def check_spares(report, values, design, sizes, directions, macros, core, used=frozenset()):
    """Hold the spare clusters to their plan, their ties and their reach."""
    components = design["components"]
    spares = {name: item for name, item in components.items() if name.startswith(SPARE_PREFIX)}
    if "spare_cells" not in values:
        report.check("spare cells", not spares, f"none in the settings, {len(spares)} in the DEF")
        return

    # Clusters against the tiles that the reach gives
    reach = float(values["spare_reach"])
    halo = float(values["macro_halo"])
    macro_boxes = {name: box_of(item, sizes) for name, item in macros.items()}
    blocked = [item["box"] for item in design["blockages"] if not item["soft"]]
    planned = [label for label, _ in spare_plan.tiles(core, macro_boxes, blocked, reach, 2 * halo)]
    clusters = {}
    strays = []
    for name, item in spares.items():
        match = SPARE_NAME.match(name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = item
        else:
            strays.append(name)
    missing = [label for label in planned if label not in clusters]
    extra = sorted(set(clusters) - set(planned)) + strays
    report.check("spare clusters", not missing and not extra,
                 f"{len(clusters)} clusters, {len(planned)} planned at a reach of {reach:g} um"
                 + (f", missing {missing[:4]}" if missing else "") + (f", not planned {extra[:4]}" if extra else ""))

    # Every cluster holds the planned cells and enough ties
    roles = dict(zip(*[iter(values["spare_cells"].split())] * 2))
    inputs = sum(1 for master in roles.values() for kind in directions[master].values() if kind == "INPUT")
    fanout = int(values["spare_tie_fanout"])
    ties = math.ceil(inputs / fanout)
    wanted = dict(roles, **{f"tie_{index}": values["spare_tie_cell"] for index in range(ties)})
    wrong = []
    for label, cells in sorted(clusters.items()):
        found = {role: item["master"] for role, item in cells.items()}
        if found != wanted:
            differ = sorted(role for role in set(found) | set(wanted) if found.get(role) != wanted.get(role))
            wrong.append(f"{label} {', '.join(f'{role} {found.get(role)}' for role in differ[:3])}")
    masters = sorted(set(wanted.values()))
    area = sum(sizes[master][0] * sizes[master][1] for master in wanted.values())
    report.check("spare cell mix", clusters and not wrong,
                 f"{len(clusters) - len(wrong)} of {len(clusters)} clusters hold {len(wanted)} cells "
                 f"({area:.2f} um2): " + " ".join(master.replace("sg13g2_", "") for master in masters)
                 + (f", wrong: {wrong[:3]}" if wrong else ""))
    print(f"info  spare cells: {len(spares)} cells, "
          f"{sum(sizes[item['master']][0] * sizes[item['master']][1] for item in spares.values()):.1f} um2")

    # Inputs on the cluster's own ties, outputs open
    nets = design["nets"]
    net_of = {pin: net for net, pins in nets.items() for pin in pins}
    loose = []
    widest = 0
    # A tie may lose every load to a metal change that uses its cluster
    used_clusters = {SPARE_NAME.match(name).group(1) for name in used if SPARE_NAME.match(name)}
    for name, item in spares.items():
        if name in used:
            continue
        label = SPARE_NAME.match(name).group(1) if SPARE_NAME.match(name) else ""
        for pin, kind in directions.get(item["master"], {}).items():
            net = net_of.get((name, pin))
            if kind == "OUTPUT" and item["master"] != values["spare_tie_cell"]:
                if net and len(nets[net]) > 1:
                    loose.append(f"{name}/{pin} drives {net}")
            elif kind == "OUTPUT":
                loads = [member for member in nets.get(net, []) if member != (name, pin)]
                widest = max(widest, len(loads))
                foreign = [inst for inst, _ in loads if not inst.startswith(f"{SPARE_PREFIX}{label}_")]
                if (not loads and label not in used_clusters) or foreign or len(loads) > fanout:
                    loose.append(f"{name} drives {len(loads)} loads" + (f", {foreign[0]} outside" if foreign else ""))
            elif kind == "INPUT":
                drivers = [inst for inst, other in nets.get(net, [])
                           if inst in spares and directions[spares[inst]["master"]].get(other) == "OUTPUT"]
                if not (len(drivers) == 1 and drivers[0].startswith(f"{SPARE_PREFIX}{label}_tie_")):
                    loose.append(f"{name}/{pin} on {net}")
    # Spares that a metal change uses drive logic from every output
    if used:
        idle = [name for name in sorted(used) if name not in spares]
        for name in sorted(used & set(spares)):
            outputs = [pin for pin, kind in directions.get(spares[name]["master"], {}).items() if kind == "OUTPUT"]
            if not all(net_of.get((name, pin)) and len(nets[net_of[(name, pin)]]) > 1 for pin in outputs):
                idle.append(name)
        report.check("spare cells in use", not idle,
                     f"{len(used)} spare cells named as used, each driving a load"
                     + (f", not so: {idle[:3]}" if idle else ""))

    report.check("spare inputs tied", spares and not loose,
                 f"every input on a tie of its own cluster, at most {widest} loads a tie (limit {fanout}), "
                 f"outputs open, flops in no chain" + (f", wrong: {loose[:3]}" if loose else ""))

    # Cells together, clear of the SRAM halos and the blockages
    def centre_of(item):
        box = box_of(item, sizes)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    centres = {}
    span = 0.0
    for label, cells in clusters.items():
        points = [centre_of(item) for item in cells.values()]
        centres[label] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        span = max([span] + [abs(x - centres[label][0]) + abs(y - centres[label][1]) for x, y in points])
    limit = float(values["spare_cluster_span"])
    keepouts = [[box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo] for box in macro_boxes.values()] + blocked
    inside = [name for name, item in spares.items() if any(overlaps(box_of(item, sizes), box) for box in keepouts)]
    report.check("spare clusters compact", clusters and span <= limit and not inside,
                 f"every cell within {span:.1f} um (x plus y) of its cluster centre, allowed {limit:g}, "
                 f"{len(inside)} in an SRAM halo or blockage" + (f" {inside[:3]}" if inside else ""))

    # Reach from every register
    # The distance runs from the centre of each register to the mean of the
    # cell centres of its nearest cluster, as x plus y.
    worst, farthest, nearest = 0.0, "", ""
    registers = 0
    for name, item in components.items():
        if name.startswith(SPARE_PREFIX) or "SCD" not in directions.get(item["master"], {}) or item["x"] is None:
            continue
        registers += 1
        x, y = centre_of(item)
        distance, label = min((abs(x - cx) + abs(y - cy), label) for label, (cx, cy) in centres.items()) \
            if centres else (math.inf, "")
        if distance > worst:
            worst, farthest, nearest = distance, name, label
    report.check("spare reach", registers and centres and worst <= reach,
                 f"{registers} registers within {worst:.1f} um of a cluster centre (x plus y), allowed {reach:g}, "
                 f"farthest {farthest} from {nearest}")


def finish(report):
    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
