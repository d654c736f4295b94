#!/usr/bin/env python3
"""Copy a netlist with one reset pin tied off inside, for reset_xcheck_tb."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="rst_core_n")
    args = parser.parse_args()

    text = open(args.netlist).read()
    port = re.escape(args.port)
    # Cell pins and assignments that read the port get the inactive level.
    text, pins = re.subn(r"\(\s*%s\s*\)" % port, "(1'b1)", text)
    text, assigns = re.subn(r"=\s*%s\s*;" % port, "= 1'b1;", text)
    if pins + assigns == 0:
        sys.exit(f"tie_reset: nothing reads {args.port} in {args.netlist}")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"tie_reset: {args.port} tied high at {pins} pins and {assigns} assignments")
    return 0


if __name__ == "__main__":
    sys.exit(main())
