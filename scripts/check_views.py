#!/usr/bin/env python3
# ==========================================================================
# check_views.py
# Hand-off views compared with the final layout
# ==========================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL = "bonito"
CORNERS = ("slow", "typ", "fast")

# Liberty views of each corner, cells and SRAMs, as the layout flow reads them
CORNER_VIEWS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SRAM_NAMES = ("RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
              "RM_IHPSG13_1P_512x64_c2_bm_bist")

# Layers that the abstract must block outside its pins, and the layer left
# to the SoC
BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"

# An obstruction may leave a pin-access window of this size around a pin
# shape of its own layer, about two Metal2 tracks.
PIN_MARGIN_UM = 1.0

# A model figure agrees with the flat figure when they differ by no more
# than 50 ps or 3% of the flat figure, whichever is larger. TOLERANCE_NOTE
# gives the reason and goes into the report.
TOLERANCE_FLOOR_NS = 0.050
TOLERANCE_SHARE = 0.03
TOLERANCE_NOTE = """\
Tolerance: max(50 ps, 3% of the flat figure). Both sessions read the same
SPEF and plain constraints, so what remains is the model's own error and
the correlation of two timers. The layout tool writes the model, and its
own flat timing of the same layout matches the model within 4 ps at every
port and corner (interpolation in load, rounding of the written values).
OpenROAD's timer, the reference here, agrees with the layout tool within
8 ps everywhere except the hold requirement of smp_valid, where the two
calculate the min delay of one gate on its path differently: 34 ps (base)
and 35 ps (reduced) at the slow corner, 21 ps at typical and 13 ps at
fast. The floor covers that with a 40% margin, and
the share covers interpolation on long paths. Both stay below the faults
the check is for: a 5% derate left in the model moves the worst setup
figure of each input class by 75 to 410 ps at the slow corner, a model of
the wrong corner moves the worst figure of each class by 0.18 to 2.6 ns,
and one buffer more in a port path adds 90 ps or more at the slow
corner."""

# Port classes compared between the two sessions, with their figures.
# The clocks are the model's references, and the resets are left out
# because the committed constraints take their removal check away, so the
# model carries no hold arc for them.
PORT_CLASSES = (
    ("samples", r"smp_.*", "input"),
    ("map ready", r"map_ready", "input"),
    ("register inputs", r"reg_(req|write|addr\[\d+\]|wdata\[\d+\])", "input"),
    ("scan inputs", r"scan_(in\[\d+\]|en)", "input"),
    ("test mode", r"test_mode", "input"),
    ("map outputs", r"map_(valid|data\[\d+\]|gate\[\d+\]|bin\[\d+\])", "output"),
    ("register outputs", r"reg_(ack|rdata\[\d+\])", "output"),
    ("scan outputs", r"scan_out\[\d+\]", "output"),
)
UNCOMPARED_PORTS = r"clk_core|clk_reg|rst_core_n|rst_reg_n"
FIGURES = {"input": ("setup", "hold"), "output": ("output_max", "output_min")}


class Report:
    """Collects the lines and faults of one part of the check."""

    def __init__(self, title):
        self.lines = [title, "=" * len(title), ""]
        self.faults = []

    def note(self, line=""):
        self.lines.append(line)

    def fail(self, fault):
        self.faults.append(fault)

    def write(self, path):
        lines = list(self.lines)
        if self.faults:
            lines += ["", f"{len(self.faults)} faults:"] + [f"  FAIL  {fault}" for fault in self.faults]
        lines += ["", "result: " + ("FAIL" if self.faults else "pass")]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return not self.faults


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

def subtract(boxes, cutter):
    """The parts of the boxes outside the cutter, as boxes."""
    result = []
    cx0, cy0, cx1, cy1 = cutter
    for box in boxes:
        x0, y0, x1, y1 = box
        if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
            result.append(box)
            continue
        if y0 < cy0:
            result.append((x0, y0, x1, cy0))
        if cy1 < y1:
            result.append((x0, cy1, x1, y1))
        middle_y0, middle_y1 = max(y0, cy0), min(y1, cy1)
        if x0 < cx0:
            result.append((x0, middle_y0, cx0, middle_y1))
        if cx1 < x1:
            result.append((cx1, middle_y0, x1, middle_y1))
    return result


def uncovered(region, cutters):
    remaining = [region]
    for cutter in cutters:
        remaining = subtract(remaining, cutter)
        if not remaining:
            break
    return remaining


def inside(box, outline):
    return box[0] >= outline[0] and box[1] >= outline[1] and box[2] <= outline[2] and box[3] <= outline[3]


# --------------------------------------------------------------------------
# LEF reading
# --------------------------------------------------------------------------

def lef_tokens(path):
    with open(path) as handle:
        for line in handle:
            for token in line.split("#", 1)[0].replace(";", " ; ").split():
                yield token


def read_lef_macro(path, macro, units):
    """Size, origin, class, pins and obstructions of one macro, in DEF units."""
    tokens = lef_tokens(path)
    for token in tokens:
        if token == "MACRO" and next(tokens) == macro:
            break
    else:
        raise ValueError(f"{path}: no MACRO {macro}")

    def statement(first):
        words = [first]
        for word in tokens:
            if word == ";":
                return words
            words.append(word)
        raise ValueError(f"{path}: statement {first} is not closed")

    def units_of(values):
        return [round(float(value) * units) for value in values]

    def shapes(block_end, owner):
        found = []
        unsupported = []
        layer = None
        for word in tokens:
            if word == "END":
                return found, unsupported
            words = statement(word)
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [value for value in words[1:] if value != "MASK"]
                if words[1] == "MASK":
                    values = values[1:]
                x0, y0, x1, y1 = units_of(values)
                found.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] in ("POLYGON", "VIA", "PATH"):
                unsupported.append(f"{owner}: {words[0]} on {layer}")
        raise ValueError(f"{path}: {block_end} is not closed")

    result = {"size": None, "origin": (0, 0), "class": None, "pins": {}, "obstructions": [], "unsupported": []}
    for token in tokens:
        if token == "END":
            if next(tokens) != macro:
                raise ValueError(f"{path}: MACRO {macro} is not closed")
            return result
        if token == "PIN":
            name = next(tokens)
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            for word in tokens:
                if word == "END":
                    if next(tokens) != name:
                        raise ValueError(f"{path}: PIN {name} is not closed")
                    break
                if word == "PORT":
                    found, unsupported = shapes("PORT", f"pin {name}")
                    pin["shapes"] += found
                    result["unsupported"] += unsupported
                    continue
                words = statement(word)
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
            result["pins"][name] = pin
        elif token == "OBS":
            found, unsupported = shapes("OBS", "obstruction")
            result["obstructions"] += found
            result["unsupported"] += unsupported
        else:
            words = statement(token)
            if words[0] == "SIZE":
                result["size"] = tuple(units_of([words[1], words[3]]))
            elif words[0] == "ORIGIN":
                result["origin"] = tuple(units_of(words[1:3]))
            elif words[0] == "CLASS":
                result["class"] = " ".join(words[1:])
    raise ValueError(f"{path}: MACRO {macro} is not closed")


