#!/usr/bin/env python3
"""Deliberate test bug: one cell moved east by one site in a placed DEF."""

import os
import re
import sys

# Slot 0's valid register
CELL = r"u_send_engine.u_slot_table.slot_valid\[0\]$_SDFF_PP0_"

if len(sys.argv) not in (2, 3):
    sys.exit("usage: cell_moved.py DEF [OUTPUT]")
source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) > 2 else source + ".damaged"

# Take the site width from the first row
text = open(source).read()
row = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.M)
if not row:
    sys.exit("cell_moved: no row in %s" % source)
site = int(row.group(1))

# Shift the cell's x by one site
pattern = re.compile(r"^(\s*- " + re.escape(CELL) + r" \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))", re.M)
text, count = pattern.subn(lambda match: "%s%d%s" % (match.group(1), int(match.group(2)) + site, match.group(3)), text)
if count != 1:
    sys.exit("cell_moved: %s is placed %d times in %s" % (CELL, count, source))
with open(target, "w") as writer:
    writer.write(text)
if len(sys.argv) == 2:
    os.replace(target, source)
print("cell_moved: %s moved east by %d database units in %s" % (CELL, site, source))
