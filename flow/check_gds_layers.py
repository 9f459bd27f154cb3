#!/usr/bin/env python3
"""Fails when a GDS holds any shape on a GDS layer that the reduced stack removes."""

import argparse
import re
import sys

import klayout.db as db


def removed_layers(path):
    """GDS layer numbers of REMOVED_GDS_LAYERS in the derived make include."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        sys.exit(f"check_gds_layers: FAIL cannot read the layer list {path}: {error}")
    match = re.search(r"^REMOVED_GDS_LAYERS\s*:?=\s*(.*)$", text, re.MULTILINE)
    if not match or not match.group(1).split():
        sys.exit(f"check_gds_layers: FAIL {path} names no REMOVED_GDS_LAYERS")
    try:
        return sorted({int(word) for word in match.group(1).split()})
    except ValueError:
        sys.exit(f"check_gds_layers: FAIL unreadable REMOVED_GDS_LAYERS in {path}: {match.group(1)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--layers", required=True, help="layers.mk written by the layer derivation")
    args = parser.parse_args()

    numbers = removed_layers(args.layers)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        sys.exit(f"check_gds_layers: FAIL cannot read {args.gds}: {error}")
    if layout.top_cell() is None:
        sys.exit(f"check_gds_layers: FAIL {args.gds} has no top cell")

    # Shapes are counted in every cell, placed or not, on every datatype.
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if count:
            cells = sorted({cell.name for cell in layout.each_cell() if cell.shapes(index).size()})
            print(f"check_gds_layers: {count} shapes on {info.layer}/{info.datatype}, in {', '.join(cells[:5])}")
            found += count
    names = " ".join(str(number) for number in numbers)
    if found:
        print(f"check_gds_layers: FAIL {args.gds} has {found} shapes on removed layers ({names})")
        return 1
    print(f"check_gds_layers: PASS {args.gds} has no shape on layers {names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