# --------------------------------------------------------------------------
# DEF reading
# --------------------------------------------------------------------------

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


def read_def_pins(path, free_vias):
    """Units, die box and pins of a DEF, and the wiring found on the free layer."""
    units = None
    die = None
    section = None
    pin_text = []
    free_wiring = 0
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise ValueError(f"{path}: the outline is not a rectangle")
                    die = (min(points[0], points[2]), min(points[1], points[3]),
                           max(points[0], points[2]), max(points[1], points[3]))
                elif re.match(r"(PINS|NETS|SPECIALNETS)\s+\d+", line):
                    section = line.split()[0]
            elif line.startswith("END " + section):
                section = None
            elif section == "PINS":
                pin_text.append(line)
            elif FREE_LAYER in line or any(via in line for via in free_vias):
                free_wiring += 1
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    if not pin_text:
        raise ValueError(f"{path}: no PINS section")

    pins = {}
    for statement in " ".join(pin_text).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        pin = {"direction": direction.group(1) if direction else None,
               "use": use.group(1) if use else "SIGNAL", "shapes": [], "unsupported": []}
        for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
            if re.search(r"\+\s*(POLYGON|VIA)\b", port):
                pin["unsupported"].append(f"pin {name}: POLYGON or VIA")
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not place:
                raise ValueError(f"{path}: pin {name} is not placed")
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            transform = ORIENTATIONS[place.group(3)]
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s*LAYER\s+(\S+)(?:\s+[A-Z]+\s+\d+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    port):
                corners = [transform(int(x0), int(y0)), transform(int(x1), int(y1))]
                xs = [origin_x + corner[0] for corner in corners]
                ys = [origin_y + corner[1] for corner in corners]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        pins[name] = pin
    return units, die, pins, free_wiring


def free_layer_vias(tech_lef, def_path):
    """Names of the vias, in the technology LEF and the DEF, that reach the free layer."""
    names = set()
    with open(tech_lef) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        if FREE_LAYER in match.group(2):
            names.add(match.group(1))
    with open(def_path) as handle:
        inside_vias = False
        for line in handle:
            if line.startswith("VIAS "):
                inside_vias = True
            elif line.startswith("END VIAS"):
                break
            elif inside_vias and FREE_LAYER in line:
                names.add(line.split()[1])
            elif line.startswith("COMPONENTS "):
                break
    return names


# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

def check_abstract(layout, views, tech_lef, report):
    def_path = os.path.join(layout, "6_final.def")
    units, die, def_pins, free_wiring = read_def_pins(def_path, free_layer_vias(tech_lef, def_path))
    lef = read_lef_macro(os.path.join(views, f"{CELL}.lef"), CELL, units)
    width, height = die[2] - die[0], die[3] - die[1]
    outline = (0, 0, width, height)
    report.note(f"layout   {def_path}")
    report.note(f"abstract {os.path.join(views, CELL + '.lef')}")
    report.note(f"outline  {width / units:.3f} x {height / units:.3f} um, {len(def_pins)} pins in the DEF")
    report.note("")

    # outline and class
    if lef["size"] != (width, height):
        size = lef["size"] and f"{lef['size'][0] / units:.3f} x {lef['size'][1] / units:.3f}"
        report.fail(f"SIZE {size} um differs from the DIEAREA {width / units:.3f} x {height / units:.3f} um")
    if lef["class"] != "BLOCK":
        report.fail(f"CLASS {lef['class']} is not BLOCK")
    for fault in lef["unsupported"] + [fault for pin in def_pins.values() for fault in pin["unsupported"]]:
        report.fail(f"shape the check cannot compare: {fault}")

    # pins against the DEF
    def lef_shape(shape):
        layer, x0, y0, x1, y1 = shape
        dx, dy = lef["origin"]
        return (layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy)

    def def_shape(shape):
        layer, x0, y0, x1, y1 = shape
        return (layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])

    for name in sorted(set(def_pins) - set(lef["pins"])):
        report.fail(f"pin {name} is in the DEF only")
    for name in sorted(set(lef["pins"]) - set(def_pins)):
        report.fail(f"pin {name} is in the LEF only")
    compared = 0
    for name in sorted(set(def_pins) & set(lef["pins"])):
        in_def, in_lef = def_pins[name], lef["pins"][name]
        compared += 1
        if in_def["direction"] != in_lef["direction"]:
            report.fail(f"pin {name}: DIRECTION {in_lef['direction']} in the LEF, {in_def['direction']} in the DEF")
        if in_def["use"] != in_lef["use"]:
            report.fail(f"pin {name}: USE {in_lef['use']} in the LEF, {in_def['use']} in the DEF")
        expected = sorted(def_shape(shape) for shape in in_def["shapes"])
        written = sorted(lef_shape(shape) for shape in in_lef["shapes"])
        if not written:
            report.fail(f"pin {name} has no shape in the LEF")
        for shape in written:
            if not inside(shape[1:], outline):
                report.fail(f"pin {name}: {format_shapes([shape], units)} leaves the outline")
        if expected != written:
            moved = [shape for shape in written if shape not in expected][:2]
            missing = [shape for shape in expected if shape not in written][:2]
            report.fail(f"pin {name}: LEF shapes {format_shapes(moved, units)} where the DEF has {format_shapes(missing, units)}")
    report.note(f"pins compared with the DEF (name, direction, use, layer, shape): {compared}")

    # supply straps and the free layer
    supply_pins = 0
    for name, pin in sorted(lef["pins"].items()):
        layers = {shape[0] for shape in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            supply_pins += 1
            if layers != {SUPPLY_LAYER}:
                report.fail(f"supply pin {name} has shapes on {', '.join(sorted(layers)) or 'no layer'}, not {SUPPLY_LAYER} alone")
        elif SUPPLY_LAYER in layers:
            report.fail(f"pin {name} has {SUPPLY_LAYER} straps with USE {pin['use']}, not POWER or GROUND")
    if supply_pins == 0:
        report.fail("the LEF has no POWER or GROUND pin")
    straps = sum(1 for pin in lef["pins"].values() for shape in pin["shapes"] if shape[0] == SUPPLY_LAYER)
    report.note(f"{SUPPLY_LAYER} straps: {straps}, all on {supply_pins} pins with USE POWER or GROUND")
    on_free = [shape for pin in lef["pins"].values() for shape in pin["shapes"] if shape[0] == FREE_LAYER]
    on_free += [shape for shape in lef["obstructions"] if shape[0] == FREE_LAYER]
    if on_free:
        report.fail(f"the LEF draws {len(on_free)} shapes on {FREE_LAYER}")
    if free_wiring:
        report.fail(f"the DEF has {free_wiring} wiring lines on {FREE_LAYER}")
    report.note(f"shapes on {FREE_LAYER}: {len(on_free)} in the LEF, {free_wiring} wiring lines in the DEF")

    # obstructions
    check_obstructions(lef, lef_shape, outline, units, read_spacing(tech_lef),
                       read_def_wiring(def_path, SUPPLY_LAYER), def_shape, report)

    # pin table against the DEF
    check_pin_table(os.path.join(views, f"{CELL}_pins.tsv"), units, die, def_pins, report)


def read_spacing(tech_lef):
    """Minimum spacing of each routing layer in the technology LEF, in um: the
    SPACING statement, or the first entry of the SPACINGTABLE."""
    spacing = {}
    with open(tech_lef) as handle:
        text = handle.read()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        body = "\n".join(line.split("#", 1)[0] for line in body.splitlines())
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]*?WIDTH\s+[\d.]+\s+([\d.]+)", body)
        single = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        values = [float(found.group(1)) for found in (table, single) if found]
        if values:
            spacing[name] = min(values)
    for layer in BLOCKED_LAYERS + (SUPPLY_LAYER,):
        if layer not in spacing:
            raise ValueError(f"{tech_lef}: no spacing for {layer}")
    return spacing


