#!/usr/bin/env python3
"""Broken spare clusters for the floorplan check"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
UNITS = 1000


def place_of(line):
    match = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", line)
    return int(match.group(1)), int(match.group(2))


def shift(line, dx, dy):
    x, y = place_of(line)
    return line.replace(f"PLACED ( {x} {y} )", f"PLACED ( {x + dx} {y + dy} )")


def component_edit(prefix, action):
    """Edit every COMPONENTS line of the cells whose name starts with prefix."""
    def edit(text):
        lines = text.splitlines(keepends=True)
        hits = 0
        for index, line in enumerate(lines):
            if line.lstrip().startswith(f"- {prefix}") and "+ PLACED" in line:
                lines[index] = action(line)
                hits += 1
        if not hits:
            raise SystemExit(f"broken: no component {prefix}* in the DEF")
        return "".join(lines)
    return edit


def net_edit(net, pin):
    """Hang one more pin on a net."""
    def edit(text):
        start = text.find(f"\n    - {net} ")
        if start < 0:
            raise SystemExit(f"broken: no net {net} in the DEF")
        end = text.index(" + USE", start)
        return text[:end] + f" {pin}" + text[end:]
    return edit


# Each fault, the rule that must catch it and the settings it is read with
CASES = [
    ("missing_cluster", "spare clusters", "v1_3/settings.tcl",
     component_edit("spare_stage3_01_", lambda line: "")),
    ("cluster_moved_south", "spare reach", "v1_3/settings.tcl",
     component_edit("spare_north_10_", lambda line: shift(line, 0, -800 * UNITS))),
    ("nand2_resized", "spare cell mix", "v1_3/settings.tcl",
     component_edit("spare_south_00_nand2 ", lambda line: line.replace("sg13g2_nand2_1", "sg13g2_nand2_2"))),
    ("xor2_strayed", "spare clusters compact", "v1_3/settings.tcl",
     component_edit("spare_stage2_02_xor2 ", lambda line: shift(line, 0, 60 * UNITS))),
    ("output_on_tie", "spare inputs tied", "v1_3/settings.tcl",
     net_edit("spare_south_01_tie_3_net", "( spare_south_01_nand2 Y )")),
    ("spares_in_1_2", "spare cells", "v1_2/settings.tcl", lambda text: text),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="routed DEF of version 1.3")
    parser.add_argument("--out", required=True, help="folder for the broken copies")
    args = parser.parse_args()
    text = Path(args.def_path).read_text()
    start = Path(args.def_path).with_name("2_scan.def")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Check the good DEF and every broken copy
    missed = 0
    for name, rule, settings, edit in [("good", None, "v1_3/settings.tcl", lambda text: text)] + CASES:
        path = out / f"{name}.def"
        path.write_text(edit(text))
        environment = dict(os.environ, FLOW_SETTINGS=str(ROOT / settings))
        result = subprocess.run([sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--def", str(path),
                                 "--start-def", str(start)], capture_output=True, text=True, env=environment)
        failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        spare_failed = [line for line in failed if line.startswith("FAIL  spare")]
        if rule is None:
            caught = result.returncode == 0 and not failed
        else:
            caught = result.returncode == 1 and any(line.startswith(f"FAIL  {rule}:") for line in failed)
        print(f"broken: {name}: {'as expected' if caught else 'MISSED'}, exit {result.returncode}")
        for line in spare_failed or failed[:3]:
            print(f"    {line}")
        missed += not caught
        path.unlink()

    print(f"broken: {len(CASES)} faults, {missed} missed" if missed else f"broken: all {len(CASES)} faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
