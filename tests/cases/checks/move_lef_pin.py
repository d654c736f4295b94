#!/usr/bin/env python3
"""Copy an abstract with one pin moved to the opposite edge of the die, for check_views.py."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--pin", default="drv_valid")
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, flags=re.M)
    block = re.search(rf"^\s*PIN\s+{re.escape(args.pin)}\s*\n.*?^\s*END\s+{re.escape(args.pin)}\s*$", text, flags=re.M | re.S)
    if not size or not block:
        sys.exit(f"{args.lef}: no SIZE or no pin {args.pin}")
    width, height = float(size.group(1)), float(size.group(2))

    # Each shape is mirrored across the die, so an edge pin lands on the
    # opposite edge at the same offset along it.
    def mirror(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        if min(y0, y1) < 1e-3 or max(y0, y1) > height - 1e-3:
            y0, y1 = height - y1, height - y0
        else:
            x0, x1 = width - x1, width - x0
        return f"RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"

    moved, count = re.subn(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", mirror, block.group(0))
    if not count:
        sys.exit(f"{args.lef}: pin {args.pin} has no shape")
    open(args.output, "w").write(text[:block.start()] + moved + text[block.end():])
    print(f"{args.pin}: {count} shapes moved to the opposite edge")


if __name__ == "__main__":
    main()
