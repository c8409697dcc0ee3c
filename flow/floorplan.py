#!/usr/bin/env python3
"""Floorplan geometry"""

import argparse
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


def spread(names, centre, pitch):
    """Centre a row of pins on a point, one pitch apart."""
    first = centre - pitch * (len(names) - 1) / 2
    return [(name, first + index * pitch) for index, name in enumerate(names)]


def split_groups(units, count):
    """Split units (lists of pins) into count runs of about equal pin count."""
    total = sum(len(unit) for unit in units)
    groups = [[] for _ in range(count)]
    placed = 0
    for unit in units:
        index = min(count - 1, int(placed * count / total))
        groups[index].extend(unit)
        placed += len(unit)
    return groups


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
    placements = []
    input_y = round(y0 + snap((core_height - input_length) / 2, row_height), 4)
    placements.append((buffers[0], "R90", x0, input_y))
    placements.append((buffers[1], "R270", round(x0 + depth + number("input_column"), 4), input_y))
    stage_y = round(y0 + snap((core_height - stage_length) / 2, row_height), 4)
    stage_pitch = 2 * depth + column + channel
    columns = []
    for k in range(1, stage_count + 1):
        a_x = round(x0 + input_band + (k - 1) * stage_pitch, 4)
        b_x = round(a_x + depth + column, 4)
        columns.append((a_x, b_x))
        placements.append((stage[(k, "a")], "R90", a_x, stage_y))
        placements.append((stage[(k, "b")], "R270", b_x, stage_y))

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
    for name, y in spread(west, (die[1] + die[3]) / 2, number("pin_pitch_side")):
        pins.append((name, values["pin_layer_west"], die[0], y))
        side_of[name] = "west"
    for name, y in spread(east, (die[1] + die[3]) / 2, number("pin_pitch_side")):
        pins.append((name, values["pin_layer_east"], die[2], y))
        side_of[name] = "east"
    column_centre = x0 + input_depth + number("input_column") / 2
    for name, x in spread(apb, column_centre, number("pin_pitch_north")):
        pins.append((name, values["pin_layer_north"], x, die[3]))
        side_of[name] = "north"

    # Put the clock root in the middle channel, test pins in the others
    clock_channel = north_channels[int(number("clock_channel_stage")) - 1]
    for name, x in spread(clock, clock_channel, 4 * number("pin_pitch_channel")):
        pins.append((name, values["pin_layer_north"], x, die[3]))
        side_of[name] = "north"
    clk_chains = int(number("scan_chains_clk"))
    apb_chains = int(number("scan_chains_apb"))
    units = [[f"scan_in[{i}]", f"scan_out[{i}]"] for i in range(clk_chains, clk_chains + apb_chains)]
    units += [[f"scan_in[{i}]", f"scan_out[{i}]"] for i in range(clk_chains)]
    units.insert(len(units) // 2, [values["scan_enable_port"], "test_mode"])
    test_channels = [x for x in north_channels if x != clock_channel]
    for centre, group in zip(test_channels, split_groups(units, len(test_channels))):
        for name, x in spread(group, centre, number("pin_pitch_channel")):
            pins.append((name, values["pin_layer_north"], x, die[3]))
            side_of[name] = "north"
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
