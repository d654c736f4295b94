#!/usr/bin/env python3
"""Copy a netlist with one scan chain cut in its middle, for scan_shift_tb."""

import argparse
import re
import sys


def read_chain(path, index):
    """Flop names of one chain from scan_in on, as the stitch stage lists them."""
    flops = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or not (words[0].isdigit() and words[1].isdigit()):
                sys.exit(f"cut_scan_chain: cannot parse '{line.strip()}' in {path}")
            if int(words[0]) == index:
                flops[int(words[1])] = re.sub(r"\\(.)", r"\1", words[3])
    if not flops:
        sys.exit(f"cut_scan_chain: chain {index} not in {path}")
    return [flops[position] for position in sorted(flops)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=2)
    args = parser.parse_args()

    flops = read_chain(args.chains, args.chain)
    target = flops[len(flops) // 2]
    text = open(args.netlist).read()

    # Instance header: cell name, then the name, escaped or plain
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in pattern.finditer(text):
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        if name != target:
            continue
        end = text.index(");", match.end())
        body = text[match.end():end]
        # The scan input of a scan flop, else the data input
        for pin in ("SCD", "D"):
            connection = re.search(r"\.%s\s*\(([^()]*)\)" % pin, body)
            if connection:
                break
        else:
            sys.exit(f"cut_scan_chain: {target} has neither SCD nor D")
        body = body[:connection.start(1)] + "1'b0" + body[connection.end(1):]
        with open(args.output, "w") as handle:
            handle.write(text[:match.end()] + body + text[end:])
        print(f"cut_scan_chain: chain {args.chain} cut at {target}.{pin} "
              f"(was {connection.group(1).strip()})")
        return 0
    sys.exit(f"cut_scan_chain: instance {target} not in {args.netlist}")


if __name__ == "__main__":
    sys.exit(main())
