#!/usr/bin/env python3
"""Hand-off constraints with resolved clock references"""

import argparse
import hashlib
import re
import sys
import textwrap
from pathlib import Path

SOURCE_LINE = re.compile(r"^\s*source\s")
REFERENCE_CALL = re.compile(r"^(\s*)set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]\s*$")
CONDITION_LINE = re.compile(r"^(\s*)if\s*\{(.*)\}\s*\{\s*$")
CASE_ANALYSIS = re.compile(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]")

# Names that the flow and sign-off set before they read the constraints
# The routed block has its tree, and sign-off sets SIGNOFF_MODE, so both
# hold in every session that reads the hand-off copy.
KNOWN_TERMS = {
    "[info exists ::clock_tree_built]": "True",
    "$::clock_tree_built": "True",
    "[info exists ::env(SIGNOFF_MODE)]": "True",
}

# Words that must not be left in a hand-off copy
LEFTOVERS = re.compile(r"at_mean_arrival|mean_clock_arrival|::env\(|clock_tree_built|info exists|^\s*source\s", re.M)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_references(path):
    """Return {clock: {pin, name, corners: {corner: (early, late, mean)}}} from the layout session."""
    references = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "reference":
            references[words[2]] = {"name": words[1], "pin": words[3], "corners": {}}
        elif words and words[0] == "arrival":
            early, late, mean = (float(value) for value in words[3:6])
            references[words[1]]["corners"][words[2]] = (early, late, mean)
    return references


def evaluate(condition):
    """Evaluate a condition on the flow's and sign-off's names, or fail."""
    text = condition
    for term, value in KNOWN_TERMS.items():
        text = text.replace(term, f" {value} ")
    text = text.replace("&&", " and ").replace("||", " or ").replace("!", " not ")
    if not re.fullmatch(r"[\s()]*(?:(?:True|not|and|or)[\s()]*)+", text):
        raise ValueError(f"the condition '{condition}' names something the hand-off can't resolve")
    return eval(text)


