#!/usr/bin/env python3

import argparse
import sys


def read_slacks(paths):
    slacks = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 4:
                    slacks[tuple(words[:3])] = words[3]
    return slacks


def number(value):
    try:
        return float(value)
    except ValueError:
        return None


# Each written SDC against its source: every slack must agree within the tolerance.
def compare(reference, candidate, tolerance):
    failures = 0
    for key in sorted(set(reference) | set(candidate)):
        left = reference.get(key, "missing")
        right = candidate.get(key, "missing")
        if left == right and number(left) is None and left != "missing":
            continue
        if number(left) is None or number(right) is None or abs(number(left) - number(right)) > tolerance:
            print(f"FAIL {' '.join(key)}: {left} against {right}")
            failures += 1
    print(f"compare: {len(reference)} slacks, {failures} differ by more than {tolerance} ps")
    return failures


# The views at the top level against the block: a table, failing only where one side has no slack.
def table(block, views):
    failures = 0
    rows = sorted({(key[1], key[0]) for key in set(block) | set(views)})
    print(f"{'interface':<16}{'corner':<8}{'setup block':>12}{'views':>9}{'diff':>8}"
          f"{'hold block':>12}{'views':>9}{'diff':>8}")
    for group, corner in rows:
        cells = []
        for check in ("setup", "hold"):
            left = block.get((corner, group, check), "missing")
            right = views.get((corner, group, check), "missing")
            if number(left) is None or number(right) is None:
                print(f"FAIL {group} {corner} {check}: block {left}, views {right}")
                failures += 1
                cells += [left, right, "-"]
            else:
                cells += [left, right, f"{number(right) - number(left):+.2f}"]
        print(f"{group:<16}{corner:<8}{cells[0]:>12}{cells[1]:>9}{cells[2]:>8}{cells[3]:>12}{cells[4]:>9}{cells[5]:>8}")
    if not rows:
        print("FAIL no slack was read")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare slack reports of flow/interfaces.tcl.")
    parser.add_argument("reference", nargs="*", help="source constraints' slacks, or with --table the block's")
    parser.add_argument("--candidate", nargs="*", default=[], help="written constraints' slacks")
    parser.add_argument("--views", nargs="*", default=[], help="with --table, the read-back's slacks")
    parser.add_argument("--table", action="store_true", help="print views against block instead")
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
    args = parser.parse_args()

    try:
        reference = read_slacks(args.reference)
        other = read_slacks(args.views if args.table else args.candidate)
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    if not reference or not other:
        print("FAIL a slack report is empty")
        return 1
    failures = table(reference, other) if args.table else compare(reference, other, args.tolerance)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
