#!/usr/bin/env python3
"""Abstract of a new release against the released one"""

import argparse
import os
import re
import sys

results = []


def check(name, ok, detail):
    ok = bool(ok)
    results.append(ok)
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)


def statements(path):
    """Line number, words and closing semicolon of each statement, comments dropped."""
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        pieces = line.split(";")
        for piece in pieces[:-1]:
            if piece.split():
                yield number, piece.split(), True
        if pieces[-1].split():
            yield number, pieces[-1].split(), False


def read_lef(path):
    """Units, macro statements and pins of the one macro of a LEF, and what could not be read."""
    lef = {"units": 100, "macros": [], "macro": {}, "pins": {}, "unread": []}
    context, pin, port_layer, obstruction = "top", None, None, False
    for number, words, closed in statements(path):
        keyword = words[0]
        where = "%s:%d" % (path, number)

        # Library level
        if context == "top":
            if keyword == "MACRO" and len(words) == 2 and not closed:
                lef["macros"].append(words[1])
                context = "macro"
            elif keyword == "UNITS" and not closed:
                context = "units"
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and closed:
                pass
            elif words == ["END", "LIBRARY"]:
                context = "end"
            else:
                lef["unread"].append("%s %s" % (where, " ".join(words)))
        elif context == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3 and closed:
                lef["units"] = int(words[2])
            elif words == ["END", "UNITS"]:
                context = "top"
            else:
                lef["unread"].append("%s %s" % (where, " ".join(words)))

        # Macro level, obstructions skipped
        elif context == "macro":
            if keyword == "PIN" and len(words) == 2 and not closed:
                if words[1] in lef["pins"]:
                    lef["unread"].append("%s second PIN %s" % (where, words[1]))
                pin = lef["pins"].setdefault(words[1], {"direction": None, "use": None, "shape": None, "rects": []})
                context, pin_name = "pin", words[1]
            elif keyword == "OBS" and not closed:
                context = "obstruction"
            elif keyword == "END" and words[1:] == lef["macros"][-1:]:
                context = "top"
            elif closed and keyword in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
                lef["macro"][keyword] = tuple(words[1:])
            else:
                lef["unread"].append("%s %s" % (where, " ".join(words)))
        elif context == "obstruction":
            if words == ["END"]:
                context = "macro"
            elif not closed:
                lef["unread"].append("%s %s" % (where, " ".join(words)))

        # Pin level
        elif context == "pin":
            if keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 2 and closed:
                pin[keyword.lower()] = words[1]
            elif words == ["PORT"]:
                context, port_layer = "port", None
            elif words == ["END", pin_name]:
                context = "macro"
            else:
                lef["unread"].append("%s %s" % (where, " ".join(words)))
        elif context == "port":
            numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
            if keyword == "LAYER" and len(words) == 2 and closed:
                port_layer = words[1]
            elif keyword == "RECT" and closed and port_layer and len(numbers) == 4 and \
                    all(re.fullmatch(r"-?\d+(\.\d+)?", v) for v in numbers):
                box = [round(float(v) * lef["units"]) for v in numbers]
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                pin["rects"].append((port_layer,) + box)
            elif words == ["END"]:
                context = "pin"
            else:
                lef["unread"].append("%s %s" % (where, " ".join(words)))
        else:
            lef["unread"].append("%s %s" % (where, " ".join(words)))
    if context != "end":
        lef["unread"].append("%s ends inside %s" % (path, context if context != "top" else "the library, without END LIBRARY"))
    return lef


def outline_edges(width, height, corner_x, corner_y):
    """The six edges of the L with a notch at the north-east corner: name, fixed axis, its value and the span."""
    return [
        ("south", 1, 0, (0, width)),
        ("east", 0, width, (0, corner_y)),
        ("notch south", 1, corner_y, (corner_x, width)),
        ("notch west", 0, corner_x, (corner_y, height)),
        ("north", 1, height, (0, corner_x)),
        ("west", 0, 0, (0, height)),
    ]


def pin_edges(lef, edges):
    """Signal pins in order along each edge, from the position of their shapes, and the pins on no single edge."""
    placed, stray = {name: [] for name, _, _, _ in edges}, []
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        found = {}
        for layer, x0, y0, x1, y1 in pin["rects"]:
            box = (x0, y0, x1, y1)
            for edge, axis, value, (low, high) in edges:
                if value in (box[axis], box[axis + 2]) and low <= box[1 - axis] and box[3 - axis] <= high:
                    centre = (box[1 - axis] + box[3 - axis]) / 2
                    found[edge] = min(found.get(edge, centre), centre)
                    break
        if len(found) == 1:
            edge, position = found.popitem()
            placed[edge].append((position, name))
        else:
            stray.append(name)
    return {edge: [name for _, name in sorted(pins)] for edge, pins in placed.items()}, sorted(stray)


def listing(names, count=4):
    return ", ".join(names[:count]) + (" and %d more" % (len(names) - count) if len(names) > count else "")


