#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py : hand-off LEF and Liberty against the final block
# ------------------------------------------------------------------

import argparse
import bisect
import re
import sys
from pathlib import Path

# ==================================================================
# Limits
# ==================================================================

# Liberty against flat timing, ns. Setup values agree to the Liberty's
# rounding. A clock-to-output table takes the block's own net to the pin
# as a lump on its driver, where flat timing sees the net's resistance
# as well, which gave 11 ps at chirp_addr[0] with 0.20 pF of wire on the
# placed block.
TOLERANCE_NS  = 0.025

OBS_LAYERS    = ["met1", "met2", "met3", "met4"]
COMPARED      = {"setup_rising", "setup_falling", "rising_edge", "falling_edge"}
NOT_COMPARED  = {"hold_rising", "hold_falling", "min_clock_tree_path", "max_clock_tree_path"}
TABLES        = {"cell_rise", "cell_fall", "rise_transition", "fall_transition",
                 "rise_constraint", "fall_constraint"}

failures = []


class Unreadable(Exception):
    pass


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def unreadable(path, number, text):
    raise Unreadable(f"{path}:{number}: line not understood: {text.strip()}")


# ==================================================================
# LEF abstract
# ==================================================================

def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": set()}
    state = "top"
    pin = None
    layer = None
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        words = text.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if state == "top":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if key == "UNITS":
                state = "units"
            elif key == "MACRO" and macro.get("name") is None:
                macro["name"] = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                unreadable(path, number, text)
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "top"
            elif key != "DATABASE":
                unreadable(path, number, text)
        elif state == "macro":
            if key in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            if key == "ORIGIN" and words[1:4] == ["0", "0", ";"]:
                continue
            if key == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (nm(words[1]), nm(words[3]))
            elif key == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                name = words[1]
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
            elif words == ["END", macro["name"]]:
                state = "top"
            else:
                unreadable(path, number, text)
        elif state == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "SHAPE" or key.startswith("ANTENNA"):
                continue
            elif words == ["PORT"]:
                state = "port"
            elif words == ["END", name]:
                state = "macro"
            else:
                unreadable(path, number, text)
        elif state == "done":
            unreadable(path, number, text)
        elif state in ("port", "obs"):
            if key == "LAYER" and words[2:] == [";"]:
                layer = words[1]
                if state == "obs":
                    macro["obs"].add(layer)
            elif key == "RECT" and len(words) == 6 and layer:
                if state == "port":
                    pin["shapes"].append(box(layer, *map(nm, words[1:5])))
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
                layer = None
            else:
                unreadable(path, number, text)
    if state != "done" or macro["size"] is None:
        raise Unreadable(f"{path}: no complete MACRO with SIZE and END LIBRARY")
    return macro


def nm(text):
    return round(float(text) * 1000)


