#!/usr/bin/env python3
"""Floorplan, Vt and scan check of a placed or routed DEF."""

import argparse
import os
import re
import sys
from collections import defaultdict

# Targets of the specification
UTILIZATION = 0.52
NOTCH = (0.40, 0.45)
TOP_LAYER = 7
SLVT_SHARE = 0.35
VT_SUFFIXES = (("_SL", "SLVT"), ("_R", "RVT"), ("_L", "LVT"))
SCAN_CHAINS = 12
ORIENTATIONS = {"N", "FN"}
# Cells that pass a scan link on: buffers, inverters (repair may size a link's
# inverter up to a clock inverter) and delay cells
PASS_THROUGH = ("BUF", "INV", "CKINV", "HB")

results = []


def check(name, ok, detail):
    ok = bool(ok)
    results.append(ok)
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)


def read_settings(path):
    text = open(path).read()
    values = {}
    for name, value in re.findall(r"^set (\w+) (\S+)\s*$", text, re.M):
        values[name] = value
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = [os.path.join(platform, lef.replace("$macro_master", values["macro_master"]))
            for lef in re.findall(r"\$platform_dir/(lef/\S+?\.lef)", text)]
    return values, lefs


def read_lefs(lefs):
    kit = {"sizes": {}, "classes": {}, "layers": [], "vias": {}}
    for path in lefs:
        text = open(path).read()
        kit["layers"] += re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", text, re.M)
        for match in re.finditer(r"^VIA (\S+)(.*?)^END \1\b", text, re.M | re.S):
            kit["vias"][match.group(1)] = re.findall(r"LAYER (\S+) ;", match.group(2))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE (\S+) BY (\S+)", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS ([^;]+);", match.group(2), re.M)
            if size:
                kit["sizes"][match.group(1)] = (float(size.group(1)), float(size.group(2)))
            kit["classes"][match.group(1)] = " ".join(kind.group(1).split()) if kind else "CORE"
    return kit


def kind_of(master, kit):
    """Sort a master into macro, tap, fill, decap or logic by its LEF class."""
    kind = kit["classes"].get(master)
    if kind is None:
        return None
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE WELLTAP":
        return "tap"
    if kind == "CORE SPACER":
        return "decap" if master.startswith("DECAP") else "fill"
    return "logic"


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = (int(match.group(2)), [s.strip() for s in match.group(3).split(";") if s.strip()])
    return found


def points(statement):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]


def wiring(statement):
    """Layer and via names of each wire of a net."""
    start = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
    if not start:
        return None
    found = []
    for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", statement[start.start():])[1:]:
        piece = re.split(r"\+ (?!SHAPE\b|MASK\b)", piece)[0]
        words = piece.split()
        vias = [v for v in re.findall(r"\)\s*([A-Za-z_]\S*)", piece) if v not in ("RECT", "MASK", "VIRTUAL")]
        found.append((words[0] if words else "", vias))
    return found


