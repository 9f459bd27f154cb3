#!/usr/bin/env python3
"""One line for each of the project's own checks, and the count."""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True)
    parser.add_argument("checks", nargs="+")
    arguments = parser.parse_args()

    rows = []
    for name in arguments.checks:
        path = os.path.join(arguments.results, f"{name}.txt")
        try:
            lines = open(path).read().splitlines()
        except OSError:
            lines = []
        fields = lines[0].split("\t") if len(lines) == 1 else []
        if len(fields) == 3 and fields[0] == name and fields[2] in ("PASS", "FAIL"):
            rows.append(fields)
        else:
            rows.append([name, "no result: the check stopped before its verdict", "FAIL"])

    width = max(len(name) for name, _, _ in rows)
    for name, figure, verdict in rows:
        print(f"{name:<{width}}  {verdict}  {figure}")
    failed = sum(verdict == "FAIL" for _, _, verdict in rows)
    print(f"checks: {len(rows) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
