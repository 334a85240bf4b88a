#!/usr/bin/env python3
# ==========================================================================
# compare_pins.py
# Pin positions of two bonito revisions compared
# ==========================================================================

import re
import sys

USAGE = "usage: compare_pins.py BASE.def REDUCED.def"

# Share of the outline height at the north end of the west and east edges
# that no pin may use in either revision
NORTH_STRIP = 0.05
SIDES = ("west", "east", "south")

# Transform of a pin shape by its placement orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# --------------------------------------------------------------------------
# DEF reading
# --------------------------------------------------------------------------

def read_def(path):
    """Returns the die box and the signal pins, each name with its shapes."""
    units = None
    die = None
    pins = {}
    text = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    sys.exit(f"{path}: the outline is not a rectangle")
                die = (min(points[0], points[2]), min(points[1], points[3]),
                       max(points[0], points[2]), max(points[1], points[3]))
            elif re.match(r"PINS\s+\d+", line):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    if not inside:
        sys.exit(f"{path}: no PINS section")

    for statement in " ".join(text).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        if "+ SPECIAL" in statement or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        shapes = []
        for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not place:
                sys.exit(f"{path}: pin {name} is not placed")
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            transform = ORIENTATIONS[orientation]
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s*LAYER\s+(\S+)(?:\s+\S+\s+\S+)*?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [transform(int(x0), int(y0)), transform(int(x1), int(y1))]
                xs = [origin_x + corner[0] for corner in corners]
                ys = [origin_y + corner[1] for corner in corners]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        if not shapes:
            sys.exit(f"{path}: pin {name} has no shape")
        pins[name] = shapes
    return units, die, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    if x0 == die[0]:
        return "west"
    if x1 == die[2]:
        return "east"
    if y0 == die[1]:
        return "south"
    if y1 == die[3]:
        return "north"
    return None


# --------------------------------------------------------------------------
# Checks of one revision
# --------------------------------------------------------------------------

def sort_edges(label, units, die, pins, faults):
    """Groups the pins by edge in order along it and notes placement faults."""
    strip_bottom = die[3] - NORTH_STRIP * (die[3] - die[1])
    edges = {side: [] for side in SIDES}
    for name, shapes in pins.items():
        sides = {edge_of(shape, die) for shape in shapes}
        if len(sides) != 1 or None in sides:
            faults.append(f"{label}: {name} is not on exactly one edge of the outline")
            continue
        side = sides.pop()
        if side == "north":
            faults.append(f"{label}: {name} is on the north edge")
            continue
        if side in ("west", "east") and max(shape[4] for shape in shapes) > strip_bottom:
            faults.append(f"{label}: {name} on the {side} edge reaches {max(shape[4] for shape in shapes) / units:.3f} um,"
                          f" inside the northern 5% from {strip_bottom / units:.3f} um")
        low, high = (1, 3) if side == "south" else (2, 4)
        centre = sum(shape[low] + shape[high] for shape in shapes) / (2.0 * len(shapes))
        edges[side].append((centre, name))
    return {side: [name for _, name in sorted(entries)] for side, entries in edges.items()}


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    faults = []
    revisions = []
    for path in sys.argv[1:]:
        units, die, pins = read_def(path)
        revisions.append((path, units, die, pins, sort_edges(path, units, die, pins, faults)))
    (base_path, base_units, base_die, base_pins, base_edges), \
        (reduced_path, reduced_units, reduced_die, reduced_pins, reduced_edges) = revisions

    if base_units != reduced_units:
        faults.append(f"the DEF units differ ({base_units:g} and {reduced_units:g})")
    if base_die[:3] != reduced_die[:3]:
        faults.append("the west, south or east edge of the outline moved")
    for name in sorted(set(base_pins) ^ set(reduced_pins)):
        faults.append(f"{name} is in only one of the two layouts")

    compared = 0
    for side in SIDES:
        for position, (base_name, reduced_name) in enumerate(zip(base_edges[side], reduced_edges[side])):
            if base_name != reduced_name:
                faults.append(f"{side} edge, position {position}: {base_name} in the base, {reduced_name} in the reduced revision")
                break
        if len(base_edges[side]) != len(reduced_edges[side]):
            faults.append(f"{side} edge: {len(base_edges[side])} pins in the base, {len(reduced_edges[side])} in the reduced revision")
        for name in base_edges[side]:
            if name not in reduced_pins:
                continue
            compared += 1
            if sorted(base_pins[name]) != sorted(reduced_pins[name]):
                layer, x0, y0, x1, y1 = base_pins[name][0]
                moved = reduced_pins[name][0]
                faults.append(f"{name}: {layer} ({x0} {y0}) ({x1} {y1}) in the base,"
                              f" {moved[0]} ({moved[1]} {moved[2]}) ({moved[3]} {moved[4]}) in the reduced revision")

    for fault in faults:
        print(f"FAIL  {fault}")
    counts = ", ".join(f"{len(base_edges[side])} {side}" for side in SIDES)
    if faults:
        print(f"compare_pins: {len(faults)} faults between {base_path} and {reduced_path}")
        sys.exit(1)
    if compared == 0:
        sys.exit("compare_pins: no pin compared")
    print(f"compare_pins: {compared} pins ({counts}) keep layer, position and order; none in the northern 5%")


if __name__ == "__main__":
    main()
