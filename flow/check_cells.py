#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

VERILOG_TOKEN = re.compile(
    r"\\\S+"                      # escaped identifier
    r"|[A-Za-z_][A-Za-z0-9_$]*"   # identifier or keyword
    r"|\(\*.*?\*\)"               # attribute
    r"|\d[\d_]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d[\d_]*"
    r"|\S",
    re.S,
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTIVE = re.compile(r"^\s*`.*$", re.M)

# Statements that instantiate nothing
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "genvar", "integer",
    "specify", "endspecify", "timescale", "default_nettype",
}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def skip_group(tokens, index):
    """Index after the parenthesised group that starts at tokens[index]."""
    depth = 0
    while index < len(tokens):
        if tokens[index] == "(":
            depth += 1
        elif tokens[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced parentheses")


def skip_statement(tokens, index):
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    return index + 1


def verilog_instances(text):
    """(module, instance, master) for every instance, and the set of modules that the text defines."""
    text = DIRECTIVE.sub("", COMMENT.sub(" ", text))
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith("(*")]
    modules = set()
    found = []
    module = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            module = tokens[index + 1]
            modules.add(module)
            index = skip_statement(tokens, index)
        elif token == "endmodule":
            module = None
            index += 1
        elif module is None or token in DECLARATIONS or not re.match(r"[A-Za-z_\\]", token):
            index = skip_statement(tokens, index)
        else:
            master = token
            index += 1
            if tokens[index] == "#":
                index = skip_group(tokens, index + 1)
            while True:
                name = tokens[index]
                index += 1
                while tokens[index] == "[":
                    while tokens[index] != "]":
                        index += 1
                    index += 1
                found.append((module, name, master))
                index = skip_group(tokens, index)
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ";":
                    raise ValueError(f"unexpected '{tokens[index]}' after instance {name}")
                index += 1
                break
    return found, modules


def def_instances(text):
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    top = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    design = top.group(1) if top else "-"
    found = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            found.append((design, words[1], words[2]))
    return found


def leaf_instances(path):
    """(module, instance, master) of every leaf cell in a Verilog netlist or DEF."""
    text = read_text(path)
    if re.search(r"^\s*COMPONENTS\s+\d+", text, re.M):
        return def_instances(text)
    instances, modules = verilog_instances(text)
    return [entry for entry in instances if entry[2] not in modules]


def main():
    parser = argparse.ArgumentParser(description="Fail on any cell master that is not on the approved list.")
    parser.add_argument("--approved", required=True, help="approved masters, one a line")
    parser.add_argument("files", nargs="+", help="Verilog netlists or DEF files, plain or .gz")
    args = parser.parse_args()

    try:
        with open(args.approved) as listing:
            approved = {line.strip() for line in listing if line.strip() and not line.startswith("#")}
    except OSError as error:
        print(f"check_cells: {error}", file=sys.stderr)
        return 2
    if not approved:
        print(f"check_cells: {args.approved} is empty", file=sys.stderr)
        return 2

    failed = False
    for path in args.files:
        try:
            instances = leaf_instances(path)
        except (OSError, ValueError, IndexError) as error:
            print(f"check_cells: {path}: cannot read ({error})", file=sys.stderr)
            return 2
        if not instances:
            print(f"check_cells: {path}: no cell instances found", file=sys.stderr)
            return 2

        offending = [entry for entry in instances if entry[2] not in approved]
        masters = {}
        for _, _, master in offending:
            masters[master] = masters.get(master, 0) + 1
        if offending:
            failed = True
            for module, name, master in offending:
                print(f"{path}: {module}/{name} {master}")
            for master, number in sorted(masters.items()):
                print(f"{path}: {number} x {master} off the approved list")
            print(f"FAIL {path}: {len(offending)} of {len(instances)} instances off the approved list")
        else:
            print(f"PASS {path}: {len(instances)} instances, all approved")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
