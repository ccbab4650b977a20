#!/usr/bin/env python3

import argparse
import re
import sys

ROW = re.compile(r"^``(\w+)`` mean arrival at (.+) \(ps\)$")


def table_rows(path):
    """Cells of each row of the list tables in a reStructuredText file."""
    rows = []
    with open(path) as handle:
        for line in handle:
            first = re.match(r"^\s*\* -\s?(.*)$", line)
            cell = re.match(r"^\s+- (.*)$", line)
            if first:
                rows.append([first.group(1).strip()])
            elif cell and rows:
                rows[-1].append(cell.group(1).strip())
    return rows


def reference_figures(path, column):
    """{(clock, corner): ps} from the mean arrival rows, in the column whose heading starts with the given text."""
    figures = {}
    index = None
    for cells in table_rows(path):
        headings = [number for number, text in enumerate(cells) if text.startswith(column)]
        if headings:
            index = headings[0]
            continue
        match = ROW.match(cells[0])
        if not match or index is None or index >= len(cells):
            continue
        corners = [corner.strip() for corner in match.group(2).split(",")]
        values = [float(value) for value in cells[index].split(",")]
        if len(values) != len(corners):
            sys.exit(f"arrival_target: {path}: {len(corners)} corners but {len(values)} figures for {match.group(1)}")
        figures.update({(match.group(1), corner): value for corner, value in zip(corners, values)})
    if not figures:
        sys.exit(f"arrival_target: {path} has no mean arrival row in a column '{column}'")
    return figures


def measured_figures(paths):
    """{(clock, corner): ps} from the lines 'mean arrival CLOCK CORNER PS' of the measurement files."""
    figures = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:2] == ["mean", "arrival"] and len(words) == 5:
                    figures[(words[2], words[3])] = float(words[4])
    return figures


def main():
    parser = argparse.ArgumentParser(description="Hold the mean register clock arrival to a release's figures.")
    parser.add_argument("measurements", nargs="+", help="files of the timer's measurement, one a corner")
    parser.add_argument("--reference", required=True, help="run record with the reference release's figures")
    parser.add_argument("--column", required=True, help="heading of the reference release's column")
    parser.add_argument("--tolerance", type=float, required=True, help="ps either way")
    args = parser.parse_args()

    reference = reference_figures(args.reference, args.column)
    measured = measured_figures(args.measurements)
    failed = 0
    for (clock, corner), target in sorted(reference.items()):
        if (clock, corner) not in measured:
            print(f"FAIL {clock} {corner}: no measurement against {target:.1f} ps")
            failed += 1
            continue
        value = measured[(clock, corner)]
        verdict = "PASS" if abs(value - target) <= args.tolerance else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {clock} {corner}: {value:.1f} ps against {target:.1f} ps ({value - target:+.1f}, "
              f"at most {args.tolerance:g} either way)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
