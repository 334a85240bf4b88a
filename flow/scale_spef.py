# ==========================================================================
# scale_spef.py
# SPEF of one extraction scaled to a corner
# ==========================================================================

# Usage: python3 flow/scale_spef.py IN.spef OUT.spef FACTOR
# Every resistance and capacitance, coupling included, is multiplied by
# FACTOR: 1.11 gives the maximum and 0.89 the minimum extraction.

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

section = None
with open(source) as spef_in, open(target, "w") as spef_out:
    for line in spef_in:
        fields = line.split()
        if not fields:
            spef_out.write(line)
            continue
        keyword = fields[0]
        if keyword.startswith("*"):
            if keyword in ("*CAP", "*RES"):
                section = keyword
            elif keyword == "*D_NET" and len(fields) == 3:
                fields[2] = "%.6g" % (float(fields[2]) * factor)
                line = " ".join(fields) + "\n"
                section = None
            elif keyword in ("*CONN", "*END"):
                section = None
            spef_out.write(line)
            continue
        if section in ("*CAP", "*RES") and len(fields) >= 3:
            fields[-1] = "%.6g" % (float(fields[-1]) * factor)
            line = " ".join(fields) + "\n"
        spef_out.write(line)