def read_def_wiring(path, layer):
    """Rectangles of the routed segments on one layer, regular and special
    nets alike, in DEF units. A regular segment extends by half its width
    beyond each end (or by the extension given), a special one is flush."""
    found = []
    section = None
    statement = []
    pattern = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+" + re.escape(layer) + r"\s+(\d+)((?:\s*\+\s*\w+(?:\s+\w+)?)*)"
                         r"\s*\(\s*(-?\d+)\s+(-?\d+)(?:\s+(-?\d+))?\s*\)((?:\s*\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\))*)")
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
    with open(path) as handle:
        for line in handle:
            if section is None:
                if re.match(r"(NETS|SPECIALNETS)\s+\d+", line):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if layer not in line:
                continue
            for match in pattern.finditer(line):
                width = int(match.group(1))
                x, y = int(match.group(3)), int(match.group(4))
                ext = match.group(5)
                half = width // 2
                default = half if section == "NETS" else 0
                points = [(x, y, int(ext) if ext else default)]
                for px, py, pe in point.findall(match.group(6)):
                    px = points[-1][0] if px == "*" else int(px)
                    py = points[-1][1] if py == "*" else int(py)
                    points.append((px, py, int(pe) if pe else default))
                if len(points) == 1:
                    found.append((points[0][0] - half, points[0][1] - half, points[0][0] + half, points[0][1] + half))
                for (ax, ay, ae), (bx, by, be) in zip(points, points[1:]):
                    if ay == by:
                        low, high = sorted(((ax, ae), (bx, be)))
                        found.append((low[0] - low[1], ay - half, high[0] + high[1], ay + half))
                    elif ax == bx:
                        low, high = sorted(((ay, ae), (by, be)))
                        found.append((ax - half, low[0] - low[1], ax + half, high[0] + high[1]))
                    else:
                        raise ValueError(f"{path}: a diagonal segment on {layer}")
    return found


def gap(first, second):
    """Separation of two boxes in x and in y, 0 where they overlap in that axis."""
    return (max(0, max(first[0], second[0]) - min(first[2], second[2])),
            max(0, max(first[1], second[1]) - min(first[3], second[3])))


def access_region(box, outline):
    """The strip from a pin shape to the nearest edge of the outline, the pin included."""
    x0, y0, x1, y1 = box
    gaps = {"west": x0 - outline[0], "east": outline[2] - x1, "south": y0 - outline[1], "north": outline[3] - y1}
    edge = min(gaps, key=lambda side: (gaps[side], side))
    if edge == "west":
        return (outline[0], y0, x1, y1), edge, gaps[edge]
    if edge == "east":
        return (x0, y0, outline[2], y1), edge, gaps[edge]
    if edge == "south":
        return (x0, outline[1], x1, y1), edge, gaps[edge]
    return (x0, y0, x1, outline[3]), edge, gaps[edge]


