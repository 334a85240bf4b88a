#!/usr/bin/env python3
# ==========================================================================
# compare_layouts.py
# Byte comparison of two builds' final DEF and GDS files
# ==========================================================================

"""Usage: compare_layouts.py FOLDER_A FOLDER_B

Compares 6_final.def and 6_final.gds of two revision folders. The DEFs
must be equal byte for byte. A GDS file carries the time it was written
in the header of the library (BGNLIB) and of every structure (BGNSTR), so
two builds of one layout differ there and nowhere else: the GDS files are
compared byte for byte with those date fields set to zero, and the number
of date fields that differed is reported. Prints the sha256 of every file,
raw and, for GDS, with the dates masked. Exits 1 on any difference and 2
when a file cannot be read.
"""

import hashlib
import os
import struct
import sys

# GDS record types whose data are twelve 16-bit date fields
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def masked_gds(path):
    """The file's bytes with the date fields zeroed, and how many records carry dates."""
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    position = 0
    dated = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position} is not valid")
        if kind in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: {DATED_RECORDS[kind]} at byte {position} has {length - 4} data bytes, not 24")
            data[position + 4:position + 28] = bytes(24)
            dated += 1
        position += length
        if kind == 0x0400:  # ENDLIB: the rest is padding
            break
    return bytes(data), dated


def digest(data):
    return hashlib.sha256(data).hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = sys.argv[1:]
    different = False
    try:
        for name in ("6_final.def", "6_final.gds"):
            paths = [os.path.join(folder, name) for folder in (first, second)]
            raw = []
            for path in paths:
                with open(path, "rb") as handle:
                    raw.append(handle.read())
            for path, data in zip(paths, raw):
                print(f"{digest(data)}  {path}")
            if name.endswith(".def"):
                same = raw[0] == raw[1]
                print(f"{name}: {'byte-identical' if same else 'DIFFERENT'} ({len(raw[0])} and {len(raw[1])} bytes)")
            else:
                masked = [masked_gds(path) for path in paths]
                for path, (data, dated) in zip(paths, masked):
                    print(f"{digest(data)}  {path} (dates masked, {dated} dated records)")
                same = masked[0][0] == masked[1][0]
                dates = sum(1 for left, right in zip(dated_fields(raw[0]), dated_fields(raw[1])) if left != right)
                print(f"{name}: {'byte-identical but for the dates' if same else 'DIFFERENT'}"
                      f" ({'raw files identical' if raw[0] == raw[1] else f'{dates} date records differ'})")
            different |= not same
    except (OSError, ValueError) as error:
        print(f"compare_layouts: {error}")
        sys.exit(2)
    sys.exit(1 if different else 0)


def dated_fields(data):
    """The date fields of each dated record, in file order."""
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            return
        if kind in DATED_RECORDS:
            yield data[position + 4:position + length]
        if kind == 0x0400:
            return
        position += length


if __name__ == "__main__":
    main()
