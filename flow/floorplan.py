#!/usr/bin/env python3
"""Floorplan geometry"""

import argparse
import bisect
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings as flow_settings  # noqa: E402

STAGE_SRAM = re.compile(r"(?:^|[./])u_stage_(\d+)[./]u_sram_([ab])[./]u_macro$")
INPUT_SRAM = re.compile(r"(?:^|[./])u_input[./]u_sram_([01])[./]u_macro$")


def lef_sizes(paths):
    """Return {macro: (width, height)} from LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def supply_spans(paths, macro):
    """Return the spans along a block's pin edge of its Metal4 supply pins, merged."""
    spans = []
    inside = supply = False
    layer = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] in ("PIN", "OBS"):
                supply, layer = False, None
            elif words[0] == "USE":
                supply = words[1] in ("POWER", "GROUND")
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and supply and layer == "Metal4":
                spans.append((float(words[1]), float(words[3])))
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def read_netlist(path, top):
    """Return the top module's ports [(name, direction)] and cells [(master, name)]."""
    text = Path(path).read_text()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise SystemExit(f"floorplan: module {top} not found in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
                             body, re.M):
        direction = match.group(1)
        for name in match.group(5).split(","):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = -1 if high > low else 1
                ports += [(f"{name}[{bit}]", direction) for bit in range(high, low + step, step)]
            else:
                ports.append((name, direction))
    cells = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        master, name = match.group(1), match.group(2)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells.append((master, name.lstrip("\\")))
    return ports, cells


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def gap_places(names, spans, length, start, middle, grid, blocked=()):
    """Put pins in the gaps between supply straps nearest to a point, in order, clear of mesh straps."""
    edges = [0.0] + [value for span in spans for value in span] + [length]
    centres = [start + (low + high) / 2 for low, high in zip(edges[::2], edges[1::2]) if high > low]
    straps = [(start + low, start + high) for low, high in spans]
    kept = [(low, high, reach) for low, high, reach in blocked
            if not any(low - reach < top and high + reach > bottom for bottom, top in straps)]
    centres = [y for y in centres if not any(low - reach < snap(y, grid) < high + reach
                                             for low, high, reach in kept)]
    chosen = sorted(sorted(centres, key=lambda y: abs(y - middle))[:len(names)])
    if len(chosen) < len(names):
        raise SystemExit(f"floorplan: {len(names)} side pins but only {len(chosen)} strap gaps")
    return [(name, snap(y, grid)) for name, y in zip(names, chosen)]


def spread(names, centre, pitch):
    """Centre a row of pins on a point, one pitch apart."""
    first = centre - pitch * (len(names) - 1) / 2
    return [(name, first + index * pitch) for index, name in enumerate(names)]


def slice_centres(core, blocked, count, step):
    """Centres of count slices of equal placeable area, west to east."""
    height = core[3] - core[1]
    middles, totals = [], [0.0]
    x = core[0]
    while x < core[2]:
        middle = x + step / 2
        free = height - sum(box[3] - box[1] for box in blocked if box[0] <= middle < box[2])
        middles.append(middle)
        totals.append(totals[-1] + free * step)
        x += step
    centres = []
    for index in range(count):
        position = bisect.bisect_left(totals, totals[-1] * (index + 0.5) / count)
        centres.append(middles[max(0, position - 1)])
    return centres


