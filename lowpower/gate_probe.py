#!/usr/bin/env python3
import argparse
import re
import sys

import memory_activity as activity

SECTION = "Release 1.4 memory clock gates"
ADORNMENTS = "=-~^\"'`#*+<>:._"
NAME = re.compile(r"``([^`]+)``")
INSTANCE = re.compile(r"\bu_\w+_ram\b")


class SpecError(Exception):
    pass


# SPECIFICATION TABLE
def section_lines(path):
    with open(path) as spec:
        lines = spec.read().splitlines()
    levels = []
    start = None
    level = None
    for index in range(len(lines) - 1):
        title, underline = lines[index], lines[index + 1]
        if not title.strip() or len(underline) < len(title.rstrip()) or not underline.strip():
            continue
        if underline[0] not in ADORNMENTS or underline.rstrip() != underline[0] * len(underline.rstrip()):
            continue
        if underline[0] not in levels:
            levels.append(underline[0])
        depth = levels.index(underline[0])
        if start is None and title.strip() == SECTION:
            start, level = index + 2, depth
        elif start is not None and depth <= level:
            return lines[start:index]
    if start is None:
        raise SpecError(f"{path} has no subsection \"{SECTION}\"")
    return lines[start:]


# (header rows, rows) of every list-table, each row a list of cell texts
def list_tables(lines):
    tables = []
    index = 0
    while index < len(lines):
        if not lines[index].strip().startswith(".. list-table::"):
            index += 1
            continue
        indent = len(lines[index]) - len(lines[index].lstrip())
        header_rows = 0
        rows = []
        index += 1
        while index < len(lines):
            line = lines[index]
            stripped = line.strip()
            if stripped and len(line) - len(line.lstrip()) <= indent:
                break
            match = re.match(r":header-rows:\s*(\d+)", stripped)
            if match:
                header_rows = int(match.group(1))
            elif stripped.startswith("* -"):
                rows.append([stripped[3:].strip()])
            elif stripped.startswith("- ") or stripped == "-":
                rows[-1].append(stripped[1:].strip())
            elif stripped and rows:
                rows[-1][-1] += " " + stripped
            index += 1
        tables.append((rows[:header_rows], rows[header_rows:]))
    return tables


# superset terms by (instance, clock pin)
def read_terms(path):
    pins_of = {instance: [pin[0] for pin in pins] for instance, pins in activity.MEMORIES}
    terms = {}
    for header, rows in list_tables(section_lines(path)):
        if not header:
            continue
        titles = [cell.lower() for cell in header[0]]
        term_columns = [column for column, title in enumerate(titles) if "term" in title]
        pin_columns = [column for column, title in enumerate(titles) if "pin" in title]
        if len(term_columns) != 1:
            continue
        for row in rows:
            if len(row) != len(titles):
                raise SpecError(f"a row of the terms table has {len(row)} cells, not {len(titles)}: {row}")
            other = " ".join(cell for column, cell in enumerate(row) if column not in term_columns)
            instances = INSTANCE.findall(other)
            if not instances:
                raise SpecError(f"a row of the terms table names no memory: {row}")
            names = NAME.findall(row[term_columns[0]])
            if not names:
                raise SpecError(f"a row of the terms table names no term: {row}")
            for instance in instances:
                if instance not in pins_of:
                    raise SpecError(f"the terms table names {instance}, which is no memory of the unit")
                pins = pins_of[instance]
                if pin_columns:
                    pins = [pin for pin in pins if re.search(rf"\b{pin}\b", row[pin_columns[0]])]
                if not pins:
                    raise SpecError(f"a row of the terms table names no clock pin of {instance}: {row}")
                for pin in pins:
                    terms.setdefault((instance, pin), []).extend(names)
    if not terms:
        raise SpecError(f"the subsection \"{SECTION}\" has no table with a terms column")
    missing = [f"{instance}.{pin}" for instance, pins in pins_of.items() for pin in pins
               if (instance, pin) not in terms]
    if missing:
        raise SpecError("the terms table gives no terms for " + " ".join(missing))
    return terms


# SIGNALS
def resolve(names, terms):
    try:
        signals = activity.resolve(names)
    except activity.DumpError as error:
        raise activity.DumpError(f"reason (c): {error}") from error
    missing = []
    for (instance, pin), pin_terms in terms.items():
        for term in pin_terms:
            path = f"{activity.TOP}.{term}"
            if path not in names:
                missing.append(f"{term} ({instance}.{pin})")
            signals[("term", instance, term)] = path
    if missing:
        raise activity.DumpError("reason (c): terms missing from the dump: " + ", ".join(missing))
    return signals


