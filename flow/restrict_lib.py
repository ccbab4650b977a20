#!/usr/bin/env python3

import argparse
import gzip
import multiprocessing
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}  # LEF tag and Liberty tag, LVT first
CORNERS = ("SS", "TT", "FF")

# Library groups and dates as the platform's own configuration loads them.
GROUPS = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SEQ": "220123",
    "SIMPLE": "211120",
}

CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
COMPLEX_GATE = re.compile(r"^(AOI|OAI|AO|OA)(?P<groups>\d+)x")
FRACTIONAL = re.compile(r"xp\d")
LATCH = re.compile(r"^(DHL|DLL)x")
QUOTED = re.compile(r'"[^"]*"')
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?(?P<name>[^\s\")]+)\"?\s*\)\s*\{")


def ban_reason(base):
    """Why a cell (without its Vt suffix) is off the list, or None."""
    if base.startswith("FILLER"):
        return None
    if FRACTIONAL.search(base):
        return "fractional drive"
    match = COMPLEX_GATE.match(base)
    if match and "3" in match.group("groups"):
        return "three-input stack"
    if LATCH.match(base):
        return "latch outside the clock gate"
    return None


def lef_macros(path):
    with open(path) as lef:
        return [line.split()[1] for line in lef if line.startswith("MACRO ")]


def scan(line, state):
    """Net count of braces outside strings and comments; state carries an open string or comment."""
    if not state["string"] and not state["comment"] and "/*" not in line:
        if '"' not in line:
            return line.count("{") - line.count("}")
        if line.count('"') % 2 == 0 and '\\"' not in line:
            bare = QUOTED.sub("", line)
            return bare.count("{") - bare.count("}")
    balance = 0
    index = 0
    while index < len(line):
        char = line[index]
        if state["comment"]:
            end = line.find("*/", index)
            if end < 0:
                break
            state["comment"] = False
            index = end + 2
            continue
        if state["string"]:
            if char == "\\":
                index += 1
            elif char == '"':
                state["string"] = False
        elif char == '"':
            state["string"] = True
        elif line.startswith("/*", index):
            state["comment"] = True
            index += 1
        elif char == "{":
            balance += 1
        elif char == "}":
            balance -= 1
        index += 1
    return balance


def filter_liberty(job):
    """Copy one Liberty file without the barred cells; return the cells kept and removed."""
    source, target = job
    opener = gzip.open if source.endswith(".gz") else open
    kept, removed = [], []
    state = {"string": False, "comment": False}
    depth = 0
    skipping = False
    with opener(source, "rt") as lib, gzip.open(target + ".tmp", "wt", compresslevel=1) as out:
        for line in lib:
            if depth == 1 and not skipping and not state["string"] and not state["comment"]:
                match = CELL_START.match(line)
                if match:
                    name = match.group("name")
                    parts = CELL_NAME.match(name)
                    if parts and ban_reason(parts.group("base")):
                        removed.append(name)
                        skipping = True
                    else:
                        kept.append(name)
            depth += scan(line, state)
            if not skipping:
                out.write(line)
            elif depth == 1:
                skipping = False
    if depth != 0 or state["string"] or state["comment"]:
        raise RuntimeError(f"{source}: unbalanced braces, strings or comments")
    os.replace(target + ".tmp", target)
    return source, kept, removed


def main():
    parser = argparse.ArgumentParser(description="Derive the restricted ASAP7 library from the installed kit.")
    parser.add_argument("--out", required=True, help="output folder (build/lib)")
    parser.add_argument("--platform", help="ASAP7 platform folder (default $PLATFORM_DIR or $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--macro", action="append", default=[], help="memory macro that the design places")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    platform = args.platform or os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not platform or not os.path.isdir(platform):
        sys.exit("restrict_lib: no ASAP7 platform folder (set PLATFORM_DIR or FLOW_HOME)")
    platform = Path(platform)
    out = Path(args.out).resolve()
    (out / "liberty").mkdir(parents=True, exist_ok=True)

    # MASTERS FROM THE LEF
    approved = []
    barred_bases = {}
    counts = {}
    for tag in FLAVOURS:
        lef = platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        if not lef.is_file():
            sys.exit(f"restrict_lib: missing {lef}")
        ok = 0
        off = 0
        for name in lef_macros(lef):
            parts = CELL_NAME.match(name)
            if not parts or parts.group("flavour") != tag:
                sys.exit(f"restrict_lib: unexpected master {name} in {lef.name}")
            reason = ban_reason(parts.group("base"))
            if reason:
                barred_bases[parts.group("base")] = reason
                off += 1
            else:
                approved.append(name)
                ok += 1
        counts[tag] = (ok, off)

    for macro in args.macro:
        if not (platform / "lef" / f"{macro}.lef").is_file():
            sys.exit(f"restrict_lib: no LEF for macro {macro}")
        approved.append(macro)

    # FILTERED LIBERTY
    jobs = []
    lists = {corner: [] for corner in CORNERS}
    for corner in CORNERS:
        for tag, vt in FLAVOURS.items():
            for group, date in GROUPS.items():
                matches = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib*"))
                if len(matches) != 1:
                    sys.exit(f"restrict_lib: expected one Liberty file for {group} {vt} {corner}, found {len(matches)}")
                source = matches[0]
                target = out / "liberty" / (source.name if source.name.endswith(".gz") else source.name + ".gz")
                jobs.append((str(source), str(target)))
                lists[corner].append(str(target))

    with multiprocessing.Pool(max(1, args.jobs)) as pool:
        results = pool.map(filter_liberty, jobs)

    approved_set = set(approved)
    for source, kept, removed in results:
        for name in kept:
            if name not in approved_set:
                sys.exit(f"restrict_lib: {name} of {os.path.basename(source)} has no approved LEF master")
        for name in removed:
            if name in approved_set:
                sys.exit(f"restrict_lib: {name} removed from {os.path.basename(source)} but approved")

    # WRITE LISTS
    with open(out / "dont_use.txt", "w") as dont_use:
        for base in sorted(barred_bases):
            dont_use.write(f"{base}_ASAP7_75t_*\n")
    with open(out / "approved_cells.txt", "w") as listing:
        for name in sorted(approved):
            listing.write(name + "\n")
    for corner, files in lists.items():
        with open(out / f"{corner}.txt", "w") as listing:
            listing.write("\n".join(files) + "\n")

    with open(out / "summary.txt", "w") as summary:
        summary.write("flavour approved barred\n")
        for tag, (ok, off) in counts.items():
            summary.write(f"{FLAVOURS[tag]:7} {ok:8} {off:6}\n")
        summary.write(f"macros  {len(args.macro):8}\n")
        reasons = {}
        for reason in barred_bases.values():
            reasons[reason] = reasons.get(reason, 0) + 1
        for reason, number in sorted(reasons.items()):
            summary.write(f"barred cells ({reason}): {number}\n")
    sys.stdout.write((out / "summary.txt").read_text())


if __name__ == "__main__":
    main()
