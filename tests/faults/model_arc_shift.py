#!/usr/bin/env python3
"""Deliberate test bug: the setup arcs of one input pin of a timing model made 20 ps larger."""

import os
import re
import sys

source, pin = sys.argv[1], sys.argv[2]
target = sys.argv[3] if len(sys.argv) > 3 else source + ".damaged"
text = open(source).read()
group = re.search(r'^\s*pin\("%s"\) \{\n(.*?)^\s*pin\(' % re.escape(pin), text, re.M | re.S)
if not group:
    sys.exit("model_arc_shift: no pin %s in %s" % (pin, source))


# Add 20 ps to every value of the setup group's constraint tables
def shift(setup):
    return re.sub(r"-?\d+(?:\.\d+)?(?=[,\"])", lambda m: "%g" % (float(m.group(0)) + 20.0), setup.group(0))


damaged, done = re.subn(r"timing_type : setup_rising;.*?\n      \}\n", shift, group.group(1), count=1, flags=re.S)
if not done:
    sys.exit("model_arc_shift: pin %s of %s has no setup arc" % (pin, source))
with open(target, "w") as writer:
    writer.write(text.replace(group.group(1), damaged))
if len(sys.argv) == 3:
    os.replace(target, source)
print("model_arc_shift: setup of %s in %s made 20 ps larger" % (pin, source))
