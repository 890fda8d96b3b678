#!/usr/bin/env python3
"""Small PNG of a placed DEF, cells coloured by unit, drawn by KLayout without a display."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f]
MACRO_COLOUR = 0x303030
OTHER_COLOUR = 0xc8c8c8
# The top's own units, kept apart from the units inside the blocks
OUTER_COLOURS = [0xffd700, 0x000080, 0x00ff00, 0xff00ff, 0x800000, 0x00ffff, 0x808000, 0xff4500]
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M135, "FE": db.Trans.M45,
    "R0": db.Trans.R0, "R90": db.Trans.R90, "R180": db.Trans.R180, "R270": db.Trans.R270,
    "MY": db.Trans.M90, "MX": db.Trans.M0, "MYR90": db.Trans.M135, "MXR90": db.Trans.M45,
}


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    text = open(path).read().replace("\n+", " +")
    for line in text.splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[-2], numbers[-1])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))
    return units, die, components


def group_of(name, master, blocks):
    if master.startswith(("fakeram", "fakeregfile")) or master in blocks:
        return "macros"
    if master.startswith("TAPCELL"):
        return None
    if "/" not in name:
        return "other"
    return re.sub(r"\\?\[.*", "", name.split("/")[0].replace("\\", ""))


def unit_boxes(components, units, sizes, blocks):
    boxes = {}
    for name, master, x, y, orient in components:
        group = group_of(name, master, blocks)
        if group is None or master not in sizes:
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.setdefault(group, []).append(db.Box(x, y, x + width, y + height))
    return boxes


def by_size(boxes):
    groups = sorted((group for group in boxes if group not in ("macros", "other")), key=lambda key: -len(boxes[key]))
    return groups + [group for group in ("other", "macros") if group in boxes]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block placed in the DEF")
    parser.add_argument("--block-def", action="append", default=[], metavar="MASTER=DEF",
                        help="placed DEF of a hardened block, drawn inside every instance of it")
    arguments = parser.parse_args()
    block_defs = dict(argument.split("=", 1) for argument in arguments.block_def)

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_256x32", "fakeregfile_64x64")]
    sizes = master_sizes(lefs)
    blocks = master_sizes(arguments.lef)
    sizes.update(blocks)

    units, die, components = read_def(arguments.def_file)
    if not components or die is None:
        sys.exit(f"{arguments.def_file}: no placed components")

    # instances of the blocks drawn from their own DEF
    placements = {master: [] for master in block_defs}
    for name, master, x, y, orient in components:
        if master in block_defs:
            placements[master].append((x, y, orient))
    block_boxes = {}
    block_dies = {}
    for master, path in block_defs.items():
        if not placements[master]:
            sys.exit(f"{arguments.def_file}: no instance of {master}")
        block_units, block_dies[master], block_components = read_def(path)
        if not block_components or block_dies[master] is None:
            sys.exit(f"{path}: no placed components")
        if block_units != units:
            sys.exit(f"{path}: {block_units} units a micron, {arguments.def_file} has {units}")
        block_boxes[master] = unit_boxes(block_components, units, sizes, blocks)
    outer_components = [component for component in components if component[1] not in block_defs]

    # one layer for each unit, largest first, the blocks' units before the top's
    boxes = unit_boxes(outer_components, units, sizes, blocks)
    # With blocks drawn a cell row is under a pixel, and the layer drawn
    # last takes the pixel, so the fillers go under the units.
    groups = ["other"] if block_defs else []
    for master in block_boxes:
        groups += [group for group in by_size(block_boxes[master]) if group not in groups]
    block_groups = [group for group in groups if group not in ("other", "macros")]
    groups += [group for group in by_size(boxes) if group not in groups]
    colours = {"other": OTHER_COLOUR, "macros": MACRO_COLOUR}
    for index, group in enumerate(block_groups):
        colours[group] = COLOURS[index % len(COLOURS)]
    palette = OUTER_COLOURS if block_defs else COLOURS
    for index, group in enumerate(group for group in groups if group not in colours):
        colours[group] = palette[index % len(palette)]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placement")
    outline = layout.layer(0, 0)
    top.shapes(outline).insert(db.Box(*die))
    layers = {group: layout.layer(index + 1, 0, group) for index, group in enumerate(groups)}
    cells = [(top, boxes)] + [(layout.create_cell(master), block_boxes[master]) for master in block_boxes]
    for cell, cell_boxes in cells:
        for group, group_boxes in cell_boxes.items():
            region = db.Region()
            for box in group_boxes:
                region.insert(box)
            cell.shapes(layers[group]).insert(region.merged())

    # DEF gives the lower left corner of the block after its orientation
    for master in block_boxes:
        block = layout.cell(master)
        block.shapes(outline).insert(db.Box(*block_dies[master]))
        for x, y, orient in placements[master]:
            rotation = db.Trans(ORIENTATIONS[orient])
            corner = db.Box(*block_dies[master]).transformed(rotation).p1
            top.insert(db.CellInstArray(block.cell_index(), db.Trans(x - corner.x, y - corner.y) * rotation))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    view.clear_layers()
    properties = lay.LayerProperties()
    properties.source = "0/0@1"
    properties.frame_color = 0x000000
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    for index, group in enumerate(groups):
        properties = lay.LayerProperties()
        properties.source = f"{index + 1}/0@1"
        properties.fill_color = colours[group]
        properties.frame_color = colours[group]
        properties.dither_pattern = 0
        properties.name = group
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.png, arguments.width, height)
    legend = ", ".join(f"{group} #{colours[group]:06x}" for group in groups)
    print(f"{arguments.png}: {arguments.width} x {height}; {legend}")


if __name__ == "__main__":
    main()
