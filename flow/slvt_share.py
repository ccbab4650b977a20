#!/usr/bin/env python3

import argparse
import re
import sys

from check_cells import leaf_instances

FLAVOUR = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")


def main():
    parser = argparse.ArgumentParser(description="Report the Vt mix of a netlist or DEF and hold it to the SLVT limit.")
    parser.add_argument("--max-percent", type=float, default=32.0, help="largest SLVT share of cells")
    parser.add_argument("file", help="Verilog netlist or DEF, plain or .gz")
    args = parser.parse_args()

    try:
        instances = leaf_instances(args.file)
    except (OSError, ValueError, IndexError) as error:
        print(f"slvt_share: {args.file}: cannot read ({error})", file=sys.stderr)
        return 2

    # Fill, decap and taps carry no logic and would dilute the share, so only logic cells count.
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    wrong_registers = []
    for module, name, master in instances:
        parts = FLAVOUR.match(master)
        if not parts or PHYSICAL.match(parts.group("base")):
            continue
        counts[parts.group("flavour")] += 1
        if SEQUENTIAL.match(parts.group("base")) and parts.group("flavour") != "L":
            wrong_registers.append((module, name, master))

    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: {args.file}: no standard cells found", file=sys.stderr)
        return 2

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour, number in counts.items():
        print(f"{flavour:8} {number:8} {100.0 * number / total:6.1f}%")
    share = 100.0 * counts["SL"] / total

    failed = False
    for module, name, master in wrong_registers:
        print(f"{args.file}: {module}/{name} {master} is a register or clock gate outside LVT")
    if wrong_registers:
        failed = True
        print(f"FAIL {args.file}: {len(wrong_registers)} registers or clock gates outside LVT")
    if share > args.max_percent:
        failed = True
        print(f"FAIL {args.file}: SLVT share {share:.1f}% above {args.max_percent:g}%")
    if not failed:
        print(f"PASS {args.file}: SLVT share {share:.1f}% of {total} cells, registers LVT")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
