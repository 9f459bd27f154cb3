#!/usr/bin/env python3
"""First core cycle at which two per-cycle dumps of runs/grade/cycle_probe.sv disagree."""

import argparse
import re
import sys

LINE = re.compile(r"^(\d+)((?: [A-Za-z_]\w*=\S+)+)$")
UNKNOWN = set("xXzZ")


class DumpError(Exception):
    pass


# Every line carries the fields of the first, and ends in a newline, so a dump
# cut short by a crash or a full disk is refused rather than compared.
def read_dump(path):
    cycles = []
    names = None
    try:
        with open(path) as dump:
            for number, line in enumerate(dump, 1):
                match = LINE.match(line.rstrip("\n"))
                if not match:
                    raise DumpError(f"{path}:{number}: cannot parse {line.strip()!r}")
                if not line.endswith("\n"):
                    raise DumpError(f"{path}:{number}: the last line is cut short")
                fields = dict(word.split("=", 1) for word in match.group(2).split())
                if names is None:
                    names = list(fields)
                elif list(fields) != names:
                    raise DumpError(f"{path}:{number}: fields {' '.join(fields)} where the first line has {' '.join(names)}")
                cycles.append((int(match.group(1)), fields, line.rstrip("\n")))
    except OSError as error:
        raise DumpError(f"{path}: {error.strerror}")
    if not cycles:
        raise DumpError(f"{path}: no cycle lines")
    return cycles


# A digit that one run holds as X or Z matches any digit of the other, because
# a two-state simulator gives some value where a four-state one keeps X.
def same(left, right, strict):
    if left == right:
        return True
    if strict:
        return False
    if left.lower() == "x" or right.lower() == "x":
        return True
    if len(left) != len(right):
        return False
    return all(a == b or a in UNKNOWN or b in UNKNOWN for a, b in zip(left, right))


def compare(first, second, ignore, strict):
    for index, ((cycle_a, fields_a, _), (cycle_b, fields_b, _)) in enumerate(zip(first, second)):
        if cycle_a != cycle_b:
            return index, [f"cycle number {cycle_a} against {cycle_b}"]
        names = [name for name in dict.fromkeys([*fields_a, *fields_b]) if name not in ignore]
        differing = [f"{name}: {fields_a.get(name, '(none)')} against {fields_b.get(name, '(none)')}"
                     for name in names if not same(fields_a.get(name, ""), fields_b.get(name, ""), strict)]
        if differing:
            return index, differing
    if len(first) != len(second):
        return min(len(first), len(second)), [f"{len(first)} against {len(second)} lines"]
    return None, []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--context", type=int, default=3, help="lines shown before and after the difference")
    parser.add_argument("--ignore", default="", help="fields left out of the comparison, such as t")
    parser.add_argument("--strict", action="store_true", help="an X or Z digit matches only itself")
    args = parser.parse_args()

    try:
        first = read_dump(args.first)
        second = read_dump(args.second)
    except DumpError as error:
        print(f"first_difference: {error}", file=sys.stderr)
        return 2

    ignore = {name for name in args.ignore.split(",") if name}
    index, differing = compare(first, second, ignore, args.strict)
    if index is None:
        print(f"no difference in {len(first)} cycles")
        return 0

    cycle = first[index][0] if index < len(first) else second[index][0]
    print(f"first difference at cycle {cycle}")
    for line in differing:
        print(f"  {line}")
    low = max(0, index - args.context)
    for path, dump in ((args.first, first), (args.second, second)):
        print(f"{path}:")
        for position in range(low, min(len(dump), index + args.context + 1)):
            mark = ">" if position == index else " "
            print(f"{mark} {dump[position][2]}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
