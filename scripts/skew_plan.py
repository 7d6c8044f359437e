#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# skew_plan.py : useful-skew offsets by Bellman-Ford
# ----------------------------------------------------------------------------
"""Useful-skew offsets of the clk_smp register groups."""

import argparse
import json
import math
import pathlib
import re
import sys
import textwrap
from collections import defaultdict

# ============================================================================
# Limits and settings
# ============================================================================

# The specification's limits
BOUND_NS        = 2.0
NOMINAL_MAX_NS  = 3.5

# Groups clocked apart for pin timing, with their planned mean insertion
# at ss. The clock stage holds the group's latest member to 2.1 ns, and
# its members spread over about 0.1 ns, so the mean is planned 0.1 ns
# below (run r012: latest 1.984 ns, mean 1.901 ns).
PIN_TIMED       = {"chirp_launch": 2.0}

# Derate of the SDC on clock cells, charged on each offset's own branch
CLOCK_DERATE    = 0.05

# Insertion at ff over insertion at ss, from the stock trial tree
FF_RATIO        = 0.38

# Setup slack (ideal clocks) above which a pair needs no help, which is
# the spread limit plus the clock derate on two nominal branches
ENOUGH_NS       = 1.0

# Smallest improvement of a group's worst setup slack worth a branch
MIN_GAIN_NS     = 0.05

# Setup slack that hold padding must leave on a pair it repairs
PAD_ROOM_NS     = 1.0

NOMINAL         = "nominal"
PASSES          = 10


def fail(message):
    sys.exit(f"skew_plan: {message}")


# ============================================================================
# Input
# ============================================================================

PATH_HEADER = ["from_group", "to_group", "setup_ss_ns", "hold_ff_ns", "from", "to"]


