#!/usr/bin/env python3
"""Deliberate test bug: the VDD drop of a sign-off report raised to 5.60 mV."""

import json
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: ir_rail_over.py REPORT_JSON")
path = sys.argv[1]
report = json.load(open(path))

# Rewrite the figure in the item's text, where the check reads it
changed = 0
for item in report["checks"]["ir"]["items"]:
    if item.get("name") == "drop/VDD":
        item["text"], changed = re.subn(r", [0-9.]+ mV at ", ", 5.60 mV at ", item["text"])
if changed != 1:
    sys.exit("ir_rail_over: no VDD drop in %s" % path)
with open(path, "w") as writer:
    json.dump(report, writer, indent=1)
    writer.write("\n")
print("ir_rail_over: VDD drop of %s raised to 5.60 mV" % path)