def pack(groups, keepouts, pitch, grid):
    """Place pin groups by their wanted centres, in order, clear of keep-outs and of each other."""
    pins = []
    edge = None
    for centre, names in sorted(groups):
        width = pitch * (len(names) - 1)
        start = snap(centre - width / 2, grid)
        if edge is not None:
            start = max(start, round(edge + pitch, 4))
        for low, high in sorted(keepouts):
            if start <= high and start + width >= low:
                west = round(math.floor((low - width) / grid) * grid, 4)
                if centre - low < high - centre and (edge is None or west >= edge + pitch):
                    start = west
                else:
                    start = round(math.ceil(high / grid) * grid, 4)
        pins += [(name, round(start + index * pitch, 4)) for index, name in enumerate(names)]
        edge = start + width
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--netlist")
    parser.add_argument("--tcl", required=True, help="floorplan data for the stage scripts")
    parser.add_argument("--json", required=True, help="floorplan figures")
    args = parser.parse_args()

    values = flow_settings.load(args.settings)
    number = lambda name: flow_settings.number(values, name)  # noqa: E731
    netlist = args.netlist or values["design_netlist"]
    top = values["design_top"]

    # Read cells and sizes
    print(f"floorplan: reading {netlist}")
    sizes = lef_sizes([values["cell_lef"]] + flow_settings.words(values, "sram_lefs"))
    ports, cells = read_netlist(netlist, top)
    scan_map = dict(zip(*[iter(flow_settings.words(values, "scan_flop_map"))] * 2))
    stage_sram, input_sram = values["stage_sram"], values["input_sram"]

    cell_area = 0.0
    flop_count = 0
    unknown = set()
    macros = {}
    for master, name in cells:
        if master in (stage_sram, input_sram):
            macros[name] = master
            continue
        if master in scan_map:
            flop_count += 1
            master = scan_map[master]
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        cell_area += width * height
    if unknown:
        raise SystemExit(f"floorplan: no LEF size for {sorted(unknown)}")
    sram_area = sum(sizes[master][0] * sizes[master][1] for master in macros.values())
    print(f"floorplan: {len(cells) - len(macros)} cells, {flop_count} flops, "
          f"{cell_area:.0f} um2 at scan size, {len(macros)} SRAMs of {sram_area:.0f} um2")

    # Sort the SRAMs into stage and input columns
    stage_count = int(number("stage_count"))
    stage = {}
    buffers = {}
    for name in macros:
        if match := STAGE_SRAM.search(name):
            stage[(int(match.group(1)), match.group(2))] = name
        elif match := INPUT_SRAM.search(name):
            buffers[int(match.group(1))] = name
    expected = {(k, half) for k in range(1, stage_count + 1) for half in "ab"}
    if set(stage) != expected or set(buffers) != {0, 1} or len(macros) != len(expected) + 2:
        raise SystemExit(f"floorplan: SRAM names do not match the data flow: {sorted(macros)}")

    # Size the core from the area at a fixed aspect ratio
    stage_length, depth = sizes[stage_sram]
    input_length, input_depth = sizes[input_sram]
    if input_depth != depth:
        raise SystemExit(f"floorplan: stage and input SRAMs differ in depth ({depth} and {input_depth} um)")
    channel = number("stage_channel")
    input_band = 2 * depth + number("input_column") + number("input_gap")
    site_width, row_height = number("site_width"), number("row_height")
    target = number("core_utilization")
    area = (cell_area + sram_area) / target
    width = math.sqrt(number("aspect_ratio") * area)
    column = snap((width - input_band - (stage_count - 1) * channel) / stage_count - 2 * depth, site_width)
    width = input_band + stage_count * (2 * depth + column) + (stage_count - 1) * channel
    core_width = round(math.ceil(width / site_width - 1e-6) * site_width, 4)
    core_height = round(round(area / core_width / row_height) * row_height, 4)

    # Keep the outline fixed at RTL freeze
    # The frozen core replaces the one sized from the area, and the
    # utilization check then shows how far the netlist has moved since.
    if values.get("frozen_core"):
        core_width, core_height = (float(word) for word in values["frozen_core"].split())
        column = snap((core_width - input_band - (stage_count - 1) * channel) / stage_count - 2 * depth,
                      site_width)
        print(f"floorplan: outline frozen at {core_width:.2f} x {core_height:.2f} um")
    utilization = (cell_area + sram_area) / (core_width * core_height)
    aspect = core_width / core_height
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.2f}, "
          f"utilization {100 * utilization:.2f}%, stage logic columns {column:.2f} um")
    if not number("aspect_ratio_min") <= aspect <= number("aspect_ratio_max"):
        print(f"floorplan: WARNING aspect ratio {aspect:.2f} is outside "
              f"{values['aspect_ratio_min']} to {values['aspect_ratio_max']}")

    # Refuse an outline that the SRAM columns no longer fit
    lowest = input_length + number("sram_margin_rows") * row_height
    if core_height < lowest:
        raise SystemExit(f"floorplan: core height {core_height:.2f} um is below {lowest:.2f} um "
                         f"(input SRAMs and margin), so the SRAM arrangement must be revisited")
    if column < number("stage_column_min"):
        raise SystemExit(f"floorplan: stage logic column {column:.2f} um is below "
                         f"{values['stage_column_min']} um, so the SRAM arrangement must be revisited")

    margin_x, margin_y = number("die_margin_x"), number("die_margin_y")
    x0, y0 = margin_x, margin_y
    die = [0.0, 0.0, round(core_width + 2 * margin_x, 4), round(core_height + 2 * margin_y, 4)]
    core = [x0, y0, round(x0 + core_width, 4), round(y0 + core_height, 4)]

    # Place the SRAMs, every pair facing across its column
    # The east SRAM of a pair is mirrored (MXR90) rather than turned by 270
    # degrees, so that its bit i lies level with bit i of the west SRAM.
    placements = []
    input_y = round(y0 + snap((core_height - input_length) / 2, row_height), 4)
    placements.append((buffers[0], "R90", x0, input_y))
    placements.append((buffers[1], "MXR90", round(x0 + depth + number("input_column"), 4), input_y))
    stage_y = round(y0 + snap((core_height - stage_length) / 2, row_height), 4)
    stage_pitch = 2 * depth + column + channel
    columns = []
    for k in range(1, stage_count + 1):
        a_x = round(x0 + input_band + (k - 1) * stage_pitch, 4)
        b_x = round(a_x + depth + column, 4)
        columns.append((a_x, b_x))
        placements.append((stage[(k, "a")], "R90", a_x, stage_y))
        placements.append((stage[(k, "b")], "MXR90", b_x, stage_y))

    # Block the channels between stage columns
    channels = []
    for (_, b_x), (next_a_x, _) in zip(columns, columns[1:]):
        channels.append([round(b_x + depth, 4), stage_y, next_a_x, round(stage_y + stage_length, 4)])
    north_channels = [round((box[0] + box[2]) / 2, 4) for box in channels]

    # Assign pins to sides
    names = [name for name, _ in ports]
    side_of = {}
    pins = []
    west = [name for name in names if name.startswith("comp_")]
    east = [name for name in names if name.startswith("polar_")]
    apb = [name for name in names if name.startswith("apb_")]
    clock = [name for name in ("clk", "rst_n") if name in names]
    # Put the side pins in the gaps between the outer SRAMs' Metal5 straps
    # The supply straps over a turned SRAM lie on its Metal4 supply pins, so
    # only the gaps between those pins lead a side pin's wire across it. In
    # both R90 and MXR90 a point on the pin edge lies as far above the SRAM's
    # lower edge as it lay east of its corner.
    lefs = flow_settings.words(values, "sram_lefs")
    middle = (die[1] + die[3]) / 2
    track = number("track_pitch_y")

    # Keep the side pins off the Metal5 mesh
    # The mesh has a VSS strap at the offset and a VDD strap one width and
    # spacing above it. The grid builder drops a mesh strap over an SRAM
    # where it would come within the clearance of the SRAM's own straps,
    # and keeps it across the SRAM elsewhere.
    half, clearance = number("metal5_width") / 2, number("metal5_clearance")
    mesh = []
    for first in (number("metal5_offset"), number("metal5_offset") + number("metal5_width")
                  + number("metal5_spacing")):
        y = y0 + first
        while y < core[3]:
            mesh.append((round(y - half, 4), round(y + half, 4), clearance))
            y += number("mesh_pitch")
    for name, y in gap_places(west, supply_spans(lefs, input_sram), input_length, input_y, middle, track,
                              mesh):
        pins.append((name, values["pin_layer_west"], die[0], y))
        side_of[name] = "west"
    for name, y in gap_places(east, supply_spans(lefs, stage_sram), stage_length, stage_y, middle, track,
                              mesh):
        pins.append((name, values["pin_layer_east"], die[2], y))
        side_of[name] = "east"
    column_centre = x0 + input_depth + number("input_column") / 2
    for name, x in spread(apb, column_centre, number("pin_pitch_north")):
        pins.append((name, values["pin_layer_north"], x, die[3]))
        side_of[name] = "north"

    # Put the clock root over the channel nearest the middle
    clock_channel = min(north_channels, key=lambda x: abs(x - (die[0] + die[2]) / 2))
    clock_pins = spread(clock, clock_channel, 4 * number("pin_pitch_test"))
    for name, x in clock_pins:
        pins.append((name, values["pin_layer_north"], x, die[3]))
        side_of[name] = "north"

    # Put each chain's pins over its own slice
    # The chains are cut into slices of equal flop count only after the first
    # placement, so the slices are estimated here as equal shares of the
    # placeable area. The APB chain sits with the APB logic, and scan_en at
    # the middle, where its buffer tree starts.
    clearance = number("pin_clearance")
    apb_places = [x for name, _, x, _ in pins if name in apb]
    keepouts = [(min(apb_places) - clearance, max(apb_places) + clearance),
                (min(x for _, x in clock_pins) - clearance, max(x for _, x in clock_pins) + clearance)]
    blocked = [[x, y, x + depth, y + (input_length if name in buffers.values() else stage_length)]
               for name, _, x, y in placements] + channels
    clk_chains = int(number("scan_chains_clk"))
    apb_chains = int(number("scan_chains_apb"))
    centres = slice_centres(core, blocked, clk_chains, site_width)
    groups = [(centres[i], [f"scan_in[{i}]", f"scan_out[{i}]"]) for i in range(clk_chains)]
    groups += [(column_centre, [f"scan_in[{i}]", f"scan_out[{i}]"])
               for i in range(clk_chains, clk_chains + apb_chains)]
    groups.append(((die[0] + die[2]) / 2, [values["scan_enable_port"], "test_mode"]))
    for name, x in pack(groups, keepouts, number("pin_pitch_test"), site_width):
        pins.append((name, values["pin_layer_north"], x, die[3]))
        side_of[name] = "north"
    print("floorplan: scan pins at " + ", ".join(
        f"{name} {x:.1f}" for name, _, x, _ in pins if name.startswith("scan_in") or name == "scan_en"))
    missing = [name for name in names if name not in side_of]
    if missing:
        raise SystemExit(f"floorplan: no side for ports {missing}")

    # Write data for the stage scripts
    with open(args.tcl, "w") as out:
        out.write("# Floorplan data\n\n")
        out.write(f"set floorplan_die {{{' '.join(f'{v:.4f}' for v in die)}}}\n")
        out.write(f"set floorplan_core {{{' '.join(f'{v:.4f}' for v in core)}}}\n")
        out.write("set floorplan_macros {\n")
        for name, orient, x, y in placements:
            out.write(f"    {{{name} {orient} {x:.4f} {y:.4f}}}\n")
        out.write("}\nset floorplan_channels {\n")
        for box in channels:
            out.write(f"    {{{' '.join(f'{v:.4f}' for v in box)}}}\n")
        out.write("}\nset floorplan_pins {\n")
        for name, layer, x, y in pins:
            out.write(f"    {{{name} {layer} {x:.4f} {y:.4f}}}\n")
        out.write("}\n")
    figures = {
        "cells": len(cells) - len(macros), "flops": flop_count, "cell_area_um2": round(cell_area, 1),
        "sram_count": len(macros), "sram_area_um2": round(sram_area, 1),
        "core_width_um": core_width, "core_height_um": core_height, "stage_column_um": column,
        "die": die, "core": core, "aspect_ratio": round(aspect, 3),
        "utilization": round(utilization, 4), "macros": placements, "channels": channels,
        "pin_sides": side_of,
    }
    Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    print(f"floorplan: wrote {args.tcl} and {args.json}")


if __name__ == "__main__":
    main()
