#!/usr/bin/env python3
"""Deliberate test bug: one SRAM macro turned to E."""

import os
import re
import sys

source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) > 2 else source + ".damaged"
done = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if not done and " fakeregfile_128x64 " in line:
            line, done = re.subn(r"(\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)) F?N ;", r"\1 E ;", line)
        writer.write(line)
if not done:
    sys.exit("macro_rotated: no upright macro in %s" % source)
if len(sys.argv) == 2:
    os.replace(target, source)
print("macro_rotated: first SRAM macro of %s turned to E" % source)
