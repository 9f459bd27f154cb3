#!/usr/bin/env python3
"""Hold the port figures of fbcd's views under a parent to those of the routed block."""

import argparse
import sys

FIGURES = [("input", "max", "input setup"), ("input", "min", "input hold"),
           ("output", "max", "output delay, max"), ("output", "min", "output delay, min")]
SOURCES = [("block", "block"), ("router", "model, router"), ("timer", "model, timer")]


class Unreadable(Exception):
    pass


def read_figures(path):
    figures = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise Unreadable(f"{path}:{number}: {len(fields)} fields")
        port, direction, delay, clock, value = fields
        figures[(port, delay)] = (direction, clock, None if value == "-" else float(value))
    if not figures:
        raise Unreadable(f"{path}: no figures")
    return figures


def compare(reference, other, name, tolerance, misses):
    """Worst difference of other against reference for each figure, and the misses."""
    worst = {}
    for key, (direction, clock, value) in reference.items():
        if key not in other:
            misses.append(f"{name}: no figure for {key[0]} {key[1]}")
            continue
        other_direction, other_clock, other_value = other[key]
        if (value is None) != (other_value is None) or clock != other_clock:
            misses.append(f"{name}: {key[0]} {key[1]} is timed on {clock} in the block and on {other_clock} here")
            continue
        if value is None:
            continue
        difference = other_value - value
        group = (direction, key[1])
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, key[0])
        if tolerance is not None and abs(difference) > tolerance:
            misses.append(f"{name}: {key[0]} {key[1]} {other_value:.2f} ps against {value:.2f} ps")
    for key in other:
        if key not in reference:
            misses.append(f"{name}: {key[0]} {key[1]} has no figure in the block")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps between model and block")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    misses = []
    spread = 0.0
    timed = set()
    try:
        for corner in args.corners:
            figures = {source: read_figures(f"{args.folder}/{source}_{corner}.tsv") for source, _ in SOURCES}
            block = figures["block"]
            worst = {source: compare(block, figures[source], f"{corner.upper()} {label}", args.tolerance, misses)
                     for source, label in SOURCES[1:]}
            timed |= {key[0] for key, entry in block.items() if entry[2] is not None}

            lines.append(f"{corner.upper()}: worst difference from the block (ps), and its port")
            lines.append(f"  {'figure':<20}" + "".join(f"{label:>30}" for _, label in SOURCES[1:]))
            for direction, delay, label in FIGURES:
                cells = []
                for source, _ in SOURCES[1:]:
                    difference, port = worst[source].get((direction, delay), (0.0, "-"))
                    cells.append(f"{difference:+8.2f} {port:>20}")
                    spread = max(spread, abs(difference))
                lines.append(f"  {label:<20}" + "".join(f"{cell:>30}" for cell in cells))

            lines.append(f"{corner.upper()}: figures of named ports (ps)")
            lines.append(f"  {'port':<16}{'figure':<20}" + "".join(f"{label:>22}" for _, label in SOURCES))
            for pin in args.pins:
                for delay in ("max", "min"):
                    if (pin, delay) not in block:
                        misses.append(f"{corner.upper()}: named port {pin} has no figure")
                        continue
                    direction = block[(pin, delay)][0]
                    label = next(text for kind, side, text in FIGURES if kind == direction and side == delay)
                    values = [figures[source].get((pin, delay), (None, None, None))[2] for source, _ in SOURCES]
                    lines.append(f"  {pin:<16}{label:<20}"
                                 + "".join(f"{'-' if value is None else f'{value:.2f}':>22}" for value in values))
    except Unreadable as error:
        misses.append(f"cannot run: {error}")

    if misses:
        lines.extend(f"miss: {miss}" for miss in misses[:40])
        if len(misses) > 40:
            lines.append(f"miss: {len(misses) - 40} more")
        verdict = f"views check: FAIL, {len(misses)} misses"
    else:
        verdict = (f"views check: PASS, models within {spread:.2f} ps of the block over {len(timed)} ports "
                   f"at {', '.join(corner.upper() for corner in args.corners)} (tolerance {args.tolerance} ps), "
                   f"block and models on sign-off's SPEF")
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
