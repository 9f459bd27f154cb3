#!/usr/bin/env python3
"""Starting utilization of the floorplan."""

import argparse
import os
import re

from checklib import CheckError, read_def, read_lef_masters, run

# Specification's target (%), unless a derivative's outline names its own
UTILIZATION_PCT = 50.0
# The outline is sized for the target and its height rounded up to a whole
# row pair (0.54 um on a core of about 117 um), which lowers the figure by at
# most a quarter of a point. The rest allows a netlist about 2% larger or
# smaller than the one the outline was sized from, once the outline is frozen.
TOLERANCE_PCT = 1.0

FLOP = re.compile(r"^DFF([HL])QNx(\d+)_(\w+)$")
# The reset synchronizers' flops stay off the chains, so they keep their size.
RESET_SYNC_FLOP = re.compile(r"(^|[./])stage[12]_n($|[^A-Za-z0-9_])")


def measure(arguments):
    masters = read_lef_masters(arguments.lef)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]

    # Core: the box of the rows
    if not design["rows"]:
        raise CheckError(f"{arguments.def_file}: no ROW")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if f"site {site}" not in masters:
            raise CheckError(f"no LEF defines the site {site}")
        width, height, _ = masters[f"site {site}"]
        x, y, count_x, count_y, step_x, step_y = map(int, (x, y, count_x, count_y, step_x, step_y))
        boxes.append((x, y, x + (count_x - 1) * step_x + round(width * dbu),
                      y + (count_y - 1) * step_y + round(height * dbu)))
    core_area = ((max(box[2] for box in boxes) - min(box[0] for box in boxes))
                 * (max(box[3] for box in boxes) - min(box[1] for box in boxes)) / dbu / dbu)

    # Cells of the scan netlist: every flop but the reset synchronizers' at
    # the size of the scan flop that replaces it after the floorplan
    cell_area = macro_area = 0.0
    swapped = kept = macros = 0
    for name, master in design["components"].items():
        if master not in masters:
            raise CheckError(f"{name} is a {master}, which no LEF defines")
        width, height, klass = masters[master]
        if klass == "CORE WELLTAP":
            continue
        if klass.startswith("BLOCK"):
            macro_area += width * height
            macros += 1
            continue
        flop = FLOP.match(master)
        if flop and RESET_SYNC_FLOP.search(name):
            kept += 1
        elif flop:
            twin = "SDF{}x{}_{}".format(*flop.groups())
            if twin not in masters:
                raise CheckError(f"{master} has no scan twin {twin} in the LEFs")
            width, height, _ = masters[twin]
            swapped += 1
        cell_area += width * height
    if swapped == 0 or macros == 0:
        raise CheckError(f"{arguments.def_file} holds {swapped} flops and {macros} macros")

    utilization = 100.0 * (cell_area + macro_area) / core_area
    details = (f"cells {cell_area:.0f} um2 with {swapped} flops at scan size, {macros} macros {macro_area:.0f} um2, "
               f"core {core_area:.0f} um2, {os.path.basename(arguments.def_file)}")
    if arguments.ceiling is not None:
        return f"{utilization:.2f}% (at most {arguments.ceiling}): {details}", utilization <= arguments.ceiling
    target = arguments.target
    figure = (f"{utilization:.2f}% (target {target:.0f} +- {TOLERANCE_PCT:.0f}): "
              f"cells {cell_area:.0f} um2 with {swapped} flops at scan size, {macros} macros {macro_area:.0f} um2, "
              f"core {core_area:.0f} um2, {os.path.basename(arguments.def_file)}")
    return figure, abs(utilization - target) <= TOLERANCE_PCT


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--result")
    parser.add_argument("--target", type=float, default=UTILIZATION_PCT, help="starting utilization (%%)")
    parser.add_argument("--ceiling", type=float,
                        help="upper bound (%%) in place of the target, for an outline kept from another release")
    arguments = parser.parse_args()
    run("utilization", arguments.result, lambda: measure(arguments))


if __name__ == "__main__":
    main()
