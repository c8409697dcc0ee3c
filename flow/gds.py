#!/usr/bin/env python3
"""GDS merge"""

import argparse
import math
import re
import sys

import klayout.db as db

DIE_AREA = (189, 4)
FILL_DATATYPE = 22
ACTIV_FILL = (1, FILL_DATATYPE)
GRID = 0.005

# Activ fill
# Tiles keep 1.1 um from the bounding box of every cell and SRAM and from
# the die edge, which covers the kit's keep-outs from Activ, GatPoly, Cont,
# NWell and TRANS (AFil.c, AFil.c1, AFil.d, AFil.e). Sizes lie between the
# kit's 1 and 5 um (AFil.a1, AFil.a).
ACTIV_KEEPOUT = 1.1
ACTIV_SPACING = 0.6
ACTIV_LARGEST = 5.0
ACTIV_SMALLEST = 1.0


def cell_names(path):
    """Return the names of the cells of a GDS file."""
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def macro_names(paths):
    """Return the names of the macros of LEF files."""
    names = set()
    for path in paths:
        with open(path) as lef:
            names |= set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def span(length, largest, smallest, spacing):
    """Return the count and size of equal tiles that span a length."""
    count = math.ceil((length + spacing) / (largest + spacing))
    size = (length - (count - 1) * spacing) // count
    return (count, size) if size >= smallest else (0, 0)


def activ_fill(layout, top, masters):
    """Return Activ fill squares for the room outside every cell."""
    dbu = layout.dbu
    grid = round(GRID / dbu)
    keepout = round(ACTIV_KEEPOUT / dbu)
    spacing = round(ACTIV_SPACING / dbu)
    largest = round(ACTIV_LARGEST / dbu) // grid * grid
    smallest = round(ACTIV_SMALLEST / dbu)

    die = db.Region(top.shapes(layout.layer(*DIE_AREA))).bbox()
    if die.empty():
        raise ValueError("the top cell has no die area")
    taken = db.Region()
    for instance in top.each_inst():
        if instance.cell.name in masters:
            taken.insert(instance.bbox())
    room = db.Region(die).sized(-keepout) - taken.sized(keepout)

    # Tile each rectangle of the room, half a spacing inside its edges
    fill = db.Region()
    for polygon in room.each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                continue
            box = piece.bbox().enlarged(-spacing // 2, -spacing // 2)
            if box.empty():
                continue
            columns, width = span(box.width(), largest, smallest, spacing)
            rows, height = span(box.height(), largest, smallest, spacing)
            width = width // grid * grid
            height = height // grid * grid
            for column in range(columns):
                for row in range(rows):
                    x = box.left + column * (width + spacing)
                    y = box.bottom + row * (height + spacing)
                    fill.insert(db.Box(x, y, x + width, y + height))
    return fill


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's cells as their own layouts
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.layer_map
    config.lef_files = [args.tech_lef] + args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 0
    config.macro_layout_files = args.gds
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}, {top.child_instances()} instances")

    # Check that every placed master came from a GDS file
    # A master missing from the GDS files would be drawn from its LEF
    # abstract, which holds no devices.
    drawn = set()
    for path in args.gds:
        drawn |= cell_names(path)
    macros = macro_names(args.lef)
    masters = {layout.cell(index).name for index in top.each_child_cell()} & macros
    missing = sorted(name for name in masters if name not in drawn)
    print(f"gds: {len(masters)} masters, {len(masters) - len(missing)} from the kit's GDS files")
    if missing:
        print(f"gds: masters without a layout: {' '.join(missing)}", file=sys.stderr)
        return 1

    # Check the pin labels
    labels = 0
    for index in layout.layer_indexes():
        labels += sum(1 for shape in top.shapes(index).each() if shape.is_text())
    print(f"gds: {labels} pin labels in the top cell")
    if labels == 0:
        print("gds: the top cell has no pin labels", file=sys.stderr)
        return 1

    # Move the metal fill into the top cell
    # The DEF reader puts the fill into a cell of its own, while sign-off
    # takes extra shapes in the top cell only.
    fill_cell = layout.cell(f"{top.name}_DEF_FILL")
    if fill_cell is not None:
        for instance in list(top.each_inst()):
            if instance.cell_index == fill_cell.cell_index():
                instance.flatten()
        layout.delete_cell(fill_cell.cell_index())
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILL_DATATYPE and not top.shapes(index).is_empty():
            print(f"gds: {top.shapes(index).size()} fill shapes on {info.layer}/{info.datatype}")

    # Fill the Activ outside the cells and SRAMs
    fill = activ_fill(layout, top, masters)
    top.shapes(layout.layer(*ACTIV_FILL)).insert(fill)
    print(f"gds: {fill.count()} Activ fill tiles, {fill.area() * layout.dbu ** 2:.0f} um2")

    layout.write(args.out)
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
