#!/usr/bin/env python3
"""Deliberate test bug: two flops of one chain swapped in a scan chain record."""

import os
import sys

if len(sys.argv) not in (5, 6):
    sys.exit("usage: chain_record_swap.py RECORD CHAIN POSITION POSITION [OUTPUT]")
source, chain, positions = sys.argv[1], sys.argv[2], sys.argv[3:5]
target = sys.argv[5] if len(sys.argv) > 5 else source + ".damaged"
lines = open(source).read().splitlines(keepends=True)

# Find the two entries
found = {}
for index, line in enumerate(lines):
    fields = line.split()
    if len(fields) == 3 and fields[0] == chain and fields[1] in positions:
        found[fields[1]] = (index, fields[2])
if len(found) != 2 or positions[0] == positions[1]:
    sys.exit("chain_record_swap: chain %s of %s has no two positions %s" % (chain, source, " and ".join(positions)))

# Swap their flops and keep the positions
(first, first_flop), (second, second_flop) = found[positions[0]], found[positions[1]]
lines[first] = "%s %s %s\n" % (chain, positions[0], second_flop)
lines[second] = "%s %s %s\n" % (chain, positions[1], first_flop)
with open(target, "w") as writer:
    writer.writelines(lines)
if len(sys.argv) == 5:
    os.replace(target, source)
print("chain_record_swap: %s and %s swapped in chain %s of %s" % (first_flop, second_flop, chain, source))
