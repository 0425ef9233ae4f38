#!/usr/bin/env python3
"""Copies a GDS with extra rectangles in its top cell, for the bad cases of the view checks."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("shapes", help="lines of LAYER/DATATYPE X1 Y1 X2 Y2 in um")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    added = 0
    with open(args.shapes) as shapes:
        for line in shapes:
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            layer, datatype = (int(value) for value in text[0].split("/"))
            x1, y1, x2, y2 = (float(value) for value in text[1:5])
            top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))
            added += 1
    if not added:
        raise SystemExit(f"{args.shapes}: no shapes")
    layout.write(args.output)
    print(f"{args.output}: {added} shapes added to {top.name}")


if __name__ == "__main__":
    main()
