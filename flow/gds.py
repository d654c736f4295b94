"""Stream the final DEF to GDS with KLayout, taking every cell from the kit's layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the kit's LEF and DEF layers")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # LEF paths are given in full, so nothing depends on the DEF's folder.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [args.tech_lef] + args.lef
    lefdef.map_file = args.map
    lefdef.macro_layout_files = args.gds
    lefdef.produce_via_geometry = True
    lefdef.via_cellname_prefix = "VIA_"
    lefdef.dbu = 0.001

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no top cell {args.top} in {args.def_file}")

    # Every placed cell must come with its layout, and the routing with its
    # vias, which the reader places as cells of their own in the top cell.
    failures = []
    placed = set()
    via_count = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(lefdef.via_cellname_prefix):
            via_count += 1
        else:
            placed.add(name)
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_ghost_cell() or cell.bbox().empty():
            failures.append(f"cell {name} has no layout")
    metal2 = layout.find_layer(10, 0)
    wire_count = top.shapes(metal2).size() if metal2 is not None else 0
    if via_count == 0:
        failures.append("no via in the routed layout: the DEF's vias were lost")
    if wire_count == 0:
        failures.append("no Metal2 wire in the top cell")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"{len(failures)} faults, no GDS written")

    layout.write(args.output)
    print(f"{len(placed)} cell masters, {via_count} vias and {wire_count} Metal2 shapes in the top cell")
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
