#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts, the cells kept as instances."""

import argparse
import os
import re
import sys

import klayout.db as db


def extent(cell):
    box = cell.dbbox()
    return tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--block-gds", nargs="+", default=[],
                        help="layouts of hardened blocks, each with its own cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
    arguments = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so they are
    # replaced by the paths given here, made absolute for the same reason.
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"{arguments.def_file}: no cell {arguments.top}")

    # cells from the kit's layouts, vias as the DEF made them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # A block's layout brings its own copies of the kit's cells and of its
    # vias. Read over what is there, so that every cell is defined once,
    # and only where a cell of the same name already has the same extent.
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in arguments.block_gds:
        block = db.Layout()
        block.read(path)
        clashes = []
        for cell in block.each_cell():
            mine = layout.cell(cell.name)
            if mine is None or mine.is_empty():
                continue
            if extent(mine) != extent(cell):
                clashes.append(cell.name)
        if clashes:
            sys.exit(f"{path}: cells {', '.join(clashes[:10])} differ from the ones of the same name")
        layout.read(path, overwrite)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(arguments.top).copy_tree(top)

    errors = 0
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in streamed.each_cell():
        if cell.name == arguments.top:
            continue
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"{cell.name}: no layout, left as a black box")
            else:
                print(f"error: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"error: {cell.name} is not placed in {arguments.top}")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, {arguments.gds_file} not written")

    streamed.write(arguments.gds_file)
    print(f"{arguments.gds_file}: {streamed.cells()} cells")


if __name__ == "__main__":
    main()
