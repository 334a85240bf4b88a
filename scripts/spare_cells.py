#!/usr/bin/env python3
# ==========================================================================
# spare_cells.py
# Spare cell mix, ties and reach on a layout
# ==========================================================================

import argparse
import os
import re
import sys

# numpy's BLAS starts a thread for each core on import, and nothing here
# needs one, so it is held to a single thread.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIBERTY = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
KIT_LEFS = [os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")] + [
    os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
    for size in ("256x16", "512x32", "512x64")]
EXPECTED = os.path.join(ROOT, "tests", "cases", "eco1", "spare_cells.tsv")

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)")
TIE_CELL = "sg13g2_tielo"
TIE_PIN = "L_LO"
TIE_FANOUT = 6
USED_HEADER = ["instance", "cell", "pin", "net"]
FILL = re.compile(r"sg13g2_fill_")
SWAPPED = {"W", "E", "FW", "FE", "R90", "R270", "MXR90", "MYR90"}


# --------------------------------------------------------------------------
# LEF and Liberty
# --------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.inputs = []
        self.outputs = []


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = masters.setdefault(words[1], Master(words[1]))
                elif words[0] == "SITE" and master is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "CLASS" and master is not None and pin is None:
                    master.block = words[1] == "BLOCK"
                elif words[0] == "SIZE" and len(words) >= 4:
                    width, height = float(words[1]), float(words[3])
                    if master is not None and pin is None:
                        master.width, master.height = width, height
                    elif site is not None:
                        sites[site] = (width, height)
                elif words[0] == "PIN" and master is not None:
                    pin = [words[1], None, None]
                elif words[0] == "DIRECTION" and pin is not None:
                    pin[1] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin[2] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin[0]:
                        name, direction, use = pin
                        if use not in ("POWER", "GROUND"):
                            if direction == "INPUT":
                                master.inputs.append(name)
                            elif direction == "OUTPUT":
                                master.outputs.append(name)
                        pin = None
                    elif master is not None and words[1] == master.name:
                        master = None
                    elif site is not None and words[1] == site:
                        site = None
    return masters, sites


def read_leakage(path):
    """Cell leakage in nW."""
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\d+)\s*([munpf]?)W', text)
    scale = int(unit.group(1)) * {"m": 1e6, "u": 1e3, "n": 1.0, "p": 1e-3, "f": 1e-6, "": 1e9}[unit.group(2)]
    leakage = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{(.*?)\bpin\s*\(', text, re.S):
        value = re.search(r"\bcell_leakage_power\s*:\s*([-+0-9.eE]+)", match.group(2))
        if value:
            leakage[match.group(1)] = float(value.group(1)) * scale
    return leakage


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
HALO = re.compile(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Component:
    def __init__(self, name, cell, statement):
        self.name = name
        self.cell = cell
        self.placed = None
        self.orient = "N"
        self.halo = (0, 0, 0, 0)
        placement = PLACEMENT.search(statement)
        if placement:
            self.placed = (int(placement.group(2)), int(placement.group(3)))
            self.orient = placement.group(4)
        halo = HALO.search(statement)
        if halo:
            self.halo = tuple(int(value) for value in halo.groups())


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.rows = []
        self.components = {}
        self.blockages = []
        self.nets = {}
        section = None
        statement = ""
        net = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    words = stripped.split()
                    if not words:
                        continue
                    if words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
                        section = words[0]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] == "ROW":
                        steps = words[11:13] if len(words) > 12 and words[10] == "STEP" else ["0", "0"]
                        self.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                          int(steps[0]), int(steps[1])))
                    continue
                if stripped.startswith("END " + section):
                    section = None
                    continue

                if section == "NETS":
                    if net is None:
                        if not stripped.startswith("- "):
                            continue
                        words = stripped.split(None, 2)
                        net = self.nets.setdefault(words[1], [])
                        stripped = words[2] if len(words) > 2 else ""
                    net.extend(CONNECTION.findall(stripped))
                    if re.search(r"[+;]", CONNECTION.sub(" ", stripped)):
                        net = None
                    continue

                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                if section == "COMPONENTS" and words[0] == "-":
                    self.components[words[1]] = Component(words[1], words[2], statement)
                elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
                    self.blockages += [tuple(int(value) for value in rect) for rect in RECT.findall(statement)]
                statement = ""

    def box(self, component, masters):
        master = masters[component.cell]
        width, height = master.width * self.units, master.height * self.units
        if component.orient in SWAPPED:
            width, height = height, width
        x, y = component.placed
        return x, y, x + width, y + height


