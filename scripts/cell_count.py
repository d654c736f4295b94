#!/usr/bin/env python3
"""Count the instances and area of a gate netlist, by the LEF sizes of its cells."""
import argparse
import collections
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--json", required=True)
args = parser.parse_args()

sizes = {}
classes = {}
for path in args.lef:
    text = open(path).read()
    for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()
        sizes[name] = float(width) * float(height)
        classes[name] = re.search(r"CLASS\s+(\w+)", body).group(1)

masters = collections.Counter()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
for line in open(args.netlist):
    match = instance.match(line)
    if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
        masters[match.group(1)] += 1

unknown = [name for name in masters if name not in sizes]
if unknown:
    raise SystemExit(f"cells without a LEF size: {unknown}")


def scan_twin(master):
    """The scan flop that the swap after the floorplan puts in place of a flop."""
    return master.replace("sg13g2_df", "sg13g2_sdf", 1) if master.startswith("sg13g2_df") else master


def total(names, area_of=lambda master: sizes[master]):
    return sum(masters[name] * area_of(name) for name in names)


macros = [name for name in masters if classes[name] == "BLOCK"]
cells = [name for name in masters if classes[name] != "BLOCK"]
buffers = [name for name in cells if re.match(r"sg13g2_buf_\d+$", name)]
inverters = [name for name in cells if re.match(r"sg13g2_inv_\d+$", name)]
flops = [name for name in cells if name.startswith("sg13g2_df")]

result = {
    "instances": sum(masters[name] for name in cells),
    "instances_without_buffers": sum(masters[name] for name in cells if name not in buffers),
    "buffers": sum(masters[name] for name in buffers),
    "inverters": sum(masters[name] for name in inverters),
    "flops": sum(masters[name] for name in flops),
    "clock_gates": masters["sg13g2_slgcp_1"],
    "macros": sum(masters[name] for name in macros),
    "cell_area_um2": round(total(cells), 1),
    "cell_area_scan_um2": round(total(cells, lambda master: sizes[scan_twin(master)]), 1),
    "macro_area_um2": round(total(macros), 1),
    "masters": dict(sorted(masters.items())),
}
json.dump(result, open(args.json, "w"), indent=1)
print(" ".join(f"{key}={value}" for key, value in result.items() if key != "masters"))
