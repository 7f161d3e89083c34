#!/usr/bin/env python3
"""Deliberate test bug: one M7 segment of a signal net moved up to M8."""

import os
import re
import sys

source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) > 2 else source + ".damaged"
section, signal, moved = None, False, False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith(("NETS ", "END NETS")):
            section = line.split()[0]
        if section == "NETS" and line.startswith("    - "):
            signal = "+ USE SIGNAL" in line
        if section == "NETS" and signal and not moved and re.match(r"\s+(?:\+ ROUTED|NEW) M7 \(", line):
            line = line.replace(" M7 (", " M8 (", 1)
            moved = True
        writer.write(line)
if not moved:
    sys.exit("wire_on_m8: no M7 segment of a signal net in %s" % source)
if len(sys.argv) == 2:
    os.replace(target, source)
print("wire_on_m8: one M7 segment of a signal net in %s moved to M8" % source)
