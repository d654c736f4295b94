#!/usr/bin/env python3
"""Copy of a Verilog netlist with the pin moves of a change in metal applied."""
import argparse
import csv
import re
import sys


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--changes", required=True, help="CSV of pin moves: pin (INSTANCE/PIN), from net, to net")
args = parser.parse_args()

text = open(args.netlist).read()
with open(args.changes) as handle:
    moves = list(csv.DictReader(line for line in handle if not line.startswith("#")))
if not moves:
    sys.exit(f"{args.changes}: no pin move")

for move in moves:
    instance, _, pin = move["pin"].strip().rpartition("/")
    source = verilog_name(move["from"].strip())
    target = verilog_name(move["to"].strip())
    header = re.compile(r"^\s*\w+\s+" + re.escape(verilog_name(instance)) + r"\s*\(", re.M)
    found = header.search(text)
    if not found:
        sys.exit(f"instance {instance} is not in {args.netlist}")
    end = text.index(");", found.end())
    body = text[found.end():end]
    connection = re.compile(r"\." + re.escape(pin) + r"\(\s*" + re.escape(source.rstrip()) + r"\s*\)")
    if len(connection.findall(body)) != 1:
        sys.exit(f"{instance}/{pin} is not on {move['from'].strip()} in {args.netlist}")
    if re.search(r"\s" + re.escape(target.rstrip()) + r"\s*;", text) is None:
        sys.exit(f"net {move['to'].strip()} is not declared in {args.netlist}")
    body = connection.sub(lambda match: f".{pin}({target})", body)
    text = text[:found.end()] + body + text[end:]
    print(f"{instance}/{pin}: {move['from'].strip()} to {move['to'].strip()}")
open(args.output, "w").write(text)
