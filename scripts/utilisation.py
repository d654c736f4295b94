#!/usr/bin/env python3
"""Utilisation of a DEF as the floorplan counts it: cells and macros over the core."""

import argparse
import re
import sys

# Physical-only cells: fill, decap and antenna diodes
SKIPPED_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "CORE ENDCAP")


class CheckError(Exception):
    pass


def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        kind = name = macro_class = size = None
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if kind is None:
                # Block headers carry no semicolon, unlike property definitions.
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    kind, name, macro_class, size = words[0], words[1], "", None
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == name:
                if size is None:
                    raise CheckError(f"{path}: {kind} {name} has no SIZE")
                if kind == "SITE":
                    sites[name] = size
                else:
                    macros[name] = (macro_class, size[0] * size[1])
                kind = None
            elif words[0] == "CLASS" and not macro_class:
                macro_class = " ".join(words[1:words.index(";")] if ";" in words else words[1:])
            elif words[0] == "SIZE" and size is None and len(words) >= 4 and words[2] == "BY":
                try:
                    size = (float(words[1]), float(words[3]))
                except ValueError:
                    raise CheckError(f"{path}: cannot read '{line.strip()}'")
        if kind is not None:
            raise CheckError(f"{path}: {kind} {name} has no END")
    if not macros:
        raise CheckError("the LEF files define no macro")
    return macros, sites


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not die:
        raise CheckError(f"{path}: no DIEAREA")
    points = [(int(x) / scale, int(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_box = (min(p[0] for p in points), min(p[1] for p in points),
               max(p[0] for p in points), max(p[1] for p in points))

    rows = []
    row_pattern = re.compile(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", re.M)
    for match in row_pattern.finditer(text):
        _, site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x or 1), int(count_y or 1),
                     int(step_x or 0) / scale, int(step_y or 0) / scale))

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS says {section.group(1)}, found {len(components)}")
    return die_box, rows, components


def core_box(rows, sites):
    if not rows:
        raise CheckError("the DEF has no ROW")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"site {site} is not in the LEF files")
        width, height = sites[site]
        span_x = (count_x - 1) * step_x + width if count_x > 1 else width
        span_y = (count_y - 1) * step_y + height if count_y > 1 else height
        boxes.append((x, y, x + span_x, y + span_y))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def apply_changes(components, path):
    """The floorplan's cells after an ECO: its new cells in, and those of
    its removed cells that the floorplan holds out. Fillers do not count."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    present = dict(components)
    added = removed = 0
    for line in lines:
        words = line.split()
        if not words or words[0] not in ("added", "removed", "filler_added", "filler_removed", "rerouted"):
            raise CheckError(f"{path}: cannot read '{line}'")
        if words[0] == "added":
            if len(words) != 3 or words[1] in present:
                raise CheckError(f"{path}: bad line '{line}'")
            present[words[1]] = words[2]
            added += 1
        elif words[0] == "removed" and words[1] in present:
            del present[words[1]]
            removed += 1
    print(f"ECO changes        {added:10d} cells in, {removed} of the floorplan's out")
    return list(present.items())


def check_limit(label, value, low, high):
    if low is not None and value < low:
        return f"{label} {value:.2f} is below {low}"
    if high is not None and value > high:
        return f"{label} {value:.2f} is above {high}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, cell LEF, macro LEFs")
    parser.add_argument("--min", type=float, help="lowest utilisation, percent")
    parser.add_argument("--max", type=float, help="highest utilisation, percent")
    parser.add_argument("--aspect-min", type=float, help="lowest die width over height")
    parser.add_argument("--aspect-max", type=float, help="highest die width over height")
    parser.add_argument("--changes", help="cells that an ECO added and removed, applied to the DEF's count")
    args = parser.parse_args()

    try:
        macros, sites = read_lefs(args.lef)
        die_box, rows, components = read_def(args.def_file)
        core = core_box(rows, sites)
        if args.changes:
            components = apply_changes(components, args.changes)
    except CheckError as error:
        print(f"utilisation: FAIL, {error}")
        return 1

    cell_area = macro_area = 0.0
    cells = blocks = skipped = 0
    missing = set()
    for name, master in components:
        if master not in macros:
            missing.add(master)
            continue
        macro_class, area = macros[master]
        if macro_class.startswith("BLOCK"):
            macro_area += area
            blocks += 1
        elif macro_class.startswith(SKIPPED_CLASSES):
            skipped += 1
        elif macro_class.startswith("CORE"):
            cell_area += area
            cells += 1
        else:
            skipped += 1
    if missing:
        print(f"utilisation: FAIL, no LEF for {', '.join(sorted(missing))}")
        return 1
    if cells == 0:
        print("utilisation: FAIL, the DEF holds no standard cell")
        return 1

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die_width, die_height = die_box[2] - die_box[0], die_box[3] - die_box[1]
    utilisation = 100.0 * (cell_area + macro_area) / core_area
    aspect = die_width / die_height

    print(f"die                {die_width:10.2f} x {die_height:.2f} um, width over height {aspect:.3f}")
    print(f"core               {core[2] - core[0]:10.2f} x {core[3] - core[1]:.2f} um, "
          f"{core_area:.0f} um2")
    print(f"standard cells     {cells:10d}  {cell_area:12.0f} um2")
    print(f"macros             {blocks:10d}  {macro_area:12.0f} um2")
    print(f"physical only      {skipped:10d}  (not counted)")
    print(f"utilisation        {utilisation:10.2f} %")
    print(f"FIGURE utilisation_pct {utilisation:.2f}")
    print(f"FIGURE die_aspect {aspect:.3f}")

    misses = [miss for miss in (
        check_limit("utilisation", utilisation, args.min, args.max),
        check_limit("width over height", aspect, args.aspect_min, args.aspect_max)) if miss]
    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print("utilisation: FAIL")
        return 1
    print("utilisation: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
