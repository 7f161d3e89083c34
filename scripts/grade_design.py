#!/usr/bin/env python3
"""Design description of a speed grade"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design description of the grade's sources")
    parser.add_argument("output")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints of the grade")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    # Give the clock the grade's period, so that the bench and the workload run at it
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        print("grade_design: %s has %d clocks on port %s" % (args.source, len(clocks), args.clock))
        return 1
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    # Name the grade's functional constraints
    design["flow"]["sdc"] = [args.sdc]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("grade_design: wrote %s, %s at %g ns" % (args.output, args.clock, args.period_ns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
