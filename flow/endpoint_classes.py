#!/usr/bin/env python3

import argparse
import collections
import re
import sys

UNITS = ("u_frontend.u_fwd4", "u_frontend.u_fwd8", "u_frontend.u_inv4", "u_frontend.u_inv8",
         "u_frontend.u_recon", "u_frontend.g_lane", "u_frontend", "u_rate4", "u_rate8", "u_decide",
         "u_ctx_port", "u_input", "u_output", "u_sched", "u_regs")
CLASSES = ("memory read data", "memory address and write data", "context loop",
           "quantizer and dequantizer", "transform butterflies and transposes", "cost multiply and compare",
           "distortion squares and sums", "port paths", "register staging")


def unit_of(pin):
    """Unit of a register or memory pin, by the hierarchy kept in its instance name."""
    name = re.sub(r"\\", "", pin)
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "["):
            return unit
    if "_ram." in name:
        return name.split(".")[0]
    return "top"


def class_of(start, end):
    start_unit = unit_of(start)
    end_unit = unit_of(end)
    if "/" not in start or "/" not in end:
        return "port paths"
    if "u_macro/" in start:
        return "memory read data"
    if "u_macro/" in end:
        return "memory address and write data"
    if start_unit == end_unit and start_unit in ("u_rate4", "u_rate8") and "context_state" in end:
        return "context loop"
    if "u_frontend.g_lane" in (start_unit, end_unit):
        return "quantizer and dequantizer"
    if end_unit in ("u_input", "u_frontend.u_recon") and re.search(r"(square|dist|sum)", end):
        return "distortion squares and sums"
    if start_unit in UNITS[:4] or end_unit in UNITS[:4]:
        return "transform butterflies and transposes"
    if end_unit == "u_decide" or (end_unit in ("u_rate4", "u_rate8") and re.search(r"(cost|sum|total|rate)", end)):
        return "cost multiply and compare"
    return "register staging"


def main():
    parser = argparse.ArgumentParser(description="Count failing endpoints by unit and by path class.")
    parser.add_argument("report", help="lines of slack, start pin, end pin and path length")
    parser.add_argument("--worst", type=int, default=3, help="worst endpoints listed for each class")
    args = parser.parse_args()

    table = collections.Counter()
    worst = {}
    examples = collections.defaultdict(list)
    with open(args.report) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"endpoint_classes: {args.report}:{number}: cannot read '{line.rstrip()}'")
            slack = float(fields[0])
            start, end = fields[1], fields[2]
            unit = unit_of(end) if "/" in end else unit_of(start)
            kind = class_of(start, end)
            table[(unit, kind)] += 1
            worst[kind] = min(worst.get(kind, slack), slack)
            if len(examples[kind]) < args.worst:
                examples[kind].append(f"{slack:8.1f}  {start} -> {end}")

    units = sorted({unit for unit, _ in table}, key=lambda unit: -sum(table[(unit, kind)] for kind in CLASSES))
    print("| unit | " + " | ".join(CLASSES) + " | total |")
    print("|---" * (len(CLASSES) + 2) + "|")
    for unit in units:
        counts = [table[(unit, kind)] for kind in CLASSES]
        print(f"| {unit} | " + " | ".join(str(count or "") for count in counts) + f" | {sum(counts)} |")
    totals = [sum(table[(unit, kind)] for unit in units) for kind in CLASSES]
    print("| total | " + " | ".join(str(count) for count in totals) + f" | {sum(totals)} |")
    print("| worst slack (ps) | " + " | ".join(f"{worst[kind]:.1f}" if kind in worst else "" for kind in CLASSES) + " | |")
    print()
    for kind in CLASSES:
        if examples[kind]:
            print(kind)
            print("\n".join(examples[kind]))


if __name__ == "__main__":
    main()
