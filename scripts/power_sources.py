#!/usr/bin/env python3
"""Supply feed points for the IR check."""

import re
import sys

# The NIC's M8 straps for each supply, in um from the block's origin
M8_PITCH = 21.6
M8_FIRST = {"VDD": 10.8, "VSS": 21.6}


def fail(text):
    print("power_sources: " + text, file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: power_sources.py ROUTED_DEF")
text = open(sys.argv[1]).read()

# Read the outline
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text)
if not die:
    fail("no DIEAREA")
points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
width = max(x for x, _ in points)
height = max(y for _, y in points)
inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
if len(inner) != 1:
    fail("the die is not an L with one inner corner")
notch_x, notch_y = inner[0]

# Find the M7 stripes of each supply net
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
sources = {}
for net in ("VDD", "VSS"):
    match = re.search(r"^\s*- " + net + r"\b(.*?);\s*$", special, re.M | re.S)
    if not match:
        fail("no special net " + net)
    stripes = {}
    for wire in re.finditer(r"M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", match.group(1)):
        x = int(wire.group(2)) / units
        y0 = int(wire.group(3)) / units
        y1 = y0 if wire.group(5) == "*" else int(wire.group(5)) / units
        low, high = stripes.get(x, (y0, y0))
        stripes[x] = (min(low, y0, y1), max(high, y0, y1))
    if not stripes:
        fail("no M7 stripe on " + net)

    # Feed each stripe where an M8 strap of the same net crosses it
    feeds = []
    y = M8_FIRST[net]
    while y < height:
        for x, (low, high) in sorted(stripes.items()):
            in_notch = x >= notch_x and y >= notch_y
            if low <= y <= high and not in_notch:
                feeds.append((x, y))
        y = round(y + M8_PITCH, 3)
    sources[net] = feeds
    print(f"power_sources: {net}: {len(stripes)} M7 stripes, {len(feeds)} feed points", file=sys.stderr)

# Print the configuration lines
for net in ("VDD", "VSS"):
    print(f"sources.{net} = [")
    feeds = sources[net]
    for start in range(0, len(feeds), 6):
        row = ", ".join(f'["M7", {x:g}, {y:g}]' for x, y in feeds[start:start + 6])
        print(f"  {row},")
    print("]")
