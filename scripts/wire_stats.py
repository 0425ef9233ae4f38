#!/usr/bin/env python3
"""Signal wire length by layer and via count of a routed DEF."""
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
args = parser.parse_args()

units = None
length = Counter()
vias = 0
nets = 0
in_nets = False
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")

with open(args.def_file) as handle:
    for line in handle:
        if units is None:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            in_nets = False
            continue
        if not in_nets:
            continue
        if line.lstrip().startswith("- "):
            nets += 1
        found = re.search(r"(?:ROUTED|NEW)\s+(\S+)(.*)", line)
        if not found:
            continue
        layer, rest = found.groups()
        rest = re.sub(r"\bTAPERRULE\s+\S+|\bSTYLE\s+\S+|\bMASK\s+\S+|\bRECT\s+\([^)]*\)", "", rest)
        points = point.findall(rest)
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                length[layer] += abs(x - last[0]) + abs(y - last[1])
            else:
                x, y = int(x), int(y)
            last = (x, y)
        tail = point.sub(" ", rest).split()
        vias += sum(1 for token in tail if re.match(r"VIA\d", token))

if units is None or not nets:
    sys.exit(f"wire_stats: no units or no nets in {args.def_file}")
total = sum(length.values()) / units
print(f"wire_stats: {nets} nets, {total:.1f} um of signal wire, {vias} vias")
for layer in sorted(length):
    print(f"wire_stats: {layer} {length[layer] / units:.1f} um")
