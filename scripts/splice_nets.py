#!/usr/bin/env python3
# ==========================================================================
# splice_nets.py
# Routed nets of one DEF copied into another
# ==========================================================================

import argparse
import re
import sys


def net_blocks(path):
    """Net name to its text in the NETS section, and the file's lines."""
    lines = open(path).read().split("\n")
    blocks = {}
    inside = False
    name = None
    start = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if name is None and stripped.startswith("- "):
            name = stripped.split()[1]
            start = index
        if name is not None and stripped.endswith(";"):
            blocks[name] = (start, index)
            name = None
    return lines, blocks


def connections(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    head = re.split(r"\s[+;]", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="Copies the wiring of listed nets from a routed DEF")
    parser.add_argument("target", help="DEF whose listed nets are unrouted")
    parser.add_argument("routed", help="DEF that holds the routes of the listed nets")
    parser.add_argument("nets", help="file of net names, one a line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    wanted = [line.strip() for line in open(arguments.nets) if line.strip()]
    target_lines, target_blocks = net_blocks(arguments.target)
    routed_lines, routed_blocks = net_blocks(arguments.routed)

    # Names taken from the database carry their escapes already.
    escaped = {re.sub(r"(?<!\\)([\[\]])", r"\\\1", name): name for name in wanted}
    replacements = {}
    for def_name, name in escaped.items():
        if def_name not in target_blocks or def_name not in routed_blocks:
            sys.exit("splice_nets: net %s is missing from a DEF" % name)
        target_span = target_blocks[def_name]
        routed_span = routed_blocks[def_name]
        if connections(target_lines, target_span) != connections(routed_lines, routed_span):
            sys.exit("splice_nets: net %s connects other pins in the two DEFs" % name)
        if "ROUTED" not in " ".join(routed_lines[routed_span[0]:routed_span[1] + 1]):
            sys.exit("splice_nets: net %s has no route" % name)
        replacements[target_span[0]] = (target_span[1], routed_lines[routed_span[0]:routed_span[1] + 1])

    output = []
    index = 0
    while index < len(target_lines):
        if index in replacements:
            end, block = replacements[index]
            output.extend(block)
            index = end + 1
            continue
        output.append(target_lines[index])
        index += 1
    open(arguments.output, "w").write("\n".join(output))
    print("splice_nets: %d nets copied" % len(replacements))


if __name__ == "__main__":
    main()
