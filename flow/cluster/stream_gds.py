#!/usr/bin/env python3
"""Stream the routed cluster to GDS from its DEF, the kit's cell layouts and the tile's layout."""

import argparse
import os
import re
import sys

import klayout.db as db


def same_cell(first, second):
    """Equal bounding box and equal shapes on every layer."""
    if first.bbox() != second.bbox() or first.child_cells() != second.child_cells():
        return False
    layout = first.layout()
    for layer in layout.layer_indexes():
        if db.Region(first.shapes(layer)) ^ db.Region(second.shapes(layer)):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell layouts of the kit")
    parser.add_argument("--block-gds", action="append", default=[], help="layout of a hardened block")
    parser.add_argument("--empty", action="append", default=[], help="macro that has no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options

    # Name every LEF in full, because the technology file's relative LEF path misses and the
    # DEF's vias are then lost with only a warning.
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

    # block layouts
    # A block brings its own copies of the kit's cells and vias. Clashing names are renamed on
    # reading, and each copy equal to the cell of the same name is merged into it.
    block_copies = {}
    for path in arguments.block_gds:
        block_layout = db.Layout()
        block_layout.read(path)
        block_top = block_layout.top_cell()
        placeholder = layout.cell(block_top.name)
        if placeholder is None:
            sys.exit(f"error: {arguments.def_file} places no {block_top.name}")
        placeholder.name = f"{block_top.name}$placeholder"
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
        layout.read(path, block_options)
        block = layout.cell(block_top.name)
        # Move each instance through child_inst, because each_parent_inst gives copies, and an
        # instance left on the placeholder would be deleted with it.
        placed = 0
        for instance in list(placeholder.each_parent_inst()):
            instance.child_inst().cell_index = block.cell_index()
            placed += 1
        if placed == 0 or placeholder.parent_cells() != 0:
            sys.exit(f"error: {block_top.name} is placed {placed} times, or not every copy moved to its layout")
        layout.delete_cell(placeholder.cell_index())
        block_copies[block_top.name] = placed

        merged = kept = 0
        for cell in list(layout.each_cell()):
            match = re.fullmatch(r"(.+)\$\d+", cell.name)
            original = layout.cell(match[1]) if match else None
            if original is None:
                continue
            if same_cell(original, cell):
                for instance in list(cell.each_parent_inst()):
                    instance.child_inst().cell_index = original.cell_index()
                if cell.parent_cells() != 0:
                    sys.exit(f"error: {cell.name} is still placed after its merge into {original.name}")
                layout.delete_cell(cell.cell_index())
                merged += 1
            else:
                kept += 1
        print(f"block {block_top.name} from {path}: {merged} cells merged into the kit's or the top's, {kept} kept apart")

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(arguments.top).copy_tree(top)

    errors = 0
    for cell in streamed.each_cell():
        if cell.is_empty() and cell.name not in arguments.empty:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is not placed")
            errors += 1
    for name, copies in block_copies.items():
        cell = streamed.cell(name)
        found = 0 if cell is None else sum(1 for _ in cell.each_parent_inst())
        if found != copies:
            print(f"error: {name} is placed {found} times in the stream, {copies} in the DEF")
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
