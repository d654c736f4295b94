#!/usr/bin/env python3
"""Copy a gate netlist with the scan_out port turned into a plain wire."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in ports if name != "scan_out")
text = text[: header.start(1)] + kept + text[header.end(1):]

text, count = re.subn(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit(f"{source}: expected one scan_out declaration, found {count}")
open(target, "w").write(text)
