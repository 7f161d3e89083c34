#!/usr/bin/env python3
"""Deliberate test bug: the bus plan loses the put bus and its station."""

import re
import sys

path = "doc/bus_plan.rst"
text = open(path).read()

# Drop the put row of the station table
table = text.index(".. list-table:: Buses and stations")
row = re.compile(r"^   \* - Put\n(?:     - .*\n|       .*\n)*", re.M)
match = row.search(text, table)
if not match:
    sys.exit("drop_bus_station: no put row in %s" % path)
open(path, "w").write(text[:match.start()] + text[match.end():])
print("drop_bus_station: removed the put row from %s" % path)
