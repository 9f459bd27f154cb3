#!/usr/bin/env python3
"""GDS of fbcd: the routed DEF merged with the cells' GDS in KLayout."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology of the reduced stack (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, after the tech LEF")
    parser.add_argument("--gds", action="append", default=[], help="cell GDS to merge")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = list(config.lef_files) + args.lef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # Cells from the DEF
    # The reader makes a cell from each LEF macro, which the cell GDS then
    # fills. Via cells keep what the reader drew.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # The kit has no layout for its fake SRAMs, so those stay empty cells
    # with only their outline in the DEF, and every other empty cell fails.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    used = set(top.called_cells())
    for index in sorted(used):
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and is left empty")
        else:
            print(f"gds: ERROR {cell.name} has no GDS")
            errors += 1

    # Port pins
    # The DEF reader puts the block's pins on the pin datatype alone. They
    # are copied to the drawn datatype of their layer, so that the metal of
    # each port is there for the checks and for the level above.
    pin_layers = {}
    for entry in config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*'?(\w+)(\.PIN)?\s*:\s*(\d+)/(\d+)'?\s*", entry)
        if match:
            name, pin, number, datatype = match.groups()
            pin_layers.setdefault(name, {})["pin" if pin else "drawn"] = (int(number), int(datatype))
    copied = 0
    for name, kinds in sorted(pin_layers.items()):
        if "pin" not in kinds or "drawn" not in kinds:
            continue
        source = layout.find_layer(*kinds["pin"])
        if source is None:
            continue
        target = layout.layer(*kinds["drawn"])
        shapes = top.shapes(source)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1
    print(f"gds: {copied} port pin shapes copied to their drawn layers")

    # Only the top and what it calls are kept, so that no unused cell of the
    # libraries is streamed.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    orphans = [cell.name for cell in result.top_cells() if cell.name != args.top]
    for name in orphans:
        print(f"gds: ERROR cell {name} is not placed under {args.top}")
        errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, {args.out} not written")
    result.write(args.out)
    print(f"gds: wrote {args.out}, {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
