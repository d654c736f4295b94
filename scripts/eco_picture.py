#!/usr/bin/env python3
"""Close-up of an ECO: cells of the final DEF in a window, the ECO's new cells
in red, the places of the cells it removed in blue, written as a PNG."""
import argparse
import re
import struct
import zlib


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section, re.M):
        cells[name] = (master, int(x) / scale, int(y) / scale, orient)
    return cells


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO")
    parser.add_argument("--start", required=True, help="DEF that the ECO started from")
    parser.add_argument("--changes", required=True, help="the ECO's list of added and removed cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    final = read_cells(args.def_file)
    start = read_cells(args.start)
    added, removed = set(), set()
    for line in open(args.changes):
        words = line.split()
        if words and words[0] == "added":
            added.add(words[1])
        elif words and words[0] == "removed":
            removed.add(words[1])
    missing = (added - set(final)) | (removed - set(start))
    if missing:
        raise SystemExit(f"cells of the change list not in the DEFs: {sorted(missing)[:5]}")

    x0, y0, x1, y1 = args.area
    width = args.width
    height = int(width * (y1 - y0) / (x1 - x0))
    pixels = bytearray(b"\x18" * (width * height * 3))

    def box(x, y, w, h, colour, fill):
        left = int((x - x0) / (x1 - x0) * width)
        right = int((x + w - x0) / (x1 - x0) * width) - 1
        top = height - 1 - int((y + h - y0) / (y1 - y0) * height)
        bottom = height - 1 - int((y - y0) / (y1 - y0) * height)
        for row in range(max(top, 0), min(bottom, height - 1) + 1):
            for column in range(max(left, 0), min(right, width - 1) + 1):
                edge = row in (top, bottom) or column in (left, right)
                if fill or edge:
                    offset = (row * width + column) * 3
                    pixels[offset:offset + 3] = bytes(colour if (fill and not edge) or not fill else (20, 20, 20))

    def size(master, orient):
        w, h = sizes.get(master, (0.0, 0.0))
        return (h, w) if orient in ("E", "W", "FE", "FW") else (w, h)

    for name, (master, x, y, orient) in final.items():
        if name in added or master.startswith("sg13g2_fill"):
            continue
        w, h = size(master, orient)
        if x + w >= x0 and x <= x1 and y + h >= y0 and y <= y1:
            box(x, y, w, h, (110, 110, 110), True)
    for name in removed:
        master, x, y, orient = start[name]
        box(x, y, *size(master, orient), (60, 120, 255), False)
    for name in added:
        master, x, y, orient = final[name]
        box(x, y, *size(master, orient), (230, 40, 40), True)
    write_png(args.output, pixels, width, height)
    print(f"{args.output}: {len(added)} new cells in red, {len(removed)} removed cells outlined in blue")


if __name__ == "__main__":
    main()
