#!/usr/bin/env python3
"""Excerpt the worst path of each path group from timing reports, for the run records.

Each argument is LABEL=REPORT, where REPORT holds OpenSTA full paths (as the
sign-off timing reports do). For every path group the worst path is printed
with its start, end, slack and the stages that take the most delay.
"""

import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:\S+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")


def paths_of(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not (end and group and slack):
            raise ValueError(f"unparsed path from {start}")
        stages = []
        for line in block.splitlines():
            match = re.match(r"^\s*(?:\d+\s+)?(?:-?\d+\.\d+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$", line)
            if match:
                stages.append((float(match.group(2)), match.group(5), match.group(6)))
        yield group.group(1).strip(), start, end.group(1), float(slack.group(1)), stages


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: worst_paths.py LABEL=REPORT ...")
    for argument in sys.argv[1:]:
        label, _, path = argument.partition("=")
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"{path}: {error.strerror}")
        worst = {}
        for group, start, end, slack, stages in paths_of(text):
            if group not in worst or slack < worst[group][2]:
                worst[group] = (start, end, slack, stages)
        if not worst:
            sys.exit(f"{path}: no path in the report")
        for group, (start, end, slack, stages) in sorted(worst.items()):
            top = sorted(stages, key=lambda stage: -stage[0])[:4]
            cells = ", ".join(f"{name.split('/')[-1] if False else name} {cell} {delay * 1000:.0f}" for delay, name, cell in top)
            print(f"{label} {group}: slack {slack * 1000:+.1f} ps, {len(stages)} pins")
            print(f"  from {start}")
            print(f"  to   {end}")
            print(f"  largest stages (ps): {cells}")


main()
