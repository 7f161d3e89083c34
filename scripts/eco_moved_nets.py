#!/usr/bin/env python3
"""Nets whose wires an ECO moved"""

import hashlib
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def read_nets(path):
    """Give each net of a DEF's NETS section its use and a digest of its wiring"""
    nets = {}
    in_nets = False
    name = None
    use = "SIGNAL"
    digest = None
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            match = NET_START.match(line)
            if match:
                name = match.group(1)
                use = "SIGNAL"
                digest = hashlib.sha1()
                wiring = False
            if name is None:
                continue
            if "+ USE CLOCK" in line:
                use = "CLOCK"
            if "+ ROUTED" in line or "+ FIXED" in line:
                wiring = True
            if wiring:
                digest.update(line.strip().encode())
            if line.rstrip().endswith(";"):
                nets[name] = (use, digest.hexdigest())
                name = None
    if not in_nets:
        raise SystemExit("eco_moved_nets: %s has no NETS section" % path)
    return nets


def main():
    if len(sys.argv) != 5:
        print("usage: eco_moved_nets.py START_DEF ECO_DEF TOUCHED_NETS REPORT")
        return 1
    start_def, eco_def, touched_file, report_file = sys.argv[1:]

    print("eco_moved_nets: reading %s" % start_def)
    before = read_nets(start_def)
    print("eco_moved_nets: reading %s" % eco_def)
    after = read_nets(eco_def)
    with open(touched_file) as handle:
        touched = {line.strip() for line in handle if line.strip()}

    # Sort every net of the ECO layout
    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    moved = sorted(name for name in after if name in before and after[name][1] != before[name][1])
    moved_touched = [name for name in moved if name in touched]
    moved_neighbours = [name for name in moved if name not in touched]
    moved_clocks = [name for name in moved if after[name][0] == "CLOCK"]
    bad_clocks = [name for name in moved_clocks if name not in touched]

    with open(report_file, "w") as handle:
        handle.write("# Nets whose wires the ECO moved, %s against %s\n" % (eco_def, start_def))
        handle.write("nets_added %d\n" % len(added))
        handle.write("nets_removed %d\n" % len(removed))
        handle.write("nets_rerouted %d\n" % len(moved))
        handle.write("nets_rerouted_with_changed_pins %d\n" % len(moved_touched))
        handle.write("nets_rerouted_neighbours %d\n" % len(moved_neighbours))
        handle.write("clock_nets_rerouted %d\n" % len(moved_clocks))
        handle.write("clock_nets_rerouted_without_changed_pins %d\n" % len(bad_clocks))
        for label, names in (("added", added), ("removed", removed), ("rerouted, pins changed", moved_touched),
                             ("rerouted, neighbour", moved_neighbours)):
            for name in names:
                use = (after.get(name) or before.get(name))[0]
                handle.write("%s: %s %s\n" % (label, name, use.lower()))

    print("eco_moved_nets: %d nets added, %d removed, %d rerouted (%d with changed pins, %d neighbours)"
          % (len(added), len(removed), len(moved), len(moved_touched), len(moved_neighbours)))
    print("eco_moved_nets: clock nets rerouted: %s" % (" ".join(moved_clocks) or "none"))
    print("eco_moved_nets: wrote %s" % report_file)
    if bad_clocks:
        print("eco_moved_nets: FAIL, clock nets moved without a change of pins: %s" % " ".join(bad_clocks))
        return 1
    print("eco_moved_nets: PASS, every moved clock net gained or lost pins in the ECO")
    return 0


if __name__ == "__main__":
    sys.exit(main())
