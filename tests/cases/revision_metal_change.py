#!/usr/bin/env python3
"""Copy of a netlist with revision bits moved to the other cell of their
pair, as a change of Via1 and Metal2 would do: every reader of the bit's net
is moved from one tie's output net to its partner's."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--set", action="append", required=True, metavar="BIT=LEVEL",
                        help="revision bit and the level it is to read, 0 or 1")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for item in args.set:
        bit, level = (int(word) for word in item.split("="))
        old, new = ("low", "high") if level else ("high", "low")
        old_net = f"\\u_control.u_revision.g_bit[{bit}].{old} "
        new_net = f"\\u_control.u_revision.g_bit[{bit}].{new} "
        own_pin = "L_LO" if old == "low" else "L_HI"
        readers = 0

        def move(match):
            nonlocal readers
            if match.group(1) == own_pin:
                return match.group(0)
            readers += 1
            return f".{match.group(1)}({new_net})"

        text = re.sub(r"\.(\w+)\(" + re.escape(old_net) + r"\)", move, text)
        if readers == 0:
            sys.exit(f"bit {bit}: no reader on {old_net.strip()}, so it does not read {old}")
        if f"({new_net})" not in text:
            sys.exit(f"bit {bit}: no net {new_net.strip()} in the netlist")
        print(f"bit {bit}: {readers} reader(s) moved from {old} to {new}")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
