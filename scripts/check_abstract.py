#!/usr/bin/env python3
"""Abstract check of the hand-off LEF"""

import argparse
import os
import re
import sys

from check_floorplan import covered, off_their_edge, overlaps, pin_sides, read_lefs, read_pins, read_settings

TOP_LAYER = 7

results = []


def check(name, ok, detail):
    ok = bool(ok)
    results.append(ok)
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)


def read_abstract(path, macro):
    """Outline, pins and obstructions of one macro of a LEF."""
    text = open(path).read()
    found = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (macro, macro), text, re.M | re.S)
    if not found:
        return None
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    abstract = {
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "class": kind.group(1) if kind else None,
        "pins": {},
        "obstructions": [],
    }
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        abstract["pins"][pin.group(1)] = shapes(pin.group(2))
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstructions:
        abstract["obstructions"] = shapes(obstructions.group(1))
    return abstract


def shapes(text):
    """Layer and box of each RECT, in the order of the LEF."""
    found, layer = [], None
    for line in text.splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        rect = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if named:
            layer = named.group(1)
        elif rect:
            found.append((layer, tuple(float(v) for v in rect.groups())))
    return found


def read_routed(path, macro):
    """Units, die outline, pins and macro boxes of a DEF, without reading its nets."""
    text = open(path).read()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA(.*?);", text, re.M | re.S).group(1)
    die = [(int(x) / unit, int(y) / unit) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    pins = read_pins([s.strip() for s in section.group(1).split(";") if s.strip()], unit) if section else {}
    macros = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, x, y, orient in re.findall(r"^\s*- (\S+) %s\b[^;]*?\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)" % macro,
                                         section.group(1) if section else "", re.M):
        macros[name] = (int(x) / unit, int(y) / unit, orient)
    return die, pins, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef_file")
    parser.add_argument("def_file", help="routed DEF that the abstract was written from")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    # Inputs
    missing = [p for p in (args.lef_file, args.def_file, args.settings) if not os.path.isfile(p)]
    if missing:
        check("inputs", False, "missing " + " ".join(missing))
        return 1
    settings, lefs = read_settings(args.settings)
    kit = read_lefs(lefs)
    design = settings["design"]
    print("check_abstract: reading %s and %s" % (args.lef_file, args.def_file), flush=True)
    abstract = read_abstract(args.lef_file, design)
    if abstract is None:
        check("parse", False, "no MACRO %s in %s" % (design, args.lef_file))
        return 1
    die, routed_pins, macros = read_routed(args.def_file, settings["macro_master"])
    check("parse", abstract["size"] and abstract["pins"] and abstract["obstructions"] and routed_pins and macros,
          "abstract of %d pins and %d obstructions, routed design of %d pins and %d macros" % (
              len(abstract["pins"]), len(abstract["obstructions"]), len(routed_pins), len(macros)))

    # Outline: the frozen bounding box, with the origin at the die's corner
    width, height = float(settings["die_width"]), float(settings["die_height"])
    corner_x, corner_y = float(settings["notch_x"]), float(settings["notch_y"])
    notch = (corner_x, corner_y, width, height)
    routed_l = sorted(die) == sorted([(0, 0), (width, 0), (width, corner_y), (corner_x, corner_y), (corner_x, height), (0, height)])
    check("outline", abstract["size"] == (width, height) and abstract["origin"] == (0, 0) and abstract["class"] == "BLOCK" and routed_l,
          "CLASS %s, SIZE %.2f x %.2f um at origin (%g, %g), frozen box %.2f x %.2f um, routed die %s the L with its corner at (%.2f, %.2f)" % (
              abstract["class"], abstract["size"][0], abstract["size"][1], abstract["origin"][0], abstract["origin"][1],
              width, height, "is" if routed_l else "is not", corner_x, corner_y))

    # Obstructions: inside the L, covering it on every routing layer up to the top one, and none above
    levels = {layer: index + 1 for index, layer in enumerate(kit["layers"])}
    box = (0, 0, width, height)
    outside = [(l, b) for l, b in abstract["obstructions"]
               if overlaps(b, notch) or b[0] < box[0] or b[1] < box[1] or b[2] > box[2] or b[3] > box[3]]
    above = sorted({l for l, _ in abstract["obstructions"] if levels.get(l, 0) > TOP_LAYER})
    l_parts = [(0, 0, width, corner_y), (0, corner_y, corner_x, height)]
    open_layers = []
    for layer in kit["layers"][:TOP_LAYER]:
        rectangles = [b for l, b in abstract["obstructions"] if l == layer]
        if not all(covered(part, rectangles) for part in l_parts):
            open_layers.append(layer)
    check("obstructions", not outside and not above and not open_layers,
          "%d rectangles, %d outside the L%s, layers above M%d: %s, routing layers not covering the L: %s" % (
              len(abstract["obstructions"]), len(outside),
              (" (first %s %s)" % (outside[0][0], " ".join("%g" % v for v in outside[0][1]))) if outside else "",
              TOP_LAYER, " ".join(above) or "none", " ".join(open_layers) or "none"))

    # Pins: the routed design's ports, with the same shapes, each on the edge that the plan gives
    names, routed_names = set(abstract["pins"]), set(routed_pins)
    same = lambda a, b: a[0] == b[0] and all(abs(p - q) < 0.0005 for p, q in zip(a[1], b[1]))
    moved = sorted(n for n in names & routed_names if n not in ("VDD", "VSS") and (
        len(abstract["pins"][n]) != len(routed_pins[n]) or not all(same(a, b) for a, b in zip(abstract["pins"][n], routed_pins[n]))))
    check("pin shapes", names == routed_names and not moved,
          "%d pins in the abstract, %d ports in the routed design, %d only in the abstract, %d only in the design, %d signal pins moved%s" % (
              len(names), len(routed_names), len(names - routed_names), len(routed_names - names), len(moved),
              (" (" + ", ".join(moved[:5]) + ")") if moved else ""))
    sc_east = max((x + kit["sizes"][settings["macro_master"]][0] for n, (x, _, _) in macros.items() if "sc_bank" in n), default=0)
    misplaced = off_their_edge(abstract["pins"], pin_sides(height, corner_x, corner_y, sc_east))
    check("pin sides", not misplaced, "%d signal pins off their edge%s" % (
        len(misplaced), (" (" + ", ".join(misplaced[:5]) + ")") if misplaced else ""))
    high = sorted(n for n, found in abstract["pins"].items() for l, _ in found if levels.get(l, 0) > TOP_LAYER)
    supply = sorted({l for n in ("VDD", "VSS") for l, _ in abstract["pins"].get(n, [])})
    check("pin layers", not high and supply == ["M%d" % TOP_LAYER],
          "%d pins above M%d, supply pins on %s" % (len(high), TOP_LAYER, " ".join(supply) or "no layer"))

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
