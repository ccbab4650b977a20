#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints at another core clock period.")
    parser.add_argument("sdc", help="the release's constraints of one mode")
    parser.add_argument("--period", required=True, type=float, help="core clock period in func mode, ps")
    parser.add_argument("--mode", required=True, choices=("func", "shift"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.sdc) as handle:
        text = handle.read()
    period = f"{args.period:g}"

    # FUNC
    # The period is set once and everything else is a share of it.
    if args.mode == "func":
        text, count = re.subn(r"^set core_period \d+$", f"set core_period {period}", text, flags=re.M)
        if count != 1:
            sys.exit(f"period_sdc: {args.sdc} sets core_period {count} times, expected once")

    # SHIFT
    # The shift clocks keep their period. The release writes the bound on the scan enable, the idle
    # functional ports, the crossings and the resets as the func period in ps, so each of those bounds
    # now reads a variable set once, next to the clocks.
    else:
        bounds = re.findall(r"^set_max_delay (\d+) ", text, flags=re.M)
        if len(bounds) != 6 or len(set(bounds)) != 1:
            sys.exit(f"period_sdc: {args.sdc} has max delay bounds {bounds}, expected six equal ones")
        text = re.sub(r"^set_max_delay \d+ ", "set_max_delay $func_core_period ", text, flags=re.M)
        text = text.replace(f" ({bounds[0]} ps)", "")
        text, count = re.subn(r"^(set reg_period \d+\n)", rf"\1set func_core_period {period}\n", text, flags=re.M)
        if count != 1:
            sys.exit(f"period_sdc: {args.sdc} sets reg_period {count} times, expected once")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
