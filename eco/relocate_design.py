#!/usr/bin/env python3

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a design description at a copy of the sources.")
    parser.add_argument("design", help="design.json of the copy")
    parser.add_argument("--root", required=True, help="folder of the copy, relative to the project's root")
    parser.add_argument("--flow-config", help="flow settings of a derivative layout, in place of the release's")
    parser.add_argument("--sdc", help="functional constraints of a derivative, in place of the release's")
    parser.add_argument("--clock-period", action="append", default=[], metavar="PORT=NS",
                        help="period and target of a clock of a derivative, in ns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        result = os.path.join(args.root, path)
        if not os.path.exists(result):
            sys.exit(f"relocate_design: {result} does not exist")
        return result

    # SOURCES AND BENCH
    # Flow settings and constraints are the release's and stay where they are.
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    for key in ("spec", "model"):
        design[key] = moved(design[key])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]

    if args.flow_config:
        if not os.path.exists(args.flow_config):
            sys.exit(f"relocate_design: {args.flow_config} does not exist")
        design["flow"]["config"] = args.flow_config
    if args.sdc:
        if not os.path.exists(args.sdc):
            sys.exit(f"relocate_design: {args.sdc} does not exist")
        design["flow"]["sdc"] = [args.sdc]

    # CLOCKS
    for entry in args.clock_period:
        port, _, value = entry.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not value:
            sys.exit(f"relocate_design: cannot set the period of clock {entry}")
        clocks[0]["period_ns"] = float(value)
        clocks[0]["target_ns"] = clocks[0]["period_ns"]

    # The bench runs from the project's root and takes its case folder from a plus argument.
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
