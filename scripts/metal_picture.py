#!/usr/bin/env python3
"""Close-up of a GDS window on the routing layers, for the record of a change in metal."""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers of the kit (layer, datatype) and their colours
LAYERS = [
    ("Metal1", 8, 0, 0x3050ff),
    ("Via1", 19, 0, 0x000000),
    ("Metal2", 10, 0, 0xe02020),
    ("Via2", 29, 0, 0x404040),
    ("Metal3", 30, 0, 0x20a020),
]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"), help="um")
parser.add_argument("--box", nargs=5, action="append", default=[], metavar=("X1", "Y1", "X2", "Y2", "LABEL"),
                    help="outline with a label, um")
parser.add_argument("--title", default="")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

if not os.path.exists(args.gds):
    sys.exit(f"{args.gds}: no such file")
view = lay.LayoutView()
index = view.load_layout(args.gds, False)
view.max_hier()
view.clear_layers()
for name, layer, datatype, colour in LAYERS:
    properties = lay.LayerProperties()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 2 if name.startswith("Metal") else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for x1, y1, x2, y2, label in args.box:
    note = lay.Annotation()
    note.p1 = db.DPoint(float(x1), float(y1))
    note.p2 = db.DPoint(float(x2), float(y2))
    note.outline = lay.Annotation.OutlineBox
    note.fmt = label
    note.fmt_x = ""
    note.fmt_y = ""
    note.style = lay.Annotation.StyleLine
    view.insert_annotation(note)
if args.title:
    note = lay.Annotation()
    note.p1 = db.DPoint(args.window[0] + 0.3, args.window[3] - 0.3)
    note.p2 = note.p1
    note.fmt = args.title
    note.style = lay.Annotation.StyleLine
    view.insert_annotation(note)
view.set_config("ruler-color", "#000000")
view.zoom_box(db.DBox(*args.window))
height = round(args.width * (args.window[3] - args.window[1]) / (args.window[2] - args.window[0]))
view.save_image(args.output, args.width, height)
print(f"wrote {args.output}: {args.title}")
