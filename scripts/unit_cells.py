#!/usr/bin/env python3
# ==========================================================================
# unit_cells.py
# Cell count of each unit of a hierarchical netlist
# ==========================================================================

import argparse
import re
import sys

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
    "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify",
}

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"\bmodule\s+" + IDENTIFIER + r"(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"^\s*" + IDENTIFIER + r"\s*(?:#\s*\(.*?\)\s*)?" + IDENTIFIER + r"\s*\(", re.S)


def clean(name):
    return name[1:] if name.startswith("\\") else name


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def read_netlist(path):
    """Returns {module: [(cell type, instance name), ...]}."""
    with open(path) as handle:
        text = COMMENTS.sub(" ", handle.read())
    modules = {}
    for match in MODULE.finditer(text):
        name = clean(match.group(1))
        body = match.group(2)
        header_end = body.find(";")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            found = INSTANCE.match(statement)
            if not found or found.group(1) in KEYWORDS:
                continue
            instances.append((clean(found.group(1)), clean(found.group(2))))
        modules[name] = instances
    return modules


def read_liberty(path):
    """Returns {cell: (area, sequential)} from a Liberty file."""
    cells = {}
    name = None
    with open(path) as handle:
        for line in handle:
            start = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if start:
                name = start.group(1)
                cells[name] = [0.0, False]
                continue
            if name is None:
                continue
            area = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if area and cells[name][0] == 0.0:
                cells[name][0] = float(area.group(1))
            elif re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                cells[name][1] = True
    return {cell: tuple(value) for cell, value in cells.items()}


# --------------------------------------------------------------------------
# Counting
# --------------------------------------------------------------------------

class Totals:
    def __init__(self):
        self.cells = 0
        self.registers = 0
        self.area = 0.0
        self.macros = 0

    def add(self, other):
        self.cells += other.cells
        self.registers += other.registers
        self.area += other.area
        self.macros += other.macros


def leaf_totals(cell, liberty, macro_pattern):
    totals = Totals()
    if macro_pattern.search(cell):
        totals.macros = 1
        return totals
    totals.cells = 1
    if liberty is not None:
        if cell not in liberty:
            sys.exit(f"unit_cells: cell {cell} is in no Liberty file given")
        totals.area, sequential = liberty[cell]
        totals.registers = int(sequential)
    return totals


def module_totals(module, modules, liberty, macro_pattern, memo):
    if module in memo:
        return memo[module]
    totals = Totals()
    for cell, _ in modules[module]:
        if cell in modules:
            totals.add(module_totals(cell, modules, liberty, macro_pattern, memo))
        else:
            totals.add(leaf_totals(cell, liberty, macro_pattern))
    memo[module] = totals
    return totals


def rows(module, path, expand, modules, liberty, macro_pattern, memo):
    """Yields (path, module, totals) for each instance, opening those named in expand."""
    own = Totals()
    for cell, name in modules[module]:
        here = f"{path}/{name}" if path else name
        if cell not in modules:
            own.add(leaf_totals(cell, liberty, macro_pattern))
        elif here in expand:
            yield from rows(cell, here, expand, modules, liberty, macro_pattern, memo)
        else:
            yield here, cell, module_totals(cell, modules, liberty, macro_pattern, memo)
    if own.cells or own.macros:
        yield f"{path or module} (own cells)", module, own


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cells of each unit of a hierarchical netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="bonito")
    parser.add_argument("--expand", action="append", default=[], help="instance path to list by its parts")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file for area and registers")
    parser.add_argument("--macros", default=r"^RM_", help="pattern of macro cell names")
    arguments = parser.parse_args()

    try:
        modules = read_netlist(arguments.netlist)
        liberty = None
        if arguments.liberty:
            liberty = {}
            for path in arguments.liberty:
                liberty.update(read_liberty(path))
    except OSError as error:
        sys.exit(f"unit_cells: {error}")
    if arguments.top not in modules:
        sys.exit(f"unit_cells: no module {arguments.top} in {arguments.netlist}")

    # A flat netlist names most of its cells by number, so it cannot be split.
    if not any(cell in modules for cell, _ in modules[arguments.top]):
        sys.exit(f"unit_cells: {arguments.top} instantiates no module of the netlist; "
                 "synthesize with the hierarchy kept")

    macro_pattern = re.compile(arguments.macros)
    memo = {}
    table = list(rows(arguments.top, "", set(arguments.expand), modules, liberty, macro_pattern, memo))
    total = module_totals(arguments.top, modules, liberty, macro_pattern, memo)

    listed = Totals()
    for _, _, totals in table:
        listed.add(totals)
    if (listed.cells, listed.macros) != (total.cells, total.macros):
        sys.exit("unit_cells: the rows do not add up to the top")

    width = max(len(path) for path, _, _ in table + [("total", None, None)])
    heading = f"{'unit':<{width}}  {'cells':>7}  {'share':>6}  {'macros':>6}"
    if liberty is not None:
        heading += f"  {'registers':>9}  {'area um2':>11}"
    print(heading)
    for path, _, totals in table + [("total", None, total)]:
        line = f"{path:<{width}}  {totals.cells:>7}  {100.0 * totals.cells / total.cells:>5.1f}%  {totals.macros:>6}"
        if liberty is not None:
            line += f"  {totals.registers:>9}  {totals.area:>11.1f}"
        print(line)


if __name__ == "__main__":
    main()
