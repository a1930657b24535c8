#!/usr/bin/env python3
"""Picture of a routed block from its GDS, one colour a routing layer."""

import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer and colour of each routing layer, lowest first
LAYERS = [
    ("M2", 20, 0x4080ff),
    ("M3", 30, 0x30b030),
    ("M4", 40, 0xe0a000),
    ("M5", 50, 0xd03030),
    ("M6", 60, 0x9040c0),
    ("M7", 70, 0x20b0b0),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=420)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="part of the layout to show, in um")
    parser.add_argument("--rotate", action="store_true", help="turn a tall layout on its side")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    box = top.dbbox()
    if arguments.window:
        box = db.DBox(*arguments.window) & box
    if arguments.rotate:
        # a new top that holds the layout turned by 90 degrees
        turn = db.DCplxTrans(1.0, 90.0, False, 0.0, 0.0)
        view_top = layout.create_cell(top.name + "_turned")
        view_top.insert(db.DCellInstArray(top.cell_index(), turn))
        box = box.transformed(turn)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    if arguments.rotate:
        view.active_cellview().cell = view_top
    view.clear_layers()
    for name, number, colour in LAYERS:
        node = lay.LayerPropertiesNode()
        node.name = name
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    area = box.enlarged(1.0, 1.0)
    height = int(arguments.width * area.height() / area.width())
    view.save_image_with_options(arguments.output, arguments.width, height, 0, 1, 0, area, False)


if __name__ == "__main__":
    main()
