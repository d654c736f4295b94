#!/usr/bin/env python3
"""Copy of a GDS with one Metal3 shape of the top cell moved 0.48 um north."""

import argparse
import sys

import klayout.db as db

METAL3 = (30, 0)
STEP = 0.48


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="pd_analyzer")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.input}")
    index = layout.find_layer(db.LayerInfo(*METAL3))
    shapes = list(top.shapes(index).each()) if index is not None else []
    if not shapes:
        sys.exit(f"no Metal3 shape in the top cell of {args.input}")

    # The longest wire, so that the move cannot hide under other Metal3
    shape = max(shapes, key=lambda item: (item.bbox().width() + item.bbox().height(), str(item)))
    before = str(shape)
    shape.transform(db.Trans(0, int(round(STEP / layout.dbu))))
    print(f"moved the Metal3 shape {before} of {args.top} by {STEP} um north, now {shape}")
    layout.write(args.output)


if __name__ == "__main__":
    main()
