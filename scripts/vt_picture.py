#!/usr/bin/env python3
"""Colours the LVT cells of a layout on a picture of the whole die."""
import argparse
import re
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("layout_png")
parser.add_argument("output_png")
parser.add_argument("--start", help="DEF of the layout before the swaps; its LVT cells get a second colour")
args = parser.parse_args()

COMPONENT = re.compile(r"^\s*- (\S+) (\S+_ASAP7_75t_L) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def lvt_cells(path):
    text = open(path).read()
    cells = {name: (int(x), int(y)) for name, master, x, y in COMPONENT.findall(text) if not FILL.match(master)}
    return text, cells


text, cells = lvt_cells(args.def_file)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
if not cells:
    raise SystemExit(f"vt_picture: no LVT cell in {args.def_file}")
earlier = set(lvt_cells(args.start)[1]) if args.start else set()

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

draw = {"orange": [], "red": []}
row = 0.27 * units * scale
for name, (x, y) in cells.items():
    px = left + (x - die[0]) * scale
    py = top + (die[3] - y) * scale
    colour = "orange" if name in earlier else "red"
    draw[colour].append(f"rectangle {px:.1f},{py - row:.1f} {px + 2:.1f},{py:.1f}")

# Thousands of shapes overflow one command line, so they go in batches.
source = args.layout_png
for colour, shapes in draw.items():
    for start in range(0, len(shapes), 500):
        subprocess.run(["convert", source, "-fill", colour, "-stroke", "none",
                        "-draw", " ".join(shapes[start:start + 500]), args.output_png], check=True)
        source = args.output_png
print(f"vt_picture: {len(cells)} LVT cells, {len(draw['red'])} of them new")
