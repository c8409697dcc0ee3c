#!/usr/bin/env python3
"""GDS merge"""

import argparse
import re
import sys

import klayout.db as db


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

    layout.write(args.out)
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