# --------------------------------------------------------------------------
# Reach of the spares
# --------------------------------------------------------------------------

def grid_points(layout, masters, sites, step):
    """Points of a grid of step um over the rows, less macros with halos and blockages."""
    units = layout.units
    row_boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        width, height = sites[site]
        row_boxes.append((x, y, x + (count_x - 1) * step_x + width * units, y + (count_y - 1) * step_y + height * units))
    left = min(box[0] for box in row_boxes)
    bottom = min(box[1] for box in row_boxes)
    right = max(box[2] for box in row_boxes)
    top = max(box[3] for box in row_boxes)
    xs = numpy.arange(left + step * units / 2, right, step * units)
    ys = numpy.arange(bottom + step * units / 2, top, step * units)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    inside = numpy.zeros(grid_x.shape, dtype=bool)
    for x0, y0, x1, y1 in row_boxes:
        inside |= (grid_x >= x0) & (grid_x < x1) & (grid_y >= y0) & (grid_y < y1)

    # macro halos and blockages
    keepouts = list(layout.blockages)
    for component in layout.components.values():
        master = masters.get(component.cell)
        if component.placed is None or master is None or not master.block:
            continue
        x0, y0, x1, y1 = layout.box(component, masters)
        left_halo, bottom_halo, right_halo, top_halo = component.halo
        keepouts.append((x0 - left_halo, y0 - bottom_halo, x1 + right_halo, y1 + top_halo))
    for x0, y0, x1, y1 in keepouts:
        inside &= ~((grid_x >= x0) & (grid_x < x1) & (grid_y >= y0) & (grid_y < y1))

    return grid_x[inside], grid_y[inside]


def largest_gap(layout, masters, points, spares):
    """Largest distance (um) from a point to the box of the nearest spare, and that point."""
    points_x, points_y = points
    nearest = numpy.full(points_x.shape, numpy.inf)
    for component in spares:
        x0, y0, x1, y1 = layout.box(component, masters)
        dx = numpy.maximum(numpy.maximum(x0 - points_x, points_x - x1), 0.0)
        dy = numpy.maximum(numpy.maximum(y0 - points_y, points_y - y1), 0.0)
        numpy.minimum(nearest, dx * dx + dy * dy, out=nearest)
    worst = int(numpy.argmax(nearest))
    units = layout.units
    return float(numpy.sqrt(nearest[worst])) / units, float(points_x[worst]) / units, float(points_y[worst]) / units


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def read_expected(path):
    expected = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] != "instance" and not words[0].startswith("#"):
                expected[words[0]] = words[1]
    return expected


def plain(name):
    """A name without the escapes of DEF and Verilog, for comparing them."""
    return name.replace("\\", "")