def read_outline(path):
    values = dict(re.findall(r"^set (\w+) (\S+)\s*$", open(path).read(), re.M))
    return tuple(float(values[key]) for key in ("die_width", "die_height", "notch_x", "notch_y"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release_lef", help="abstract of the release that the block's user has placed")
    parser.add_argument("new_lef", help="abstract of the new release")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings with the frozen outline")
    args = parser.parse_args()

    # Inputs
    missing = [p for p in (args.release_lef, args.new_lef, args.settings) if not os.path.isfile(p)]
    if missing:
        check("inputs", False, "missing " + " ".join(missing))
        print("check_abstract_equal: FAIL, cannot compare")
        return 1
    lefs = []
    for path in (args.release_lef, args.new_lef):
        print("check_abstract_equal: reading %s" % path, flush=True)
        lef = read_lef(path)
        pins = lef["pins"].values()
        check("read %s" % path, len(lef["macros"]) == 1 and not lef["unread"] and lef["pins"],
              "%d macro %s, %d pins of %d rectangles, obstructions skipped%s" % (
                  len(lef["macros"]), " ".join(lef["macros"]), len(lef["pins"]), sum(len(p["rects"]) for p in pins),
                  (", %d statements not read: %s" % (len(lef["unread"]), listing(lef["unread"], 3))) if lef["unread"] else ""))
        lefs.append(lef)
    release, new = lefs
    if len(release["macros"]) != 1 or len(new["macros"]) != 1:
        print("check_abstract_equal: FAIL, cannot compare")
        return 1

    # Macro: units, name, size, origin, foreign and class
    check("units", release["units"] == new["units"], "%d against %d database units per um" % (release["units"], new["units"]))
    check("macro", release["macros"] == new["macros"], "%s against %s" % (release["macros"][0], new["macros"][0]))
    for keyword, default in (("SIZE", None), ("ORIGIN", ("0", "0")), ("FOREIGN", None), ("CLASS", None)):
        old, now = (lef["macro"].get(keyword, default) for lef in lefs)
        same = old is not None and now is not None and len(old) == len(now) and all(
            a == b or (re.fullmatch(r"-?[\d.]+", a) and re.fullmatch(r"-?[\d.]+", b) and float(a) == float(b)) for a, b in zip(old, now))
        check(keyword.lower(), same, "%s against %s" % (" ".join(old) if old else "none", " ".join(now) if now else "none"))

    # Pins: names, direction and use, and the rectangles on each layer
    names, new_names = set(release["pins"]), set(new["pins"])
    check("pin set", names == new_names, "%d pins against %d%s%s" % (
        len(names), len(new_names),
        (", only in the release: " + listing(sorted(names - new_names))) if names - new_names else "",
        (", only in the new abstract: " + listing(sorted(new_names - names))) if new_names - names else ""))
    common = sorted(names & new_names)
    kinds = [n for n in common if (release["pins"][n]["direction"], release["pins"][n]["use"]) != (new["pins"][n]["direction"], new["pins"][n]["use"])]
    check("pin direction and use", not kinds, "%d of %d common pins differ%s" % (
        len(kinds), len(common), (" (" + listing(kinds) + ")") if kinds else ""))
    moved = [n for n in common if sorted(release["pins"][n]["rects"]) != sorted(new["pins"][n]["rects"])]
    layers = sorted({r[0] for n in common for r in release["pins"][n]["rects"]})
    check("pin shapes", not moved, "%d of %d common pins differ in their rectangles on %s%s" % (
        len(moved), len(common), " ".join(layers) or "no layer", (" (" + listing(moved) + ")") if moved else ""))

    # Pin order along each edge of the L, in database units of the release
    width, height, corner_x, corner_y = (round(v * release["units"]) for v in read_outline(args.settings))
    edges = outline_edges(width, height, corner_x, corner_y)
    print("check_abstract_equal: L of %g x %g um with its notch corner at (%g, %g) from %s" % (
        width / release["units"], height / release["units"], corner_x / release["units"], corner_y / release["units"], args.settings), flush=True)
    (old_order, old_stray), (new_order, new_stray) = pin_edges(release, edges), pin_edges(new, edges)
    for edge, _, _, _ in edges:
        old, now = old_order[edge], new_order[edge]
        index = next((i for i, (a, b) in enumerate(zip(old, now)) if a != b), min(len(old), len(now)))
        first = "" if old == now else ", first difference at place %d: %s against %s" % (
            index + 1, old[index] if index < len(old) else "none", now[index] if index < len(now) else "none")
        check("pin order, %s edge" % edge, old == now, "%d pins against %d%s" % (len(old), len(now), first))
    check("pins on no single edge", old_stray == new_stray, "%d signal pins against %d%s" % (
        len(old_stray), len(new_stray), (" (" + listing(sorted(set(old_stray) ^ set(new_stray))) + ")") if old_stray != new_stray else ""))

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    if failed:
        print("check_abstract_equal: FAIL, %s differs from %s or cannot be read" % (args.new_lef, args.release_lef))
        return 1
    print("check_abstract_equal: PASS, %s keeps the outline, pins and pin order of %s" % (args.new_lef, args.release_lef))
    return 0


if __name__ == "__main__":
    sys.exit(main())
