#!/usr/bin/env python3
"""Stream a routed block to GDS from its DEF and the kit's cell layouts."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options

    # name every LEF in full, because the technology file gives it relative to the DEF's folder,
    # where it is not, and the DEF's vias are then lost with only a warning
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"error: {arguments.def_file} has no cell {arguments.top}")

    # cells from the kit's layouts, vias from the DEF
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(arguments.top).copy_tree(top)

    errors = 0
    for cell in streamed.each_cell():
        if cell.is_empty():
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is not placed")
            errors += 1
    vias = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA"))
    if vias == 0:
        print("error: the layout has no via cells")
        errors += 1
    if errors:
        sys.exit(f"{errors} errors, {arguments.output} not written")

    streamed.write(arguments.output)
    print(f"streamed {arguments.top}: {streamed.cells()} cells, {vias} via cells, to {arguments.output}")


if __name__ == "__main__":
    main()