def read_used(path):
    """Used-spare list: ({instance: (cell, {pin: net})}, faults)."""
    used = {}
    faults = []
    header = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return used, [f"used list {path} cannot be read: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if header is None:
            header = fields
            if fields[:4] != USED_HEADER:
                faults.append(f"used list {path}: line {number} is not the header {' '.join(USED_HEADER)}")
            continue
        if len(fields) < 4 or not all(fields[:4]):
            faults.append(f"used list {path}: line {number} has not the four fields instance, cell, pin, net")
            continue
        instance, cell, pin, net = (plain(field) for field in fields[:4])
        listed_cell, pins = used.setdefault(instance, (cell, {}))
        if listed_cell != cell:
            faults.append(f"used list {path}: line {number} lists {instance} as {cell}, before as {listed_cell}")
        elif pin in pins:
            faults.append(f"used list {path}: line {number} lists {instance} {pin} a second time")
        else:
            pins[pin] = net
    if header is None:
        faults.append(f"used list {path} holds no header and no spare")
    return used, faults


def used_faults(name, listed, component, master, pins_of):
    """Why a used spare is not on exactly its listed nets."""
    listed_cell, listed_pins = listed
    if component.cell != listed_cell:
        return [f"used spare {name} is {component.cell}, listed as {listed_cell}"]
    faults = []
    for pin in master.inputs + master.outputs:
        net = pins_of.get((name, pin))
        if pin in listed_pins:
            if net is None:
                faults.append(f"used spare {name}: {pin} is unconnected, listed on {listed_pins[pin]}")
            elif plain(net) != listed_pins[pin]:
                faults.append(f"used spare {name}: {pin} is on {plain(net)}, listed on {listed_pins[pin]}")
        elif net is not None:
            faults.append(f"used spare {name}: {pin} is on {plain(net)}, which the used list does not give")
    for pin in sorted(set(listed_pins) - set(master.inputs + master.outputs)):
        faults.append(f"used spare {name}: listed pin {pin} is not a pin of {component.cell}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Measures and checks the spare cells of a layout.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="cell and macro LEF, repeatable (default: the kit's)")
    parser.add_argument("--liberty", default=KIT_LIBERTY, help="Liberty for the leakage")
    parser.add_argument("--expected", default=EXPECTED, help="table of the expected spares: instance, cell")
    parser.add_argument("--max-distance", type=float, default=300.0, help="um from any point of the rows to a spare")
    parser.add_argument("--max-share", type=float, default=1.0, help="percent of the placed cells")
    parser.add_argument("--grid", type=float, default=5.0, help="um between the points of the reach grid")
    parser.add_argument("--report", help="write the table here too")
    parser.add_argument("--used", default=os.environ.get("CHECK_USED_SPARES") or None,
                        help="used-spare list: instance, cell, pin, net (default: $CHECK_USED_SPARES); "
                             "used spares are held to their listed nets, and the reach counts the free ones")
    arguments = parser.parse_args()

    masters, sites = read_lefs(arguments.lef or KIT_LEFS)
    leakage = read_leakage(arguments.liberty)
    layout = Layout(arguments.def_file)
    expected = read_expected(arguments.expected)
    faults = []
    used = {}
    if arguments.used:
        used, faults = read_used(arguments.used)

    spares = {name: component for name, component in layout.components.items() if name.startswith(SPARE_PREFIX)}
    placed_cells = sum(1 for component in layout.components.values() if not FILL.match(component.cell))
    share = 100.0 * len(spares) / placed_cells if placed_cells else 0.0
    if share > arguments.max_share:
        faults.append(f"spares are {share:.2f}% of the placed cells, limit {arguments.max_share:.2f}%")

    # mix against the table
    for name in sorted(set(expected) - set(spares)):
        faults.append(f"{name} ({expected[name]}) is missing")
    for name in sorted(set(spares) - set(expected)):
        faults.append(f"{name} ({spares[name].cell}) is not in {arguments.expected}")
    for name in sorted(set(spares) & set(expected)):
        if spares[name].cell != expected[name]:
            faults.append(f"{name} is {spares[name].cell}, {expected[name]} expected")
    for name, component in sorted(spares.items()):
        if component.cell not in masters:
            faults.append(f"{name}: cell {component.cell} is in no LEF")
        elif component.placed is None:
            faults.append(f"{name} is not placed")

    # ties and open outputs
    pins_of = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pins_of[(instance, pin)] = net
    ties = {name for name, component in spares.items() if component.cell == TIE_CELL}
    tie_nets = {}
    for name in sorted(ties):
        if plain(name) in used:
            continue
        net = pins_of.get((name, TIE_PIN))
        if net is not None:
            tie_nets[net] = name
    for net, tie in sorted(tie_nets.items()):
        loads = [(instance, pin) for instance, pin in layout.nets[net] if (instance, pin) != (tie, TIE_PIN)]
        for instance, pin in loads:
            component = spares.get(instance)
            master = masters.get(component.cell) if component else None
            if master is None or pin not in master.inputs:
                where = f"port {pin}" if instance == "PIN" else f"{instance} {pin}"
                faults.append(f"tie net {net} reaches {where}, not a spare input")
        if len(loads) > TIE_FANOUT:
            faults.append(f"tie net {net} drives {len(loads)} pins, at most {TIE_FANOUT}")
    used_spares = {}
    for name in sorted(used):
        found = [spare for spare in spares if plain(spare) == name]
        if not name.startswith(SPARE_PREFIX):
            faults.append(f"{name} of the used list is not a spare cell")
        elif not found:
            faults.append(f"used spare {name} is not in the layout")
        else:
            used_spares[found[0]] = used[name]
    for name, component in sorted(spares.items()):
        master = masters.get(component.cell)
        if master is None:
            continue
        if name in used_spares:
            faults += used_faults(name, used_spares[name], component, master, pins_of)
            continue
        for pin in master.inputs:
            net = pins_of.get((name, pin))
            if net is None:
                faults.append(f"{name} {pin} is unconnected")
            elif net not in tie_nets:
                faults.append(f"{name} {pin} is on {net}, not a spare tie net")
        if name in ties:
            continue
        for pin in master.outputs:
            net = pins_of.get((name, pin))
            if net is not None:
                faults.append(f"{name} {pin} drives net {net}")

    # reach
    gates = [component for name, component in sorted(spares.items())
             if name not in ties and name not in used_spares and component.placed is not None and component.cell in masters]
    clusters = sorted({SPARE_NAME.fullmatch(name).group(1) for name in spares if SPARE_NAME.fullmatch(name)})
    points = grid_points(layout, masters, sites, arguments.grid)
    if gates:
        gap, gap_x, gap_y = largest_gap(layout, masters, points, gates)
        if gap > arguments.max_distance:
            faults.append(f"the point ({gap_x:.1f}, {gap_y:.1f}) is {gap:.1f} um from the nearest spare, "
                          f"limit {arguments.max_distance:.1f} um")
    else:
        gap, gap_x, gap_y = float("inf"), 0.0, 0.0
        faults.append("no placed spare gate")

    # table
    lines = [f"layout        {arguments.def_file}",
             f"spare cells   {len(spares)} of {placed_cells} placed cells ({share:.2f}%, limit {arguments.max_share:.2f}%);"
             f" placed cells are all components but sg13g2_fill_*, macros included",
             f"clusters      {len(clusters)}"]
    if arguments.used:
        lines += [f"free spares   {len(spares) - len(used_spares)}, used {len(used_spares)}, listed in {arguments.used}"]
        lines += [f"used          {name} ({spares[name].cell}) on {len(used_spares[name][1])} listed pins"
                  for name in sorted(used_spares)]
        lines += ["", f"{'cell':<18} {'count':>5} {'free':>5} {'area um2':>10} {'leakage nW':>11} {'gap um':>7}"]
    else:
        lines += ["", f"{'cell':<18} {'count':>5} {'area um2':>10} {'leakage nW':>11} {'gap um':>7}"]
    total_area = 0.0
    total_leakage = 0.0
    cells = sorted({component.cell for component in spares.values()})
    for cell in cells:
        count = sum(1 for component in spares.values() if component.cell == cell)
        master = masters.get(cell)
        area = count * master.width * master.height if master else float("nan")
        power = count * leakage.get(cell, float("nan"))
        total_area += area
        total_leakage += power
        placed = [component for component in gates if component.cell == cell]
        reach = f"{largest_gap(layout, masters, points, placed)[0]:>7.1f}" if placed else f"{'-':>7}"
        if arguments.used:
            free = sum(1 for name, component in spares.items() if component.cell == cell and name not in used_spares)
            lines.append(f"{cell:<18} {count:>5} {free:>5} {area:>10.1f} {power:>11.2f} {reach}")
        else:
            lines.append(f"{cell:<18} {count:>5} {area:>10.1f} {power:>11.2f} {reach}")
    if arguments.used:
        lines.append(f"{'total':<18} {len(spares):>5} {len(spares) - len(used_spares):>5} {total_area:>10.1f}"
                     f" {total_leakage:>11.2f} {gap:>7.1f}")
    else:
        lines.append(f"{'total':<18} {len(spares):>5} {total_area:>10.1f} {total_leakage:>11.2f} {gap:>7.1f}")
    lines += ["",
              f"largest gap   {gap:.1f} um at ({gap_x:.1f}, {gap_y:.1f}), limit {arguments.max_distance:.1f} um",
              f"              Euclidean, from each of {points[0].size} points of a {arguments.grid:g} um grid over"
              f" the rows less macros with halos and placement blockages, to the box of the nearest"
              f"{' free' if arguments.used else ''} spare of any"
              f" cluster, tie cells{' and used spares' if arguments.used else ''} not counted;"
              f" the gap of a cell row counts that cell alone and is not checked",
              f"leakage       {os.path.basename(arguments.liberty)}",
              "dont_touch    not read here, since DEF carries no such attribute: scripts/check_dont_touch.tcl reads it from the final database"]
    if faults:
        lines.append("")
        lines += [f"FAULT {fault}" for fault in faults[:200]]
        if len(faults) > 200:
            lines.append(f"FAULT ... {len(faults) - 200} more")
        lines.append(f"SPARE CELLS FAIL: {len(faults)} faults")
    elif arguments.used:
        lines.append(f"SPARE CELLS PASS: {len(spares)} spares in {len(clusters)} clusters,"
                     f" {len(spares) - len(used_spares)} free tied and open, {len(used_spares)} used on their listed nets")
    else:
        lines.append(f"SPARE CELLS PASS: {len(spares)} spares in {len(clusters)} clusters, tied and open")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
