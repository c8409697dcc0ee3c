#!/usr/bin/env python3
"""Spare cluster plan"""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings as flow_settings  # noqa: E402
from floorplan import lef_sizes  # noqa: E402

STAGE_SRAM = re.compile(r"(?:^|[./])u_stage_(\d+)[./]u_sram_([ab])[./]u_macro$")
INPUT_SRAM = re.compile(r"(?:^|[./])u_input[./]u_sram_([01])[./]u_macro$")


def tile_grid(width, height, reach):
    """Fewest equal tiles of a box whose centres lie within reach (x plus y) of every point in them."""
    best = None
    for across in range(1, 200):
        rest = reach - width / (2 * across)
        if rest <= 0:
            continue
        down = math.ceil(height / (2 * rest) - 1e-9)
        if best is None or across * down < best[0] * best[1]:
            best = (across, down)
        if across > best[0] * best[1]:
            break
    if best is None:
        raise SystemExit(f"spares: no tiling of {width:.2f} x {height:.2f} um reaches {reach} um")
    return best


def column_label(west, east, count):
    """Name a column between two SRAMs by the unit that owns both, else as a gap."""
    for pattern in (STAGE_SRAM, INPUT_SRAM):
        found = [pattern.search(name) for name in (west, east)]
        if all(found) and (pattern is INPUT_SRAM or found[0].group(1) == found[1].group(1)):
            return "input" if pattern is INPUT_SRAM else f"stage{found[0].group(1)}"
    return f"gap{count}"


def regions(core, macros, blocked, narrowest):
    """Cut the core into the bands north and south of the SRAMs and the columns between them.

    macros maps each SRAM's name to its box, and blocked holds the hard
    placement blockages. The middle band is the height that every SRAM
    spans, and the columns are the stretches of it that no SRAM or
    blockage covers, if they are wider than narrowest.
    """
    low = max(box[1] for box in macros.values())
    high = min(box[3] for box in macros.values())
    walls = sorted([(box, name) for name, box in macros.items()]
                   + [(box, "") for box in blocked if box[1] <= low + 0.01 and box[3] >= high - 0.01])
    found = [("south", [core[0], core[1], core[2], low]), ("north", [core[0], high, core[2], core[3]])]
    edge, west, gaps = core[0], "", 0
    for box, name in walls + [([core[2], low, core[2], high], "")]:
        if box[0] > edge + narrowest:
            label = column_label(west, name, gaps + 1)
            gaps += label.startswith("gap")
            found.append((label, [edge, low, box[0], high]))
        if box[2] > edge:
            edge, west = box[2], name
    return found


def tiles(core, macros, blocked, reach, narrowest):
    """Yield (label, box) for every tile of every region, west to east and south to north."""
    for name, box in regions(core, macros, blocked, narrowest):
        width, height = box[2] - box[0], box[3] - box[1]
        across, down = tile_grid(width, height, reach)
        index = 0
        for column in range(across):
            for row in range(down):
                yield f"{name}_{index:02d}", [box[0] + width * column / across, box[1] + height * row / down,
                                              box[0] + width * (column + 1) / across,
                                              box[1] + height * (row + 1) / down]
                index += 1


