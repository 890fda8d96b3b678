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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block placed in the DEF")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_256x32", "fakeregfile_64x64")]
    sizes = master_sizes(lefs)
    blocks = master_sizes(arguments.lef)
    sizes.update(blocks)

    units, die, components = read_def(arguments.def_file)
    if not components or die is None:
        sys.exit(f"{arguments.def_file}: no placed components")

    # one layer for each unit, largest first
    boxes = {}
    for name, master, x, y, orient in components:
        group = group_of(name, master, blocks)
        if group is None or master not in sizes:
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.setdefault(group, []).append(db.Box(x, y, x + width, y + height))
    groups = sorted((group for group in boxes if group not in ("macros", "other")), key=lambda key: -len(boxes[key]))
    groups += [group for group in ("other", "macros") if group in boxes]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placement")
    outline = layout.layer(0, 0)
    top.shapes(outline).insert(db.Box(*die))
    layers = {}
    for index, group in enumerate(groups):
        layers[group] = layout.layer(index + 1, 0, group)
        region = db.Region()
        for box in boxes[group]:
            region.insert(box)
        top.shapes(layers[group]).insert(region.merged())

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
        if group == "macros":
            colour = MACRO_COLOUR
        elif group == "other":
            colour = OTHER_COLOUR
        else:
            colour = COLOURS[index % len(COLOURS)]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = group
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.png, arguments.width, height)
    legend = ", ".join(f"{group} #{(MACRO_COLOUR if group == 'macros' else OTHER_COLOUR if group == 'other' else COLOURS[index % len(COLOURS)]):06x}"
                       for index, group in enumerate(groups))
    print(f"{arguments.png}: {arguments.width} x {height}; {legend}")


if __name__ == "__main__":
    main()
