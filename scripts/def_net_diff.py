#!/usr/bin/env python3
"""Nets whose entries differ between two routed DEFs, against the nets a metal change planned."""
import argparse
import re
import sys


def split(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    nets = {}
    for entry in re.finditer(r"^    - (\S+).*?;\n", body, re.M | re.S):
        nets[entry.group(1)] = entry.group(0)
    if sum(len(entry) for entry in nets.values()) != len(body):
        sys.exit(f"{path}: the NETS section has text outside its net entries")
    return text[:start], nets, text[end:]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--start", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--plan", required=True, help="report of flow/metal_change.py")
args = parser.parse_args()

planned = set()
section = False
for line in open(args.plan):
    if line.startswith("Nets after the change"):
        section = True
    elif section and re.match(r"^  (\S+): pins ", line):
        planned.add(re.match(r"^  (\S+): pins ", line).group(1))
if not planned:
    sys.exit(f"{args.plan}: no planned net")

head_start, nets_start, tail_start = split(args.start)
head_changed, nets_changed, tail_changed = split(args.changed)
misses = []
if head_start != head_changed:
    misses.append("the DEF differs ahead of NETS (components, pins, special nets or header)")
if tail_start != tail_changed:
    misses.append("the DEF differs after NETS")
if set(nets_start) != set(nets_changed):
    misses.append(f"nets added or removed: {sorted(set(nets_start) ^ set(nets_changed))[:10]}")
differing = sorted(name for name in nets_start if name in nets_changed and nets_start[name] != nets_changed[name])
unplanned = [name for name in differing if name not in planned]
print(f"Nets: {len(nets_start)}; differing: {len(differing)}; planned: {len(planned)}")
for name in differing:
    print(f"  {name} {'planned' if name in planned else 'NOT PLANNED'}")
if unplanned:
    misses.append(f"nets changed outside the plan: {', '.join(unplanned[:10])}")
for miss in misses:
    print(f"MISS: {miss}")
print("NET DIFF PASS" if not misses else "NET DIFF FAIL")
sys.exit(1 if misses else 0)
