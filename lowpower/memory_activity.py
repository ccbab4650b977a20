#!/usr/bin/env python3
import argparse
import sys

TOP = "tsd_tb.dut"

# MEMORIES
# Each pin is (clock pin, enable, write enable). A single-port macro has one clock pin, whose enable
# cycles are split into reads and writes by the write enable.
REGISTER_FILE_PINS = (("rclk", "ren_in", None), ("wclk", "wen_in", None))
WRITE_ENABLES = ("wen_in",)
SINGLE_PORT_PINS = (("clk", "ce_in", "we_in"),)
MEMORIES = (
    ("u_orig_ram", REGISTER_FILE_PINS),
    ("u_pred_ram", REGISTER_FILE_PINS),
    ("u_level4_ram", REGISTER_FILE_PINS),
    ("u_level8_ram", REGISTER_FILE_PINS),
    ("u_recon4_ram", REGISTER_FILE_PINS),
    ("u_recon8_ram", REGISTER_FILE_PINS),
    ("u_snap4_ram", SINGLE_PORT_PINS),
    ("u_snap8_ram", SINGLE_PORT_PINS),
    ("u_scale_fwd_ram", SINGLE_PORT_PINS),
    ("u_scale_inv_ram", SINGLE_PORT_PINS),
)

PORTS = ("clk", "mb_valid", "mb_ready", "mb_first", "lev_valid", "lev_ready", "lev_first",
         "rec_valid", "rec_ready", "rec_first")
FRONTEND = ("frontend_start", "frontend_done")


class DumpError(Exception):
    pass


# DUMP READING
# full name to identifier code
def read_header(path):
    names = {}
    scope = []
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names[".".join(scope + [words[4]])] = words[3]
            elif words[0] == "$enddefinitions":
                return names
    raise DumpError(f"{path} has no complete header")


def scopes_of(names):
    scopes = {}
    for name in names:
        parent, _, leaf = name.rpartition(".")
        scopes.setdefault(parent, set()).add(leaf)
    return scopes


# the one scope below the instance that has every pin of the macro
def find_macro(scopes, instance, pins):
    wanted = {name for pin in pins for name in pin if name}
    base = f"{TOP}.{instance}"
    found = [scope for scope, leaves in scopes.items()
             if scope.startswith(base + ".") and wanted <= leaves]
    if len(found) != 1:
        raise DumpError(f"{len(found)} macros with pins {' '.join(sorted(wanted))} below {base}")
    return found[0]


def resolve(names):
    scopes = scopes_of(names)
    signals = {port: f"{TOP}.{port}" for port in PORTS + FRONTEND}
    for instance, pins in MEMORIES:
        macro = find_macro(scopes, instance, pins)
        for pin in pins:
            for name in pin:
                if name:
                    signals[(instance, name)] = f"{macro}.{name}"
    missing = [name for name in signals.values() if name not in names]
    if missing:
        raise DumpError("missing from the dump: " + " ".join(missing))
    return signals


# At each rising edge of the clock, every signal of levels is sampled as it was just before the edge,
# which is the value the flops and macros clocked there take. A rising edge of a signal of edges counts
# in the cycle of the last clock edge at or before it, and a change at the same time as the clock edge
# is taken as following it, since the dump does not order the changes within one time.
def sample(path, names, clock, levels, edges):
    clock_code = names[clock]
    level_codes = [names[name] for name in levels]
    edge_codes = [names[name] for name in edges]
    watched = set(level_codes) | set(edge_codes) | {clock_code}
    value = {code: "x" for code in watched}

    times = []
    rows = []
    pulses = [[] for _ in edges]
    edge_slots = {}
    for index, code in enumerate(edge_codes):
        edge_slots.setdefault(code, []).append(index)

    def settle(time, changes):
        if changes.get(clock_code) == "1" and value[clock_code] != "1":
            times.append(time)
            rows.append(tuple(value[code] for code in level_codes))
            for counts in pulses:
                counts.append(0)
        for code, new in changes.items():
            if new == "1" and value[code] != "1" and code in edge_slots and times:
                for index in edge_slots[code]:
                    pulses[index][-1] += 1
            value[code] = new

    time = 0
    changes = {}
    with open(path) as dump:
        in_header = True
        for line in dump:
            if in_header:
                if line.startswith("$enddefinitions"):
                    in_header = False
                continue
            head = line[:1]
            if head == "#":
                settle(time, changes)
                changes = {}
                time = int(line[1:])
            elif head in "01xzXZ" and head:
                code = line[1:].strip()
                if code in watched:
                    changes[code] = "1" if head == "1" else "0" if head == "0" else "x"
            elif head in "bBrR":
                bits, code = line[1:].split()
                if code in watched:
                    changes[code] = bits if bits in ("0", "1") else "x"
    settle(time, changes)
    if not times:
        raise DumpError(f"{clock} never rises in {path}")
    return times, rows, pulses