def read_paths(path):
    pairs = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != PATH_HEADER:
            fail(f"{path}: header must be '{' '.join(PATH_HEADER)}', got {header}")
        for number, line in enumerate(handle, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(PATH_HEADER):
                fail(f"{path}:{number}: expected {len(PATH_HEADER)} fields, got {len(fields)}")
            try:
                setup, hold = float(fields[2]), float(fields[3])
            except ValueError:
                fail(f"{path}:{number}: slack is not a number")
            if not (math.isfinite(setup) and math.isfinite(hold)):
                fail(f"{path}:{number}: slack is not finite")
            pairs.append({"from_group": fields[0], "to_group": fields[1],
                          "setup": setup, "hold": hold, "from": fields[4], "to": fields[5]})
    if not pairs:
        fail(f"{path}: no register pairs")
    return pairs


def read_members(path):
    members = defaultdict(list)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["group", "instance", "master"]:
            fail(f"{path}: header must be 'group instance master', got {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: expected 3 fields, got {len(fields)}")
            members[fields[0]].append(fields[1])
    return dict(members)


def group_pairs(pairs):
    """Worst setup and hold slack for each ordered pair of different groups."""
    worst = {}
    for pair in pairs:
        key = (pair["from_group"], pair["to_group"])
        if key[0] == key[1]:
            continue
        setup, hold, count = worst.get(key, (math.inf, math.inf, 0))
        worst[key] = (min(setup, pair["setup"]), min(hold, pair["hold"]), count + 1)
    return worst


# ============================================================================
# Constraint model
# ============================================================================

class Model:
    """Offsets x (ns at ss, positive is later) relative to nominal.

    Setup at ss:  S + x(to) - x(from) - derate (|x(from)| + |x(to)|) >= T
    Hold at ff:   H - r (x(to) - x(from)) - derate r (|x(from)| + |x(to)|) >= 0
    with r the ratio of insertion at ff to insertion at ss. Hold on a pair
    with a pin-timed group is repaired by padding instead, which the check
    holds to the setup room of that pair.
    """

    def __init__(self, worst, groups, settings):
        self.worst = worst
        self.groups = groups
        self.settings = settings
        self.upper = {group: BOUND_NS for group in groups}
        self.lower = {group: -BOUND_NS for group in groups}
        for group, insertion in PIN_TIMED.items():
            if group in groups:
                self.upper[group] = min(BOUND_NS, insertion - settings.nominal_ss)

    def repaired(self, key):
        return key[0] in PIN_TIMED or key[1] in PIN_TIMED

    def setup_after(self, key, offsets):
        start, end = key
        setup = self.worst[key][0]
        return (setup + offsets.get(end, 0.0) - offsets.get(start, 0.0)
                - CLOCK_DERATE * (abs(offsets.get(start, 0.0)) + abs(offsets.get(end, 0.0))))

    def hold_after(self, key, offsets):
        start, end = key
        ratio = self.settings.ff_ratio
        hold = self.worst[key][1]
        return (hold - ratio * (offsets.get(end, 0.0) - offsets.get(start, 0.0))
                - CLOCK_DERATE * ratio * (abs(offsets.get(start, 0.0)) + abs(offsets.get(end, 0.0))))

    def edges(self, targets, charge, fixed):
        """Edges u -> v of weight w, each for x(v) - x(u) <= w, in picoseconds.

        Weights are rounded down, so that the integral solution meets the
        constraints in nanoseconds as well.
        """
        ratio = self.settings.ff_ratio
        edges = []
        for group in self.groups:
            if group in fixed:
                low = high = fixed[group]
            else:
                low, high = self.lower[group], self.upper[group]
            edges.append((NOMINAL, group, math.floor(high * 1000 + 1e-6)))
            edges.append((group, NOMINAL, math.floor(-low * 1000 + 1e-6)))
        for key, (setup, hold, _) in self.worst.items():
            start, end = key
            cost = CLOCK_DERATE * (charge.get(start, 0.0) + charge.get(end, 0.0))
            if key in targets:
                edges.append((end, start, math.floor((setup - cost - targets[key]) * 1000 + 1e-6)))
            if not self.repaired(key):
                edges.append((start, end, math.floor((hold / ratio - cost) * 1000 + 1e-6)))
        return edges

    def nodes(self):
        return [NOMINAL, *self.groups]


def shortest(nodes, edges, source=None):
    """Bellman-Ford. Distances from source, or from a virtual source joined to
    every node; None on a negative cycle, which means infeasible."""
    distance = {node: (0 if source is None or node == source else math.inf) for node in nodes}
    for _ in range(len(nodes) + 1):
        changed = False
        for start, end, weight in edges:
            if distance[start] + weight < distance[end]:
                distance[end] = distance[start] + weight
                changed = True
        if not changed:
            return distance
    return None


def feasible(model, targets, charge, fixed):
    distance = shortest(model.nodes(), model.edges(targets, charge, fixed))
    if distance is None:
        return None
    return {group: (distance[group] - distance[NOMINAL]) / 1000 for group in model.groups}


def interval(model, targets, charge, fixed, group):
    edges = model.edges(targets, charge, fixed)
    forward = shortest(model.nodes(), edges, NOMINAL)
    backward = shortest(model.nodes(), [(end, start, weight) for start, end, weight in edges], NOMINAL)
    return -backward[group] / 1000, forward[group] / 1000


# ============================================================================
# Solve
# ============================================================================

def best_target(model, frozen, active, charge, low, high):
    """Largest common target in ps for the active pairs, by bisection."""
    def works(target):
        targets = dict(frozen)
        targets.update({key: target / 1000 for key in active})
        return feasible(model, targets, charge, {}) is not None

    low, high = math.floor(low * 1000), math.floor(high * 1000)
    if works(high):
        return high / 1000
    while high - low > 1:
        middle = (low + high) // 2
        if works(middle):
            low = middle
        else:
            high = middle
    return low / 1000


def lexicographic(model, charge):
    """Raise the worst setup slack, then the next worst, pair by pair, up to
    the level at which a pair needs nothing more."""
    enough = model.settings.enough
    frozen = {}
    active = set(model.worst)
    floor = min(setup for setup, _, _ in model.worst.values()) - 2 * BOUND_NS - 1.0
    while active:
        target = best_target(model, frozen, active, charge, floor, enough)
        if target >= enough:
            frozen.update({key: enough for key in active})
            break
        # A cycle of m pairs can be left a few picoseconds short by the
        # rounding of its weights, so a pair alone is raised by m ps.
        held = []
        for step in (0.001, 0.001 * (len(active) + 1)):
            for key in sorted(active):
                trial = dict(frozen)
                trial.update({other: target for other in active})
                trial[key] = target + step
                if feasible(model, trial, charge, {}) is None:
                    held.append(key)
            if held:
                break
        for key in held or sorted(active):
            frozen[key] = target
            active.discard(key)
    return frozen


def nearest_zero(model, targets, charge):
    """Offsets within the constraints, each as close to zero as the others allow."""
    fixed = {}
    order = sorted(model.groups, key=lambda group: (group not in PIN_TIMED, group))
    for group in order:
        low, high = interval(model, targets, charge, fixed, group)
        if low > high:
            fail(f"{group}: empty interval {low:.3f} to {high:.3f} ns")
        fixed[group] = min(max(0.0, low), high)
    return fixed


def solve(model):
    # hold alone must leave room within the bounds
    if feasible(model, {}, {}, {}) is None:
        fail("infeasible: hold constraints alone have no solution within the bounds")

    # clock derate on each offset, charged from the previous pass
    charge = {}
    for _ in range(PASSES):
        targets = lexicographic(model, charge)
        offsets = nearest_zero(model, targets, charge)
        settled = {group: abs(offset) for group, offset in offsets.items()}
        if all(abs(settled[group] - charge.get(group, 0.0)) < 0.0005 for group in model.groups):
            return offsets, targets
        charge = settled
    fail(f"offsets still moving after {PASSES} passes")


def own_worst(model, offsets, group):
    slacks = [model.setup_after(key, offsets) for key in model.worst if group in key]
    return min(slacks) if slacks else math.inf


def prune(model, offsets):
    """Groups that gain too little go back to nominal."""
    gains = {}
    for group in model.groups:
        before = own_worst(model, dict(offsets, **{group: 0.0}), group)
        after = own_worst(model, offsets, group)
        gains[group] = (before, after)
        if group in PIN_TIMED or offsets[group] == 0.0:
            continue
        if after - before < model.settings.min_gain:
            trial = dict(offsets, **{group: 0.0})
            if not violations(model, trial):
                offsets = trial
    return offsets, gains


# ============================================================================
# Check
# ============================================================================

def violations(model, offsets):
    found = []
    for group, offset in offsets.items():
        if abs(offset) > BOUND_NS + 1e-9:
            found.append(f"{group}: offset {offset:+.3f} ns beyond the bound of {BOUND_NS} ns")
        if group in PIN_TIMED and offset > model.upper[group] + 1e-9:
            found.append(f"{group}: insertion {model.settings.nominal_ss + offset:.3f} ns at ss "
                         f"over {PIN_TIMED[group]} ns")
    for key in sorted(model.worst):
        hold = model.hold_after(key, offsets)
        if hold >= -1e-6:
            continue
        if model.repaired(key):
            room = model.setup_after(key, offsets) + hold / model.settings.ff_ratio
            if room < PAD_ROOM_NS - 1e-6:
                found.append(f"{key[0]} to {key[1]}: hold {hold:+.3f} ns at ff, and padding it "
                             f"leaves {room:.3f} ns of setup at ss")
        else:
            found.append(f"{key[0]} to {key[1]}: hold {hold:+.3f} ns at ff")
    return found


def offsets_of(plan):
    offsets = {}
    for group in plan["groups"]:
        offsets[group["name"]] = float(group["offset_ss_ns"])
    return offsets


# ============================================================================
# Output
# ============================================================================

def pattern(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\\?\[\d+\\?\]", "[*]", name)
    return re.sub(r"(?<=[a-z_])\d+(?=/)", "*", name)


def summary(names):
    counts = defaultdict(int)
    for name in names:
        counts[pattern(name)] += 1
    return ", ".join(f"{key} ({count})" for key, count in sorted(counts.items()))


def limiting(model, offsets, targets, group):
    """The constraint that holds a group's offset where it is."""
    tight = []
    for key in sorted(model.worst):
        if group not in key:
            continue
        if key in targets and abs(model.setup_after(key, offsets) - targets[key]) < 0.002:
            tight.append(f"setup of {key[0]} to {key[1]}")
        if not model.repaired(key) and abs(model.hold_after(key, offsets)) < 0.002:
            tight.append(f"hold of {key[0]} to {key[1]}")
    return tight


def reason(model, offsets, targets, gains, group):
    if group in PIN_TIMED:
        return (f"Its outputs are pin timed, which leaves its latest member at most 2.1 ns of insertion "
                f"at ss, a mean of {PIN_TIMED[group]} ns, against a nominal of {model.settings.nominal_ss} ns")
    before, after = gains[group]
    text = f"Raises the worst setup slack of its pairs from {before:.2f} to {after:.2f} ns"
    tight = limiting(model, offsets, targets, group)
    if tight:
        text += ", limited by " + " and ".join(tight[:2])
    return text


def write_plan(path, model, members, offsets, targets, gains):
    groups = []
    for group in model.groups:
        offset = offsets[group]
        if offset == 0.0:
            continue
        groups.append({
            "name": group,
            "direction": "early" if offset < 0 else "late",
            "offset_ss_ns": round(offset, 3),
            "offset_ff_ns": round(offset * model.settings.ff_ratio, 3),
            "members": sorted(members[group]),
            "reason": reason(model, offsets, targets, gains, group),
        })
    plan = {"nominal_ss_ns": model.settings.nominal_ss if model.settings.measured else None,
            "groups": groups}
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as handle:
        json.dump(plan, handle, indent=1)
        handle.write("\n")
    return plan


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell!s:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header, *rows]:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines)


