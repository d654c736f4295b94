#!/usr/bin/env python3
"""Copy a final DEF and its spare dump with one fault of the spare cells or revision pairs, for check_spares.py."""

import argparse
import csv
import re
import sys

CASES = ("tie_fanout", "cluster_removed", "pair_split", "no_dont_touch", "flop_clock", "output_load")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Design:
    def __init__(self, path):
        self.text = open(path).read()
        nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", self.text, re.S | re.M)
        components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", self.text, re.S | re.M)
        if not nets or not components:
            sys.exit(f"spares_spoil: {path} has no NETS or COMPONENTS")
        self.head = self.text[:components.start(1)]
        self.components = components.group(1)
        self.middle = self.text[components.end(1):nets.start(1)]
        self.nets = nets.group(1)
        self.tail = self.text[nets.end(1):]

    def write(self, path):
        count = len(re.findall(r"^\s*- ", self.components, re.M))
        head = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count} ;", self.head, flags=re.M)
        with open(path, "w") as handle:
            handle.write(head + self.components + self.middle + self.nets + self.tail)

    def net_of(self, inst, pin):
        """Name of the net that holds a pin, as the DEF writes it"""
        token = re.escape(f"( {escape(inst)} {pin} )")
        match = re.search(rf"^\s*- (\S+)[^;]*?{token}", self.nets, re.M | re.S)
        return match.group(1) if match else None

    def disconnect(self, inst, pin):
        self.nets, count = re.subn(re.escape(f" ( {escape(inst)} {pin} )"), "", self.nets)
        return count

    def connect(self, inst, pin, net):
        self.nets, count = re.subn(rf"^(\s*- {re.escape(net)})(\s)", rf"\1 ( {escape(inst)} {pin} )\2", self.nets,
                                   count=1, flags=re.M)
        if not count:
            sys.exit(f"spares_spoil: no net {net}")

    def add_net(self, net, pins):
        connections = " ".join(f"( {escape(inst)} {pin} )" for inst, pin in pins)
        self.nets += f"    - {net} {connections} + USE SIGNAL ;\n"
        self.middle = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;", self.middle, flags=re.M)

    def location(self, inst):
        match = re.search(rf"^\s*- {re.escape(escape(inst))} \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                          self.components, re.M)
        if not match:
            sys.exit(f"spares_spoil: {inst} is not placed in the DEF")
        return int(match.group(1)), int(match.group(2)), match.group(3)

    def move(self, inst, x, y, orientation):
        self.components = re.sub(rf"^(\s*- {re.escape(escape(inst))} \S+ \+ (?:PLACED|FIXED)) \( -?\d+ -?\d+ \) \S+",
                                 rf"\1 ( {x} {y} ) {orientation}", self.components, count=1, flags=re.M)

    def remove(self, prefix):
        names = [name for name in re.findall(r"^\s*- (\S+) ", self.components, re.M) if name.startswith(prefix)]
        self.components = re.sub(rf"^\s*- {re.escape(prefix)}\S* [^;]*;\n", "", self.components, flags=re.M)
        self.nets = re.sub(rf" \( {re.escape(prefix)}\S* \S+ \)", "", self.nets)
        return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=CASES)
    parser.add_argument("def_file")
    parser.add_argument("dump")
    parser.add_argument("spares", help="spares.csv of the spare stage")
    parser.add_argument("output", help="prefix of the spoiled copies, OUTPUT.def and OUTPUT.txt")
    args = parser.parse_args()

    design = Design(args.def_file)
    dump = open(args.dump).read().splitlines()
    stage = list(csv.DictReader(open(args.spares)))
    clusters = sorted({int(row["cluster"]) for row in stage})
    core_cluster = min(int(row["cluster"]) for row in stage if row["clock"] == "clk_core")

    if args.case == "tie_fanout":
        # A tied-low input of cluster 0 moves onto the tie-high net, which has eight loads.
        high = design.net_of("spare_c00_tiehi0", "L_HI")
        low = design.net_of("spare_c00_a22oi0", "A1")
        if not high or not low or low == high:
            sys.exit("spares_spoil: spare_c00_a22oi0 A1 is not on a tie-low net of cluster 0")
        design.disconnect("spare_c00_a22oi0", "A1")
        design.connect("spare_c00_a22oi0", "A1", high)
        print(f"spares_spoil: spare_c00_a22oi0 A1 moved from {low} to {high}")

    elif args.case == "cluster_removed":
        cluster = clusters[len(clusters) // 2]
        prefix = f"spare_c{cluster:02d}_"
        names = design.remove(prefix)
        dump = [line for line in dump if not line.startswith(prefix)]
        print(f"spares_spoil: cluster {cluster:02d} removed, {len(names)} cells")

    elif args.case == "pair_split":
        # The idle cell of bit 5 moves one row up, out of its pair.
        inst = "u_control.u_revision.g_bit[5].u_high"
        x, y, orientation = design.location(inst)
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design.head, re.M).group(1))
        y += round(3.78 * units)
        design.move(inst, x, y, {"N": "FS", "FS": "N"}[orientation])
        for index, line in enumerate(dump):
            words = line.split()
            if words and words[0].replace("\\", "") == inst:
                words[3] = f"{y / units:.3f}"
                words[4] = {"R0": "MX", "MX": "R0"}[words[4]]
                dump[index] = " ".join(words)
        print(f"spares_spoil: {inst} moved one row up, to y {y / units} um")

    elif args.case == "no_dont_touch":
        dump = [re.sub(r" 1$", " 0", line) if line.startswith("spare_c01_nand20 ") else line for line in dump]
        print("spares_spoil: spare_c01_nand20 without dont_touch")

    elif args.case == "flop_clock":
        inst = f"spare_c{core_cluster:02d}_flop0"
        ring = design.net_of("u_ring_clk_mux.u_cell", "X")
        before = design.net_of(inst, "CLK")
        if not ring or not before:
            sys.exit("spares_spoil: no ring clock net or no spare flop clock")
        design.disconnect(inst, "CLK")
        design.connect(inst, "CLK", ring)
        print(f"spares_spoil: {inst} CLK moved from {before} to the ring clock {ring}")

    elif args.case == "output_load":
        # A spare inverter drives an input of its neighbour, taken off its tie.
        inst = "spare_c02_inv0"
        if design.net_of(inst, "Y"):
            sys.exit(f"spares_spoil: {inst} Y is already connected")
        design.disconnect("spare_c02_nand20", "A")
        design.add_net("spare_c02_inv0_spoiled", [(inst, "Y"), ("spare_c02_nand20", "A")])
        print(f"spares_spoil: {inst} Y drives spare_c02_nand20 A")

    design.write(args.output + ".def")
    with open(args.output + ".txt", "w") as handle:
        handle.write("\n".join(dump) + "\n")


if __name__ == "__main__":
    main()
