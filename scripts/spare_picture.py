#!/usr/bin/env python3
"""Picture of the spare clusters: every cell of the final DEF in grey, the
macros outlined, each spare cluster in the colour of its clock with a frame
around it, and the revision pairs in white, written as a PNG."""
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_picture import read_cells, read_sizes, write_png  # noqa: E402

COLOURS = {"clk_core": (230, 40, 40), "clk_adc": (40, 200, 230), "ring_clk": (240, 210, 40)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--spares", required=True, help="the spare stage's list of cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells = read_cells(args.def_file)
    with open(args.spares) as handle:
        spares = {row["instance"]: row for row in csv.DictReader(handle)}
    missing = sorted(set(spares) - set(cells))
    if missing:
        raise SystemExit(f"spare cells not in the DEF: {missing[:5]}")

    x0 = min(x for _, x, _, _ in cells.values())
    y0 = min(y for _, _, y, _ in cells.values())
    x1 = max(x + sizes.get(master, (0, 0))[0] for master, x, _, _ in cells.values())
    y1 = max(y + sizes.get(master, (0, 0))[1] for master, _, y, _ in cells.values())
    width = args.width
    height = int(width * (y1 - y0) / (x1 - x0))
    pixels = bytearray(b"\x18" * (width * height * 3))

    def box(x, y, w, h, colour, fill):
        left = int((x - x0) / (x1 - x0) * width)
        right = max(int((x + w - x0) / (x1 - x0) * width) - 1, left)
        top = height - 1 - int((y + h - y0) / (y1 - y0) * height)
        bottom = max(height - 1 - int((y - y0) / (y1 - y0) * height), top)
        for row in range(max(top, 0), min(bottom, height - 1) + 1):
            for column in range(max(left, 0), min(right, width - 1) + 1):
                if fill or row in (top, bottom) or column in (left, right):
                    offset = (row * width + column) * 3
                    pixels[offset:offset + 3] = bytes(colour)

    def size(master, orient):
        w, h = sizes.get(master, (0.0, 0.0))
        return (h, w) if orient in ("E", "W", "FE", "FW") else (w, h)

    for name, (master, x, y, orient) in cells.items():
        if name in spares or master.startswith("sg13g2_fill"):
            continue
        w, h = size(master, orient)
        if w * h > 10000:
            box(x, y, w, h, (150, 150, 150), False)
        else:
            box(x, y, w, h, (80, 80, 80), True)

    clusters = {}
    for name, row in spares.items():
        master, x, y, orient = cells[name]
        w, h = size(master, orient)
        box(x, y, w, h, COLOURS.get(row["clock"], (255, 255, 255)), True)
        clusters.setdefault(row["cluster"], []).append((x, y, x + w, y + h, row["clock"]))
    for members in clusters.values():
        left = min(m[0] for m in members) - 12
        bottom = min(m[1] for m in members) - 12
        right = max(m[2] for m in members) + 12
        top = max(m[3] for m in members) + 12
        box(left, bottom, right - left, top - bottom, COLOURS.get(members[0][4], (255, 255, 255)), False)

    pairs = [name for name in cells if name.startswith("u_control.u_revision")]
    for name in pairs:
        master, x, y, orient = cells[name]
        box(x, y, *size(master, orient), (255, 255, 255), True)
    write_png(args.output, pixels, width, height)
    print(f"{args.output}: {len(clusters)} spare clusters, {len(spares)} spare cells, {len(pairs)} revision cells")


if __name__ == "__main__":
    main()
