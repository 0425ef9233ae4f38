#!/usr/bin/env python3
"""Close picture of one corner of the block's GDS, with the die outline."""

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("layers", help="KLayout layer properties (.lyp)")
    parser.add_argument("output")
    parser.add_argument("--box", nargs=4, type=float, default=[-0.3, -0.3, 2.7, 1.2],
                        metavar=("X1", "Y1", "X2", "Y2"), help="window in um")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()

    # Gates, contacts, metals up to M5 and the pin labels; wells, fins and
    # implants would cover the corner.
    shown = {
        (7, 0): (0x909090, 1), (18, 0): (0x000000, 0),
        (19, 0): (0x4060ff, 5), (21, 0): (0x000000, 0), (20, 0): (0xff3030, 9),
        (25, 0): (0x000000, 0), (30, 0): (0x20a020, 13), (35, 0): (0x000000, 0),
        (40, 0): (0xff9900, 5), (45, 0): (0x000000, 0), (50, 0): (0xa040c0, 9),
        (3, 251): (0x000000, 1), (1, 251): (0x000000, 1),
    }
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        style = shown.get((node.source_layer, node.source_datatype))
        node.visible = style is not None
        if style:
            node.fill_color = style[0]
            node.frame_color = style[0]
            node.dither_pattern = style[1]
        view.set_layer_properties(layers, node)
        layers.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")

    # Die outline over everything
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    boundary = layout.find_layer(235, 0)
    die = top.dbbox_per_layer(boundary) if boundary is not None else top.dbbox()
    outline = lay.Annotation()
    outline.p1 = db.DPoint(die.left, die.bottom)
    outline.p2 = db.DPoint(die.right, die.top)
    outline.style = lay.Annotation.StyleLine
    outline.outline = lay.Annotation.OutlineBox
    outline.fmt = ""
    outline.fmt_x = ""
    outline.fmt_y = ""
    view.insert_annotation(outline)

    x1, y1, x2, y2 = args.box
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    height = round(args.width * (y2 - y1) / (x2 - x1))
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {x2 - x1:g} x {y2 - y1:g} um at {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
