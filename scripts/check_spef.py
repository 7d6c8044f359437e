#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_spef.py : every extracted net joins all of its pins
# ------------------------------------------------------------------

import collections
import sys


def read_nets(path):
    names = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map":
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                section = None
            if fields[0] == "*D_NET":
                net = names.get(fields[1], fields[1])
                pins = []
                resistors = []
                part = None
                continue
            if net is None:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                part = fields[0]
            elif fields[0] == "*END":
                yield net, pins, resistors
                net = None
            elif part == "*CONN" and fields[0] in ("*I", "*P"):
                pins.append(fields[1])
            elif part == "*RES" and len(fields) >= 4:
                resistors.append((fields[1], fields[2]))


def split_pins(pins, resistors):
    graph = collections.defaultdict(set)
    for first, second in resistors:
        graph[first].add(second)
        graph[second].add(first)
    reached = {pins[0]}
    stack = [pins[0]]
    while stack:
        node = stack.pop()
        for other in graph[node] - reached:
            reached.add(other)
            stack.append(other)
    return [pin for pin in pins if pin not in reached]


def main(paths):
    if not paths:
        sys.exit("usage: check_spef.py FILE.spef ...")
    failed = False
    for path in paths:
        count = 0
        broken = []
        for net, pins, resistors in read_nets(path):
            count += 1
            if len(pins) < 2:
                continue
            missed = split_pins(pins, resistors)
            if missed:
                broken.append((net, len(pins), len(missed)))
        if count == 0:
            print(f"FAIL  {path}: no nets read")
            failed = True
            continue
        for net, total, missed in broken[:20]:
            print(f"FAIL  {path}: {net} reaches {total - missed} of its {total} pins")
        result = "FAIL" if broken else "pass"
        print(f"{result}  {path}: {count} nets, {len(broken)} in pieces")
        failed = failed or bool(broken)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
