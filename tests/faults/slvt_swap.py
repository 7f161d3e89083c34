#!/usr/bin/env python3
"""Deliberate test bug: every other LVT logic cell swapped to its SLVT twin."""

import os
import re
import sys

source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) > 2 else source + ".damaged"
physical = ("FILLER", "TAPCELL", "DECAP")
section, seen, swapped = None, 0, 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith(("COMPONENTS ", "END COMPONENTS")):
            section = line.split()[0]
        words = line.split()
        if section == "COMPONENTS" and len(words) > 2 and words[0] == "-" and words[2].endswith("_L") \
                and not words[2].startswith(physical):
            seen += 1
            if seen % 2:
                line = re.sub(r"_ASAP7_75t_L ", "_ASAP7_75t_SL ", line, count=1)
                swapped += 1
        writer.write(line)
if not swapped:
    sys.exit("slvt_swap: no LVT logic cell in %s" % source)
if len(sys.argv) == 2:
    os.replace(target, source)
print("slvt_swap: %d of %d LVT logic cells of %s swapped to SLVT" % (swapped, seen, source))
