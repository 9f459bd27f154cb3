#!/usr/bin/env python3
"""Draw the congestion map of a global route: die, macros and the gcells over the adjusted capacity."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    dbu = die = None
    macros = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        else:
            match = re.match(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in sizes:
                macros.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if dbu is None or die is None or not macros:
        sys.exit(f"congestion map: {path} gives no units, die or macro")
    return dbu, die, macros


def read_congestion(path):
    boxes = []
    pattern = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")
    excess = None
    for line in open(path):
        match = pattern.search(line)
        if match:
            excess = int(match.group(3))
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            if excess is None:
                sys.exit(f"congestion map: {path} has a box without its usage line")
            boxes.append((excess, *map(float, match.groups())))
            excess = None
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="macro LEFs")
    parser.add_argument("--congestion", required=True, help="the router's congestion report")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_macro_sizes(args.lef)
    dbu, die, macros = read_def(args.def_file, sizes)
    boxes = read_congestion(args.congestion)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("map")
    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    levels = [layout.layer(10 + level, 0) for level in range(3)]
    top.shapes(outline).insert(db.Box(*die))
    for name, master, x, y in macros:
        width, height = sizes[master]
        top.shapes(macro_layer).insert(db.Box(x, y, x + round(width * dbu), y + round(height * dbu)))
    for excess, x0, y0, x1, y1 in boxes:
        level = levels[min(excess, 3) - 1]
        top.shapes(level).insert(db.DBox(x0, y0, x1, y1))
    top.shapes(outline).insert(db.DText(args.title, db.DTrans(die[0] / dbu + 2, die[3] / dbu + 2)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(outline, "#000000", False), (macro_layer, "#9fb7d8", True),
              (levels[0], "#f0c000", True), (levels[1], "#f07000", True), (levels[2], "#d00000", True)]
    for index, colour, filled in styles:
        node = lay.LayerPropertiesNode()
        node.source_layer_index = index
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] / dbu - 3, die[1] / dbu - 3, die[2] / dbu + 3, die[3] / dbu + 10))
    view.save_image(args.out, 1200, 860)
    print(f"congestion map: {len(boxes)} gcells over the adjusted capacity, {len(macros)} macros, {args.out}")


if __name__ == "__main__":
    main()
