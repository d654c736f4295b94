#!/usr/bin/env python3
"""Feed points of the block's supplies where the chip's TopMetal2 straps cross
our TopMetal1 straps, written as the [power] sources lines of the sign-off
configuration."""

import argparse
import re
import sys


def stripes(def_text, net):
    start = def_text.find("SPECIALNETS")
    end = def_text.find("END SPECIALNETS")
    if start < 0 or end < 0:
        sys.exit("power_sources: no SPECIALNETS section")
    section = def_text[start:end]
    match = re.search(r"^\s*- " + net + r"\b(.*?);\s*$", section, re.S | re.M)
    if not match:
        sys.exit(f"power_sources: net {net} not found")
    spans = set()
    for wire in re.finditer(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", match.group(1)):
        x = int(wire.group(2))
        if wire.group(4) not in ("*", wire.group(2)):
            sys.exit(f"power_sources: {net} has a TopMetal1 stripe that is not vertical")
        y_end = int(wire.group(3)) if wire.group(5) == "*" else int(wire.group(5))
        spans.add((x, min(int(wire.group(3)), y_end), max(int(wire.group(3)), y_end)))
    if not spans:
        sys.exit(f"power_sources: {net} has no TopMetal1 stripes")
    return sorted(spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=200.0, help="chip TopMetal2 pitch per net, um")
    parser.add_argument("--vdd-offset", type=float, default=50.0)
    parser.add_argument("--vss-offset", type=float, default=150.0)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not die:
        sys.exit("power_sources: no DIEAREA")
    height = int(die.group(4)) / units

    # One line per net, every crossing of its straps with the chip's
    for net, offset in (("VDD", args.vdd_offset), ("VSS", args.vss_offset)):
        rows = []
        y = offset
        while y < height:
            rows.append(y)
            y += args.pitch
        # A point counts only where a stripe of the net runs.
        points = []
        for x, y_low, y_high in stripes(text, net):
            for row in rows:
                if y_low <= row * units <= y_high:
                    points.append(f'["TopMetal1", {x / units:.2f}, {row:.2f}]')
        points = sorted(set(points), key=points.index)
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
