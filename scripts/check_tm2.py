#!/usr/bin/env python3
"""TopMetal2 in the final GDS: no shape of ours, and the kit's TM2.bR where any exist."""

import argparse
import json
import os
import sys

import klayout.db as db

# Inductor marker (IND), inside which the kit does not apply TM2.bR
INDUCTOR_LAYER = (27, 0)


def kit_file(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("check_tm2: FAIL, PDK_ROOT is not set")
    return os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", *parts)


def topmetal2_layers(map_path):
    """Every GDS layer and datatype that the kit's layer map gives TopMetal2."""
    layers = {}
    try:
        lines = open(map_path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"check_tm2: FAIL, cannot read {map_path}: {error}")
    for line in lines:
        words = line.split()
        if len(words) >= 4 and words[0] in ("TopMetal2", "NAME") and words[-2].isdigit():
            if words[0] == "NAME" and not words[1].startswith("TopMetal2/"):
                continue
            layers[(int(words[-2]), int(words[-1]))] = words[1]
    drawing = [key for key, purpose in layers.items() if "NET" in purpose.split(",")]
    if len(drawing) != 1:
        raise SystemExit(f"check_tm2: FAIL, {map_path} gives no single TopMetal2 drawing layer")
    return layers, drawing[0]


def rule_values(rules_path):
    try:
        rules = json.load(open(rules_path))
    except (OSError, ValueError) as error:
        raise SystemExit(f"check_tm2: FAIL, cannot read {rules_path}: {error}")
    values = rules.get("drc_rules", rules)
    try:
        return float(values["TM2_bR"]), float(values["TM2_bR_w"]), float(values["TM2_bR_cr"])
    except (KeyError, TypeError, ValueError):
        raise SystemExit(f"check_tm2: FAIL, {rules_path} has no TM2_bR, TM2_bR_w and TM2_bR_cr")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the GDS has several")
    parser.add_argument("--layer-map", default=kit_file("sg13g2.map"))
    parser.add_argument("--rules", default=kit_file("drc", "rule_decks", "sg13g2_tech_default.json"))
    parser.add_argument("--markers", type=int, default=20, help="violations to list")
    args = parser.parse_args()

    layers, drawing = topmetal2_layers(args.layer_map)
    space, width, run_length = rule_values(args.rules)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"check_tm2: FAIL, cannot read {args.gds}: {error}")
        return 1
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"check_tm2: FAIL, no cell {args.top} in {args.gds}")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops)
            print(f"check_tm2: FAIL, {len(tops)} top cells ({names}); name one with --top")
            return 1
        top = tops[0]
    dbu = layout.dbu
    print(f"{args.gds}: top cell {top.name}, {layout.cells()} cells")

    # Shapes on any TopMetal2 layer, texts aside
    total = 0
    for (number, datatype), purpose in sorted(layers.items()):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        count = region.count()
        if count:
            box = region.bbox()
            print(f"MISS: {count} shapes on TopMetal2 {purpose} ({number}/{datatype}), "
                  f"inside ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
                  f"({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")
        total += count
    print(f"TopMetal2 shapes: {total} (limit 0)")

    # TM2.bR: space to a line wider than the rule's width, over a parallel run
    metal = db.Region()
    index = layout.find_layer(*drawing)
    if index is not None:
        metal = db.Region(top.begin_shapes_rec(index)).merged()
    inductor_index = layout.find_layer(*INDUCTOR_LAYER)
    if inductor_index is not None:
        metal -= db.Region(top.begin_shapes_rec(inductor_index))
    half = int(round(width / 2 / dbu))
    # Sizing down and up again by half the width keeps what is wider than it.
    # Shielding stays off because the wide parts coincide with the metal they
    # come from, and with it on those edges hide every neighbour.
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(
        wide, int(round(space / dbu)), False, db.Region.Euclidian, None,
        int(round(run_length / dbu)) + 1, None, False)
    violations = {}
    for pair in pairs.each():
        key = tuple(sorted((str(pair.first), str(pair.second))))
        violations.setdefault(key, pair)
    print(f"TM2.bR ({space:g} um to a line wider than {width:g} um over more than "
          f"{run_length:g} um): {len(violations)} violations")
    for number, pair in enumerate(violations.values()):
        if number >= args.markers:
            print(f"  and {len(violations) - args.markers} more")
            break
        first, second = pair.first, pair.second
        print(f"  TM2.bR between ({first.p1.x * dbu:.2f}, {first.p1.y * dbu:.2f})-"
              f"({first.p2.x * dbu:.2f}, {first.p2.y * dbu:.2f}) and "
              f"({second.p1.x * dbu:.2f}, {second.p1.y * dbu:.2f})-"
              f"({second.p2.x * dbu:.2f}, {second.p2.y * dbu:.2f}), {pair.distance() * dbu:.2f} um")

    print(f"FIGURE tm2_shapes {total}")
    print(f"FIGURE tm2_br_violations {len(violations)}")
    if total or violations:
        print("check_tm2: FAIL")
        return 1
    print("check_tm2: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