# CHECK
def probe(path, terms, macroblocks, shown):
    names = activity.read_header(path)
    signals = resolve(names, terms)

    levels = [signals[port] for port in ("mb_valid", "mb_ready", "lev_valid", "lev_ready", "rec_valid", "rec_ready")]
    edges = []
    pins = []
    for instance, memory_pins in activity.MEMORIES:
        for clock, enable, _ in memory_pins:
            levels.append(signals[(instance, enable)])
            levels.extend(signals[("term", instance, term)] for term in terms[(instance, clock)])
            edges.append(signals[(instance, clock)])
            pins.append((instance, clock, enable))
    levels = list(dict.fromkeys(levels))
    times, rows, pulses = activity.sample(path, names, signals["clk"], levels, edges)
    column = {name: index for index, name in enumerate(levels)}

    def value(row, name):
        return row[column[name]]

    accepted_in = [k for k, row in enumerate(rows)
                   if value(row, signals["mb_valid"]) == "1" and value(row, signals["mb_ready"]) == "1"]
    accepted_out = [k for k, row in enumerate(rows)
                    if "1" == value(row, signals["lev_valid"]) == value(row, signals["lev_ready"])
                    or "1" == value(row, signals["rec_valid"]) == value(row, signals["rec_ready"])]
    if not accepted_in or not accepted_out:
        raise activity.DumpError("no macroblock flows in the run")
    window = range(accepted_in[0], accepted_out[-1] + 1)

    results = []
    for slot, (instance, clock, enable) in enumerate(pins):
        enable_path = signals[(instance, enable)]
        term_paths = [signals[("term", instance, term)] for term in terms[(instance, clock)]]
        counts = {"enabled": 0, "allowed": 0, "pulsed": 0, "unknown": 0, "uncovered": 0}
        missed = []
        stray = []
        for k, row in enumerate(rows):
            enabled = value(row, enable_path)
            named = [value(row, term) for term in term_paths]
            pulsed = pulses[slot][k] > 0
            if k in window:
                counts["enabled"] += enabled == "1"
                counts["allowed"] += "1" in named or enabled == "1"
                counts["pulsed"] += pulsed
            counts["uncovered"] += enabled == "1" and "1" not in named
            if enabled == "1" and not pulsed:
                missed.append(k)
            elif pulsed and enabled != "1" and "1" not in named:
                if enabled == "x" or "x" in named:
                    counts["unknown"] += 1
                else:
                    stray.append(k)
        results.append((instance, clock, enable, counts, missed, stray))

    lines = []
    header = ("enable/mb", "allowed/mb", "pulses/mb", "(a)", "(b)", "unjudged", "uncovered")
    lines.append(f"window: cycle {window.start + 1} to cycle {window.stop}, {len(window)} cycles")
    lines.append("allowed: the enable or a term high, in the window; (a), (b), unjudged and uncovered (the enable "
                 "high and no term): cycles of the whole run")
    lines.append(f"{'memory':<16} {'pin':<5} " + " ".join(f"{word:>10}" for word in header))
    failures = []
    for instance, clock, enable, counts, missed, stray in results:
        rates = [counts[key] / macroblocks for key in ("enabled", "allowed", "pulsed")]
        cycles = [len(missed), len(stray), counts["unknown"], counts["uncovered"]]
        lines.append(f"{instance:<16} {clock:<5} " + " ".join(f"{rate:>10.2f}" for rate in rates) + " "
                     + " ".join(f"{count:>10}" for count in cycles))
        for k in missed[:shown]:
            failures.append(f"reason (a): {instance}.{clock} does not pulse at cycle {k + 1} "
                            f"({times[k] / 1000:.3f} ns) with {enable} high")
        for k in stray[:shown]:
            failures.append(f"reason (b): {instance}.{clock} pulses at cycle {k + 1} ({times[k] / 1000:.3f} ns) "
                            f"with {enable} low and none of {' '.join(terms[(instance, clock)])} high")
        if len(missed) > shown:
            failures.append(f"reason (a): {instance}.{clock} misses {len(missed)} enabled cycles in all")
        if len(stray) > shown:
            failures.append(f"reason (b): {instance}.{clock} pulses in {len(stray)} cycles without a term in all")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Memory clock pulses of the workload run against the "
                                     "superset terms that the specification gives each gate.")
    parser.add_argument("command", choices=("signals", "count"))
    parser.add_argument("--spec", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--macroblocks", type=int, default=48)
    parser.add_argument("--shown", type=int, default=3, help="cycles shown for each pin and reason")
    parser.add_argument("dump")
    arguments = parser.parse_args()

    try:
        terms = read_terms(arguments.spec)
        names = activity.read_header(arguments.dump)
        if arguments.command == "signals":
            for name in sorted(set(resolve(names, terms).values())):
                print(name)
            return 0
        lines, failures = probe(arguments.dump, terms, arguments.macroblocks, arguments.shown)
    except (SpecError, activity.DumpError, OSError) as error:
        print(f"gate probe: {error}")
        print("GATE PROBE FAIL")
        return 1

    print(arguments.label)
    print("\n".join(lines))
    for failure in failures:
        print(failure)
    if failures:
        print("GATE PROBE FAIL")
        return 1
    print("GATE PROBE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
