#!/usr/bin/env python3
"""Cell density of a placed DEF by region of its macro arrangement: for the
block arrangement the strip beside the west banks and the open rows south of
the banks, for the others the regions between their macros."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_picture import write_png  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
parser.add_argument("--halo", type=float, default=10.0)
parser.add_argument("--bin", type=float, default=50.0, help="bin edge for the densest bin (um)")
parser.add_argument("--png", help="density map to write, with the congested gcells")
parser.add_argument("--congestion", help="congestion report of a global route")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--arrangement", default="block", choices=("block", "column", "south"),
                    help="macro arrangement (flow/macro_place.tcl)")
args = parser.parse_args()

sizes, classes = {}, {}
for path in args.lef:
    for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", open(path).read(), re.S | re.M):
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()
        sizes[name] = (float(width), float(height))
        classes[name] = re.search(r"CLASS\s+(\w+)", body).group(1)

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"no {name} section in {args.def_file}")
    return match.group(1)


# Rows
rows = []
for x, y, orient, count, step in re.findall(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    x0, y0 = int(x) / units, int(y) / units
    rows.append((x0, y0, x0 + int(count) * int(step) / units, y0 + 3.78))
if not rows:
    sys.exit("no rows")

# Cells and macros
cells, macros = [], {}
for name, master, body in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.S | re.M):
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", body)
    if not place:
        sys.exit(f"{name} is not placed")
    x, y = int(place.group(1)) / units, int(place.group(2)) / units
    width, height = sizes[master]
    if place.group(3) in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = (x, y, x + width, y + height)
    if classes[master] == "BLOCK":
        macros[name] = box
    elif not master.startswith("sg13g2_fill"):
        cells.append(box)
hard = [tuple(int(value) / units for value in rect) for rect in re.findall(
    r"- PLACEMENT(?! \+ SOFT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES"))]


def role(pattern):
    found = [box for name, box in macros.items() if re.search(pattern, name)]
    if len(found) != 1:
        sys.exit(f"macro {pattern}: found {len(found)}")
    return found[0]


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def free_row_area(region):
    area = sum(overlap(row, region) for row in rows)
    for row in rows:
        for block in hard:
            cut = (max(row[0], block[0]), max(row[1], block[1]), min(row[2], block[2]), min(row[3], block[3]))
            if cut[0] < cut[2] and cut[1] < cut[3]:
                area -= overlap(cut, region)
    return area


def used_area(region):
    return sum((cell[2] - cell[0]) * (cell[3] - cell[1]) for cell in cells
               if region[0] <= (cell[0] + cell[2]) / 2 < region[2] and region[1] <= (cell[1] + cell[3]) / 2 < region[3])


halo = args.halo
template0 = role(r"template0")
bank0, bank2, log = role(r"bank0"), role(r"bank2"), role(r"u_log\.")
core_top = max(row[3] for row in rows)
core_right = max(row[2] for row in rows)
core_left = min(row[0] for row in rows)
core_bottom = min(row[1] for row in rows)
if args.arrangement == "block":
    regions = {
        "strip beside the west banks": (template0[2] + halo, bank2[1] - halo, bank0[0] - halo, core_top),
        "open rows south of the banks": (template0[2] + halo, log[3] + halo, core_right, bank2[1] - halo),
    }
elif args.arrangement == "column":
    bank1, bank3 = role(r"bank1"), role(r"bank3")
    regions = {
        "middle, templates to banks": (template0[2] + halo, core_bottom, bank0[0] - halo, core_top),
        "channel A (banks 0 and 2)": (bank0[0] - halo, bank2[3] + halo, core_right, bank0[1] - halo),
        "channel B (banks 1 and 3)": (bank0[0] - halo, bank3[3] + halo, core_right, bank1[1] - halo),
        "east rows, log to bank 3": (bank0[0] - halo, log[3] + halo, core_right, bank3[1] - halo),
    }
else:
    template1 = role(r"template1")
    regions = {
        "between the templates": (template1[2] + halo, core_bottom, template0[0] - halo, template0[3] + halo),
        "middle band": (core_left, template0[3] + halo, log[0] - halo, bank2[1] - halo),
        "bank channel": (bank0[0] - halo, bank2[3] + halo, core_right, bank0[1] - halo),
        "west strip beside the banks": (core_left, bank2[1] - halo, bank0[0] - halo, core_top),
        "east rows below the log": (log[0] - halo, template0[3] + halo, core_right, log[1] - halo),
    }
regions["whole core"] = (core_left, core_bottom, core_right, core_top)
print(f"{'region':30s} {'x0':>8s} {'y0':>8s} {'x1':>8s} {'y1':>8s} {'rows um2':>10s} {'cells um2':>10s} {'density':>8s} {'densest bin':>11s}")
for label, region in regions.items():
    used, free = used_area(region), free_row_area(region)
    if free <= 0:
        sys.exit(f"{label}: no free rows")
    bins = {}
    for cell in cells:
        centre = ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
        if region[0] <= centre[0] < region[2] and region[1] <= centre[1] < region[3]:
            key = (int((centre[0] - region[0]) // args.bin), int((centre[1] - region[1]) // args.bin))
            bins[key] = bins.get(key, 0.0) + (cell[2] - cell[0]) * (cell[3] - cell[1])
    densest = 0.0
    for (column, row), part_used in bins.items():
        x, y = region[0] + column * args.bin, region[1] + row * args.bin
        part_free = free_row_area((x, y, min(x + args.bin, region[2]), min(y + args.bin, region[3])))
        if part_free > 0.25 * args.bin * args.bin:
            densest = max(densest, part_used / part_free)
    print(f"{label:30s} {region[0]:8.2f} {region[1]:8.2f} {region[2]:8.2f} {region[3]:8.2f} {free:10.0f} {used:10.0f} {used / free:8.1%} {densest:11.1%}")

# Density map
# Bins of a tenth of the row pitch are too fine to read, so the map uses bins
# of the --bin edge, from blue (empty) over green to red (full). Macros are
# grey, hard blockages dark grey, and congested gcells of the global route
# magenta.
if args.png:
    core = regions["whole core"]
    scale = args.width / (core[2] - core[0])
    height = int((core[3] - core[1]) * scale) + 1
    pixels = bytearray(args.width * height * 3)

    def paint(box, colour):
        x0 = max(0, int((box[0] - core[0]) * scale))
        x1 = min(args.width, int((box[2] - core[0]) * scale) + 1)
        y0 = max(0, int((box[1] - core[1]) * scale))
        y1 = min(height, int((box[3] - core[1]) * scale) + 1)
        for y in range(y0, y1):
            row = (height - 1 - y) * args.width * 3
            for x in range(x0, x1):
                pixels[row + 3 * x:row + 3 * x + 3] = bytes(colour)

    def ramp(value):
        value = max(0.0, min(1.0, value))
        if value < 0.5:
            return (0, int(510 * value), int(255 * (1 - 2 * value)))
        return (int(510 * (value - 0.5)), int(255 * (2 - 2 * value)), 0)

    bins = {}
    for cell in cells:
        key = (int(((cell[0] + cell[2]) / 2 - core[0]) // args.bin), int(((cell[1] + cell[3]) / 2 - core[1]) // args.bin))
        bins[key] = bins.get(key, 0.0) + (cell[2] - cell[0]) * (cell[3] - cell[1])
    column = 0
    while core[0] + column * args.bin < core[2]:
        row = 0
        while core[1] + row * args.bin < core[3]:
            box = (core[0] + column * args.bin, core[1] + row * args.bin,
                   min(core[0] + (column + 1) * args.bin, core[2]), min(core[1] + (row + 1) * args.bin, core[3]))
            free = free_row_area(box)
            if free > 0.05 * args.bin * args.bin:
                paint(box, ramp(bins.get((column, row), 0.0) / free))
            row += 1
        column += 1
    for block in hard:
        paint(block, (60, 60, 60))
    for box in macros.values():
        paint(box, (150, 150, 150))
    congested = 0
    if args.congestion:
        for box in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(args.congestion).read()):
            x0, y0, x1, y1 = (float(value) for value in box)
            paint((x0 - 2, y0 - 2, x1 + 2, y1 + 2), (255, 0, 255))
            congested += 1
    write_png(args.png, pixels, args.width, height)
    print(f"density map {args.png}: {args.bin:g} um bins, {congested} congested gcells marked")