def centre(box, registers):
    """The point of a tile nearest, in the worst case, to the registers in it (the tile's centre if none)."""
    inside = [(x, y) for x, y in registers if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    if not inside:
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 0
    sums = [x + y for x, y in inside]
    differences = [x - y for x, y in inside]
    middle_sum = (min(sums) + max(sums)) / 2
    middle_difference = (min(differences) + max(differences)) / 2
    x = min(max((middle_sum + middle_difference) / 2, box[0]), box[2])
    y = min(max((middle_sum - middle_difference) / 2, box[1]), box[3])
    return x, y, len(inside)


def clear_point(x, y, core, keepouts, margin_x, margin_y):
    """Move a point inside the core and out of the keep-out boxes, the shortest way along x or y."""
    low_x, high_x = core[0] + margin_x, core[2] - margin_x
    low_y, high_y = core[1] + margin_y, core[3] - margin_y

    def blocking(px, py):
        return [box for box in keepouts
                if box[0] - margin_x < px < box[2] + margin_x and box[1] - margin_y < py < box[3] + margin_y]

    def escape(px, py, step_x, step_y):
        for _ in range(len(keepouts) + 1):
            found = blocking(px, py)
            if not found:
                return px, py
            box = found[0]
            if step_x:
                px = box[0] - margin_x if step_x < 0 else box[2] + margin_x
            else:
                py = box[1] - margin_y if step_y < 0 else box[3] + margin_y
        return px, py

    x, y = min(max(x, low_x), high_x), min(max(y, low_y), high_y)
    if not blocking(x, y):
        return x, y
    options = [escape(x, y, *step) for step in ((-1, 0), (1, 0), (0, -1), (0, 1))]
    options = [(px, py) for px, py in options
               if low_x <= px <= high_x and low_y <= py <= high_y and not blocking(px, py)]
    if not options:
        raise SystemExit(f"spares: no free place near ({x:.1f}, {y:.1f}) um")
    return min(options, key=lambda point: abs(point[0] - x) + abs(point[1] - y))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", required=True, help="floorplan figures")
    parser.add_argument("--flops", required=True, help="placed flops")
    parser.add_argument("--tcl", required=True, help="cluster places for the placement stage")
    parser.add_argument("--csv", required=True, help="cluster places and tiles")
    args = parser.parse_args()

    values = flow_settings.load(args.settings)
    if "spare_cells" not in values:
        Path(args.tcl).write_text("# Spare clusters\n\nset spare_plan {}\n")
        Path(args.csv).write_text("cluster,x,y,registers,x0,y0,x1,y1\n")
        print("spares: no spare cells in the settings")
        return

    # Read the SRAMs, blockages and registers
    floorplan = json.loads(Path(args.floorplan).read_text())
    sizes = lef_sizes(flow_settings.words(values, "sram_lefs"))
    macros = {}
    for name, orient, x, y in floorplan["macros"]:
        width, height = sizes[values["input_sram"] if INPUT_SRAM.search(name) else values["stage_sram"]]
        if orient in ("R90", "MXR90", "R270", "MYR90"):
            width, height = height, width
        macros[name] = [x, y, round(x + width, 4), round(y + height, 4)]
    blocked = floorplan["channels"]
    core = floorplan["core"]
    registers = []
    with open(args.flops) as source:
        for row in csv.DictReader(source):
            if row["kind"] == "flop":
                registers.append((float(row["x"]), float(row["y"])))
    reach = flow_settings.number(values, "spare_reach")
    print(f"spares: {len(registers)} registers, {len(macros)} SRAMs, reach {reach:g} um")

    # Put one cluster in every tile, where its registers are
    # A cluster spans a few rows and about spare_row_width of cells, so its
    # centre keeps half of that from the SRAM halos, the blockages and the
    # core edge.
    halo = flow_settings.number(values, "macro_halo")
    keepouts = [[box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo] for box in macros.values()] + blocked
    margin_x = flow_settings.number(values, "spare_row_width") / 2 + flow_settings.number(values, "site_width")
    margin_y = 2 * flow_settings.number(values, "row_height")
    plan = []

    # Take each register out of the SRAMs and blockages as legalizing will
    # Global placement leaves some registers over an SRAM edge, and
    # legalizing then moves them to its nearest side.
    registers = [clear_point(x, y, core, keepouts, 0.0, 0.0) for x, y in registers]
    for label, box in tiles(core, macros, blocked, reach, 2 * halo):
        x, y, count = centre(box, registers)
        x, y = clear_point(x, y, core, keepouts, margin_x, margin_y)
        plan.append((label, x, y, count, box))
    worst = max(min(abs(x - cx) + abs(y - cy) for _, cx, cy, *_ in plan) for x, y in registers)
    print(f"spares: every register lies within {worst:.1f} um of a cluster centre")
    if worst > reach:
        raise SystemExit(f"spares: a register lies {worst:.1f} um from the nearest cluster, beyond {reach:g} um")
    counts = {}
    for label, *_ in plan:
        region = label.rsplit("_", 1)[0]
        counts[region] = counts.get(region, 0) + 1
    print("spares: " + ", ".join(f"{region} {count}" for region, count in counts.items())
          + f", {len(plan)} clusters")

    # Write the plan
    with open(args.tcl, "w") as tcl, open(args.csv, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["cluster", "x", "y", "registers", "x0", "y0", "x1", "y1"])
        tcl.write("# Spare clusters\n\nset spare_plan {\n")
        for label, x, y, count, box in plan:
            tcl.write(f"    {{{label} {x:.3f} {y:.3f}}}\n")
            writer.writerow([label, f"{x:.3f}", f"{y:.3f}", count] + [f"{value:.3f}" for value in box])
        tcl.write("}\n")
    print(f"spares: wrote {args.tcl} and {args.csv}")


if __name__ == "__main__":
    main()
