#!/usr/bin/env python3
# ==========================================================================
# abstract.py
# Obstructions of the hand-off abstract, from the final layout's shapes
# ==========================================================================

"""Usage: abstract.py PIN_LEF SHAPES LEF [CELL]

PIN_LEF is the layout tool's abstract of the block, whose pins (shapes,
direction, use and antenna figures) are kept as written. SHAPES is the
table that flow/views.tcl queries from the final database: the outline,
each routing layer's spacing, every pin shape and every TopMetal1 shape
of the block's nets. LEF is written with the obstructions replaced:

- Metal1 to Metal5 are obstructed over the whole outline except, around
  each signal pin shape on the pin's layer, a window that holds the pin,
  the strip from the pin to the nearest edge of the outline (its access
  region), and a margin of the layer's widest spacing around both. The
  widest spacing is the one that a router keeps from a wide obstruction,
  and it is at least the layer's minimum spacing.
- TopMetal1 is obstructed only where the block has a shape that is not a
  supply strap; the straps are the VDD and VSS pins and stay clear.
- TopMetal2 carries nothing.

CELL renames the macro, for a derivative of the block (default bonito).
"""

import re
import sys

BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"


def read_shapes(path):
    shapes = {"units": None, "die": None, "spacing": {}, "pins": [], "top": []}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "units" and len(fields) == 2:
                shapes["units"] = int(fields[1])
            elif kind == "die" and len(fields) == 5:
                shapes["die"] = tuple(int(value) for value in fields[1:])
            elif kind == "layer" and len(fields) == 4:
                shapes["spacing"][fields[1]] = (int(fields[2]), int(fields[3]))
            elif kind == "pin" and len(fields) == 8:
                name, use, layer = fields[1:4]
                shapes["pins"].append((name, use, layer, tuple(int(value) for value in fields[4:])))
            elif kind == "shape" and len(fields) == 7:
                net, layer = fields[1:3]
                shapes["top"].append((net, layer, tuple(int(value) for value in fields[3:])))
            else:
                raise ValueError(f"{path}, line {number}: cannot read '{line.strip()}'")
    if shapes["units"] is None or shapes["die"] is None:
        raise ValueError(f"{path}: no units or die line")
    for layer in BLOCKED_LAYERS + (SUPPLY_LAYER,):
        if layer not in shapes["spacing"]:
            raise ValueError(f"{path}: no spacing of {layer}")
    return shapes


def access_window(box, die, margin):
    """The pin, the strip to the nearest outline edge and the margin, clipped to the outline."""
    x0, y0, x1, y1 = box
    dx0, dy0, dx1, dy1 = die
    gaps = {"west": x0 - dx0, "east": dx1 - x1, "south": y0 - dy0, "north": dy1 - y1}
    edge = min(gaps, key=lambda side: (gaps[side], side))
    if edge == "west":
        x0 = dx0
    elif edge == "east":
        x1 = dx1
    elif edge == "south":
        y0 = dy0
    else:
        y1 = dy1
    return (max(dx0, x0 - margin), max(dy0, y0 - margin), min(dx1, x1 + margin), min(dy1, y1 + margin))


def complement(outline, holes):
    """The outline less the holes, as rectangles: rows of the holes' y
    coordinates, runs along each row, and equal runs of adjacent rows merged."""
    xs = sorted({outline[0], outline[2]} | {value for hole in holes for value in (hole[0], hole[2])})
    ys = sorted({outline[1], outline[3]} | {value for hole in holes for value in (hole[1], hole[3])})
    rows = []
    for low, high in zip(ys, ys[1:]):
        cuts = sorted((hole[0], hole[2]) for hole in holes if hole[1] < high and hole[3] > low)
        runs = []
        start = outline[0]
        for cut_low, cut_high in cuts:
            if cut_low > start:
                runs.append((start, cut_low))
            start = max(start, cut_high)
        if start < outline[2]:
            runs.append((start, outline[2]))
        rows.append((low, high, runs))
    rectangles = []
    open_runs = {}
    for low, high, runs in rows:
        following = {}
        for run in runs:
            following[run] = open_runs.pop(run, low)
        for run, start in open_runs.items():
            rectangles.append((run[0], start, run[1], low))
        open_runs = following
        last = high
    for run, start in open_runs.items():
        rectangles.append((run[0], start, run[1], last))
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


def obstructions(shapes):
    die = shapes["die"]
    result = {}
    for layer in BLOCKED_LAYERS:
        margin = shapes["spacing"][layer][1]
        holes = [access_window(box, die, margin) for _, use, pin_layer, box in shapes["pins"]
                 if pin_layer == layer and use == "SIGNAL"]
        result[layer] = complement(die, holes)
    straps = {box for _, use, layer, box in shapes["pins"] if layer == SUPPLY_LAYER and use in ("POWER", "GROUND")}
    result[SUPPLY_LAYER] = sorted({box for _, layer, box in shapes["top"]
                                   if layer == SUPPLY_LAYER and box not in straps})
    return result


def write_lef(pin_lef, shapes, blocked, path, cell):
    with open(pin_lef) as handle:
        text = handle.read()
    # the tool's obstructions end the macro; keep everything before them
    match = re.search(r"^\s*OBS\b.*?^\s*END\s*$\s*(?=^END\s+bonito\b)", text, re.M | re.S)
    if not match:
        raise ValueError(f"{pin_lef}: no OBS section before END bonito")
    units = shapes["units"]
    die = shapes["die"]

    def micron(value):
        return f"{value / units:.3f}".rstrip("0").rstrip(".")

    lines = ["  OBS"]
    for layer in BLOCKED_LAYERS + (SUPPLY_LAYER,):
        if not blocked[layer]:
            continue
        lines.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in blocked[layer]:
            lines.append(f"      RECT {micron(x0 - die[0])} {micron(y0 - die[1])} {micron(x1 - die[0])} {micron(y1 - die[1])} ;")
    lines.append("  END")
    body = text[:match.start()] + "\n".join(lines) + "\n" + text[match.end():]
    body = re.sub(r"^# generated-by:.*\n", "", body, flags=re.M)
    if cell != "bonito":
        body = re.sub(r"^(MACRO|END|\s*FOREIGN)(\s+)bonito\b", rf"\1\2{cell}", body, flags=re.M)
    header = (f"# {cell} abstract: pins as the layout tool writes them; obstructions by\n"
              "# flow/abstract.py from the final layout (Metal1 to Metal5 blocked but for\n"
              "# each signal pin's access window, TopMetal1 supply straps clear)\n")
    with open(path, "w") as handle:
        handle.write(header + body)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    pin_lef, shapes_path, lef = sys.argv[1:4]
    cell = sys.argv[4] if len(sys.argv) == 5 else "bonito"
    shapes = read_shapes(shapes_path)
    blocked = obstructions(shapes)
    write_lef(pin_lef, shapes, blocked, lef, cell)
    counts = ", ".join(f"{layer} {len(boxes)}" for layer, boxes in blocked.items())
    print(f"abstract {lef}: obstruction rectangles {counts}")


if __name__ == "__main__":
    main()
