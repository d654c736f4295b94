#!/usr/bin/env python3
"""Checks the hand-off views before they are listed."""

import argparse
import re
import sys
from pathlib import Path


def liberty_groups(text):
    """Yields (kind, name, body) of every group, outer ones first."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    opening = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
    for match in opening.finditer(text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        if depth:
            raise ValueError(f"group {match.group(1)}({match.group(2)}) is not closed")
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def first_value(body, table):
    match = re.search(rf"\b{table}\s*\(\s*\w*\s*\)\s*\{{\s*values\s*\(\s*\"\s*([-0-9.eE]+)", body)
    return float(match.group(1)) if match else None


def check_liberty(path, clock, minimum_arcs):
    """Returns the misses of one timing model and prints its clock figures."""
    misses = []
    text = path.read_text()
    groups = list(liberty_groups(text))

    library = [name for kind, name, _ in groups if kind == "library"]
    cells = [name for kind, name, _ in groups if kind == "cell"]
    clock_pins = [body for kind, name, body in groups if kind == "pin" and name == clock]
    if not library or not cells:
        misses.append(f"{path.name}: no library or cell group")
    if not clock_pins:
        return misses + [f"{path.name}: no pin {clock}"]

    # Clock tree delay at the lowest input slew
    tree = {}
    for kind, _, body in liberty_groups(clock_pins[0]):
        timing_type = attribute(body, "timing_type") if kind == "timing" else None
        if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            tree[timing_type] = (first_value(body, "cell_rise"), first_value(body, "cell_fall"))
    if len(tree) < 2 or None in sum(tree.values(), ()):
        misses.append(f"{path.name}: {clock} has no min and max clock tree delay")

    # Arcs that refer to the clock
    arcs = {}
    for kind, _, body in groups:
        if kind == "timing" and attribute(body, "related_pin") == clock:
            timing_type = attribute(body, "timing_type") or "combinational"
            arcs[timing_type] = arcs.get(timing_type, 0) + 1
    for needed in ("setup_rising", "hold_rising", "rising_edge"):
        if needed not in arcs:
            misses.append(f"{path.name}: no {needed} arc from {clock}")
    total = sum(arcs.values())
    if total < minimum_arcs:
        misses.append(f"{path.name}: {total} arcs from {clock}, expected at least {minimum_arcs}")

    print(f"{path.name}: library {', '.join(library)}, cell {', '.join(cells)}")
    for timing_type, (rise, fall) in sorted(tree.items()):
        if rise is not None and fall is not None:
            print(f"  {clock} {timing_type}: rise {rise:.3f} ns, fall {fall:.3f} ns")
    print(f"  arcs from {clock}: " + ", ".join(f"{name} {count}" for name, count in sorted(arcs.items())))
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of the views")
    parser.add_argument("files", nargs="+", help="file names that must be there and not empty")
    parser.add_argument("--liberty", nargs="+", default=[], help="timing models among the files")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--minimum-arcs", type=int, default=10)
    args = parser.parse_args()

    misses = []
    for name in args.files:
        path = args.views / name
        if not path.is_file() or path.stat().st_size == 0:
            misses.append(f"{name}: missing or empty")
    for name in args.liberty:
        path = args.views / name
        if path.is_file() and path.stat().st_size:
            try:
                misses += check_liberty(path, args.clock, args.minimum_arcs)
            except ValueError as error:
                misses.append(f"{name}: {error}")

    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        sys.exit(1)
    print(f"views: {len(args.files)} files checked")


if __name__ == "__main__":
    main()
