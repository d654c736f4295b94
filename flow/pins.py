#!/usr/bin/env python3
"""Pin positions of pd_analyzer from the pin order and the placed macros.

The pin order file lists the ports of each side in order along the edge: the
west and east edges from south to north, the south edge from west to east.
"""
import argparse
import csv
import json
import re

LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal2", "north": "Metal2"}
CORNER_CLEARANCE = 20.0

parser = argparse.ArgumentParser()
parser.add_argument("order", help="pin order file (CSV)")
parser.add_argument("--size", required=True, help="outline from floorplan_size.py (JSON)")
parser.add_argument("--macros", required=True, help="DEF with the placed macros")
parser.add_argument("--lef", action="append", required=True, help="LEF of a macro")
parser.add_argument("--tcl", required=True)
parser.add_argument("--csv", required=True)
parser.add_argument("--pitch", type=float, required=True)
parser.add_argument("--halo", type=float, required=True)
parser.add_argument("--arrangement", default="block", choices=("block", "column", "south"),
                    help="macro arrangement (flow/macro_place.tcl)")
args = parser.parse_args()

size = json.load(open(args.size))
die_width = size["core_width_um"] + 2 * size["margin_x_um"]
die_height = size["core_height_um"] + 2 * size["margin_y_um"]
pitch = args.pitch

# Macro boxes from the DEF, by instance name
text = open(args.macros).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
lef_sizes = {}
for path in args.lef:
    for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S | re.M):
        lef_sizes[name] = (float(width), float(height))
macros = {}
for name, master, x, y, orientation in re.findall(
        r"^\s*-\s+(\S+)\s+(RM_\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M):
    width, height = lef_sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    left, bottom = int(x) / units, int(y) / units
    macros[name.replace("\\", "")] = (master, left, bottom, left + width, bottom + height)


def role(pattern):
    found = [box for name, box in macros.items() if re.search(pattern, name)]
    if len(found) != 1:
        raise SystemExit(f"expected one macro for {pattern}, found {len(found)}")
    return found[0]


# Pins by side, in order
sides = {}
for row in csv.DictReader(open(args.order)):
    sides.setdefault(row["side"], []).append(row)


def span(rows, centre):
    """Positions of a run of pins centred on one coordinate."""
    start = centre - (len(rows) - 1) * pitch / 2
    return [start + index * pitch for index in range(len(rows))]


placed = []

# West: the converter enters between the templates, which is the middle of
# the edge while both stand there, and the free stretch above template 1 once
# it has moved to the south edge.
template0 = role(r"template0")
template1 = role(r"template1")
west_centre = (template1[4] + template0[2]) / 2
if args.arrangement == "south":
    # Both templates stand on the south edge: the converter pins enter the
    # west edge just above template 1's halo.
    west_centre = template1[4] + args.halo + 20.0 + (len(sides["west"]) - 1) * pitch / 2
for row, position in zip(sides["west"], span(sides["west"], west_centre)):
    placed.append((row, 0.0, position))

# South: clk_core at the centre of the edge, the drive timer west of it and
# the test port east of it.
south = sides["south"]
clock_index = [row["port"] for row in south].index("clk_core")
for index, row in enumerate(south):
    placed.append((row, die_width / 2 + (index - clock_index) * pitch, 0.0))

# East: the DMA stream at the middle of the edge, the ring between the event
# log and the DMA pins.
dma = [row for row in sides["east"] if row["interface"] == "dma"]
ring = [row for row in sides["east"] if row["interface"] == "ring"]
if args.arrangement == "block":
    dma_positions = span(dma, die_height / 2)
    log_top = role(r"u_log")[4] + args.halo
    ring_positions = span(ring, (log_top + dma_positions[0]) / 2)
else:
    # The ring and the DMA pins, ring south, as one run at the centre of the
    # longest stretch of the east edge between two macros' halos.
    east_edge = die_width - size["margin_x_um"]
    east = sorted((box[2], box[4]) for box in macros.values() if abs(box[3] - east_edge) < 1.0)
    stretches = [(upper[0] - args.halo) - (lower[1] + args.halo) for lower, upper in zip(east, east[1:])]
    if not stretches:
        raise SystemExit("no stretch of the east edge between two macros")
    longest = stretches.index(max(stretches))
    stretch_centre = (east[longest][1] + args.halo + east[longest + 1][0] - args.halo) / 2
    positions = span(ring + dma, stretch_centre)
    ring_positions, dma_positions = positions[:len(ring)], positions[len(ring):]
for row, position in zip(ring + dma, ring_positions + dma_positions):
    placed.append((row, die_width, position))

# Every pin inside its edge and apart from the others
for side, length in (("west", die_height), ("east", die_height), ("south", die_width)):
    positions = sorted(y if side != "south" else x for row, x, y in placed if row["side"] == side)
    if positions[0] < CORNER_CLEARANCE or positions[-1] > length - CORNER_CLEARANCE:
        raise SystemExit(f"pins of the {side} edge run past its corners")
    if min(b - a for a, b in zip(positions, positions[1:])) < pitch - 1e-6:
        raise SystemExit(f"pins of the {side} edge overlap")

with open(args.tcl, "w") as out:
    out.write("# Generated by flow/pins.py from flow/pin_order.csv\n")
    for row, x, y in placed:
        out.write(f"place_pin -pin_name {{{row['port']}}} -layer {LAYERS[row['side']]} "
                  f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")

with open(args.csv, "w", newline="") as out:
    writer = csv.writer(out)
    writer.writerow(["port", "direction", "interface", "side", "layer", "x_um", "y_um"])
    for row, x, y in placed:
        writer.writerow([row["port"], row["direction"], row["interface"], row["side"], LAYERS[row["side"]],
                         f"{x:.3f}", f"{y:.3f}"])
print(f"{len(placed)} pins placed")