def read_def(path, kit, routed):
    text = open(path).read()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [(x / unit, y / unit) for x, y in points(re.search(r"^DIEAREA(.*?);", text, re.M | re.S).group(1))]
    parts = sections(text)
    design = {"die": die, "cells": {}, "pins": {}, "soft": [], "rows": [], "nets": {}, "layers": set(),
              "sections": {}, "unparsed": [], "wires": {"signal": {}, "clock": {}, "supply": {}}}

    # Sections that must be there, each with as many statements as it declares
    for key in ("COMPONENTS", "PINS", "NETS") + (("SPECIALNETS",) if routed else ()):
        if key not in parts:
            design["unparsed"].append("no %s section" % key)
    for key, (declared, statements) in parts.items():
        design["sections"][key] = len(statements)
        if len(statements) != declared:
            design["unparsed"].append("%s holds %d of %d" % (key, len(statements), declared))
    parts = {key: statements for key, (_, statements) in parts.items()}

    for statement in parts.get("COMPONENTS", []):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if len(words) < 3 or words[2] not in kit["sizes"] or kind_of(words[2], kit) is None:
            design["unparsed"].append("component %s" % " ".join(words[1:3]))
            continue
        if not place:
            design["cells"][words[1]] = (words[2], None)
            continue
        width, height = kit["sizes"][words[2]]
        x, y, orient = int(place.group(2)) / unit, int(place.group(3)) / unit, place.group(4)
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        design["cells"][words[1]] = (words[2], (x, y, x + width, y + height, orient))
    design["pins"] = read_pins(parts.get("PINS", []), unit)
    for statement in parts.get("BLOCKAGES", []):
        if "PLACEMENT" in statement and "SOFT" in statement:
            corners = points(statement)
            design["soft"].append((corners[0][0] / unit, corners[0][1] / unit, corners[1][0] / unit, corners[1][1] / unit))
    for row in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in row)
        design["rows"].append((x / unit, y / unit, (x + count * step) / unit))
    for statement in parts.get("NETS", []):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    for key in ("NETS", "SPECIALNETS", "PINS"):
        for statement in parts.get(key, []):
            design["layers"].update(re.findall(r"\b(M\d+|Pad)\b", statement))
    if not routed:
        return design

    # Routing layers of every wired net, a via by its metal layers
    vias = dict(kit["vias"])
    for statement in parts.get("VIAS", []):
        generated = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        vias[statement.split()[1]] = list(generated.groups()) if generated else re.findall(r"\+ RECT (\S+)", statement)
    levels = {layer: index + 1 for index, layer in enumerate(kit["layers"])}
    for key in ("NETS", "SPECIALNETS"):
        for statement in parts.get(key, []):
            name = statement.split()[1]
            use = re.search(r"\+ USE (\w+)", statement)
            group = "supply" if key == "SPECIALNETS" else "clock" if use and use.group(1) == "CLOCK" else "signal"
            used = set()
            for layer, names in wiring(statement) or []:
                unknown = [v for v in names if v not in vias]
                metals = [layer] + [m for v in names if v in vias for m in vias[v]]
                strange = [m for m in metals if m not in levels and not re.match(r"V\d+$", m)]
                if unknown or strange:
                    design["unparsed"].append("net %s: %s" % (name, " ".join(unknown + strange)))
                used.update(levels[m] for m in metals if m in levels)
            if used:
                design["wires"][group][name] = used
    return design


def read_pins(statements, unit):
    """Layer and box in um of each shape of each pin, from the PINS statements of a DEF."""
    pins = {}
    for statement in statements:
        name = statement.split()[1]
        for port in statement.split("+ PORT")[1:] or [statement]:
            layer = re.search(r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if layer and place:
                x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
                px, py = int(place.group(1)), int(place.group(2))
                box = ((px + x0) / unit, (py + y0) / unit, (px + x1) / unit, (py + y1) / unit)
                pins.setdefault(name, []).append((layer.group(1), box))
        pins.setdefault(name, [])
    return pins


def pin_sides(height, corner_x, corner_y, sc_east):
    """Port groups with the edge that the plan gives them, and a test of a pin box against it."""
    half = corner_x / 2
    return [
        (("clk", "rst_n", "scan_en", "scan_in[", "scan_out["), "west edge", lambda b: b[0] == 0),
        (("pkt_in_",), "south edge, east end", lambda b: b[1] == 0 and b[0] >= corner_x),
        (("cts_out_",), "north edge, east half of the west arm", lambda b: b[3] == height and half <= b[0] and b[2] <= corner_x),
        (("put_out_",), "north edge, west half, east of the SC strip", lambda b: b[3] == height and sc_east < b[0] and b[2] <= half),
        (("cmd_in_",), "notch's west edge", lambda b: b[2] == corner_x and b[1] >= corner_y),
        (("cpl_out_",), "notch's south edge", lambda b: b[3] == corner_y and b[0] >= corner_x),
    ]


def off_their_edge(pins, sides):
    """Signal pins that no rule names, that have no shape, or that have a shape off their edge."""
    misplaced = []
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            continue
        rule = [s for s in sides if any(name == p or (p.endswith(("_", "[")) and name.startswith(p)) for p in s[0])]
        if not rule or not shapes or not all(rule[0][2](b) for _, b in shapes):
            misplaced.append(name)
    return misplaced


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(box, rectangles):
    """True when the rectangles cover the box, checked on a 0.1 um grid."""
    steps = 20
    for i in range(steps):
        for j in range(steps):
            x = box[0] + (i + 0.5) * (box[2] - box[0]) / steps
            y = box[1] + (j + 0.5) * (box[3] - box[1]) / steps
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rectangles):
                return False
    return True


def span(levels):
    used = set().union(*levels) if levels else set()
    return "M%d to M%d" % (min(used), max(used)) if used else "no layer"


