#!/usr/bin/env python3

import argparse
import glob
import json
import re
import sys

CLASSES = ("memory clock pins", "other memory pins", "fixed memory power", "clock-tree buffers and gates",
           "registers", "combinational logic", "hold buffers")


def clock_pin_energies(power_dir):
    """Energy in pJ of a rising and a falling edge at each memory clock pin, from the Liberty that sign-off read."""
    energies = {}
    for path in sorted(glob.glob(f"{power_dir}/macro*.lib")):
        text = open(path).read()
        cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text).group(1)
        for match in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{8}\}", text, re.S):
            name, body = match.groups()
            if not re.search(r"clock\s*:\s*true", body):
                continue
            rise = re.search(r"rise_power\s*\(\w*\)\s*\{[^}]*values\s*\(\s*\"([-0-9.e]+)", body)
            fall = re.search(r"fall_power\s*\(\w*\)\s*\{[^}]*values\s*\(\s*\"([-0-9.e]+)", body)
            if not rise or not fall:
                sys.exit(f"power_classes: no clock pin energy for {cell}/{name} in {path}")
            energies[(cell, name)] = (float(rise.group(1)), float(fall.group(1)))
    if not energies:
        sys.exit(f"power_classes: no memory clock pin in {power_dir}/macro*.lib")
    return energies


def activities(path):
    """Toggle rate (1/s) of every pin in the activity file."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def classify(name, cell):
    if re.match(r"(DFF|SDF)", cell):
        return "registers"
    if cell.startswith("ICG") or re.match(r"(clkbuf|clkload|memory_clock)", name.split(".")[-1]):
        return "clock-tree buffers and gates"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    return "combinational logic"


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's power of a workload run by class.")
    parser.add_argument("run", help="sign-off output folder of a power run")
    parser.add_argument("--json", help="write the table here too")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report["figures"]
    energies = clock_pin_energies(f"{args.run}/power")
    rates = activities(f"{args.run}/activity/activity.tcl")

    totals = dict.fromkeys(CLASSES, 0.0)
    pins = {}
    macro_rows = 0.0
    count = 0
    with open(f"{args.run}/power/instances.tsv") as handle:
        next(handle)
        for line in handle:
            name, cell, _internal, _switching, _leakage, total = line.rstrip("\n").split("\t")
            watts = float(total)
            count += 1
            macro = [key for key in energies if key[0] == cell]
            if not macro:
                totals[classify(name, cell)] += watts
                continue
            macro_rows += watts
            clock = 0.0
            for key in macro:
                pin = f"{name}.{key[1]}"
                if pin not in rates:
                    sys.exit(f"power_classes: no activity for memory clock pin {pin}")
                rise, fall = energies[key]
                # Half the toggles rise and half fall; energies are in pJ.
                pin_watts = rates[pin] / 2 * (rise + fall) * 1e-12
                pins[pin] = (rates[pin] / 2, pin_watts)
                clock += pin_watts
            totals["memory clock pins"] += clock
            totals["other memory pins"] += watts - clock
    if count == 0:
        sys.exit("power_classes: the instance table is empty")
    totals["fixed memory power"] = figures["macro_power_mw"] / 1000 - macro_rows

    whole = figures["power_mw"]
    listed = sum(totals.values()) * 1000
    print(f"power over {figures['workload_ns']:.0f} ns: {whole:.2f} mW, {figures['workload_energy_nj']:.1f} nJ")
    print(f"{'class':32s} {'mW':>8s} {'share':>7s}")
    for name in CLASSES:
        print(f"{name:32s} {totals[name] * 1000:8.2f} {100 * totals[name] * 1000 / whole:6.1f}%")
    print(f"{'sum':32s} {listed:8.2f}")
    print(f"{'memory clock pin':48s} {'pulses/us':>9s} {'mW':>7s}")
    for pin in sorted(pins):
        pulses, watts = pins[pin]
        print(f"{pin:48s} {pulses / 1e6:9.1f} {watts * 1000:7.3f}")
    if abs(listed - whole) > 0.01 * whole:
        sys.exit(f"power_classes: the classes sum to {listed:.2f} mW, not the run's {whole:.2f} mW")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"power_mw": whole, "classes_mw": {k: v * 1000 for k, v in totals.items()},
                       "pins": {k: {"pulses_per_us": v[0] / 1e6, "mw": v[1] * 1000} for k, v in pins.items()}},
                      handle, indent=1)


if __name__ == "__main__":
    main()