def check_obstructions(lef, lef_shape, outline, units, spacing, top_wiring, def_shape, report):
    """Pins clear of obstructions by their layer's spacing, an access region
    from each signal pin to its edge, everything else on Metal1 to Metal5
    obstructed, the block's TopMetal1 wiring besides the straps obstructed."""
    margin = round(PIN_MARGIN_UM * units)
    obstructions = {}
    for shape in lef["obstructions"]:
        box = lef_shape(shape)
        if not inside(box[1:], outline):
            report.fail(f"obstruction on {shape[0]} leaves the outline")
        obstructions.setdefault(box[0], []).append(box[1:])
    report.note("")
    report.note("Clearance: no obstruction on a pin's layer may overlap the pin shape or come")
    report.note("within the layer's minimum spacing of it (TopMetal1 supply straps included);")
    report.note("for a signal pin the same holds for its access region, the strip from the")
    report.note("nearest outline edge to the pin. Cover: on Metal1 to Metal5 the obstructions,")
    report.note(f"together with each signal pin's access region bloated by {PIN_MARGIN_UM} um, must")
    report.note(f"contain the whole outline. On {SUPPLY_LAYER} every shape of the block that is not a")
    report.note("supply strap must lie under an obstruction.")
    report.note("")
    report.note(f"{'layer':<10} {'spacing':>8} {'OBS rects':>10} {'pin shapes':>11} {'nearest OBS um':>15} {'uncovered um2':>14}")
    for layer in BLOCKED_LAYERS + (SUPPLY_LAYER,):
        rule = round(spacing[layer] * units)
        boxes = obstructions.get(layer, [])
        pins = [(name, pin["use"], lef_shape(shape)[1:]) for name, pin in sorted(lef["pins"].items())
                for shape in pin["shapes"] if shape[0] == layer]
        nearest = None
        windows = []
        too_close = 0
        for name, use, box in pins:
            regions = [("pin shape", box)]
            if use not in ("POWER", "GROUND"):
                region, edge, distance = access_region(box, outline)
                regions.append((f"access region from the {edge} edge", region))
                windows.append((region[0] - margin, region[1] - margin, region[2] + margin, region[3] + margin))
            for label, region in regions:
                for obstruction in boxes:
                    dx, dy = gap(region, obstruction)
                    distance = max(dx, dy)
                    nearest = distance if nearest is None else min(nearest, distance)
                    if dx < rule and dy < rule:
                        too_close += 1
                        if too_close <= 10:
                            state = "overlaps" if dx == 0 and dy == 0 else f"lies {distance / units:.3f} um from"
                            report.fail(f"{layer}: an obstruction ({obstruction[0] / units:.3f} {obstruction[1] / units:.3f})"
                                        f" ({obstruction[2] / units:.3f} {obstruction[3] / units:.3f}) {state} the {label}"
                                        f" of pin {name}, within the spacing of {spacing[layer]} um")
        if too_close > 10:
            report.fail(f"{layer}: {too_close} pin shapes or access regions are too close to an obstruction in all")
        area = 0.0
        if layer in BLOCKED_LAYERS:
            left = uncovered(outline, boxes + windows)
            area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in left) / units / units
            if left:
                x0, y0, x1, y1 = max(left, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
                report.fail(f"{layer}: {area:.3f} um2 of the outline is neither obstructed nor beside a signal pin,"
                            f" the largest part ({x0 / units:.3f} {y0 / units:.3f}) ({x1 / units:.3f} {y1 / units:.3f})")
        nearest_text = "-" if nearest is None else f"{nearest / units:.3f}"
        report.note(f"{layer:<10} {spacing[layer]:>8.3f} {len(boxes):>10} {len(pins):>11} {nearest_text:>15} {area:>14.3f}")

    # the block's own TopMetal1 wiring
    straps = [lef_shape(shape)[1:] for pin in lef["pins"].values() if pin["use"] in ("POWER", "GROUND")
              for shape in pin["shapes"] if shape[0] == SUPPLY_LAYER]
    top_boxes = obstructions.get(SUPPLY_LAYER, [])
    others = 0
    for segment in (def_shape((SUPPLY_LAYER,) + box)[1:] for box in top_wiring):
        if any(inside(segment, strap) for strap in straps):
            continue
        others += 1
        if uncovered(segment, top_boxes):
            report.fail(f"{SUPPLY_LAYER}: the block's shape ({segment[0] / units:.3f} {segment[1] / units:.3f})"
                        f" ({segment[2] / units:.3f} {segment[3] / units:.3f}) is not a supply strap and not obstructed")
    report.note("")
    report.note(f"{SUPPLY_LAYER} in the DEF: {len(top_wiring)} shapes, {len(top_wiring) - others} of them within"
                f" a supply strap, {others} others, each of which must lie under an obstruction")


def format_shapes(shapes, units):
    return ", ".join(f"{layer} ({x0 / units:.3f} {y0 / units:.3f}) ({x1 / units:.3f} {y1 / units:.3f})"
                     for layer, x0, y0, x1, y1 in shapes) or "none"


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
    return "top"


def check_pin_table(path, units, die, def_pins, report):
    header = "port\tdirection\tedge\tlayer\tx_um\ty_um"
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != header:
        report.fail(f"{path}: the header is not '{header}'")
        return
    written = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            report.fail(f"{path}, line {number}: {len(fields)} fields")
            continue
        port, direction, edge, layer, x, y = fields
        written.append((port, direction, edge, layer, round(float(x) * units), round(float(y) * units)))
    expected = []
    for name, pin in def_pins.items():
        for shape in pin["shapes"]:
            layer, x0, y0, x1, y1 = shape
            expected.append((name, (pin["direction"] or "").lower(), edge_of(shape, die), layer,
                             round((x0 + x1) / 2.0), round((y0 + y1) / 2.0)))
    expected.sort()
    written.sort()
    for row in [row for row in written if row not in expected][:10]:
        report.fail(f"pin table row {row[0]} {row[1]} {row[2]} {row[3]} ({row[4] / units:.3f} {row[5] / units:.3f})"
                    " matches no DEF pin shape")
    for row in [row for row in expected if row not in written][:10]:
        report.fail(f"DEF pin shape {row[0]} {row[1]} {row[2]} {row[3]} ({row[4] / units:.3f} {row[5] / units:.3f})"
                    " is not in the pin table")
    report.note("")
    report.note(f"pin table rows: {len(written)}, DEF pin shapes: {len(expected)}")


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*\Z")


def verilog_tokens(path):
    with open(path) as handle:
        text = handle.read()
    for token in TOKEN.findall(text):
        if token.startswith(("//", "/*")):
            continue
        if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
            token = token[1:]
        yield token


def read_netlist(path):
    """Each module as its ports in order, declarations, assignments and instances."""
    modules = {}
    module = None
    statement = []
    for token in verilog_tokens(path):
        if token == "endmodule":
            module = None
            continue
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if not words:
            continue
        if words[0] == "module":
            module = {"ports": tuple(word for word in words[3:] if word not in (",", "(", ")")),
                      "declarations": {}, "assignments": [], "instances": {}, "duplicates": []}
            modules[words[1]] = module
        elif module is None:
            raise ValueError(f"{path}: statement outside a module: {' '.join(words[:6])}")
        elif words[0] in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            kind = words[0]
            rest = words[1:]
            width = ""
            if rest and rest[0] == "[":
                close = rest.index("]")
                width = "".join(rest[:close + 1])
                rest = rest[close + 1:]
            for name in (word for word in rest if word != ","):
                key = (kind, name)
                if key in module["declarations"]:
                    module["duplicates"].append(f"{kind} {name}")
                module["declarations"][key] = width
        elif words[0] == "assign":
            module["assignments"].append("".join(words[1:]))
        else:
            cell, name = words[0], words[1]
            if name == "#":
                raise ValueError(f"{path}: parameters on an instance of {cell} are not compared")
            body = words[2:]
            connections = []
            depth = 0
            current = []
            for word in body[1:-1]:
                if word == "," and depth == 0:
                    connections.append(current)
                    current = []
                    continue
                depth += word in ("(", "{")
                depth -= word in (")", "}")
                current.append(word)
            if current:
                connections.append(current)
            named = all(connection and connection[0] == "." for connection in connections)
            if named:
                pins = tuple(sorted((connection[1], "".join(connection[3:-1])) for connection in connections))
            else:
                pins = tuple("".join(connection) for connection in connections)
            if name in module["instances"]:
                module["duplicates"].append(f"instance {name}")
            module["instances"][name] = (cell, named, pins)
    if statement:
        raise ValueError(f"{path}: text after the last statement: {' '.join(statement[:6])}")
    return modules


def check_netlist(layout, views, report):
    view_path = os.path.join(views, f"{CELL}.v")
    final_path = os.path.join(layout, "6_final.v")
    view = read_netlist(view_path)
    final = read_netlist(final_path)
    if CELL != "bonito" and "bonito" in final:
        final[CELL] = final.pop("bonito")
    report.note(f"view   {view_path}")
    report.note(f"layout {final_path}")
    report.note("")
    report.note("Compared as Verilog: comments, white space, the order of statements, of")
    report.note("instances and of named connections, and escapes on plain names are ignored.")
    report.note("")
    for name in sorted(set(view) ^ set(final)):
        report.fail(f"module {name} is in only one of the two netlists")
    if CELL not in final:
        report.fail(f"the final netlist has no module bonito (the view's {CELL})")
    for name in sorted(set(view) & set(final)):
        ours, theirs = view[name], final[name]
        for label, module in (("view", ours), ("final netlist", theirs)):
            for duplicate in module["duplicates"][:5]:
                report.fail(f"{name}: {duplicate} appears twice in the {label}")
        if ours["ports"] != theirs["ports"]:
            report.fail(f"{name}: the port lists differ")
        for key in sorted(set(ours["declarations"]) ^ set(theirs["declarations"]))[:10]:
            side = "view" if key in ours["declarations"] else "final netlist"
            report.fail(f"{name}: {key[0]} {key[1]} is declared in the {side} only")
        for key in sorted(set(ours["declarations"]) & set(theirs["declarations"])):
            if ours["declarations"][key] != theirs["declarations"][key]:
                report.fail(f"{name}: {key[0]} {key[1]} is {ours['declarations'][key]} in the view,"
                            f" {theirs['declarations'][key]} in the final netlist")
        if sorted(ours["assignments"]) != sorted(theirs["assignments"]):
            report.fail(f"{name}: the assign statements differ")
        only = sorted(set(ours["instances"]) ^ set(theirs["instances"]))
        for instance in only[:10]:
            side = "view" if instance in ours["instances"] else "final netlist"
            report.fail(f"{name}: instance {instance} is in the {side} only")
        changed = [instance for instance in sorted(set(ours["instances"]) & set(theirs["instances"]))
                   if ours["instances"][instance] != theirs["instances"][instance]]
        for instance in changed[:10]:
            cell, _, pins = ours["instances"][instance]
            final_cell, _, final_pins = theirs["instances"][instance]
            if cell != final_cell:
                report.fail(f"{name}: instance {instance} is {cell} in the view, {final_cell} in the final netlist")
            else:
                report.fail(f"{name}: instance {instance} ({cell}) is connected differently")
        if len(changed) > 10 or len(only) > 10:
            report.fail(f"{name}: {len(changed)} instances differ and {len(only)} are in one netlist only in all")
        report.note(f"module {name}: {len(ours['ports'])} ports, {len(ours['declarations'])} declarations,"
                    f" {len(ours['assignments'])} assignments, {len(ours['instances'])} instances in the view;"
                    f" {len(theirs['instances'])} instances in the final netlist")


# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

def committed_text(path):
    relative = os.path.relpath(os.path.abspath(path), REPOSITORY)
    result = subprocess.run(["git", "-C", REPOSITORY, "show", f"HEAD:{relative}"], capture_output=True)
    if result.returncode != 0:
        raise ValueError(f"git cannot show the committed {relative}: {result.stderr.decode().strip()}")
    return result.stdout


# The hand-off constraints are plain SDC: these commands, and inside
# brackets only these queries. No variable, condition, source or expansion.
HANDOFF_MODES = ("func", "shift")
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_timing_derate", "set_max_fanout", "set_max_transition",
    "set_max_capacitance", "set_case_analysis", "set_driving_cell", "set_load", "set_input_transition",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_units",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "all_inputs", "all_outputs",
               "all_clocks", "all_registers", "current_design"}
