#!/usr/bin/env python3
"""Pin moves that would flip each REVISION bit of a routed DEF, one change list a bit."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--output", required=True, help="folder for bit_N.csv")
args = parser.parse_args()

text = open(args.def_file).read()
section = text[text.index("\nNETS "):text.index("\nEND NETS")]
drivers = {}
for name, bit, side, body in re.findall(
        r"^    - (u_control\.u_revision\.g_bit\\\[(\d+)\\\]\.(high|low)) (.*?);", section, re.M | re.S):
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
    drivers[(int(bit), side)] = len(pins)
os.makedirs(args.output, exist_ok=True)
for bit in range(16):
    if (bit, "high") not in drivers or (bit, "low") not in drivers:
        sys.exit(f"bit {bit}: tie nets not found in {args.def_file}")
    used = "high" if drivers[(bit, "high")] > 1 else "low"
    other = "low" if used == "high" else "high"
    if drivers[(bit, other)] != 1:
        sys.exit(f"bit {bit}: both tie nets have loads")
    prefix = f"u_control.u_revision.g_bit[{bit}]"
    pin = {"high": "L_HI", "low": "L_LO"}
    with open(os.path.join(args.output, f"bit_{bit}.csv"), "w") as handle:
        handle.write(f"# REVISION bit {bit} from its tie-{used} to its tie-{other}\npin,from,to\n")
        handle.write(f"{prefix}.u_{used}/{pin[used]},{prefix}.{used},{prefix}.{other}\n")
        handle.write(f"{prefix}.u_{other}/{pin[other]},{prefix}.{other},{prefix}.{used}\n")
    print(f"bit {bit}: reads {1 if used == 'high' else 0}")
