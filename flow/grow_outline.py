#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a floorplan DEF whose outline is larger by a step.")
    parser.add_argument("floorplan")
    parser.add_argument("--step", required=True, help="um added to the width and to the height")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    step_x, step_y = (float(value) for value in args.step.split())
    with open(args.floorplan) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    grow_x, grow_y = round(step_x * units), round(step_y * units)

    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    if die is None:
        sys.exit("grow_outline: no rectangular DIEAREA")
    x_min, y_min, x_max, y_max = (int(value) for value in die.groups())
    text = text.replace(die.group(0), f"DIEAREA ( {x_min} {y_min} ) ( {x_max + grow_x} {y_max + grow_y} ) ;")

    # ROWS
    # One block of new rows across the top, as wide as the grown core, moves the rows' bounding box by
    # the step in both directions.
    rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        sys.exit("grow_outline: no rows")
    site = rows[0][0]
    site_width = max(int(row[6]) for row in rows)
    row_height = min(int(row[2]) for row in rows[1:] if int(row[2]) > int(rows[0][2])) - int(rows[0][2])
    left = min(int(row[1]) for row in rows)
    right = max(int(row[1]) + int(row[4]) * int(row[6]) for row in rows)
    top = max(int(row[2]) for row in rows) + row_height
    count_x = (right - left + grow_x) // site_width
    count_y = grow_y // row_height
    extra = f"ROW ROW_GROWN {site} {left} {top} N DO {count_x} BY {count_y} STEP {site_width} {row_height} ;\n"
    last = list(re.finditer(r"^ROW .*\n", text, re.M))[-1]
    text = text[:last.end()] + extra + text[last.end():]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"grow_outline: core grown by {count_x * site_width - (right - left)} x {count_y * row_height} DBU")


if __name__ == "__main__":
    main()
