#!/usr/bin/env python3

import argparse
import re
import sys

SUPPLIES = ("VDD", "VSS")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


# Ports and instances of a flat netlist, with the supply nets each instance connects.
def read_netlist(path):
    ports = []
    instances = {}
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header:
        ports = [port.strip() for port in header.group(1).split(",") if port.strip()]
    current = None
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            current = match.group(2).lstrip("\\")
            instances[current] = {"master": match.group(1), "supplies": set()}
        if current is not None:
            for supply in SUPPLIES:
                if f"({supply})" in line:
                    instances[current]["supplies"].add(supply)
            if line.rstrip().endswith(");"):
                current = None
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description="Check the netlists for timing and for LVS against each other.")
    parser.add_argument("--timing", required=True, help="netlist without physical-only cells")
    parser.add_argument("--lvs", required=True, help="netlist with every cell and the supply connections")
    parser.add_argument("--physical", required=True, help="physical-only masters, separated by spaces")
    args = parser.parse_args()

    physical = set(args.physical.split())
    try:
        timing_ports, timing = read_netlist(args.timing)
        lvs_ports, lvs = read_netlist(args.lvs)
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    if not timing or not lvs:
        fail("a netlist has no instances")

    for name, instance in timing.items():
        if instance["master"] in physical:
            fail(f"timing netlist holds {instance['master']} {name}")
            break
    kinds = {"tap": "TAPCELL", "decap": "DECAP", "fill": "FILLER"}
    counts = {kind: sum(1 for instance in lvs.values() if instance["master"].startswith(prefix))
              for kind, prefix in kinds.items()}
    for kind, count in counts.items():
        if count == 0:
            fail(f"LVS netlist has no {kind} cell")

    logic = {name: instance for name, instance in lvs.items() if instance["master"] not in physical}
    for name in sorted(set(logic) ^ set(timing))[:10]:
        fail(f"instance {name} is in only one netlist")
    for name in sorted(set(logic) & set(timing)):
        if logic[name]["master"] != timing[name]["master"]:
            fail(f"instance {name} is {timing[name]['master']} for timing, {logic[name]['master']} for LVS")
            break

    for supply in SUPPLIES:
        if supply not in lvs_ports:
            fail(f"LVS netlist has no port {supply}")
        if supply in timing_ports:
            fail(f"timing netlist has a port {supply}")
    unpowered = [name for name, instance in lvs.items() if instance["supplies"] != set(SUPPLIES)]
    if unpowered:
        fail(f"{len(unpowered)} instances of the LVS netlist miss a supply, first {unpowered[0]}")
    if [port for port in lvs_ports if port not in SUPPLIES] != timing_ports:
        fail("the two netlists have different signal ports")

    print(f"netlists: {len(timing)} instances for timing, {len(lvs)} for LVS "
          f"({counts['tap']} taps, {counts['decap']} decaps, {counts['fill']} fill)")
    if failures:
        print(f"check_netlists: {len(failures)} failures")
        return 1
    print("check_netlists: both netlists agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