EXCEPTIONS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing", "set_clock_groups"}


def plain_sdc_faults(path):
    """Lines of an SDC that a plain SDC reader could not take as they stand,
    and exceptions without a comment above them in their paragraph."""
    faults = []
    commented = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        if not text:
            commented = False
            continue
        if text.startswith("#"):
            commented = True
            continue
        if line.rstrip().endswith("\\"):
            faults.append(f"line {number}: a continued line")
            continue
        # braced words are literal; what is left must hold no Tcl beyond queries
        bare = re.sub(r"\{[^{}]*\}", "{}", text)
        command = bare.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"line {number}: {command} is not a plain SDC command")
        for sign, what in (("$", "a variable"), ("{*}", "an expansion"), (";", "a second command"),
                           ("::", "a namespace")):
            if sign in bare:
                faults.append(f"line {number}: {what} ({sign})")
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in SDC_QUERIES:
                faults.append(f"line {number}: [{query} ...] is not a plain SDC query")
        if command in EXCEPTIONS and not commented:
            faults.append(f"line {number}: {command} has no comment above it in its paragraph")
    return faults


def check_constraints(views, constraints, report):
    files = sorted(name for name in os.listdir(views) if name.endswith(".sdc"))
    expected = [f"{CELL}_{mode}.sdc" for mode in HANDOFF_MODES]
    report.note(f"views {views}")
    report.note("")
    report.note("Each mode's hand-off SDC must be plain: only standard SDC commands, only")
    report.note("the standard queries inside brackets, no variable, condition, source,")
    report.note("expansion or namespace, and every exception and case analysis with a")
    report.note("comment above it in its paragraph. Whether it states what the sign-off timed")
    report.note("is the timing part of the check (handoff.rpt).")
    report.note("")
    for name in files:
        if name not in expected:
            report.fail(f"{name} is in the views but is no mode's hand-off SDC")
    report.note(f"{'view':<20} {'lines':>6} {'commands':>9} {'exceptions':>11}  faults")
    for name in expected:
        path = os.path.join(views, name)
        if not os.path.exists(path):
            report.fail(f"{path} is missing")
            continue
        with open(path) as handle:
            lines = [line.strip() for line in handle]
        commands = [line for line in lines if line and not line.startswith("#")]
        exceptions = [line for line in commands if line.split()[0] in EXCEPTIONS]
        faults = plain_sdc_faults(path)
        for fault in faults[:10]:
            report.fail(f"{name}, {fault}")
        if len(faults) > 10:
            report.fail(f"{name}: {len(faults)} faults in all")
        report.note(f"{name:<20} {len(lines):>6} {len(commands):>9} {len(exceptions):>11}  {len(faults)}")
    for mode in HANDOFF_MODES:
        path = os.path.join(constraints, f"{mode}.sdc")
        with open(path, "rb") as handle:
            if handle.read() != committed_text(path):
                report.fail(f"constraints/{mode}.sdc differs from the committed file")
    report.note("")
    report.note("constraints/func.sdc and shift.sdc compared with the committed files (git HEAD)")


