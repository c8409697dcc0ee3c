#!/usr/bin/env python3
"""Broken netlist for the fanout check"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist of version 1.2")
    parser.add_argument("--out", required=True, help="broken copy to write")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    # Find the output net of stage 3's local flush copy
    flush = re.search(r"\\u_stage_3\.flush\$\S*\s*\((.*?)\);", text, re.S)
    if not flush:
        raise SystemExit("broken: no u_stage_3.flush register in the netlist")
    net = re.search(r"\.Q\(([^()]*)\)", flush.group(1)).group(1).strip()

    # Feed it to stage 4's capture register in place of its own input
    capture = re.search(r"(\\g_stage_4\.u_stage_4\.capture\$\S*\s*\()(.*?)(\);)", text, re.S)
    if not capture:
        raise SystemExit("broken: no stage 4 capture register in the netlist")
    pins = capture.group(2)
    data = re.search(r"\.D\(([^()]*)\)", pins).group(1)
    pins = pins.replace(f".D({data})", f".D({net} )", 1)
    Path(args.out).write_text(text[:capture.start(2)] + pins + text[capture.end(2):])
    print(f"broken: {args.out} has u_stage_3.flush driving stage 4's capture register")

    # Run the check, which must fail
    result = subprocess.run([sys.executable, str(ROOT / "scripts/check_fanout.py"), args.out],
                            capture_output=True, text=True)
    verdict = [line for line in result.stdout.splitlines() if "VIOLATION" in line or "FAIL" in line]
    print("\n".join(verdict) or result.stdout[-400:])
    if result.returncode != 1 or not any("u_stage_3.flush" in line for line in verdict):
        print("broken: FAIL the fanout check did not catch the local copy")
        return 1
    print("broken: caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
