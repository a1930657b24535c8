#!/usr/bin/env python3
"""Picture of the placed cluster: the whole column, and the north end of the strip enlarged."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "tile": 0xe8e0c8,
    "sram": 0x9070c0,
    "tap": 0xb0b0b0,
    "logic": 0x707070,
    "buffer": 0x30a030,
    "flop": 0x3060d0,
    "ring": 0xe03030,
    "pin": 0x000000,
}
ZOOM = 4


def master_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--ring-stages", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = master_sizes(arguments.lef)
    with open(arguments.ring_stages) as handle:
        ring_flops = {line.strip() for line in handle if line.startswith("  ")}

    with open(arguments.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 0.001
    placed = layout.create_cell("placed")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(COLOURS)}
    outline = layout.layer(100, 0)
    placed.shapes(outline).insert(db.DBox(*die))

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components):
        width, height = sizes.get(master, (0.0, 0.0))
        if master == "cdr_tile":
            kind = "tile"
        elif master.startswith("fakeram"):
            kind = "sram"
        elif master.startswith("TAPCELL"):
            kind = "tap"
        elif name in ring_flops:
            kind = "ring"
        elif master.startswith(("SDF", "DFF")):
            kind = "flop"
        elif master.startswith(("BUF", "HB")):
            kind = "buffer"
        else:
            kind = "logic"
        left, bottom = float(x) / units, float(y) / units
        placed.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))

    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for x, y in re.findall(r"\+ PLACED \( (-?\d+) (-?\d+) \)", pins):
        centre = db.DPoint(float(x) / units, float(y) / units)
        placed.shapes(layers["pin"]).insert(db.DBox(centre.x - 0.15, centre.y - 0.15, centre.x + 0.15, centre.y + 0.15))

    # north to the right, the north end enlarged below
    width, height = die[2] - die[0], die[3] - die[1]
    gap = 8.0
    top = layout.create_cell("picture")
    top.insert(db.DCellInstArray(placed.cell_index(), db.DCplxTrans(1.0, 270, False, 0.0, 0.0)))
    zoom_shift = -(ZOOM - 1) * height
    top.insert(db.DCellInstArray(placed.cell_index(),
                                 db.DCplxTrans(ZOOM, 270, False, zoom_shift, -width - gap)))
    frame = db.DBox(-2.0, -width - gap - ZOOM * width - 2.0, height + 2.0, 2.0)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()
    for kind, layer in list(layers.items()) + [("outline", outline)]:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        if kind == "outline":
            node.frame_color = 0x000000
            node.dither_pattern = 1
        else:
            node.fill_color = COLOURS[kind]
            node.frame_color = COLOURS[kind]
            node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    pixels = 1600
    view.save_image_with_options(arguments.output, pixels, int(pixels * frame.height() / frame.width()),
                                 0, 1, 0, frame, False)


if __name__ == "__main__":
    main()