# --------------------------------------------------------------------------
# Hand-off constraints against the sign-off
# --------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast corner, as in the sign-off's
# interface table.
HANDOFF_CORNERS = {"slow": "max", "fast": "min"}
HANDOFF_FLOOR_NS = TOLERANCE_FLOOR_NS
HANDOFF_SHARE = TOLERANCE_SHARE
HANDOFF_TOLERANCE_NOTE = """\
Liberty: the set that the sign-off reads, which is the layout flow's
platform copy where the platform has one (the cells and the 512x64 SRAM)
and the kit's otherwise (the other SRAMs). The views' models come from the
kit's cell Liberty and are compared in timing.rpt instead.

Tolerance: max(50 ps, 3% of the sign-off's slack), the rule of the model
comparison. The two sessions share the netlist, the Liberty and, where the
hand-off SDC is right, the constraints. They differ in the parasitics (the
views' SPEF is the layout flow's extraction; the sign-off extracts the
layout again) and in the reference pins (chosen here at the three corners
together, at sign-off in each corner's session alone). On the base layout
of release 1.0 the largest difference was 73 ps (scan_en setup, 0.4% of
its slack) and every other one 28 ps or less. Faults that the check is
for moved the figures further on that layout, and each failed it: the
derate left out, up to +0.28 ns (map_ready setup); the clocks left ideal,
+0.14 ns; the setup uncertainty left out, +0.23 to +0.58 ns; the
reference pin of clk_core moved to its latest register, -0.22 ns. With the
kit's cell Liberty in place of the sign-off's, a right SDC read up to
270 ps (on the sign-off's own SPEF) and 350 ps (on the views' SPEF) below
the sign-off, which is why the sessions read the sign-off's Liberty set."""


def handoff_tolerance(reference):
    return max(HANDOFF_FLOOR_NS, HANDOFF_SHARE * abs(reference))


def handoff_session(mode, corner, layout, views, out, kit, flow_home):
    """One plain OpenSTA session: the corner's libraries, the netlist view,
    the corner's SPEF view and the mode's hand-off SDC, with no start-up file
    and no environment."""
    cell_view, sram_view = CORNER_VIEWS[corner]
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib")
    libraries = [os.path.join(platform, f"{cell_view}.lib")]
    for sram in SRAM_NAMES:
        copy = os.path.join(platform, f"{sram}_{sram_view}.lib")
        libraries.append(copy if os.path.exists(copy) else os.path.join(kit, "sg13g2_sram", "lib", f"{sram}_{sram_view}.lib"))
    figures = os.path.join(out, f"handoff_{mode}_{corner}.tsv")
    script = os.path.join(out, f"handoff_{mode}_{corner}.tcl")
    log = os.path.join(out, f"handoff_{mode}_{corner}.log")
    if os.path.exists(figures):
        os.remove(figures)
    with open(script, "w") as handle:
        handle.write("# session of scripts/check_views.py\n")
        handle.write("set handoff(libraries) {" + " ".join(os.path.abspath(path) for path in libraries) + "}\n")
        handle.write(f"set handoff(cell) {CELL}\n")
        handle.write(f"set handoff(netlist) {{{os.path.abspath(os.path.join(views, CELL + '.v'))}}}\n")
        handle.write(f"set handoff(spef) {{{os.path.abspath(os.path.join(views, f'{CELL}_{corner}.spef'))}}}\n")
        handle.write(f"set handoff(sdc) {{{os.path.abspath(os.path.join(views, f'{CELL}_{mode}.sdc'))}}}\n")
        handle.write(f"set handoff(figures) {{{os.path.abspath(figures)}}}\n")
        handle.write(f"source {{{os.path.join(REPOSITORY, 'scripts', 'handoff_timing.tcl')}}}\n")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["env", "-i", "PATH=" + os.environ.get("PATH", "/usr/bin:/bin"),
                                 "sta", "-no_init", "-no_splash", "-exit", os.path.abspath(script)],
                                cwd=out, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    reading = re.search(r"^handoff: reading .*?$(.*?)^handoff: read ", text, re.M | re.S)
    if result.returncode != 0 or not os.path.exists(figures) or not reading:
        raise ValueError(f"the {mode} session of the {corner} corner failed (exit {result.returncode}), see {log}")
    messages = [line.strip() for line in reading.group(1).splitlines() if re.match(r"\s*(Warning|Error)", line)]
    values = {}
    with open(figures) as handle:
        rows = handle.read().splitlines()
    if not rows or rows[0] != "interface\tsetup_ns\thold_ns":
        raise ValueError(f"{figures}: no figure table")
    for row in rows[1:]:
        label, setup, hold = row.split("\t")
        values[label] = {"max": None if setup == "none" else float(setup),
                         "min": None if hold == "none" else float(hold)}
    return values, messages, time.time() - start


