#!/usr/bin/env python3
"""An ECO change list that adds 3,000 scan flops, about 5% of the core."""
import sys

with open(sys.argv[1], "w") as handle:
    for index in range(3000):
        handle.write(f"added dense_flop{index} sg13g2_sdfrbpq_1\n")
