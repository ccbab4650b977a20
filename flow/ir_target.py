#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Hold the drop reports of the IR stage to a target.")
    parser.add_argument("reports", nargs="+", help="ir.rpt files, each with a VDD and a VSS section")
    parser.add_argument("--target", type=float, required=True, help="largest drop on each rail, percent of VDD")
    args = parser.parse_args()

    failed = False
    for path in args.reports:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        sections = re.split(r"^(VDD|VSS)$", text, flags=re.M)
        drops = {}
        for net, body in zip(sections[1::2], sections[2::2]):
            match = re.search(r"Percentage drop\s*:\s*([\d.]+)\s*%", body)
            if match:
                drops[net] = float(match.group(1))
        for net in ("VDD", "VSS"):
            if net not in drops:
                print(f"FAIL {path}: no drop figure for {net}")
                failed = True
            elif drops[net] > args.target:
                print(f"FAIL {path}: {net} drops {drops[net]:.2f}%, target {args.target:.2f}%")
                failed = True
            else:
                print(f"{path}: {net} drops {drops[net]:.2f}%, target {args.target:.2f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