def read_chain_record(path):
    """Flops of each chain of a stitching record, by position, and the lines that do not fit."""
    chains, faults = defaultdict(list), []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            faults.append("line %d cannot be read" % number)
            continue
        chain, position = int(fields[0]), int(fields[1])
        if position != len(chains[chain]):
            faults.append("line %d gives position %d where %d is next in chain %d" % (number, position, len(chains[chain]), chain))
        chains[chain].append(fields[2].replace("\\", ""))
    return dict(chains), faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--routed", action="store_true", help="also check the wiring layers of a routed DEF")
    parser.add_argument("--chain-record", metavar="FILE", help="stitching record (chain position flop) that the traced chains must equal")
    parser.add_argument("--added-flops", type=int, default=0, metavar="N", help="flops that an ECO added to the chains after the stitch")
    parser.add_argument("--added-reason", metavar="TEXT", help="why the added flops may unbalance the chains")
    args = parser.parse_args()
    if args.added_flops < 0:
        parser.error("--added-flops must not be negative")
    if args.added_flops and not (args.chain_record and args.added_reason):
        parser.error("--added-flops needs --chain-record and --added-reason")

    # Inputs
    missing = [p for p in (args.def_file, args.settings, args.chain_record) if p and not os.path.isfile(p)]
    if missing:
        check("inputs", False, "missing " + " ".join(missing))
        return 1
    settings, lefs = read_settings(args.settings)
    missing = [p for p in lefs + [settings["pin_order_file"]] if not os.path.isfile(p)]
    if missing:
        check("inputs", False, "missing " + " ".join(missing))
        return 1
    print("check_floorplan: reading %d LEF files and %s" % (len(lefs), args.def_file), flush=True)
    kit = read_lefs(lefs)
    design = read_def(args.def_file, kit, args.routed)
    print("check_floorplan: %s DEF, %d cells, %d pins, %d nets" % (
        "routed" if args.routed else "placed", len(design["cells"]), len(design["pins"]), len(design["nets"])), flush=True)
    unparsed = design["unparsed"]
    check("parse", not unparsed, "%s%s" % (", ".join("%s %d" % s for s in sorted(design["sections"].items())),
                                           (", unparsed: " + "; ".join(unparsed[:5])) if unparsed else ", all read"))

    # Flow settings against the targets
    check("settings", float(settings["core_utilization"]) == UTILIZATION
          and (float(settings["notch_width_fraction"]), float(settings["notch_height_fraction"])) == NOTCH
          and settings["max_routing_layer"] == "M%d" % TOP_LAYER
          and settings["top_supply_layer"] == "M%d" % TOP_LAYER
          and int(settings["scan_chain_count"]) == SCAN_CHAINS,
          "utilization %s, notch %s x %s, routing to %s, supply pins on %s, %s chains" % (
              settings["core_utilization"], settings["notch_width_fraction"], settings["notch_height_fraction"],
              settings["max_routing_layer"], settings["top_supply_layer"], settings["scan_chain_count"]))

    # Outline: an L whose notch is the north-east corner of the box
    xs = sorted({x for x, _ in design["die"]})
    ys = sorted({y for _, y in design["die"]})
    is_l = len(design["die"]) == 6 and len(xs) == 3 and len(ys) == 3 and xs[0] == 0 and ys[0] == 0
    width, height = xs[-1], ys[-1]
    corner_x, corner_y = (xs[1], ys[1]) if is_l else (width, height)
    notch = (corner_x, corner_y, width, height)
    is_l = is_l and (corner_x, corner_y) in design["die"] and (width, height) not in design["die"]
    fractions = ((width - corner_x) / width, (height - corner_y) / height)
    frozen = settings.get("die_width", "{}") not in ("{}", "")
    matches = not frozen or (width, height, corner_x, corner_y) == tuple(
        float(settings[k]) for k in ("die_width", "die_height", "notch_x", "notch_y"))
    check("outline", is_l and all(abs(f - t) < 0.02 for f, t in zip(fractions, NOTCH)) and matches,
          "%.2f x %.2f um, notch %.3f W x %.3f H%s" % (width, height, fractions[0], fractions[1],
                                                     ", as frozen" if frozen and matches else ""))

    # Cells by kind, from the class of their master
    kinds = defaultdict(list)
    for master, _ in design["cells"].values():
        kinds[kind_of(master, kit)].append(master)
    print("cells: %d standard cells, %d macros, %d fill, %d decap, %d taps" % tuple(
        len(kinds[k]) for k in ("logic", "macro", "fill", "decap", "tap")), flush=True)

    # Utilization over the L-shaped core: standard cells and macros, without fill, decap and taps
    margin = float(settings["core_margin"])
    core = (width - 2 * margin) * (height - 2 * margin) - (width - corner_x) * (height - corner_y)
    area = sum(kit["sizes"][m][0] * kit["sizes"][m][1] for m in kinds["logic"] + kinds["macro"])
    utilization = area / core
    ceiling = float(settings["max_placed_utilization"])
    check("utilization", UTILIZATION - 0.01 <= utilization <= ceiling,
          "%.1f%% of %.0f um2 (start %.0f%%, ceiling %.0f%%)" % (100 * utilization, core, 100 * UTILIZATION, 100 * ceiling))

    # Vt mix of the standard cells by master suffix, fill, decap and taps left out
    counts = dict.fromkeys(["LVT", "RVT", "SLVT", "other"], 0)
    for master in kinds["logic"]:
        counts[next((vt for suffix, vt in VT_SUFFIXES if master.endswith(suffix)), "other")] += 1
    share = counts["SLVT"] / max(len(kinds["logic"]), 1)
    check("slvt share", kinds["logic"] and not counts["other"] and share <= SLVT_SHARE,
          "%.1f%% of %d standard cells (limit %.0f%%), LVT %d, RVT %d, SLVT %d%s" % (
              100 * share, len(kinds["logic"]), 100 * SLVT_SHARE, counts["LVT"], counts["RVT"], counts["SLVT"],
              (", %d of no Vt" % counts["other"]) if counts["other"] else ""))

    # Nothing in the notch
    placed = {n: c for n, c in design["cells"].items() if c[1]}
    intruders = [n for n, c in placed.items() if overlaps(c[1], notch)]
    rows = [r for r in design["rows"] if r[1] >= corner_y and r[2] > corner_x]
    pins = [n for n, shapes in design["pins"].items() for _, b in shapes if overlaps(b, notch)]
    unplaced = len(design["cells"]) - len(placed)
    check("notch", not intruders and not rows and not pins and not unplaced,
          "%d cells, %d rows and %d pins in the notch, %d cells unplaced" % (len(intruders), len(rows), len(pins), unplaced))

    # Macros: upright, on their grid, clear of the inner corner, each facing a street under a soft blockage
    macros = {n: c[1] for n, c in placed.items() if c[0] == settings["macro_master"]}
    hub = float(settings["hub_depth"])
    corner_boxes = [(corner_x - hub, corner_y - hub, corner_x, corner_y + hub), (corner_x, corner_y - hub, corner_x + hub, corner_y)]
    grid_x, grid_y = float(settings["macro_grid_x"]), float(settings["macro_grid_y"])
    on_grid = lambda v, g: abs(v / g - round(v / g)) < 1e-6
    wrong = [n for n, b in macros.items() if b[4] not in ORIENTATIONS]
    off_grid = [n for n, b in macros.items() if not (on_grid(b[0], grid_x) and on_grid(b[1], grid_y))]
    in_corner = [n for n, b in macros.items() if any(overlaps(b, c) for c in corner_boxes)]
    check("macros", len(macros) == 20 and not wrong and not off_grid and not in_corner,
          "%d macros, %d not R0 or MY, %d off the grid, %d in the inner corner" % (len(macros), len(wrong), len(off_grid), len(in_corner)))
    streets, open_streets, lonely = 0, [], []
    for name, box in macros.items():
        if box[4] != "FN":
            continue
        partners = [b for b in macros.values() if b[4] == "N" and b[0] > box[2] and b[1] < box[3] and box[1] < b[3]]
        if not partners:
            lonely.append(name)
            continue
        partner = min(partners, key=lambda b: b[0])
        street = (box[2], max(box[1], partner[1]), partner[0], min(box[3], partner[3]))
        streets += 1
        if not covered(street, design["soft"]):
            open_streets.append(name)
    facing = streets * 2 == len(macros)
    check("channels", streets > 0 and facing and not open_streets and not lonely,
          "%d facing pairs, %d streets without a soft blockage, %d macros facing no street" % (streets, len(open_streets), len(lonely) + (0 if facing else 1)))

    # Pin sides
    sc_east = max((b[2] for n, b in macros.items() if "sc_bank" in n), default=0)
    misplaced = off_their_edge(design["pins"], pin_sides(height, corner_x, corner_y, sc_east))
    check("pin sides", not misplaced, "%d signal pins off their edge%s" % (len(misplaced), (" (" + ", ".join(misplaced[:5]) + ")") if misplaced else ""))
    order = [l.strip() for l in open(settings["pin_order_file"]) if l.strip() and not l.startswith("#")]
    north = sorted((b[0], n) for n, shapes in design["pins"].items() for _, b in shapes[:1] if b[3] == height)
    check("pin order", [n for _, n in north] == order, "%d north-edge pins against %d in %s" % (len(north), len(order), settings["pin_order_file"]))

    # Routing layers
    numbers = {int(l[1:]) for l in design["layers"] if l.startswith("M")}
    above = sorted(l for l in design["layers"] if l == "Pad" or (l.startswith("M") and int(l[1:]) > TOP_LAYER))
    signal_layers = {int(l[1:]) for n, shapes in design["pins"].items() if n not in ("VDD", "VSS") for l, _ in shapes}
    check("layers", not above and signal_layers and max(signal_layers) <= TOP_LAYER,
          "wires and pins on M%d to M%d, signal pins up to M%d%s" % (min(numbers), max(numbers), max(signal_layers),
                                                                  (", above M7: " + " ".join(above)) if above else ""))

    # Routed wiring: signal and clock nets on M1 to M7, nothing at all above M7
    if args.routed:
        wires = design["wires"]
        high = sorted(n for group in wires.values() for n, used in group.items() if max(used) > TOP_LAYER)
        spans = ", ".join("%s %d nets on %s" % (group, len(wires[group]), span(wires[group].values())) for group in ("signal", "clock", "supply"))
        check("routed layers", wires["signal"] and wires["clock"] and not high,
              "%s, %d nets above M%d%s" % (spans, len(high), TOP_LAYER, (" (" + ", ".join(high[:5]) + ")") if high else ""))

    # Scan: every flop a scan flop, on one of the balanced chains
    flops = {n for n, c in design["cells"].items() if c[0].startswith("SDFH")}
    plain = [n for n, c in design["cells"].items() if c[0].startswith(("DFF", "SDFL"))]
    loads = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))
    lengths, broken, seen, traced = [], [], set(), {}
    for chain in range(SCAN_CHAINS):
        net, length, order = net_of.get(("PIN", "scan_in[%d]" % chain)), 0, []
        while net is not None:
            # Follow the net through buffers and inverters to the next scan input or the scan output
            ends, frontier = [], [net]
            while frontier:
                for inst, pin in loads[frontier.pop()]:
                    master = design["cells"].get(inst, ("",))[0]
                    if inst == "PIN" and pin == "scan_out[%d]" % chain:
                        ends.append(("PIN", pin))
                    elif pin == "SI" and inst in flops:
                        ends.append((inst, pin))
                    elif pin == "A" and master.startswith(PASS_THROUGH) and (inst, "Y") in net_of:
                        frontier.append(net_of[(inst, "Y")])
            if len(ends) != 1 or ends[0][0] in seen:
                broken.append(chain)
                break
            if ends[0][0] == "PIN":
                lengths.append(length)
                traced[chain] = order
                break
            seen.add(ends[0][0])
            order.append(ends[0][0].replace("\\", ""))
            length += 1
            net = net_of.get((ends[0][0], "QN"))
        else:
            broken.append(chain)

    # An ECO that stitches its flops into one chain, as the record shows, widens the spread by their number
    spread = 1 + args.added_flops
    balanced = lengths and max(lengths) - min(lengths) <= spread
    allowance = ", spread of %d allowed for %d added flops: %s" % (spread, args.added_flops, args.added_reason) if args.added_flops else ""
    check("scan", not plain and not broken and len(lengths) == SCAN_CHAINS and seen == flops and balanced,
          "%d scan flops, %d plain flops, %d chains of %s flops, %d broken, %d flops off the chains%s" % (
              len(flops), len(plain), len(lengths), "-".join(str(v) for v in sorted({min(lengths), max(lengths)})) if lengths else "no",
              len(broken), len(flops - seen), allowance))

    # Traced chains against the stitching record, flop by flop
    if args.chain_record:
        recorded, faults = read_chain_record(args.chain_record)
        if sorted(recorded) != list(range(SCAN_CHAINS)):
            faults.append("chains %s recorded, %d expected" % (" ".join(str(c) for c in sorted(recorded)), SCAN_CHAINS))
        for chain in sorted(recorded):
            if chain not in traced:
                faults.append("chain %d not traced in the DEF" % chain)
                continue
            found, listed = traced[chain], recorded[chain]
            if found != listed:
                index = next((i for i, (a, b) in enumerate(zip(found, listed)) if a != b), min(len(found), len(listed)))
                faults.append("chain %d differs at position %d (DEF %s, record %s; %d against %d flops)" % (
                    chain, index, found[index] if index < len(found) else "scan_out", listed[index] if index < len(listed) else "end",
                    len(found), len(listed)))
        check("scan record", not faults, "%d chains of %d flops traced against %s%s" % (
            len(traced), sum(len(v) for v in traced.values()), args.chain_record,
            (", " + "; ".join(faults[:3]) + (", and %d more" % (len(faults) - 3) if len(faults) > 3 else "")) if faults else ", equal flop by flop"))

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
