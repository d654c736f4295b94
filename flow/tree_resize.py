#!/usr/bin/env python3
"""Sizing of the tree builder's buffers, judged on a copy of a routed layout.

  lists  writes, from sign-off's instance power table of the layout, the
         swaps of each variant as "instance master" lines: 'step' takes
         each sg13g2_buf_16 of the tree builder (clkbuf_*) to sg13g2_buf_8
         and each sg13g2_buf_8 to sg13g2_buf_4; 'buf4' takes both to
         sg13g2_buf_4.
  def    writes a copy of the layout's DEF with a variant's masters swapped,
         for the clock report on the layout's own SPEF.
"""
import argparse
import sys

VARIANTS = {
    "step": {"sg13g2_buf_16": "sg13g2_buf_8", "sg13g2_buf_8": "sg13g2_buf_4"},
    "buf4": {"sg13g2_buf_16": "sg13g2_buf_4", "sg13g2_buf_8": "sg13g2_buf_4"},
}


def lists(args):
    rows = [line.rstrip("\n").split("\t") for line in open(args.instances)][1:]
    for variant, table in VARIANTS.items():
        swaps = [(name, table[cell]) for name, cell, *_ in rows if name.startswith("clkbuf_") and cell in table]
        if not swaps:
            sys.exit(f"tree_resize: no tree builder's buffer to swap in {args.instances}")
        with open(f"{args.out}/swap_{variant}.txt", "w") as handle:
            handle.writelines(f"{name} {master}\n" for name, master in swaps)
        print(f"{variant}: {len(swaps)} swaps")


def swap_def(args):
    swaps = dict(line.split() for line in open(args.swaps) if line.strip())
    done = 0
    with open(args.output, "w") as out:
        for line in open(args.def_file):
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-" and fields[1] in swaps:
                line = line.replace(f" {fields[2]} ", f" {swaps[fields[1]]} ", 1)
                done += 1
            out.write(line)
    if done != len(swaps):
        sys.exit(f"tree_resize: {len(swaps) - done} of {len(swaps)} instances not found in {args.def_file}")
    print(f"{args.output}: {done} masters swapped")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("lists")
    p.add_argument("--instances", required=True)
    p.add_argument("--out", required=True)
    d = sub.add_parser("def")
    d.add_argument("--def", dest="def_file", required=True)
    d.add_argument("--swaps", required=True)
    d.add_argument("--output", required=True)
    args = parser.parse_args()
    lists(args) if args.command == "lists" else swap_def(args)


if __name__ == "__main__":
    main()
