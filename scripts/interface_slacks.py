#!/usr/bin/env python3
# ==========================================================================
# interface_slacks.py
# Worst slack of each interface from a sign-off report
# ==========================================================================

"""Usage: interface_slacks.py SIGNOFF_FOLDER [SIGNOFF_FOLDER ...]

Reads the timing tables that the sign-off wrote for each mode and corner
(timing/MODE/CORNER/sta.tsv) and prints the worst setup slack at the slow
corner and the worst hold slack at the fast corner of each interface, in
ns, as a table with one column for each folder given. It reports and
judges nothing. A missing table, corner or interface is an error.
"""

import csv
import os
import sys

csv.field_size_limit(sys.maxsize)

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"

# Interface, mode, and a test on (start, end, kind) of a slack row
INTERFACES = [
    ("samples in", "func", lambda start, end, clocks: start.startswith("smp_")),
    ("map_ready in", "func", lambda start, end, clocks: start == "map_ready"),
    ("map out", "func", lambda start, end, clocks: end.startswith("map_")),
    ("register port in", "func", lambda start, end, clocks: start.startswith("reg_")),
    ("register port out", "func", lambda start, end, clocks: end.startswith("reg_")),
    ("clk_reg register to register", "func",
     lambda start, end, clocks: clocks.get(instance(start)) == "clk_reg" and clocks.get(instance(end)) == "clk_reg"),
    ("scan_in in, shift", "shift", lambda start, end, clocks: start.startswith("scan_in")),
    ("scan_en in, shift", "shift", lambda start, end, clocks: start == "scan_en"),
    ("scan_out out, shift", "shift", lambda start, end, clocks: end.startswith("scan_out")),
]


def instance(pin):
    """The instance of a pin name, or '' for a port."""
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def read_table(path):
    """Returns the slack rows and the clock of each register instance."""
    if not os.path.isfile(path):
        sys.exit(f"interface_slacks: no table {path}")
    rows = []
    clocks = {}
    with open(path, newline="") as handle:
        for fields in csv.reader(handle, delimiter="\t"):
            if not fields:
                continue
            if fields[0] == "slack":
                if len(fields) < 7:
                    sys.exit(f"interface_slacks: short slack row in {path}: {fields}")
                rows.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
            elif fields[0] == "sink" and len(fields) >= 3:
                clocks[instance(fields[2])] = fields[1]
    if not rows or not clocks:
        sys.exit(f"interface_slacks: {path} holds no slack or no clock sink rows")
    return rows, clocks


def worst(folder, mode, corner, check, test):
    rows, clocks = read_table(os.path.join(folder, "timing", mode, corner, "sta.tsv"))
    kinds = ("setup", "output setup") if check == "max" else ("hold", "output hold")
    slacks = [slack for sense, kind, slack, end, start in rows
              if sense == check and kind in kinds and test(start, end, clocks)]
    return min(slacks) if slacks else None


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit(__doc__)
    names = [os.path.basename(os.path.normpath(folder)) for folder in folders]
    header = ["interface", "mode"] + [f"{name} {label}" for name in names for label in ("setup", "hold")]
    lines = []
    missing = []
    for label, mode, test in INTERFACES:
        cells = [label, mode]
        for folder in folders:
            for check, corner in (("max", SLOW), ("min", FAST)):
                value = worst(folder, mode, corner, check, test)
                if value is None:
                    missing.append(f"{folder}: {label}, {mode}, {check} at {corner}")
                    cells.append("none")
                else:
                    cells.append(f"{value:+.3f}")
        lines.append(cells)
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    for row in [header] + lines:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    if missing:
        for entry in missing:
            print(f"interface_slacks: no path for {entry}")
        sys.exit(1)


if __name__ == "__main__":
    main()
