#!/usr/bin/env python3
"""Drop output ports from a flat netlist"""

import re
import sys


def drop(text, names):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("drop_ports: no module header found")
    ports = [port.strip() for port in header[1].split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        raise SystemExit(f"drop_ports: no port {', '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Turn each dropped output into an unread wire, so its drivers stay legal
    for name in names:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(name)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{name};", text)
        if count != 1:
            raise SystemExit(f"drop_ports: {name} is not declared as one output")
    return text


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: drop_ports.py IN.v OUT.v PORT...")
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop(text, names))
    print(f"drop_ports: {target} without {' '.join(names)}")


if __name__ == "__main__":
    main()