def box(layer, x1, y1, x2, y2):
    return (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# ==================================================================
# DEF pins
# ==================================================================

# Pin shapes turned by the pin's orientation, about its origin
ORIENT = {
    "N":  lambda x, y: (x, y),   "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),  "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),   "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    units = die = count = None
    section = []
    with open(path) as stream:
        for text in stream:
            words = text.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(v) for v in re.findall(r"-?\d+", text)]
                if len(points) != 4:
                    raise Unreadable(f"{path}: DIEAREA is not a rectangle: {text.strip()}")
                die = points
            elif words[0] == "PINS":
                count = int(words[1])
            elif words[:2] == ["END", "PINS"]:
                break
            elif count is not None:
                section.append(text)
    if units is None or die is None or count is None:
        raise Unreadable(f"{path}: UNITS, DIEAREA or PINS missing")

    def scale(value):
        return round(int(value) * 1000 / units)

    pins = {}
    for statement in " ".join(section).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: pin statement not understood: {statement.strip()[:80]}")
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        pins[words[1]] = pin
        ports = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unreadable(f"{path}: pin {words[1]}: '{words[index]}' not understood")
            key = words[index + 1]
            index += 2
            following = index
            while following < len(words) and words[following] != "+":
                following += 1
            fields = words[index:following]
            if key in ("NET", "SPECIAL") or key.startswith("ANTENNA"):
                pass
            elif key == "DIRECTION":
                pin["direction"] = fields[0]
            elif key == "USE":
                pin["use"] = fields[0]
            elif key == "PORT":
                ports.append({"shapes": [], "at": None})
            elif key == "LAYER" and len(fields) >= 9 and fields[-8] == "(":
                if not ports:
                    ports.append({"shapes": [], "at": None})
                corners = [int(v) for v in fields[-8:] if v not in "()"]
                ports[-1]["shapes"].append((fields[0], corners))
            elif key in ("PLACED", "FIXED", "COVER") and len(fields) == 5 and fields[4] in ORIENT:
                if not ports:
                    ports.append({"shapes": [], "at": None})
                ports[-1]["at"] = (int(fields[1]), int(fields[2]), fields[4])
            else:
                raise Unreadable(f"{path}: pin {words[1]}: '+ {key} {' '.join(fields)}' not understood")
            index = following
        for port in ports:
            if port["shapes"] and port["at"] is None:
                raise Unreadable(f"{path}: pin {words[1]} has shapes but no location")
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                x, y, orient = port["at"]
                turn = ORIENT[orient]
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                pin["shapes"].append(box(layer, *(scale(v) for v in (
                    x + ax - die[0], y + ay - die[1], x + bx - die[0], y + by - die[1]))))
    if len(pins) != count:
        raise Unreadable(f"{path}: PINS {count} but {len(pins)} read")
    size = (scale(die[2] - die[0]), scale(die[3] - die[1]))
    return size, pins


