#!/usr/bin/env python3
# Split nets in an extraction

import argparse
import sys


def read_nets(path):
    """Yield each net's name, its pins with their direction and cell, and its resistors."""
    names = {}
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = {"name": names.get(fields[1], fields[1]), "pins": {}, "resistors": [], "names": names}
                section = None
            elif net is None:
                continue
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                yield net
                net = None
            elif section == "conn" and line.startswith(("*I ", "*P ")):
                fields = line.split()
                cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                net["pins"][fields[1]] = (fields[2], cell)
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) < 4:
                    sys.exit(f"split: {path}:{number}: unreadable resistor line '{line}'")
                net["resistors"].append((fields[1], fields[2]))


def parts(net):
    """Group the net's pins by the resistors that join them."""
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in net["resistors"]:
        parent[root(first)] = root(second)
    groups = {}
    for pin in net["pins"]:
        groups.setdefault(root(pin), []).append(pin)
    return list(groups.values())


def pin_name(net, pin):
    """Spell a pin with its instance's name."""
    instance, _, terminal = pin.rpartition(":")
    return f"{net['names'].get(instance, instance)}/{terminal}"


def split_nets(path):
    """Each net of one SPEF file whose pins fall in more than one part, with its parts."""
    count = 0
    split = []
    for net in read_nets(path):
        count += 1
        if len(net["pins"]) < 2:
            continue
        groups = parts(net)
        if len(groups) > 1:
            split.append((net, groups))
    if count == 0:
        sys.exit(f"split: FAIL {path} holds no net")
    return count, split


def report(path, net, groups):
    print(f"split: {path}: {net['name']} in {len(groups)} parts: " +
          " | ".join(" ".join(sorted(pin_name(net, pin) for pin in group)) for group in groups))


def main():
    parser = argparse.ArgumentParser(description="Nets whose extracted resistors leave pins apart")
    parser.add_argument("spef", nargs="+", help="SPEF files")
    args = parser.parse_args()

    # Check every net of every file
    total = 0
    for path in args.spef:
        count, split = split_nets(path)
        for net, groups in split:
            report(path, net, groups)
        print(f"split: {path}: {count} nets, {len(split)} split")
        total += len(split)
    print("split: PASS" if total == 0 else f"split: FAIL {total} split nets")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
