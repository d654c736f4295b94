#!/usr/bin/env python3
"""Copy a timing model with the clock tree delay of one clock pin moved by a fixed time, for check_views.py."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--shift-ns", type=float, default=0.3)
    args = parser.parse_args()

    text = open(args.liberty).read()
    start = text.find(f'pin("{args.clock}")')
    if start < 0:
        sys.exit(f"{args.liberty}: no pin {args.clock}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end

    def shift_table(match):
        values = ",".join(f"{float(value) + args.shift_ns:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}"{values}"'

    def shift_arc(match):
        return re.sub(r'(values\()"([^"]+)"', shift_table, match.group(0))

    pin, count = re.subn(r"timing_type\s*:\s*(min|max)_clock_tree_path;.*?\n\s*\}\s*\n\s*\}", shift_arc,
                         text[start:end], flags=re.S)
    if count != 2:
        sys.exit(f"{args.liberty}: {count} clock tree path arcs on {args.clock}, expected 2")
    open(args.output, "w").write(text[:start] + pin + text[end:])
    print(f"{args.clock}: clock tree paths moved by {args.shift_ns:+} ns")


if __name__ == "__main__":
    main()
