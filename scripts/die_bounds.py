#!/usr/bin/env python3
"""Holds every shape of the block's LEF abstract and GDS inside its die."""

import argparse
import re
import sys

# LEF coordinates and the GDS are compared on a 1 nm grid
GRID = 1000


def to_grid(value):
    return round(float(value) * GRID)


def read_lef(path):
    """Die size and every RECT and POLYGON of the macro, with its owner."""
    size = None
    origin = (0, 0)
    shapes = []
    unparsed = []
    owner = None
    layer = None
    statement = ""
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if words[0] == "PIN" and len(words) == 2:
                owner = "pin " + words[1]
            elif words[0] == "OBS":
                owner = "obstruction"
            elif words[0] == "LAYER" and owner is not None:
                layer = words[1]
            elif words[0] == "SIZE":
                match = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
                if not match:
                    unparsed.append(number)
                    continue
                size = (to_grid(match.group(1)), to_grid(match.group(2)))
            elif words[0] == "ORIGIN":
                match = re.fullmatch(r"ORIGIN\s+(\S+)\s+(\S+)\s*;", text)
                if not match:
                    unparsed.append(number)
                    continue
                origin = (to_grid(match.group(1)), to_grid(match.group(2)))
            elif words[0] in ("RECT", "POLYGON") or statement:
                # a POLYGON can run over several lines up to its semicolon
                statement += " " + text
                if not statement.rstrip().endswith(";"):
                    continue
                fields = statement.replace(";", " ").split()
                statement = ""
                kind = fields[0]
                if fields[1:2] == ["MASK"]:
                    fields = fields[:1] + fields[3:]
                try:
                    values = [to_grid(value) for value in fields[1:]]
                except ValueError:
                    unparsed.append(number)
                    continue
                if (kind == "RECT" and len(values) != 4) or len(values) < 4 or len(values) % 2:
                    unparsed.append(number)
                    continue
                xs = values[0::2]
                ys = values[1::2]
                shapes.append((owner, layer, (min(xs), min(ys), max(xs), max(ys)), number))
    return size, origin, shapes, unparsed


def check_lef(path):
    size, origin, shapes, unparsed = read_lef(path)
    failures = []
    if size is None:
        return None, [f"{path}: no SIZE"]
    if unparsed:
        failures.append(f"{path}: lines {unparsed[:5]} not understood")
    if not shapes:
        failures.append(f"{path}: no shapes")
    width, height = size
    outside = []
    for owner, layer, (lx, ly, ux, uy), number in shapes:
        lx, ux = lx + origin[0], ux + origin[0]
        ly, uy = ly + origin[1], uy + origin[1]
        if lx < 0 or ly < 0 or ux > width or uy > height:
            outside.append(f"{owner} {layer} ({lx / GRID:g} {ly / GRID:g} {ux / GRID:g} {uy / GRID:g}) at line {number}")
    status = "FAIL" if outside or failures else "pass"
    print(f"lef_shapes     {status}  {len(shapes)} shapes of {path}, {len(outside)} outside the "
          f"die of {width / GRID:g} x {height / GRID:g} um")
    for item in outside[:10]:
        print(f"  {item}")
    failures.extend(outside)
    return (width, height), failures


def check_gds(path, die):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        return [f"{path}: {len(tops)} top cells"]
    top = tops[0]
    scale = layout.dbu * GRID
    width = round(die[0] / scale)
    height = round(die[1] / scale)
    die_box = db.Box(0, 0, width, height)

    # Bands one database unit past each edge: a shape that touches one leaves
    # the die.
    far = 10 * (width + height)
    bands = {
        "south": db.Box(-far, -far, far, -1),
        "north": db.Box(-far, height + 1, far, far),
        "west": db.Box(-far, -far, -1, far),
        "east": db.Box(width + 1, -far, far, far),
    }
    failures = []
    layers = 0
    rows = []
    for index in layout.layer_indexes():
        box = top.bbox(index)
        if box.empty():
            continue
        layers += 1
        if die_box.contains(box.p1) and die_box.contains(box.p2):
            continue
        counts = []
        for edge, band in bands.items():
            shapes = 0
            found = top.begin_shapes_rec_touching(index, band)
            while not found.at_end():
                shapes += 1
                found.next()
            if shapes:
                counts.append(f"{shapes} past the {edge} edge")
        info = layout.get_info(index)
        extent = f"({box.left * scale / GRID:g} {box.bottom * scale / GRID:g} {box.right * scale / GRID:g} {box.top * scale / GRID:g})"
        rows.append(f"  layer {info}: extent {extent}, shapes {', '.join(counts) or 'none found'}")
        failures.append(f"layer {info} leaves the die")
    cell_box = top.bbox()
    if not (die_box.contains(cell_box.p1) and die_box.contains(cell_box.p2)):
        failures.append(f"top cell {top.name} box {top.dbbox()} leaves the die")
    if layers == 0:
        failures.append(f"{path}: no shapes")
    status = "FAIL" if failures else "pass"
    print(f"gds_shapes     {status}  {layers} layers of {top.name} in {path}, {len(rows)} leave the die, "
          f"top cell box {top.dbbox()}")
    for row in rows[:20]:
        print(row)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract, whose SIZE is the die")
    parser.add_argument("--gds", help="layout whose top cell must stay inside the same die")
    args = parser.parse_args()
    die, failures = check_lef(args.lef)
    if args.gds:
        if die is None:
            failures.append("no die to hold the GDS to")
        else:
            failures.extend(check_gds(args.gds, die))
    if failures:
        print(f"die_bounds: {len(failures)} problems")
        return 1
    print("die_bounds: every shape inside the die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