def block_end(lines, start):
    """Return the index of the line that closes the block opened at the end of lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        line = re.sub(r"\\.", "", lines[index])
        depth += line.count("{") - line.count("}")
        if depth == 0:
            if lines[index].strip() != "}":
                raise ValueError(f"line {index + 1}: only 'if {{...}} {{...}}' without else can be resolved")
            return index
    raise ValueError(f"line {start + 1}: the block is not closed")


def commands(lines):
    return [re.sub(r"\s*;#.*$", "", line).strip() for line in lines
            if line.strip() and not line.strip().startswith("#")]


def resolve(lines, references):
    """Return the lines with the helper and the session conditions resolved, and what was done."""
    kept, dropped, resolved = [], [], []
    index = 0
    result = []
    while index < len(lines):
        line = lines[index]
        call = REFERENCE_CALL.match(line)
        condition = CONDITION_LINE.match(line)
        if SOURCE_LINE.match(line):
            result.append("# The helper's picks on the routed layout, see the header")
        elif call:
            indent, name, clock = call.groups()
            if clock not in references:
                raise ValueError(f"line {index + 1}: the layout session resolved no reference for {clock}")
            pin = references[clock]["pin"]
            result.append(f"{indent}set {name} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]")
            resolved.append(clock)
        elif condition:
            indent, text = condition.groups()
            end = block_end(lines, index)
            body = lines[index + 1:end]
            if evaluate(text):
                result.append(f"{indent}# Read unconditionally in the hand-off copy, as sign-off reads it")
                result.extend(re.sub(r"^    ", "", body_line) for body_line in body)
                kept.extend(commands(body))
            else:
                result.append(f"{indent}# Left out of the hand-off copy, as sign-off leaves it out")
                dropped.extend(commands(body))
            index = end
        elif "at_mean_arrival" in line or "mean_clock_arrival" in line:
            raise ValueError(f"line {index + 1}: only 'set NAME [at_mean_arrival CLOCK]' can be resolved")
        else:
            result.append(line)
        index += 1
    return result, kept, dropped, resolved


def header(args, references, resolved, kept, dropped):
    """Write the comment block that opens the hand-off copy."""
    wrap = textwrap.TextWrapper(width=76, initial_indent="# ", subsequent_indent="# ",
                                break_long_words=False, break_on_hyphens=False)
    paragraphs = [
        f"Generated by scripts/handoff_sdc.py from {args.source} (sha256 {digest(args.source)[:12]}) "
        f"for the routed database {args.layout} (sha256 {digest(args.layout)[:12]}), as read from "
        f"{args.def_path} (sha256 {digest(args.def_path)[:12]}), with the extracted wires of "
        f"{', '.join(Path(spef).name for spef in args.spef)}. Change the source and run make handoff again rather than edit this copy.",
    ]
    if resolved:
        paragraphs.append(
            "The source counts its port budgets from the mean clock arrival, through a helper of the "
            "sign-off installation, which you don't need here. Each call is replaced by the register clock "
            "pin that the helper picks on this layout: the pin whose clock arrival lies nearest the mean "
            "arrival of all register clock pins of that clock (SRAMs and clock gates left out) at the slow, "
            "typical and fast corners together. Every input and output delay counts from the clock's arrival "
            "at that pin, which your timer finds at each corner, so one file serves every corner. Arrivals "
            "are midway between early and late, in ns, with this extraction at every corner:")
    text = ["# " + args.title, "#"]
    for paragraph in paragraphs:
        text += wrap.wrap(paragraph) + ["#"]
    if resolved:
        text.append(f"#   {'Clock':<10}{'Corner':<8}{'Reference':>10}{'Mean':>8}{'Gap (ps)':>10}")
        largest = 0.0
        for clock in resolved:
            for number, (corner, (early, late, mean)) in enumerate(references[clock]["corners"].items()):
                middle = (early + late) / 2
                largest = max(largest, abs(middle - mean))
                text.append(f"#   {clock if number == 0 else '':<10}{corner:<8}{middle:>10.3f}{mean:>8.3f}"
                            f"{round((middle - mean) * 1000, 1) + 0.0:>10.1f}")
        text.append("#")
        for clock in resolved:
            text.append(f"#   {clock}: {references[clock]['pin']}")
        text.append("#")
        text += wrap.wrap(
            f"One pin serves every corner here, within {largest * 1000:.1f} ps of the mean. Sign-off picks the "
            "pin nearest the mean at each corner on its own and extracts each corner with its own rules, so "
            "port slacks read with this copy differ a little from sign-off's. make handoff compares them.") + ["#"]
    sessions = ["Every timer reads this copy as sign-off reads the source, with the tree built."]
    held = [f"{port} at {value}" for value, port in (CASE_ANALYSIS.search(command).groups()
                                                     for command in kept if CASE_ANALYSIS.search(command))]
    if held:
        sessions.append(f"Case analysis holds {' and '.join(held)}, as in functional use.")
    if kept:
        sessions.append("Kept unconditionally: " + ", ".join(kept) + ".")
    if dropped:
        sessions.append("Left out, because only the flow reads it: " + ", ".join(dropped) + ".")
    text += wrap.wrap(" ".join(sessions)) + ["#", ""]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="project constraints")
    parser.add_argument("--references", required=True, help="clock references from the layout session")
    parser.add_argument("--layout", required=True, help="routed database")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed database")
    parser.add_argument("--spef", action="append", required=True,
                        help="extracted wires of a corner that the references were found on")
    parser.add_argument("--out", required=True, help="hand-off copy")
    args = parser.parse_args()

    print(f"handoff_sdc: resolving {args.source}", flush=True)
    lines = Path(args.source).read_text().splitlines()
    references = read_references(args.references)
    try:
        body, kept, dropped, resolved = resolve(lines, references)
    except ValueError as error:
        print(f"handoff_sdc: {args.source}: {error}", file=sys.stderr)
        return 1

    # Take the source's title into the header
    args.title = "Hand-off constraints"
    if body and body[0].startswith("#"):
        args.title = body[0].lstrip("# ").strip() + ", hand-off copy"
        body = body[2:] if len(body) > 1 and not body[1].strip() else body[1:]
    text = "\n".join(header(args, references, resolved, kept, dropped) + body) + "\n"
    leftover = LEFTOVERS.search("\n".join(body))
    if leftover:
        print(f"handoff_sdc: {args.source}: '{leftover.group(0).strip()}' is left in the copy", file=sys.stderr)
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    for clock in resolved:
        print(f"handoff_sdc: {clock} counts from {references[clock]['pin']}", flush=True)
    print(f"handoff_sdc: {len(kept)} kept and {len(dropped)} left out of the session branches", flush=True)
    print(f"handoff_sdc: wrote {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