def check_handoff(layout, views, signoff, out, kit, flow_home, report):
    if not signoff or not os.path.isdir(os.path.join(signoff, "timing")):
        raise ValueError(f"no sign-off folder with timing tables: {signoff}")
    sys.path.insert(0, os.path.join(REPOSITORY, "scripts"))
    import interface_slacks
    report.note(f"hand-off SDCs in {views}, with {CELL}.v and {CELL}_CORNER.spef of the same folder")
    report.note(f"sign-off figures from {signoff}/timing/MODE/CORNER/sta.tsv (scripts/interface_slacks.py)")
    report.note("")
    report.note("Each session is OpenSTA alone (sta -no_init, empty environment): the corner's")
    report.note("Liberty, the netlist view, the corner's SPEF view and the mode's hand-off SDC,")
    report.note("read with nothing else. Any warning or error while the SDC is read fails.")
    report.note("")
    report.note(HANDOFF_TOLERANCE_NOTE)
    report.note("")
    jobs = [(mode, corner) for mode in HANDOFF_MODES for corner in HANDOFF_CORNERS]
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        futures = {pool.submit(handoff_session, mode, corner, layout, views, out, kit, flow_home): (mode, corner)
                   for mode, corner in jobs}
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            try:
                sessions[(mode, corner)] = future.result()
            except ValueError as error:
                report.fail(str(error))
    for (mode, corner), (_, messages, seconds) in sorted(sessions.items()):
        report.note(f"session {mode:<6} {corner:<5} {seconds:6.1f} s, {len(messages)} warnings or errors reading the SDC")
        for message in messages[:5]:
            report.fail(f"{mode}, {corner}: reading {CELL}_{mode}.sdc: {message}")
    report.note("")
    report.note(f"{'interface':<30} {'mode':<6} {'check':<6} {'sign-off':>9} {'hand-off':>9} {'diff':>8} {'toler.':>7}  result")
    table = ["interface\tmode\tcheck\tsignoff_ns\thandoff_ns\tdifference_ns\ttolerance_ns\tresult"]
    signoff_corners = {"max": interface_slacks.SLOW, "min": interface_slacks.FAST}
    for label, mode, test in interface_slacks.INTERFACES:
        for corner, check in HANDOFF_CORNERS.items():
            name = "setup" if check == "max" else "hold"
            try:
                reference = interface_slacks.worst(signoff, mode, signoff_corners[check], check, test)
            except SystemExit as error:
                report.fail(f"the sign-off's table cannot be read: {error}")
                return
            if (mode, corner) not in sessions:
                continue
            value = sessions[(mode, corner)][0].get(label, {}).get(check)
            if reference is None or value is None:
                report.fail(f"{label}, {mode}, {name}: no figure in the"
                            f" {'sign-off' if reference is None else 'hand-off session'}")
                continue
            difference = value - reference
            tolerance = handoff_tolerance(reference)
            passed = abs(difference) <= tolerance
            if not passed:
                report.fail(f"{label} ({mode}), {name}: {value:+.3f} ns under the hand-off SDC,"
                            f" {reference:+.3f} ns at sign-off")
            report.note(f"{label:<30} {mode:<6} {name:<6} {reference:>+9.3f} {value:>+9.3f} {difference:>+8.3f}"
                        f" {tolerance:>7.3f}  {'pass' if passed else 'FAIL'}")
            table.append(f"{label}\t{mode}\t{name}\t{reference:.4f}\t{value:.4f}\t{difference:.4f}\t{tolerance:.4f}"
                         f"\t{'pass' if passed else 'FAIL'}")
    with open(os.path.join(out, "handoff_interfaces.tsv"), "w") as handle:
        handle.write("\n".join(table) + "\n")


# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

def write_wrapper(netlist, path):
    """A top module that holds the block's Liberty cell, with the netlist's ports."""
    declarations = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([A-Za-z_][\w$]*)\s*;", line)
            if match:
                declarations.append(match.groups())
            elif declarations and re.match(r"\s*(wire|sg13g2_|RM_|assign)", line):
                break
    if not declarations:
        raise ValueError(f"{netlist}: no port declarations")
    names = [name for _, _, name in declarations]
    lines = [f"module {CELL}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines += [f"  {CELL} u_block (" + ", ".join(f".{name}({name})" for name in names) + ");", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_figures(path):
    connected = {}
    figures = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "port\tfigure\tvalue":
        raise ValueError(f"{path}: no figure table")
    for line in lines[1:]:
        port, figure, value = line.split("\t")
        if figure == "connected":
            connected[port] = value == "1"
        else:
            figures[(port, figure)] = float(value)
    return connected, figures


def run_session(mode, corner, layout, views, out, threads, wrapper):
    figures = os.path.join(out, f"timing_{corner}_{mode}.tsv")
    log = os.path.join(out, f"timing_{corner}_{mode}.log")
    if os.path.exists(figures):
        os.remove(figures)
    environment = dict(os.environ, TIMING_MODE=mode, TIMING_CORNER=corner, TIMING_LAYOUT=os.path.abspath(layout),
                       TIMING_VIEWS=os.path.abspath(views), TIMING_CELL=CELL,
                       TIMING_FIGURES=os.path.abspath(figures), TIMING_WRAPPER=os.path.abspath(wrapper),
                       THREADS=str(threads))
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-exit",
                                 os.path.join(REPOSITORY, "scripts", "check_timing_model.tcl")],
                                cwd=REPOSITORY, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(figures):
        raise ValueError(f"the {mode} session of the {corner} corner failed (exit {result.returncode}), see {log}")
    return figures, time.time() - start


def classify(port):
    for label, pattern, direction in PORT_CLASSES:
        if re.fullmatch(pattern, port):
            return label, direction
    return None, None


