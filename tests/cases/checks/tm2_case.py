#!/usr/bin/env python3
"""Write a small GDS with two wide TopMetal2 straps, for check_tm2.py."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("output")
parser.add_argument("--space", type=float, default=3.0, help="um between the straps")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pd_analyzer")

# Metal5 strap, allowed
top.shapes(layout.layer(67, 0)).insert(db.DBox(0, 0, 120, 4))

# Two 10 um TopMetal2 straps side by side over 100 um
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal2).insert(db.DBox(0, 10, 100, 20))
top.shapes(topmetal2).insert(db.DBox(0, 20 + args.space, 100, 30 + args.space))

layout.write(args.output)
