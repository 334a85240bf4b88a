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
CORNERS = ("slow", "typ", "fast")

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

def check_abstract(layout, tech_lef, report):
    views = os.path.join(layout, "views")
    def_path = os.path.join(layout, "6_final.def")
    units, die, def_pins, free_wiring = read_def_pins(def_path, free_layer_vias(tech_lef, def_path))
    lef = read_lef_macro(os.path.join(views, "bonito.lef"), "bonito", units)
    width, height = die[2] - die[0], die[3] - die[1]
    outline = (0, 0, width, height)
    report.note(f"layout   {def_path}")
    report.note(f"abstract {os.path.join(views, 'bonito.lef')}")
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
    margin = round(PIN_MARGIN_UM * units)
    report.note("")
    report.note(f"Cover: on each of {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} the union of the OBS rectangles,")
    report.note(f"together with the pin shapes of that layer bloated by {PIN_MARGIN_UM} um, must contain the")
    report.note(f"whole outline. An obstruction over a pin is accepted. {SUPPLY_LAYER} is listed for information.")
    report.note("")
    report.note(f"{'layer':<10} {'OBS rects':>10} {'pin shapes':>11} {'uncovered um2':>14}")
    for shape in lef["obstructions"]:
        if not inside(lef_shape(shape)[1:], outline):
            report.fail(f"obstruction on {shape[0]} leaves the outline")
    for layer in BLOCKED_LAYERS + (SUPPLY_LAYER,):
        obstructions = [lef_shape(shape)[1:] for shape in lef["obstructions"] if shape[0] == layer]
        pin_boxes = [lef_shape(shape)[1:] for pin in lef["pins"].values() for shape in pin["shapes"] if shape[0] == layer]
        windows = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in pin_boxes]
        left = uncovered(outline, obstructions + windows)
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in left) / units / units
        report.note(f"{layer:<10} {len(obstructions):>10} {len(pin_boxes):>11} {area:>14.3f}")
        if layer in BLOCKED_LAYERS and left:
            x0, y0, x1, y1 = max(left, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
            report.fail(f"{layer}: {area:.3f} um2 of the outline is neither obstructed nor beside a pin,"
                        f" the largest part ({x0 / units:.3f} {y0 / units:.3f}) ({x1 / units:.3f} {y1 / units:.3f})")

    # pin table against the DEF
    check_pin_table(os.path.join(views, "bonito_pins.tsv"), units, die, def_pins, report)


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


def check_netlist(layout, report):
    view_path = os.path.join(layout, "views", "bonito.v")
    final_path = os.path.join(layout, "6_final.v")
    view = read_netlist(view_path)
    final = read_netlist(final_path)
    report.note(f"view   {view_path}")
    report.note(f"layout {final_path}")
    report.note("")
    report.note("Compared as Verilog: comments, white space, the order of statements, of")
    report.note("instances and of named connections, and escapes on plain names are ignored.")
    report.note("")
    for name in sorted(set(view) ^ set(final)):
        report.fail(f"module {name} is in only one of the two netlists")
    if "bonito" not in final:
        report.fail("the final netlist has no module bonito")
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


def check_constraints(layout, constraints, report):
    views = os.path.join(layout, "views")

    def read(path):
        with open(path, "rb") as handle:
            return handle.read()

    functional = read(os.path.join(constraints, "func.sdc"))
    without_drivers = b"".join(line for line in functional.splitlines(keepends=True)
                               if not re.match(rb" *(set_driving_cell|set_timing_derate)", line))
    expected = {
        "bonito_func.sdc": (functional, "constraints/func.sdc"),
        "bonito_shift.sdc": (read(os.path.join(constraints, "shift.sdc")), "constraints/shift.sdc"),
        "bonito.sdc": (without_drivers, "constraints/func.sdc without set_driving_cell and set_timing_derate"),
        "views_input.sdc": (without_drivers, "constraints/func.sdc without set_driving_cell and set_timing_derate"),
    }
    report.note(f"{'view':<20} {'bytes':>7}  expected content")
    for view, (content, source) in expected.items():
        path = os.path.join(views, view)
        if not os.path.exists(path):
            report.fail(f"{path} is missing")
            report.note(f"{view:<20} {'-':>7}  {source}")
            continue
        written = read(path)
        report.note(f"{view:<20} {len(written):>7}  {source}")
        if written != content:
            line = next((number for number, (left, right) in enumerate(
                zip(written.splitlines(), content.splitlines()), start=1) if left != right),
                min(len(written.splitlines()), len(content.splitlines())) + 1)
            report.fail(f"{view} differs from {source}, first at line {line}")
    for mode in ("func", "shift"):
        path = os.path.join(constraints, f"{mode}.sdc")
        if read(path) != committed_text(path):
            report.fail(f"constraints/{mode}.sdc differs from the committed file")
    report.note("")
    report.note("constraints/func.sdc and shift.sdc compared with the committed files (git HEAD)")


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
    lines = [f"module bonito_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines += ["  bonito u_block (" + ", ".join(f".{name}({name})" for name in names) + ");", "endmodule"]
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


def run_session(mode, corner, layout, out, threads, wrapper):
    figures = os.path.join(out, f"timing_{corner}_{mode}.tsv")
    log = os.path.join(out, f"timing_{corner}_{mode}.log")
    if os.path.exists(figures):
        os.remove(figures)
    environment = dict(os.environ, TIMING_MODE=mode, TIMING_CORNER=corner, TIMING_LAYOUT=os.path.abspath(layout),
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


def check_timing(layout, out, threads, report):
    views = os.path.join(layout, "views")
    wrapper = os.path.join(out, "timing_wrapper.v")
    write_wrapper(os.path.join(views, "bonito.v"), wrapper)
    jobs = [(mode, corner) for corner in CORNERS for mode in ("flat", "model")]
    workers = max(1, min(threads, len(jobs) // 2))
    session_threads = max(1, threads // workers)
    report.note(f"layout {os.path.join(layout, '6_final.def')} with views/bonito_CORNER.spef against")
    report.note("views/bonito_CORNER.lib, one corner a session, with the comparison constraints of")
    report.note("scripts/check_timing_model.tcl (ideal ports, no derate, no uncertainty).")
    report.note("")
    report.note(TOLERANCE_NOTE)
    report.note("")
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {pool.submit(run_session, mode, corner, layout, out, session_threads, wrapper): (mode, corner)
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
    parser.add_argument("--out", required=True, help="folder for the reports")
    parser.add_argument("--parts", default="abstract,netlist,constraints,timing")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--kit", default=os.environ.get("KIT_LIB", os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")))
    parser.add_argument("--constraints", default=os.path.join(REPOSITORY, "constraints"))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    os.environ["FLOW_HOME"] = arguments.flow_home
    os.environ["KIT_LIB"] = arguments.kit
    tech_lef = os.path.join(arguments.flow_home, "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
    parts = {
        "abstract": ("Abstract against the final DEF and the pin table",
                     lambda report: check_abstract(arguments.layout, tech_lef, report)),
        "netlist": ("Netlist view against the final netlist",
                    lambda report: check_netlist(arguments.layout, report)),
        "constraints": ("Constraint views against the committed constraints",
                        lambda report: check_constraints(arguments.layout, arguments.constraints, report)),
        "timing": ("Liberty models against the flat timing of the routed block",
                   lambda report: check_timing(arguments.layout, arguments.out, arguments.threads, report)),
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
