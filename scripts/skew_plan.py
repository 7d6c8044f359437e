#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# skew_plan.py : useful-skew offsets by Bellman-Ford
# ----------------------------------------------------------------------------
"""Solve the clock offsets of the scheduled register groups.

Each path between groups gives two difference constraints on the offsets x
(ns, positive is later): setup at the slow corner, s + x(to) - x(from) >= S,
and hold at the fast corner, h - x(to) + x(from) >= 0. The group "nominal"
is fixed at zero. S is raised by bisection while the system stays feasible,
as in Kong, Zhou and Gu, "Design and Synthesis of Self-healing Memristive
Circuits for Timing Resilient Design", section VI. Groups whose offset gains
nothing are put back to zero.

Input, tab separated, one path per line with a header line:
    from  to  setup_ns  hold_ns
Output: the plan, one group per line, tab separated:
    group  offset_ns  worst_setup_ns
"""

import argparse
import sys

BOUND_NS = 2.0
STEP_NS = 0.001


def read_paths(path):
    paths = []
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["from", "to", "setup_ns", "hold_ns"]:
            sys.exit(f"skew_plan: {path}: header must be 'from to setup_ns hold_ns', got {header}")
        for number, line in enumerate(handle, start=2):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"skew_plan: {path}:{number}: expected 4 fields, got {len(fields)}")
            paths.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    if not paths:
        sys.exit(f"skew_plan: {path}: no paths")
    return paths


def solve(groups, paths, target, fixed):
    """Offsets meeting every constraint for setup target S, or None.

    A constraint x(v) - x(u) <= w is an edge u -> v of weight w, and the
    shortest distances from a source joined to every node are a solution.
    """
    nodes = ["source", *groups]
    edges = []
    for group in groups:
        upper = 0.0 if group in fixed else BOUND_NS
        lower = 0.0 if group in fixed else -BOUND_NS
        edges.append(("zero", group, upper))
        edges.append((group, "zero", -lower))
    for start, end, setup, hold in paths:
        # setup: x(start) - x(end) <= setup - target
        edges.append((end, start, setup - target))
        # hold: x(end) - x(start) <= hold
        edges.append((start, end, hold))
    nodes.append("zero")
    distance = {node: 0.0 for node in nodes}
    for _ in range(len(nodes)):
        changed = False
        for start, end, weight in edges:
            if distance[start] + weight < distance[end] - 1e-12:
                distance[end] = distance[start] + weight
                changed = True
        if not changed:
            return {group: distance[group] - distance["zero"] for group in groups}
    return None


def worst_setup(paths, offsets, group):
    slacks = [setup + offsets[end] - offsets[start]
              for start, end, setup, _ in paths if group in (start, end)]
    return min(slacks) if slacks else float("inf")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("paths")
    parser.add_argument("--fixed", default="nominal", help="comma-separated groups held at zero")
    parser.add_argument("--out", default="-")
    arguments = parser.parse_args()

    paths = read_paths(arguments.paths)
    groups = sorted({name for path in paths for name in path[:2]})
    fixed = set(arguments.fixed.split(","))

    # feasibility with hold alone
    low = min(path[2] for path in paths) - 2 * BOUND_NS
    if solve(groups, paths, low, fixed) is None:
        sys.exit("skew_plan: infeasible: hold constraints alone have no solution within the bounds")

    high = max(path[2] for path in paths) + 2 * BOUND_NS
    while high - low > STEP_NS:
        middle = (low + high) / 2
        if solve(groups, paths, middle, fixed) is None:
            high = middle
        else:
            low = middle
    offsets = solve(groups, paths, low, fixed)

    # keep only the groups that gain
    for group in groups:
        if group in fixed or abs(offsets[group]) < STEP_NS:
            continue
        trial = dict(offsets, **{group: 0.0})
        holds = all(hold - trial[end] + trial[start] >= -1e-9 for start, end, _, hold in paths)
        floor = min(setup + trial[end] - trial[start] for start, end, setup, _ in paths)
        if holds and floor >= low - STEP_NS:
            offsets = trial

    lines = ["group\toffset_ns\tworst_setup_ns"]
    for group in groups:
        lines.append(f"{group}\t{offsets[group]:+.3f}\t{worst_setup(paths, offsets, group):.3f}")
    text = "\n".join(lines) + "\n"
    if arguments.out == "-":
        sys.stdout.write(text)
    else:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    print(f"skew_plan: worst setup slack {low:.3f} ns", file=sys.stderr)


if __name__ == "__main__":
    main()