# COUNTS
def activity(path):
    names = read_header(path)
    signals = resolve(names)

    levels = [signals[port] for port in PORTS[1:] + FRONTEND]
    edges = []
    for instance, pins in MEMORIES:
        for clock, enable, write in pins:
            levels.append(signals[(instance, enable)])
            if write:
                levels.append(signals[(instance, write)])
            edges.append(signals[(instance, clock)])
    times, rows, pulses = sample(path, names, signals["clk"], levels, edges)
    column = {name: index for index, name in enumerate(levels)}

    def high(row, name):
        return row[column[signals[name]]] == "1"

    # window
    accepted_in = [k for k, row in enumerate(rows) if high(row, "mb_valid") and high(row, "mb_ready")]
    accepted_out = [k for k, row in enumerate(rows)
                    if (high(row, "lev_valid") and high(row, "lev_ready"))
                    or (high(row, "rec_valid") and high(row, "rec_ready"))]
    if not accepted_in or not accepted_out or accepted_out[-1] < accepted_in[0]:
        raise DumpError("no macroblock flows in the run")
    first, last = accepted_in[0], accepted_out[-1]
    window = range(first, last + 1)

    macroblocks = {
        "in": sum(1 for k in accepted_in if high(rows[k], "mb_first")),
        "levels": sum(1 for k in window if high(rows[k], "lev_valid") and high(rows[k], "lev_ready")
                      and high(rows[k], "lev_first")),
        "reconstruction": sum(1 for k in window if high(rows[k], "rec_valid") and high(rows[k], "rec_ready")
                              and high(rows[k], "rec_first")),
    }
    if min(macroblocks.values()) == 0:
        raise DumpError("no macroblock seen: " + ", ".join(f"{key} {count}" for key, count in macroblocks.items()))

    # front end, start edge to done edge
    frontend = []
    started = None
    for k in window:
        if high(rows[k], "frontend_start"):
            started = k
        if high(rows[k], "frontend_done") and started is not None:
            frontend.append(k - started)
            started = None

    table = []
    slot = 0
    for instance, pins in MEMORIES:
        for clock, enable, write in pins:
            enabled = reads = writes = pulsed = pulses_total = 0
            for k in window:
                row = rows[k]
                if high(row, (instance, enable)):
                    enabled += 1
                    if write and high(row, (instance, write)):
                        writes += 1
                    else:
                        reads += 1
                count = pulses[slot][k]
                pulsed += count > 0
                pulses_total += count
            if not write and enable in WRITE_ENABLES:
                reads, writes = 0, enabled
            table.append({"memory": instance, "pin": clock, "enable": enable, "enabled": enabled,
                          "reads": reads, "writes": writes, "pulsed": pulsed, "pulses": pulses_total})
            slot += 1

    return {"times": times, "first": first, "last": last, "macroblocks": macroblocks,
            "frontend": frontend, "table": table}


def report(result, label, divisor):
    times = result["times"]
    first, last = result["first"], result["last"]
    cycles = last - first + 1
    lines = [label]
    lines.append(f"window: cycle {first + 1} ({times[first] / 1000:.3f} ns) to cycle {last + 1} "
                 f"({times[last] / 1000:.3f} ns), {cycles} cycles")
    counts = result["macroblocks"]
    lines.append(f"macroblocks: {counts['in']} in, {counts['levels']} level streams, "
                 f"{counts['reconstruction']} reconstruction streams, counts divided by {divisor}")
    if result["frontend"]:
        lines.append(f"front end start to done: {min(result['frontend'])} to {max(result['frontend'])} cycles "
                     f"over {len(result['frontend'])} macroblocks")
    lines.append("")
    header = ("memory", "pin", "enable", "enable/mb", "reads/mb", "writes/mb", "pulses/mb")
    lines.append(f"{header[0]:<16} {header[1]:<5} {header[2]:<7} " + " ".join(f"{word:>10}" for word in header[3:]))
    total_enabled = total_pulsed = 0
    for entry in result["table"]:
        total_enabled += entry["enabled"]
        total_pulsed += entry["pulsed"]
        figures = [entry[key] / divisor for key in ("enabled", "reads", "writes", "pulsed")]
        lines.append(f"{entry['memory']:<16} {entry['pin']:<5} {entry['enable']:<7} "
                     + " ".join(f"{figure:>10.2f}" for figure in figures))
    lines.append(f"{'all 16 pins':<30} {total_enabled / divisor:>10.2f} {'':>10} {'':>10} {total_pulsed / divisor:>10.2f}")
    lines.append(f"window cycles a macroblock: {cycles / divisor:.2f}")
    extra = [entry for entry in result["table"] if entry["pulses"] != entry["pulsed"]]
    for entry in extra:
        lines.append(f"note: {entry['memory']}.{entry['pin']} rises {entry['pulses']} times in {entry['pulsed']} cycles")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Memory enables and clock pulses of the workload run, "
                                     "a macroblock, from a value change dump.")
    commands = parser.add_subparsers(dest="command", required=True)
    signals_command = commands.add_parser("signals", help="list the signals to dump, from a dump of every name")
    signals_command.add_argument("names")
    count_command = commands.add_parser("count", help="count enables and clock pulses in the window")
    count_command.add_argument("dump")
    count_command.add_argument("--label", default="")
    count_command.add_argument("--macroblocks", type=int, default=48)
    arguments = parser.parse_args()

    try:
        if arguments.command == "signals":
            for name in sorted(set(resolve(read_header(arguments.names)).values())):
                print(name)
            return 0
        result = activity(arguments.dump)
    except (DumpError, OSError) as error:
        print(f"memory activity: {error}", file=sys.stderr)
        return 1

    print(report(result, arguments.label, arguments.macroblocks), end="")
    if result["macroblocks"]["levels"] != arguments.macroblocks:
        print(f"memory activity: {result['macroblocks']['levels']} macroblocks in the window, "
              f"not {arguments.macroblocks}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
