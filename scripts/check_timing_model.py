#!/usr/bin/env python3
"""Timing model check against the routed block"""

import argparse
import os
import re
import sys

# The model is written by the same timing engine from the same extraction, so it
# differs from the block's own paths only by table interpolation and rounding.
TOLERANCE_PS = 3.0

# Liberty table variables, and the operating point that stands for each
VARIABLES = {
    "related_pin_transition": "clock_slew",
    "input_net_transition": "clock_slew",
    "constrained_pin_transition": "input_slew",
    "total_output_net_capacitance": "load",
}

# Measured figure: timing type of the arc, whether it is the early group, and its tables
ARCS = {
    "setup": ("setup_rising", False, {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "hold": ("hold_rising", False, {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "late": ("rising_edge", False, {"rise": "cell_rise", "fall": "cell_fall"}),
    "early": ("rising_edge", True, {"rise": "cell_rise", "fall": "cell_fall"}),
}

TOKENS = re.compile(r"""
    (?P<group>[\w.]+)\s*\((?P<group_args>[^)]*)\)\s*\{
  | (?P<complex>[\w.]+)\s*\((?P<complex_args>[^)]*)\)\s*;
  | (?P<simple>[\w.]+)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*;
  | (?P<close>\})
""", re.X)


def parse_liberty(path):
    """Groups of a Liberty file as nested dictionaries."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "", "args": "", "attrs": {}, "complex": {}, "groups": []}
    stack = [root]
    for token in TOKENS.finditer(text):
        if token.group("group"):
            group = {"type": token.group("group"), "args": token.group("group_args").strip().strip('"'),
                     "attrs": {}, "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif token.group("complex"):
            stack[-1]["complex"][token.group("complex")] = token.group("complex_args")
        elif token.group("simple"):
            stack[-1]["attrs"][token.group("simple")] = token.group("value").strip('"')
        elif len(stack) > 1:
            stack.pop()
    return root["groups"][0] if root["groups"] else None


def numbers(text):
    return [float(v) for v in re.findall(r"[-+0-9.eE]+", text)]


def rows(text):
    return [numbers(row) for row in re.findall(r'"([^"]*)"', text)]


def position(axis, value):
    """Segment and fraction of a value on a table axis, extrapolating past either end."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def evaluate(table, templates, point):
    """Value of a table at the operating point, interpolated as a timer does."""
    template = templates.get(table["args"], {"variables": [], "indices": []})
    variables = template["variables"]
    indices = [numbers(table["complex"][k]) if k in table["complex"] else template["indices"][n]
               for n, k in enumerate(("index_1", "index_2")[:len(variables)])]
    values = rows(table["complex"]["values"])
    if not variables:
        return values[0][0]
    first, fraction_first = position(indices[0], point[VARIABLES[variables[0]]])
    if len(variables) == 1:
        line = values[0] if len(values) == 1 else [row[0] for row in values]
        return line[first] + fraction_first * (line[min(first + 1, len(line) - 1)] - line[first])
    second, fraction_second = position(indices[1], point[VARIABLES[variables[1]]])
    corner = lambda i, j: values[min(i, len(values) - 1)][min(j, len(values[0]) - 1)]
    low = corner(first, second) + fraction_second * (corner(first, second + 1) - corner(first, second))
    high = corner(first + 1, second) + fraction_second * (corner(first + 1, second + 1) - corner(first + 1, second))
    return low + fraction_first * (high - low)


def read_model(path):
    """Templates and pins of the model's one cell."""
    library = parse_liberty(path)
    if library is None:
        return None, None, None
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            count = len([k for k in group["attrs"] if k.startswith("variable_")])
            templates[group["args"]] = {
                "variables": [group["attrs"]["variable_%d" % (n + 1)] for n in range(count)],
                "indices": [numbers(group["complex"].get("index_%d" % (n + 1), "")) for n in range(count)],
            }
    cells = [g for g in library["groups"] if g["type"] == "cell"]
    pins = {}
    for group in cells[0]["groups"] if cells else []:
        for pin in group["groups"] if group["type"] == "bus" else [group]:
            if pin["type"] == "pin":
                pins[pin["args"]] = pin
    return library["args"], templates, pins


def read_measured(path):
    point, figures = {}, {}
    for line in open(path):
        words = line.split()
        if line.startswith("#"):
            point = {words[i]: float(words[i + 1]) for i in range(3, len(words) - 1, 2)}
        elif len(words) == 4:
            figures[tuple(words[:3])] = None if words[3] == "none" else float(words[3])
    return point, figures


def model_arc(pin, kind, edge):
    timing_type, early, tables = ARCS[kind]
    for group in pin["groups"] if pin else []:
        if group["type"] != "timing" or group["attrs"].get("timing_type") != timing_type:
            continue
        if ("sdf_cond" in group["attrs"]) != early:
            continue
        for table in group["groups"]:
            if table["type"] == tables[edge]:
                return table
    return None


def pin_capacitance(pin, edge):
    attrs = pin["attrs"]
    return float(attrs.get(edge + "_capacitance", attrs.get("capacitance", 0.0)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "LIBERTY", "MEASURED"), required=True,
                        help="a corner, its timing model and the port timing of the routed block there")
    args = parser.parse_args()

    failed = 0
    for corner, liberty, measured in args.corner:
        missing = [p for p in (liberty, measured) if not os.path.isfile(p)]
        if missing:
            print("FAIL %s: missing %s" % (corner, " ".join(missing)))
            failed += 1
            continue
        print("check_timing_model: %s, model %s against %s" % (corner, liberty, measured), flush=True)
        name, templates, pins = read_model(liberty)
        point, figures = read_measured(measured)
        kinds = {kind for (_, kind, _), value in figures.items() if value is not None}
        if not pins or set(point) != {"clock_slew", "input_slew", "load", "period"} or not kinds >= set(ARCS):
            print("FAIL %s: nothing to compare (%d pins in the model, measured %s)" % (
                corner, len(pins or {}), ", ".join(sorted(kinds)) or "nothing"))
            failed += 1
            continue

        # Compare each measured arc with the model's table at the same slews and load
        worst, compared, unreached, bad = (0.0, None), 0, 0, []
        ports = set()
        for (port, kind, edge), value in sorted(figures.items()):
            if port == "clk":
                continue
            ports.add(port)
            table = model_arc(pins.get(port), kind, edge)
            if value is None and table is None:
                unreached += 1
                continue
            if value is None or table is None:
                bad.append("%s %s %s: %s in the model, %s in the block" % (
                    port, kind, edge, "an arc" if table else "no arc", "a path" if value is not None else "no path"))
                continue
            # Read a clock-to-output table at the load plus the pin's own capacitance
            # The model gives the block's wire at the port as the pin's capacitance and counts it
            # in its load axis, and a timer adds it to the load on the net. The block was timed
            # with its wire and the load alone, so the load by itself reads the table too low.
            at = point
            if kind in ("late", "early"):
                at = dict(point, load=point["load"] + pin_capacitance(pins[port], edge))
            modelled = evaluate(table, templates, at)
            difference = modelled - value
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, "%s %s %s, model %.2f ps, block %.2f ps" % (port, kind, edge, modelled, value))
            if abs(difference) > TOLERANCE_PS:
                bad.append("%s %s %s: model %.2f ps, block %.2f ps, %+.2f ps" % (port, kind, edge, modelled, value, difference))
        for line in bad[:10]:
            print("  off: " + line)
        ok = compared > 0 and not bad
        failed += 0 if ok else 1
        print("%s %s: %d arcs of %d ports compared at clock slew %g ps, input slew %g ps, load %g fF, %d unreached in both, "
              "%d off by more than %.1f ps or missing; largest difference %+.2f ps (%s)" % (
                  "PASS" if ok else "FAIL", corner, compared, len(ports), point["clock_slew"], point["input_slew"], point["load"],
                  unreached, len(bad), TOLERANCE_PS, worst[0], worst[1] or "none"), flush=True)

        # Clock insertion delay, as the model gives it and as the block's registers see it
        clock = pins.get("clk")
        tree = {}
        for group in clock["groups"] if clock else []:
            kind = group["attrs"].get("timing_type", "")
            if kind.endswith("_clock_tree_path"):
                tree[kind.split("_")[0]] = [evaluate(t, templates, point) for t in group["groups"] if t["type"] == "cell_rise"]
        mean = figures.get(("clk", "insertion", "mean"))
        print("clock %s: model clock tree %s ps at a %g ps clock slew, mean arrival at the block's registers %s ps" % (
            corner, " to ".join("%.1f" % tree[k][0] for k in ("min", "max") if tree.get(k)) or "missing",
            point["clock_slew"], "%.1f" % mean if mean is not None else "not measured"))

    print("%d corners passed, %d failed" % (len(args.corner) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
