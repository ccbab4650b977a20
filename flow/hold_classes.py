#!/usr/bin/env python3

import argparse
import collections
import re
import sys

CLASSES = ("memory inputs", "scan hops", "input ports", "functional", "output ports")


def read_def(path):
    """Masters of the components and the pins on each net."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    masters[statement[1]] = statement[2]
                else:
                    # Connections come first, ahead of the properties and wires, whose points look alike.
                    connections = " ".join(statement).split(" + ")[0]
                    pins = re.findall(r"\( (\S+) (\S+) \)", connections)
                    nets[statement[1]] = pins
            statement = []
    if not masters or not nets:
        sys.exit(f"hold_classes: {path} has no components or nets")
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description="Count hold buffers by the class of the pins they delay.")
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold buffers")
    args = parser.parse_args()

    masters, nets = read_def(args.def_file)
    driven = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance.startswith(args.prefix) and pin == "A":
                driven.setdefault(instance, {})["input"] = net
            if instance.startswith(args.prefix) and pin == "Y":
                driven.setdefault(instance, {})["output"] = net

    def endpoints(instance, seen):
        """Pins at the end of a string of hold buffers."""
        found = []
        for sink, pin in nets.get(driven[instance].get("output"), []):
            if sink == instance:
                continue
            if sink.startswith(args.prefix) and sink in driven and sink not in seen:
                seen.add(sink)
                found.extend(endpoints(sink, seen))
            else:
                found.append((sink, pin))
        return found

    # Input buffers that the flow puts at the ports, by the net they drive
    port_nets = {net for net, pins in nets.items() if any(instance == "PIN" for instance, _ in pins)}
    net_of = {(instance, pin): net for net, pins in nets.items() for instance, pin in pins}
    buffered = {net_of[(instance, "Y")] for instance, pin in net_of
                if pin == "A" and net_of[(instance, pin)] in port_nets and (instance, "Y") in net_of}

    def from_port(instance):
        """Whether a string of hold buffers starts at an input port or its buffer."""
        net = driven[instance].get("input")
        while net is not None:
            if net in port_nets or net in buffered:
                return True
            before = next((name for name, pin in nets.get(net, []) if name.startswith(args.prefix) and pin == "Y"
                           and name in driven), None)
            net = driven[before].get("input") if before else None
        return False

    counts = collections.Counter()
    for instance in driven:
        classes = set()
        for sink, pin in endpoints(instance, {instance}):
            if sink == "PIN":
                classes.add("output ports")
            elif from_port(instance):
                classes.add("input ports")
            elif masters.get(sink, "").startswith("fake"):
                classes.add("memory inputs")
            elif pin == "SI":
                classes.add("scan hops")
            else:
                classes.add("functional")
        # A buffer that serves several classes counts once, with the first of them.
        kind = next((kind for kind in CLASSES if kind in classes), None)
        if kind is None:
            sys.exit(f"hold_classes: {instance} drives nothing")
        counts[kind] += 1

    total = sum(counts.values())
    print(f"{args.def_file}: {total} hold buffers")
    for kind in CLASSES:
        print(f"  {kind:14} {counts[kind]:6}  {100 * counts[kind] / total if total else 0:5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