def heading(number, title):
    text = f"{number}. {title}"
    return f"{text}\n{'=' * len(text)}\n"


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=78) + "\n"


def instance(name):
    return re.sub(r"\$.*$", "", name).replace("\\", "")


def worst_path(model, pairs, offsets, group):
    """The pair of the group with the least setup slack at zero offsets."""
    found = [pair for pair in pairs
             if group in (pair["from_group"], pair["to_group"]) and pair["from_group"] != pair["to_group"]]
    if not found:
        return None
    pair = min(found, key=lambda pair: pair["setup"])
    start, end = offsets.get(pair["from_group"], 0.0), offsets.get(pair["to_group"], 0.0)
    planned = pair["setup"] + end - start - CLOCK_DERATE * (abs(start) + abs(end))
    return pair, planned


# ============================================================================
# Measured arrivals
# ============================================================================

CORNERS = ("ss", "ff")
MEASURED_KEYS = ("database", "parasitics", "limits", "corners", "groups", "failures", "result")
CORNER_KEYS = ("nominal_ns", "nominal_result", "spread_ns", "spread_result", "port_worst_ns", "port_result")


def number(mapping, key, where):
    value = mapping[key]
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        fail(f"{where}: {key} is {value!r}, not a number")
    return float(value)


def read_measured(path, plan):
    """Figures that clock_report.tcl wrote beside its excerpt, held to the plan."""
    if not pathlib.Path(path).is_file():
        fail(f"{path}: measured file not found")
    try:
        measured = json.loads(pathlib.Path(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON, {error}")
    if not isinstance(measured, dict):
        fail(f"{path}: not an object")
    missing = [key for key in MEASURED_KEYS if key not in measured]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")

    try:
        for corner in CORNERS:
            figures = measured["corners"][corner]
            absent = [key for key in CORNER_KEYS if key not in figures]
            if absent:
                fail(f"{path}: no {', '.join(absent)} at {corner}")
            for key in ("nominal_ns", "spread_ns", "port_worst_ns"):
                number(figures, key, f"{path}, {corner}")
        for key in ("nominal_ns", "spread_ns", "offset_tolerance_ns", "port_window_ns"):
            number(measured["limits"], key, f"{path}, limits")

        groups = {entry["name"]: entry for entry in measured["groups"]}
        planned = {entry["name"]: entry for entry in plan["groups"]}
        if set(groups) != set(planned):
            fail(f"{path}: groups {sorted(groups)} measured, {sorted(planned)} planned")
        for name, entry in groups.items():
            for corner in CORNERS:
                figures = entry["offsets"][corner]
                plan_offset = float(planned[name][f"offset_{corner}_ns"])
                measured_plan = number(figures, "planned_ns", f"{path}, {name} at {corner}")
                if abs(measured_plan - plan_offset) > 0.0005:
                    fail(f"{path}: {name} measured against {measured_plan:+.3f} ns at {corner}, "
                         f"the plan gives {plan_offset:+.3f} ns")
                if figures["measured_ns"] is not None:
                    number(figures, "measured_ns", f"{path}, {name} at {corner}")
                if figures["result"] not in ("pass", "FAIL"):
                    fail(f"{path}: {name} at {corner} has result {figures['result']!r}")
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{path}: malformed measured file ({type(error).__name__}: {error})")
    if measured["result"] not in ("pass", "FAIL"):
        fail(f"{path}: result {measured['result']!r}")
    return measured


def figure_rows(stages):
    """Nominal, spread and port rows, one Measured and Result column pair per stage."""
    limits = stages[0]["limits"]
    rows = []
    for corner in CORNERS:
        row = [f"Nominal insertion, {corner}", f"at most {limits['nominal_ns']:g}" if corner == "ss" else ""]
        for stage in stages:
            figures = stage["corners"][corner]
            row += [f"{figures['nominal_ns']:.3f}", figures["nominal_result"]]
        rows.append(row)
    for corner in CORNERS:
        row = [f"Spread at nominal, {corner}", f"at most {limits['spread_ns']:g}"]
        for stage in stages:
            figures = stage["corners"][corner]
            row += [f"{figures['spread_ns']:.3f}", figures["spread_result"]]
        rows.append(row)
    for corner in CORNERS:
        row = [f"Port registers from mean, {corner}", f"at most {limits['port_window_ns']:g}"]
        for stage in stages:
            figures = stage["corners"][corner]
            row += [f"{figures['port_worst_ns']:.3f}", figures["port_result"]]
        rows.append(row)
    return rows


def offset_rows(stage):
    rows = []
    for entry in stage["groups"]:
        for corner in CORNERS:
            figures = entry["offsets"][corner]
            planned, measured = float(figures["planned_ns"]), figures["measured_ns"]
            if measured is None:
                rows.append([entry["name"], corner, f"{planned:+.3f}", "none", "", figures["result"]])
            else:
                rows.append([entry["name"], corner, f"{planned:+.3f}", f"{float(measured):+.3f}",
                             f"{float(measured) - planned:+.3f}", figures["result"]])
    return rows


def misses(stage, label):
    if not stage["failures"]:
        return [paragraph(f"The clock check {label} met every limit.")]
    count = len(stage["failures"])
    lines = [f"The clock check {label} missed {count} limit{'s' if count > 1 else ''}:", ""]
    lines += [f"- {failure}" for failure in stage["failures"]]
    return lines + [""]


def comparison(run, cts, route):
    tolerance = cts["limits"]["offset_tolerance_ns"]
    text = [heading(2, "Arrivals against the plan")]
    if route is None:
        text.append(paragraph(
            f"No post-route comparison has been made yet, because the routed design of run {run} has "
            "not been measured. The figures below come from the clock tree stage and stand only "
            "until then."))
    text.append(paragraph(
        "Arrivals are measured by scripts/clock_report.tcl as the mean of early and late at each "
        "corner. Nominal insertion is the mean arrival of the flops that the plan leaves alone, and "
        "a group's offset is the mean arrival of its members minus nominal. After routing, each "
        f"group must lie within {tolerance * 1000:.0f} ps of its planned offset at both corners."))

    stages = [cts] if route is None else [cts, route]
    described = [f"after the clock tree stage ({cts['database']}, parasitics {cts['parasitics']})"]
    if route is not None:
        described.append(f"after routing ({route['database']}, parasitics {route['parasitics']})")
    text.append(paragraph(f"Run {run} was measured {' and '.join(described)}. "
                          "Its clock figures are given below in ns."))
    header = ["Figure", "Limit", "Clock tree", "Result"]
    if route is not None:
        header += ["Routed", "Result"]
    text.append(table(header, figure_rows(stages)))
    text.append("")

    offset_header = ["Group", "Corner", "Planned", "Measured", "Difference", "Result"]
    if route is not None:
        text.append(paragraph("Each group's offset after routing is compared with its plan below, in ns."))
        text.append(table(offset_header, offset_rows(route)))
        text.append("")
        outside = sum(1 for row in offset_rows(route) if row[-1] != "pass")
        text.append(paragraph(
            "Every group lies within the tolerance at both corners after routing." if not outside else
            f"{outside} of {2 * len(route['groups'])} group arrivals lie outside the tolerance after routing."))
        text += misses(route, "of the routed design")
        text.append(paragraph("The same comparison after the clock tree stage, on placement "
                              "parasitics, is given below for reference."))
    else:
        text.append(paragraph("Each group's offset after the clock tree stage is compared with its "
                              "plan below, in ns."))
    text.append(table(offset_header, offset_rows(cts)))
    text.append("")
    text += misses(cts, "after the clock tree stage")
    return text


# ============================================================================
# Document
# ============================================================================

def write_document(path, model, counts, pairs, offsets, plan, source, stamp=None, cts=None, route=None):
    settings = model.settings
    ratio = settings.ff_ratio
    reasons = {entry["name"]: entry["reason"] for entry in plan["groups"]}
    members = {entry["name"]: entry["members"] for entry in plan["groups"]}
    kept = [group for group in model.groups if offsets[group] != 0.0]
    left = [group for group in model.groups if offsets[group] == 0.0]
    zero = {group: 0.0 for group in model.groups}
    padded = [key for key in sorted(model.worst)
              if model.repaired(key) and model.hold_after(key, offsets) < 0]
    nominal = (f"{settings.nominal_ss} ns as measured on the tree"
               if settings.measured else
               f"{settings.nominal_ss} ns, the specification's limit, until a tree is measured")

    rule = ".. " + "=" * 76
    text = [rule, ".. skew_plan.rst : clk_smp offset groups and their reasons", rule, ""]
    if stamp:
        run, commit = stamp
        text += [f".. This file is generated by scripts/skew_plan.py from the plan and the clock",
                 f"   measurements of run {run} (commit {commit}). Change the script or its inputs",
                 "   and run it again, never edit this file.", ""]
    else:
        text += [".. This file is generated by scripts/skew_plan.py from the placed design.",
                 "   Change the script or its inputs and run it again, never edit this file.", ""]
    text += ["=" * 25, "Bolsena-DCR skew plan", "=" * 25, ""]

    # Schedule
    text.append(heading(1, "Schedule"))
    text.append(paragraph(
        "A few register groups on clk_smp are clocked apart from the nominal insertion delay, "
        "which is the mean arrival of the flops that the plan leaves alone. The clock tree stage "
        "reads the offsets from the plan file, skew_plan.json. Early groups hang on a tap of the "
        "trunk ahead of the main tree, and late groups get delay cells on their leaf nets. The "
        "groups that the plan keeps are listed below, with offsets from nominal at each corner in ns. "
        "A negative offset is early."))
    rows = [[f"``{group}``", summary(members[group]), f"{offsets[group]:+.3f}",
             f"{offsets[group] * ratio:+.3f}", reasons[group]]
            for group in kept]
    if rows:
        text.append(list_table(["Group", "Members", "Offset ss", "Offset ff", "Reason"],
                               rows, [12, 34, 8, 8, 38]))
    else:
        text.append("No group gains from an offset, so every register is at nominal.")
    text.append("")
    text.append(paragraph(
        f"Nominal is taken as {nominal}. The offsets at ff are those at ss times {ratio}, the ratio "
        "of insertion at ff to insertion at ss "
        f"{'on a stock trial tree' if ratio == FF_RATIO else 'on the measured tree'}."))
    served = [group for group in kept if group not in PIN_TIMED]
    if served:
        text.append(paragraph(
            "The register path that each offset serves, the group's worst at zero offsets, is given "
            "below with its setup slack at ss in ns before and after the offsets. A pin-timed group "
            "serves its ports instead, as its reason states."))
        rows = []
        for group in served:
            found = worst_path(model, pairs, offsets, group)
            if found:
                pair, planned = found
                rows.append([group, f"``{instance(pair['from'])}``", f"``{instance(pair['to'])}``",
                             f"{pair['setup']:.3f}", f"{planned:.3f}"])
        text.append(table(["Group", "From", "To", "Setup ss", "Planned"], rows))
        text.append("")
    if padded:
        worst = min(model.hold_after(key, offsets) for key in padded)
        count = sum(model.worst[key][2] for key in padded)
        names = ", ".join(f"{key[0]} to {key[1]}" for key in padded)
        text.append(paragraph(
            f"The pin-timed offsets open hold paths ({names}) on {count} register pairs, by at most "
            f"{-worst:.3f} ns at ff. Hold repair pads them, and every such pair keeps at least "
            f"{PAD_ROOM_NS} ns of setup slack at ss after the padding."))

    # Measured arrivals
    if cts is None:
        text.append(heading(2, "Arrivals against the plan"))
        text.append(paragraph("No clock tree has been measured against this plan yet."))
    else:
        text += comparison(stamp[0], cts, route)

    # Groups at nominal
    text.append(heading(3, "Groups at nominal"))
    if left:
        text.append(paragraph(
            "The candidate groups below gain too little from an offset at this placement to be worth "
            "a branch of the tree, so their registers stay at nominal."))
        text.append(table(["Group", "Members", "Worst setup ns"],
                          [[group, counts[group], f"{own_worst(model, offsets, group):.3f}"] for group in left]))
        text.append("")
    else:
        text.append(paragraph("Every candidate group is kept."))
    text.append(paragraph(
        "The self-loops of the NCO and CIC accumulators start and end on one register, so an "
        "offset cannot lend them time, and they are not candidates."))

    # Constraints
    text.append(heading(4, "Constraints"))
    inner = sum(1 for pair in pairs if pair["from_group"] == pair["to_group"])
    text.append(paragraph(
        f"The placed design ({source}) has {len(pairs)} register pairs with a path between a "
        f"candidate register and another clk_smp register, with SRAM clock pins counted as "
        f"registers. Each pair gives two difference constraints, {2 * len(pairs)} in all. Setup is "
        f"taken at ss and hold at ff, with ideal clocks, the SDC's uncertainty and its 5% data "
        f"derate. The {inner} pairs within one group are left out, since an offset does not "
        f"change them. Each other pair gives"))
    text.append(".. code-block:: text")
    text.append("")
    text.append("   S + x(to) - x(from) - d (|x(from)| + |x(to)|) >= T        setup at ss")
    text.append("   H - r (x(to) - x(from)) - d r (|x(from)| + |x(to)|) >= 0  hold at ff")
    text.append("")
    text.append(paragraph(
        f"where S and H are the pair's worst setup and hold slack at zero offsets, x is the offset "
        f"of each end at ss, d is the clock derate of {CLOCK_DERATE} on each offset's own branch, "
        f"and r is {ratio}. Every offset lies "
        f"within {BOUND_NS} ns of nominal. This is the difference-constraint form of the skew "
        "schedule in \"Design and Synthesis of Self-healing Memristive Circuits for Timing "
        "Resilient Design\", section VI, used here before layout with fixed offsets."))
    text.append(paragraph(
        "Bellman-Ford solves the system on a 1 ps grid. The target T is raised by bisection until "
        "the worst pairs can go no higher, these are held there, and the rest are raised again, "
        f"until every pair reaches {settings.enough} ns. That is the spread limit plus the clock "
        "derate of two nominal branches, which ideal clocks leave out. Each offset is then drawn "
        f"as close to zero as the others allow, and a group that gains less than "
        f"{settings.min_gain} ns of worst setup slack returns to nominal. Hold on a pair with a "
        "pin-timed group is left to hold repair, which must leave the pair "
        f"{PAD_ROOM_NS} ns of setup slack."))
    text.append("The solve gives the figures below.")
    text.append("")
    text.append(table(["Figure", "Value ns"], [
        ["Worst setup slack, all offsets zero", f"{min(model.setup_after(k, zero) for k in model.worst):.3f}"],
        ["Worst setup slack, planned offsets", f"{min(model.setup_after(k, offsets) for k in model.worst):.3f}"],
        ["Worst hold slack, all offsets zero", f"{min(model.hold_after(k, zero) for k in model.worst):.3f}"]]))
    text.append("")

    # Pairs between groups
    text.append(heading(5, "Pairs between groups"))
    text.append(paragraph(
        "The worst slack of each ordered pair of groups is given below in ns, at zero offsets and "
        "with the planned ones."))
    rows = []
    for key in sorted(model.worst):
        setup, hold, count = model.worst[key]
        hold_planned = model.hold_after(key, offsets)
        rows.append([key[0], key[1], count, f"{setup:.3f}", f"{model.setup_after(key, offsets):.3f}",
                     f"{hold:.3f}", f"{hold_planned:.3f}", "padded" if key in padded else ""])
    text.append(table(["From", "To", "Pairs", "Setup ss", "Planned", "Hold ff", "Planned", "Repair"], rows))

    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(path).write_text("\n".join(text) + "\n")


# ============================================================================
# Commands
# ============================================================================

def settings_from(arguments):
    arguments.measured = arguments.nominal_ss is not None
    if arguments.nominal_ss is None:
        arguments.nominal_ss = NOMINAL_MAX_NS
    if not 0 < arguments.ff_ratio <= 1:
        fail(f"ff ratio {arguments.ff_ratio} outside 0 to 1")
    return arguments


def candidate_groups(members):
    return sorted(group for group in members if group != NOMINAL)


def command_solve(arguments):
    settings = settings_from(arguments)
    pairs = read_paths(arguments.paths)
    members = read_members(arguments.members)
    groups = candidate_groups(members)
    unknown = {pair[side] for pair in pairs for side in ("from_group", "to_group")} - {NOMINAL, *groups}
    if unknown:
        fail(f"groups {sorted(unknown)} have no members")

    model = Model(group_pairs(pairs), groups, settings)
    for group in groups:
        if model.lower[group] > model.upper[group]:
            fail(f"infeasible: {group} must lie between {model.lower[group]:.3f} and {model.upper[group]:.3f} ns")

    offsets, targets = solve(model)
    offsets, gains = prune(model, offsets)
    found = violations(model, offsets)
    if found:
        fail("the solution breaks its own constraints:\n  " + "\n  ".join(found))

    plan = write_plan(arguments.plan, model, members, offsets, targets, gains)
    if arguments.doc:
        counts = {group: len(members[group]) for group in groups}
        write_document(arguments.doc, model, counts, pairs, offsets, plan, arguments.source or arguments.paths)

    zero = {group: 0.0 for group in groups}
    print(f"skew_plan: {len(pairs)} register pairs, {2 * len(pairs)} constraints, "
          f"{len(model.worst)} group pairs")
    print(f"skew_plan: worst setup slack {min(model.setup_after(k, zero) for k in model.worst):.3f} ns "
          f"at zero, {min(model.setup_after(k, offsets) for k in model.worst):.3f} ns planned")
    for group in groups:
        before, after = gains[group]
        state = "kept" if offsets[group] != 0.0 else "nominal"
        print(f"skew_plan: {group:<14s} {state:<8s} ss {offsets[group]:+.3f} ff "
              f"{offsets[group] * settings.ff_ratio:+.3f} ns, worst setup {before:.3f} -> {after:.3f}")
    print(f"skew_plan: {len(plan['groups'])} groups written to {arguments.plan}")


def planned_model(arguments):
    """The plan with its register pairs, and what it breaks of the bound and hold constraints."""
    settings = settings_from(arguments)
    pairs = read_paths(arguments.paths)
    try:
        with open(arguments.plan) as handle:
            plan = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{arguments.plan}: {error}")
    if plan.get("nominal_ss_ns") is not None and not settings.measured:
        settings.nominal_ss = float(plan["nominal_ss_ns"])
        settings.measured = True
    offsets = offsets_of(plan)
    groups = sorted({pair[side] for pair in pairs for side in ("from_group", "to_group")} - {NOMINAL})
    unknown = set(offsets) - set(groups)
    if unknown:
        fail(f"plan groups {sorted(unknown)} have no pairs")
    model = Model(group_pairs(pairs), groups, settings)
    for group in groups:
        offsets.setdefault(group, 0.0)
    found = violations(model, offsets)
    for entry in plan["groups"]:
        expected = round(float(entry["offset_ss_ns"]) * settings.ff_ratio, 3)
        if abs(float(entry["offset_ff_ns"]) - expected) > 0.0015:
            found.append(f"{entry['name']}: ff offset {entry['offset_ff_ns']} ns, "
                         f"{expected} ns from the ss offset")
    return model, pairs, plan, offsets, found


def command_check(arguments):
    _, _, _, _, found = planned_model(arguments)
    if found:
        for line in found:
            print(f"FAIL  {line}")
        fail(f"{arguments.plan}: {len(found)} violations")
    print(f"skew_plan: {arguments.plan} meets the bound and every hold constraint")


def command_doc(arguments):
    if arguments.route is None and not arguments.cts_only:
        fail("no post-route measurement given, and --cts-only not set")
    if arguments.route is not None and arguments.cts_only:
        fail("--cts-only with a post-route measurement")
    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        fail(f"commit {arguments.commit!r} is not a hash")

    model, pairs, plan, offsets, found = planned_model(arguments)
    if found:
        fail(f"{arguments.plan} fails its own check, first: {found[0]}")
    members = read_members(arguments.members)
    missing = set(model.groups) - set(members)
    if missing:
        fail(f"{arguments.members}: no members for {sorted(missing)}")
    counts = {group: len(members[group]) for group in model.groups}

    cts = read_measured(arguments.cts, plan)
    route = read_measured(arguments.route, plan) if arguments.route is not None else None
    if route is not None and route["parasitics"] != "read from SPEF":
        fail(f"{arguments.route}: measured with parasitics {route['parasitics']}, not on the routed design")
    write_document(arguments.out, model, counts, pairs, offsets, plan, arguments.source,
                   (arguments.run, arguments.commit), cts, route)
    stage = "clock tree stage only" if route is None else "clock tree stage and routing"
    print(f"skew_plan: {arguments.out} written for run {arguments.run}, {stage}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    solve_parser = commands.add_parser("solve", help="plan the offsets")
    solve_parser.add_argument("paths", help="register pairs from skew_paths.tcl")
    solve_parser.add_argument("members", help="group members from skew_paths.tcl")
    solve_parser.add_argument("--plan", required=True, help="plan file for the clock tree stage")
    solve_parser.add_argument("--doc", help="plan document to write")
    solve_parser.add_argument("--source", help="database named in the document")

    check_parser = commands.add_parser("check", help="hold a plan to the bound and hold constraints")
    check_parser.add_argument("paths", help="register pairs from skew_paths.tcl")
    check_parser.add_argument("plan", help="plan file")

    doc_parser = commands.add_parser("doc", help="write the plan document with its measured arrivals")
    doc_parser.add_argument("paths", help="register pairs from skew_paths.tcl")
    doc_parser.add_argument("members", help="group members from skew_paths.tcl")
    doc_parser.add_argument("plan", help="plan file")
    doc_parser.add_argument("cts", help="measured figures after the clock tree stage, from clock_report.tcl")
    doc_parser.add_argument("route", nargs="?", help="measured figures after routing, from clock_report.tcl")
    doc_parser.add_argument("--cts-only", action="store_true",
                            help="interim document without the post-route comparison")
    doc_parser.add_argument("--run", required=True, help="run name, such as r013")
    doc_parser.add_argument("--commit", required=True, help="commit of the run")
    doc_parser.add_argument("--source", default="3_1_gplace.odb", help="database of the register pairs")
    doc_parser.add_argument("--out", required=True, help="document to write")

    for sub in (solve_parser, check_parser, doc_parser):
        sub.add_argument("--nominal-ss", type=float, help="measured nominal insertion at ss, ns")
        sub.add_argument("--ff-ratio", type=float, default=FF_RATIO)
        sub.add_argument("--enough", type=float, default=ENOUGH_NS)
        sub.add_argument("--min-gain", type=float, default=MIN_GAIN_NS)

    arguments = parser.parse_args()
    if arguments.command == "solve":
        command_solve(arguments)
    elif arguments.command == "check":
        command_check(arguments)
    else:
        command_doc(arguments)


if __name__ == "__main__":
    main()