def check_lef(lef_path, def_path):
    lef = read_lef(lef_path)
    size, pins = read_def(def_path)
    print(f"LEF {lef_path} against {def_path}")

    if lef["size"] != size:
        fail(f"LEF SIZE {um(lef['size'])} against the DEF's die {um(size)}")
    else:
        print(f"  size {um(size)}, equal")

    for name in sorted(set(pins) - set(lef["pins"])):
        fail(f"pin {name} is in the DEF but not in the LEF")
    for name in sorted(set(lef["pins"]) - set(pins)):
        fail(f"pin {name} is in the LEF but not in the DEF")
    equal = 0
    for name in sorted(set(pins) & set(lef["pins"])):
        abstract, layout = lef["pins"][name], pins[name]
        mismatch = False
        for field in ("direction", "use"):
            if abstract[field] != layout[field]:
                fail(f"pin {name}: {field} {abstract[field]} in the LEF, {layout[field]} in the DEF")
                mismatch = True
        if sorted(abstract["shapes"]) != sorted(layout["shapes"]):
            only_lef = sorted(set(abstract["shapes"]) - set(layout["shapes"]))
            only_def = sorted(set(layout["shapes"]) - set(abstract["shapes"]))
            fail(f"pin {name}: shapes differ, LEF only {shapes(only_lef)}, DEF only {shapes(only_def)}")
            mismatch = True
        if not abstract["shapes"]:
            fail(f"pin {name} has no shape")
            mismatch = True
        equal += not mismatch
    supply = [name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    print(f"  {equal} of {len(pins)} pins equal in direction, use, layer and shapes "
          f"({len(supply)} supply: {' '.join(sorted(supply))})")

    for use in ("POWER", "GROUND"):
        if not any(lef["pins"][name]["use"] == use for name in supply):
            fail(f"LEF has no supply pin with USE {use}")
    missing = [layer for layer in OBS_LAYERS if layer not in lef["obs"]]
    if missing:
        fail(f"LEF has no obstruction on {' '.join(missing)}")
    else:
        print(f"  obstructions on {' '.join(sorted(lef['obs']))}")
    return set(lef["pins"])


def um(size):
    return f"{size[0] / 1000:.3f} x {size[1] / 1000:.3f} um"


def shapes(items):
    if not items:
        return "none"
    text = ", ".join(f"{layer} ({x1 / 1000:.3f} {y1 / 1000:.3f} {x2 / 1000:.3f} {y2 / 1000:.3f})"
                     for layer, x1, y1, x2, y2 in items[:3])
    return text + (f" and {len(items) - 3} more" if len(items) > 3 else "")


# ==================================================================
# Liberty timing model
# ==================================================================

GROUP     = re.compile(r"^(\w+)\s*\(([^()]*)\)\s*\{$")
SIMPLE    = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
COMPLEX   = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    stack = [Group("file", "")]
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        line = re.sub(r"/\*.*?\*/", "", text).strip()
        if not line:
            continue
        if match := GROUP.match(line):
            group = Group(*match.groups())
            stack[-1].children.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                unreadable(path, number, text)
            stack.pop()
        elif match := COMPLEX.match(line):
            stack[-1].attributes[match[1]] = re.findall(r'"([^"]*)"', match[2]) or [match[2].strip()]
        elif match := SIMPLE.match(line):
            stack[-1].attributes[match[1]] = match[2].strip('"')
        else:
            unreadable(path, number, text)
    if len(stack) != 1 or len(stack[0].find("library")) != 1:
        raise Unreadable(f"{path}: groups not closed, or not one library")
    return stack[0].find("library")[0]


def numbers(values):
    return [float(value) for value in ",".join(values).split(",")]


def liberty_arcs(path):
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ns" or \
            library.attributes.get("capacitive_load_unit") != ["1,pF"]:
        raise Unreadable(f"{path}: time unit must be 1ns and load unit 1 pF")
    templates = {group.name: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, one expected")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]

    directions = {}
    arcs = {}
    for pin in pins:
        directions[pin.name] = pin.attributes.get("direction")
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            if kind in NOT_COMPARED:
                continue
            if kind not in COMPARED or not related:
                raise Unreadable(f"{path}: pin {pin.name}: a {kind} arc from {related}, which this check "
                                 "does not compare")
            tables = {}
            for table in timing.children:
                if table.kind not in TABLES or "values" not in table.attributes:
                    raise Unreadable(f"{path}: pin {pin.name}: {table.kind} not understood")
                index = table.attributes.get("index_1")
                if index is None and table.name != "scalar":
                    index = templates[table.name].attributes["index_1"]
                tables[table.kind] = (numbers(index) if index else None, numbers(table.attributes["values"]))
            key = (pin.name, kind, related)
            if key in arcs:
                raise Unreadable(f"{path}: pin {pin.name}: two {kind} arcs from {related}")
            arcs[key] = tables
    return directions, arcs


def evaluate(table, load):
    index, values = table
    if index is None:
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise Unreadable("a load table whose index and values differ in length")
    # Linear between points and beyond the ends, as the timer does
    at = min(max(bisect.bisect_right(index, load), 1), len(index) - 1)
    x0, x1, y0, y1 = index[at - 1], index[at], values[at - 1], values[at]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def liberty_value(tables, kind, load):
    names = ("rise_constraint", "fall_constraint") if kind.startswith("setup") else ("cell_rise", "cell_fall")
    found = [evaluate(tables[name], load) for name in names if name in tables]
    if not found:
        raise Unreadable(f"arc {kind} has none of {' '.join(names)}")
    return max(found)


# ==================================================================
# Flat timing table
# ==================================================================

def read_flat(path):
    ports = {}
    arcs = {}
    through = []
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        fields = text.split("\t")
        if fields[0] == "port" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif fields[0] in ("setup_rising", "setup_falling") and len(fields) == 4:
            arcs[(fields[1], fields[0], fields[2])] = (float(fields[3]), 0.0)
        elif fields[0] in ("rising_edge", "falling_edge") and len(fields) == 5:
            arcs[(fields[1], fields[0], fields[2])] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "through" and len(fields) == 2:
            through.append(fields[1])
        else:
            unreadable(path, number, text)
    return ports, arcs, sorted(set(through))


def check_liberty(corner, lib_path, flat_path, lef_pins):
    directions, model = liberty_arcs(lib_path)
    ports, flat, through = read_flat(flat_path)
    print(f"\nLiberty {lib_path} against flat timing at {corner}")

    for name in sorted(set(ports) - set(directions)):
        fail(f"{corner}: port {name} is in the layout but not in the Liberty")
    for name in sorted(set(directions) - set(ports)):
        fail(f"{corner}: pin {name} is in the Liberty but not in the layout")
    # The model writes the supply ports as plain inputs
    for name in sorted(set(directions) & set(ports)):
        if ports[name] not in ("power", "ground") and directions[name] != ports[name]:
            fail(f"{corner}: pin {name} is {directions[name]} in the Liberty, {ports[name]} in the layout")
    if lef_pins != set(directions):
        fail(f"{corner}: LEF and Liberty pins differ: "
             f"{' '.join(sorted(lef_pins ^ set(directions))[:6])}")
    for name in through:
        fail(f"{corner}: {name} is reached from an input, an arc that this check does not compare")

    for key in sorted(set(flat) - set(model)):
        fail(f"{corner}: {key[0]} {key[1]} from {key[2]} is in the flat timing but not in the Liberty")
    for key in sorted(set(model) - set(flat)):
        fail(f"{corner}: {key[0]} {key[1]} from {key[2]} is in the Liberty but not in the flat timing")

    rows = []
    for key in sorted(set(model) & set(flat)):
        port, kind, clock = key
        flat_value, load = flat[key]
        lib_value = liberty_value(model[key], kind, load)
        rows.append((port, kind, clock, lib_value, flat_value, lib_value - flat_value))
    if not rows:
        fail(f"{corner}: no arc compared")
        return

    print(f"  {'port':<18} {'arc':<14} {'clock':<9} {'liberty ns':>10} {'flat ns':>10} {'diff ps':>8}")
    for port, kind, clock, lib_value, flat_value, difference in rows:
        mark = "" if abs(difference) <= TOLERANCE_NS else "  over"
        print(f"  {port:<18} {kind:<14} {clock:<9} {lib_value:>10.3f} {flat_value:>10.3f} "
              f"{difference * 1000:>8.1f}{mark}")
    worst = max(rows, key=lambda row: abs(row[5]))
    print(f"  {len(rows)} arcs, largest difference {worst[5] * 1000:.1f} ps ({worst[0]} {worst[1]}), "
          f"tolerance {TOLERANCE_NS * 1000:.0f} ps")
    for port, kind, clock, lib_value, flat_value, difference in rows:
        if abs(difference) > TOLERANCE_NS:
            fail(f"{corner}: {port} {kind} from {clock}: Liberty {lib_value:.3f} ns, "
                 f"flat {flat_value:.3f} ns")


# ==================================================================
# Main
# ==================================================================

def corner_file(text):
    corner, separator, path = text.partition("=")
    if not separator or not corner or not path:
        raise argparse.ArgumentTypeError(f"'{text}' is not CORNER=FILE")
    return corner, path


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off LEF and Liberty back against the final block.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", type=corner_file, action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--flat", type=corner_file, action="append", required=True,
                        help="CORNER=FILE, from check_views.tcl")
    args = parser.parse_args()

    libraries, tables = dict(args.liberty), dict(args.flat)
    if set(libraries) != set(tables):
        fail(f"corners of --liberty ({' '.join(libraries)}) and --flat ({' '.join(tables)}) differ")
    paths = [args.lef, args.def_file, *libraries.values(), *tables.values()]
    for path in paths:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f"{path} is missing or empty")
    if failures:
        return 1

    try:
        lef_pins = check_lef(args.lef, args.def_file)
        for corner in sorted(libraries):
            check_liberty(corner, libraries[corner], tables[corner], lef_pins)
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")

    if failures:
        print(f"\ncheck_views: FAIL, {len(failures)} findings")
        return 1
    print("\ncheck_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
