#!/usr/bin/env python3
"""Deliberate test bug: pkt_in_valid moved from the south edge to the west edge."""

import os
import re
import sys

source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) > 2 else source + ".damaged"
inside, done, offset = False, False, 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("    - "):
            inside = line.split()[1] == "pkt_in_valid" and "+ NET " in line
        if inside and not done:
            # Put the left side of the pin shape on x = 0, halfway up the west arm
            shape = re.search(r"\+ LAYER \S+ \( (-?\d+) ", line)
            if shape:
                offset = -int(shape.group(1))
            line, done = re.subn(r"\+ (FIXED|PLACED) \( -?\d+ -?\d+ \)", lambda m: "+ %s ( %d 99360 )" % (m.group(1), offset), line)
        writer.write(line)
if not done:
    sys.exit("pin_wrong_edge: no placed pin pkt_in_valid in %s" % source)
if len(sys.argv) == 2:
    os.replace(target, source)
print("pin_wrong_edge: pkt_in_valid of %s moved to the west edge" % source)
