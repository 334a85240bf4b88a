#!/usr/bin/env python3
# ==========================================================================
# eco_picture.py
# Picture of an ECO's cells over the final layout
# ==========================================================================

"""Usage: eco_picture.py FINAL_DEF PATCH_REPORT SPARE_LIST PNG

Draws the die with its macros in grey and its standard cells as green
shading, then each cell that the patch adds as a red square, each cell
that it removes as a blue square and each spare cell as a black dot. The
scale is 4 um a pixel.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from congestion_map import SCALE, read_def, write_png


def read_places(report, kinds):
    places = {kind: [] for kind in kinds}
    with open(report) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in places:
                places[fields[0]].append((float(fields[3]), float(fields[4])))
    return places


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    die, macros, cells = read_def(sys.argv[1])
    places = read_places(sys.argv[2], ("added", "removed"))
    spares = []
    with open(sys.argv[3]) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith("spare_"):
                spares.append((float(fields[4]), float(fields[5])))
    width, height = int(die[0] / SCALE) + 1, int(die[1] / SCALE) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(box, colour):
        x0, y0, x1, y1 = (int(value / SCALE) for value in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = height - 1 - y
            for x in range(max(0, x0), min(width, x1 + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    for x, y in cells:
        fill((x, y, x, y), (170, 220, 170))
    for macro in macros:
        fill(macro, (200, 200, 200))
    fill((0, 0, die[0], 0), (0, 0, 0))
    fill((0, die[1], die[0], die[1]), (0, 0, 0))
    fill((0, 0, 0, die[1]), (0, 0, 0))
    fill((die[0], 0, die[0], die[1]), (0, 0, 0))

    # Removed cells first, so that a new cell in the same place shows.
    mark = 2 * SCALE
    for x, y in places["removed"]:
        fill((x - mark, y - mark, x + mark, y + mark), (40, 80, 230))
    for x, y in places["added"]:
        fill((x - mark, y - mark, x + mark, y + mark), (220, 30, 30))
    for x, y in spares:
        fill((x - SCALE, y - SCALE, x + SCALE, y + SCALE), (0, 0, 0))
    write_png(sys.argv[4], pixels, width, height)
    print(f"{sys.argv[4]}: {len(places['added'])} added, {len(places['removed'])} removed, {len(spares)} spares")


if __name__ == "__main__":
    main()
