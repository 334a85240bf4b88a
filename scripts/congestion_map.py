#!/usr/bin/env python3
# ==========================================================================
# congestion_map.py
# Picture of global-route overflow over the macro outline
# ==========================================================================

"""Usage: congestion_map.py DEF CONGESTION_REPORT PNG

Draws the die of a placed DEF with its macros in grey, its standard cells
as green shading by the number of cells in each pixel, and each gcell edge
of the congestion report that exceeds its adjusted capacity as a square,
red for vertical and blue for horizontal overflow, darker with more
tracks over. The scale is 4 um a pixel.
"""

import re
import struct
import sys
import zlib

SCALE = 4.0


def read_def(path):
    units, die, macros, cells = 1000.0, None, [], []
    cell = re.compile(r"^\s*-\s+\S+\s+sg13g2_(?!fill|decap)\S+\s+\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    pattern = re.compile(r"^\s*-\s+\S+\s+(RM_IHPSG13_1P_(\d+)x(\d+)\S*)\s+\+\s*(?:FIXED|PLACED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    sizes = {"256x16": (236.8, 118.78), "512x32": (416.64, 191.34), "512x64": (784.48, 191.34)}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            else:
                match = cell.match(line)
                if match:
                    cells.append((float(match.group(1)) / units, float(match.group(2)) / units))
                    continue
                match = pattern.match(line)
                if match:
                    width, height = sizes[f"{match.group(2)}x{match.group(3)}"]
                    x, y = float(match.group(4)) / units, float(match.group(5)) / units
                    macros.append((x, y, x + width, y + height))
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return die, macros, cells


def read_report(path):
    cells = []
    with open(path) as handle:
        text = handle.read()
    for block in text.split("violation type:")[1:]:
        kind = block.split("\n", 1)[0].strip()
        congestion = re.search(r"congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not congestion or not box:
            raise ValueError(f"{path}: an entry without congestion or bbox")
        cells.append((kind.startswith("Vertical"), int(congestion.group(1)), tuple(map(float, box.groups()))))
    return cells


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    die, macros, cells_placed = read_def(sys.argv[1])
    cells = read_report(sys.argv[2])
    width, height = int(die[0] / SCALE) + 1, int(die[1] / SCALE) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(box, colour):
        x0, y0, x1, y1 = (int(value / SCALE) for value in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = height - 1 - y
            for x in range(max(0, x0), min(width, x1 + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    fill((0, 0, die[0], 0), (0, 0, 0))
    fill((0, die[1], die[0], die[1]), (0, 0, 0))
    fill((0, 0, 0, die[1]), (0, 0, 0))
    fill((die[0], 0, die[0], die[1]), (0, 0, 0))
    counts = {}
    for x, y in cells_placed:
        key = (int(x / SCALE), int(y / SCALE))
        counts[key] = counts.get(key, 0) + 1
    for (x, y), count in counts.items():
        if 0 <= x < width and 0 <= y < height:
            level = min(1.0, count / 3.0)
            shade = (int(255 - 175 * level), int(255 - 75 * level), int(255 - 175 * level))
            pixels[((height - 1 - y) * width + x) * 3:((height - 1 - y) * width + x) * 3 + 3] = bytes(shade)
    for macro in macros:
        fill(macro, (200, 200, 200))
    worst = max([congestion for _, congestion, _ in cells] or [1])
    for vertical, congestion, box in cells:
        shade = int(200 * (1 - congestion / worst))
        colour = (255, shade, shade) if vertical else (shade, shade, 255)
        x0, y0, x1, y1 = box
        fill((x0 - 2 * SCALE, y0 - 2 * SCALE, x1 + 2 * SCALE, y1 + 2 * SCALE), colour)
    write_png(sys.argv[3], pixels, width, height)
    total = sum(congestion for _, congestion, _ in cells)
    print(f"{sys.argv[3]}: {len(cells)} gcell edges over capacity, {total} tracks, worst {worst if cells else 0}")


if __name__ == "__main__":
    main()