def compare_corner(corner, flat_path, model_path, report, table, notes):
    connected, flat = read_figures(flat_path)
    _, model = read_figures(model_path)
    worst = {}
    counts = {}
    failures = {}
    unconnected = []
    for port in sorted(connected):
        if re.fullmatch(UNCOMPARED_PORTS, port):
            continue
        label, direction = classify(port)
        if label is None:
            report.fail(f"{corner}: port {port} belongs to no compared class")
            continue
        for figure in FIGURES[direction]:
            key = (port, figure)
            if not connected[port]:
                if key in model:
                    report.fail(f"{corner}: {port} is unconnected in the layout but has a {figure} arc in the model")
                continue
            if key not in flat or key not in model:
                missing = " and ".join(side for side, values in (("flat", flat), ("model", model)) if key not in values)
                report.fail(f"{corner}: {port} has no {figure} figure in the {missing} session")
                continue
            difference = model[key] - flat[key]
            tolerance = max(TOLERANCE_FLOOR_NS, TOLERANCE_SHARE * abs(flat[key]))
            passed = abs(difference) <= tolerance
            table.append(f"{corner}\t{port}\t{figure}\t{flat[key]:.4f}\t{model[key]:.4f}\t{difference:+.4f}"
                         f"\t{tolerance:.4f}\t{'pass' if passed else 'FAIL'}")
            group = (label, figure)
            counts[group] = counts.get(group, 0) + 1
            failures[group] = failures.get(group, 0) + (not passed)
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, port, flat[key], model[key], tolerance)
        if not connected[port]:
            unconnected.append(port)
    for label, _, direction in PORT_CLASSES:
        for figure in FIGURES[direction]:
            group = (label, figure)
            if group not in worst:
                report.fail(f"{corner}: no {figure} figure compared for the {label}")
                continue
            difference, port, flat_value, model_value, tolerance = worst[group]
            verdict = "pass" if abs(difference) <= tolerance else "FAIL"
            if failures[group]:
                report.fail(f"{corner}: {label}, {figure}: {failures[group]} of {counts[group]} ports outside the"
                            f" tolerance, worst {port} {model_value:.4f} ns in the model, {flat_value:.4f} ns flat")
            report.note(f"{corner:<5} {label:<17} {figure:<10} {counts[group]:>5} {port:<15} {flat_value:>8.4f}"
                        f" {model_value:>8.4f} {difference:>+8.4f} {tolerance:>7.4f}  {verdict}")
    if unconnected:
        notes.append(f"{corner}: unconnected in the layout, no figure and no model arc: {', '.join(unconnected)}")


def check_timing(layout, views, out, threads, report):
    wrapper = os.path.join(out, "timing_wrapper.v")
    write_wrapper(os.path.join(views, f"{CELL}.v"), wrapper)
    jobs = [(mode, corner) for corner in CORNERS for mode in ("flat", "model")]
    workers = max(1, min(threads, len(jobs) // 2))
    session_threads = max(1, threads // workers)
    report.note(f"layout {os.path.join(layout, '6_final.def')} with views/{CELL}_CORNER.spef against")
    report.note(f"views/{CELL}_CORNER.lib, one corner a session, with the comparison constraints of")
    report.note("scripts/check_timing_model.tcl (ideal ports, no derate, no uncertainty).")
    report.note("")
    report.note(TOLERANCE_NOTE)
    report.note("")
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {pool.submit(run_session, mode, corner, layout, views, out, session_threads, wrapper): (mode, corner)
                   for mode, corner in jobs}
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            try:
                sessions[(mode, corner)] = future.result()
            except ValueError as error:
                report.fail(str(error))
    report.note(f"{'corner':<7}{'session':<8}{'seconds':>8}")
    for mode, corner in jobs:
        if (mode, corner) in sessions:
            report.note(f"{corner:<7}{mode:<8}{sessions[(mode, corner)][1]:>8.1f}")
    report.note("")
    report.note("Largest difference, model minus flat (ns), of each port class and figure; every")
    report.note("port is in timing_ports.tsv:")
    report.note("")
    report.note(f"{'corner':<5} {'class':<17} {'figure':<10} {'ports':>5} {'port':<15} {'flat':>8} {'model':>8}"
                f" {'diff':>8} {'toler.':>7}  result")
    table = ["corner\tport\tfigure\tflat_ns\tmodel_ns\tdifference_ns\ttolerance_ns\tresult"]
    notes = []
    for corner in CORNERS:
        if ("flat", corner) in sessions and ("model", corner) in sessions:
            compare_corner(corner, sessions[("flat", corner)][0], sessions[("model", corner)][0], report, table, notes)
    report.note("")
    for note in notes:
        report.note(note)
    with open(os.path.join(out, "timing_ports.tsv"), "w") as handle:
        handle.write("\n".join(table) + "\n")


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the final layout.")
    parser.add_argument("--layout", required=True, help="revision folder holding 6_final.* and views/")
    parser.add_argument("--views", help="views to check, by default the revision folder's views/")
    parser.add_argument("--out", required=True, help="folder for the reports")
    parser.add_argument("--parts", default="abstract,netlist,constraints,handoff,timing")
    parser.add_argument("--signoff", help="the revision's sign-off folder, for the hand-off constraints")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--kit", default=os.environ.get("KIT_LIB", os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")))
    parser.add_argument("--constraints", default=os.path.join(REPOSITORY, "constraints"))
    parser.add_argument("--cell", default="bonito", help="cell name of the views, bonito48 for the derivative")
    arguments = parser.parse_args()
    global CELL
    CELL = arguments.cell

    os.makedirs(arguments.out, exist_ok=True)
    views = arguments.views or os.path.join(arguments.layout, "views")
    os.environ["FLOW_HOME"] = arguments.flow_home
    os.environ["KIT_LIB"] = arguments.kit
    tech_lef = os.path.join(arguments.flow_home, "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
    parts = {
        "abstract": ("Abstract against the final DEF and the pin table",
                     lambda report: check_abstract(arguments.layout, views, tech_lef, report)),
        "netlist": ("Netlist view against the final netlist",
                    lambda report: check_netlist(arguments.layout, views, report)),
        "constraints": ("Hand-off constraints as plain SDC",
                        lambda report: check_constraints(views, arguments.constraints, report)),
        "handoff": ("Hand-off constraints against the sign-off's interface slacks",
                    lambda report: check_handoff(arguments.layout, views, arguments.signoff, arguments.out,
                                                 arguments.kit, arguments.flow_home, report)),
        "timing": ("Liberty models against the flat timing of the routed block",
                   lambda report: check_timing(arguments.layout, views, arguments.out, arguments.threads, report)),
    }
    summary = [f"{'part':<12} {'result':<7} {'seconds':>8}"]
    failed = False
    for name in arguments.parts.split(","):
        if name not in parts:
            sys.exit(f"check_views: unknown part {name}")
        title, check = parts[name]
        report = Report(title)
        start = time.time()
        try:
            check(report)
        except (OSError, ValueError, KeyError) as error:
            report.fail(f"the check could not run: {error}")
        passed = report.write(os.path.join(arguments.out, f"{name}.rpt"))
        failed |= not passed
        seconds = time.time() - start
        summary.append(f"{name:<12} {'pass' if passed else 'FAIL':<7} {seconds:>8.1f}")
        print(f"views check, {name}: {'pass' if passed else 'FAIL'} in {seconds:.1f} s"
              + ("" if passed else f", {len(report.faults)} faults in {os.path.join(arguments.out, name + '.rpt')}"))
    with open(os.path.join(arguments.out, "summary.rpt"), "w") as handle:
        handle.write(f"views of {arguments.layout}\n\n" + "\n".join(summary) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
