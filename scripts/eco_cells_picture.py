#!/usr/bin/env python3
"""Marks the cells of an ECO, or groups of spare cells, by name prefix, on a
picture of the whole die."""
import argparse
import re
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("layout_png")
parser.add_argument("output_png")
parser.add_argument("--prefix", default="eco1_")
parser.add_argument("--groups", action="store_true",
                    help="one mark for each group, named PREFIX<column>_<row>_<kind>")
parser.add_argument("--names", help="list with a header line whose first column names the cells to mark")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
cells = re.findall(r"^\s*- (%s\S*) (\S+) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \)" % re.escape(args.prefix), text, re.M)
if args.names:
    with open(args.names) as handle:
        wanted = {line.split(",")[0] for line in handle.read().splitlines()[1:] if line}
    cells = [cell for cell in cells if cell[0] in wanted]
    if len(cells) != len(wanted):
        raise SystemExit(f"eco_cells_picture: {len(wanted) - len(cells)} listed cells missing from {args.def_file}")
if not cells:
    raise SystemExit(f"eco_cells_picture: no cell named {args.prefix}* in {args.def_file}")

size = subprocess.run(["identify", "-format", "%w %h", args.layout_png], check=True,
                      capture_output=True, text=True).stdout.split()
width, height = int(size[0]), int(size[1])


# The viewer draws the die with a margin, so the die is found in the picture
# by its aspect ratio, centred, fitting the width or the height.
die_width = die[2] - die[0]
die_height = die[3] - die[1]
scale = min(width / die_width, height / die_height) * 0.98
left = (width - die_width * scale) / 2
top = (height - die_height * scale) / 2

if args.groups:
    members = {}
    for name, master, x, y in cells:
        group = re.match(r"(%s\d+_\d+)_" % re.escape(args.prefix), name)
        if not group:
            raise SystemExit(f"eco_cells_picture: {name} names no group")
        members.setdefault(group.group(1), []).append((int(x), int(y)))
    cells = [(group, "", sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
             for group, points in sorted(members.items())]

draw = []
for name, master, x, y in cells:
    px = left + (int(x) - die[0]) * scale
    py = top + (die[3] - int(y)) * scale
    draw += ["-fill", "none", "-stroke", "white", "-strokewidth", "3",
             "-draw", f"circle {px:.0f},{py:.0f} {px + 9:.0f},{py:.0f}"]
print(f"eco_cells_picture: {len(cells)} {'groups' if args.groups else 'cells'} marked")
subprocess.run(["convert", args.layout_png] + draw + [args.output_png], check=True)
