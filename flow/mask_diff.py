#!/usr/bin/env python3
"""Lists the GDS layers on which two layouts differ, for the mask order of an ECO.

Each layer and datatype of both files is flattened from its top cell and
compared by XOR. This is a report, not a check: it fails only when it cannot
read its inputs.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    """Names of layer/datatype pairs from the kit's KLayout layer properties."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        sys.exit(f"mask_diff: FAIL cannot read {path}: {error}")
    names = {}
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]+?)</name>\s*<source>(\d+)/(\d+)@", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"mask_diff: FAIL {path} names no layers")
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        sys.exit(f"mask_diff: FAIL cannot read {path}: {error}")
    if layout.top_cell() is None:
        sys.exit(f"mask_diff: FAIL {path} has no top cell")
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True, help="the kit's .lyp file")
    args = parser.parse_args()

    names = layer_names(args.layers)
    before = read(args.before)
    after = read(args.after)
    pairs = sorted({(info.layer, info.datatype) for layout in (before, after)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})

    changed = []
    print(f"{'layer':<22} {'shapes before':>14} {'shapes after':>13} {'differing um2':>14}")
    for layer, datatype in pairs:
        regions = []
        for layout in (before, after):
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.top_cell().begin_shapes_rec(index))
            regions.append(region)
        difference = (regions[0] ^ regions[1]).area() * before.dbu * before.dbu
        name = names.get((layer, datatype), "unnamed")
        label = f"{layer}/{datatype} {name}"
        print(f"{label:<22} {regions[0].count():>14} {regions[1].count():>13} {difference:>14.4f}")
        if difference > 0 or regions[0].count() != regions[1].count():
            changed.append(label)
    print(f"mask_diff: {len(changed)} of {len(pairs)} layers differ: {', '.join(changed) if changed else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
