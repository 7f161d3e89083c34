#!/usr/bin/env python3
"""Deliberate test bug: an M4 obstruction in the notch, or cpl_out_valid moved to the north edge of the abstract."""

import os
import re
import sys

kind, source = sys.argv[1], sys.argv[2]
target = sys.argv[3] if len(sys.argv) > 3 else source + ".damaged"
text = open(source).read()
if kind == "obstruction":
    # Add a square in the middle of the notch to the abstract's M4 obstructions
    text, done = re.subn(r"(^\s*OBS\s*\n(?:.*\n)*?\s*LAYER M4 ;\n)", r"\1     RECT  150 150 160 160 ;\n", text, count=1, flags=re.M)
elif kind == "pin":
    # Move the pin from the notch's south edge to the top of the notch, on the box's north edge
    pin = re.search(r"^\s*PIN cpl_out_valid\s*$(.*?)^\s*END cpl_out_valid\s*$", text, re.M | re.S)
    done = 0
    if pin:
        moved = re.sub(r"RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s*;", r"RECT  \1 204.7 \2 205.2 ;", pin.group(0), count=1)
        text, done = text.replace(pin.group(0), moved), int(moved != pin.group(0))
else:
    sys.exit("abstract_damage: kind is obstruction or pin, not %s" % kind)
if not done:
    sys.exit("abstract_damage: nothing to damage in %s" % source)
with open(target, "w") as writer:
    writer.write(text)
if len(sys.argv) == 3:
    os.replace(target, source)
print("abstract_damage: %s planted in %s" % (kind, source))
