#!/usr/bin/env python3
"""Core clock insertion delay and skew over the corners' reports."""

import argparse
import os
import re

from checklib import CheckError, run

# Specification's limits (ps)
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0

LINE_FORMS = {
    "corner": r"(\S+)",
    "database": r"(\S+)",
    "parasitics": r"(.+)",
    "sinks": r"(\d+) registers (\d+) macro_pins (\d+)",
    "fabric_sinks": r"(\d+)",
    "insertion_ps": r"(-?[\d.]+) (\S+)",
    "earliest_ps": r"(-?[\d.]+) (\S+)",
    "skew_ps": r"(-?[\d.]+)",
    "problem": r"(.+)",
}
REQUIRED = ["corner", "database", "parasitics", "sinks", "fabric_sinks", "insertion_ps", "earliest_ps", "skew_ps"]


def read_report(folder, corner):
    status_path = os.path.join(folder, f"{corner}.status")
    report_path = os.path.join(folder, f"{corner}.rpt")
    log_path = os.path.join(folder, f"{corner}.log")
    try:
        status = open(status_path).read().strip()
    except OSError:
        raise CheckError(f"the {corner} session left no exit status")
    if status != "0":
        raise CheckError(f"the {corner} session ended with exit {status}, see {log_path}")
    try:
        lines = open(report_path).read().splitlines()
        log = open(log_path).read()
    except OSError as error:
        raise CheckError(f"{error.filename}: {error.strerror}")
    errors = [line for line in log.splitlines() if "[ERROR" in line]
    if errors:
        raise CheckError(f"the {corner} session reported {errors[0]}")

    report = {"problem": []}
    for number, line in enumerate(lines, 1):
        key, _, rest = line.partition(" ")
        form = LINE_FORMS.get(key)
        match = re.fullmatch(form, rest) if form else None
        if not match:
            raise CheckError(f"{report_path}:{number}: unparsed line")
        if key == "problem":
            report["problem"].append(rest)
        else:
            report[key] = match.groups()
    missing = [key for key in REQUIRED if key not in report]
    if missing:
        raise CheckError(f"{report_path} has no {', '.join(missing)}")
    if report["corner"][0] != corner:
        raise CheckError(f"{report_path} is for corner {report['corner'][0]}")
    return report


def measure(arguments):
    reports = {corner: read_report(arguments.folder, corner) for corner in arguments.corners}
    databases = {report["database"][0] for report in reports.values()}
    sinks = {report["sinks"] for report in reports.values()}
    if len(databases) != 1 or len(sinks) != 1:
        raise CheckError("the corners read different databases or found different clock pins")

    problems = [f"{corner}: {text}" for corner, report in reports.items() for text in report["problem"]]
    worst_insertion = max(reports, key=lambda corner: float(reports[corner]["insertion_ps"][0]))
    worst_skew = max(reports, key=lambda corner: float(reports[corner]["skew_ps"][0]))
    insertion = float(reports[worst_insertion]["insertion_ps"][0])
    skew = float(reports[worst_skew]["skew_ps"][0])
    count, registers, macro_pins = reports[worst_skew]["sinks"][0:3]
    parasitics = reports[worst_skew]["parasitics"][0]

    figure = (f"insertion {insertion:.1f} ps at {worst_insertion} (limit {INSERTION_LIMIT_PS:.0f}), "
              f"skew {skew:.1f} ps at {worst_skew} (limit {SKEW_LIMIT_PS:.0f}), "
              f"over {registers} registers and {macro_pins} macro clock pins, "
              f"{parasitics}, {os.path.basename(databases.pop())}")
    if problems:
        figure += f", {len(problems)} problems such as {problems[0]}"
    passed = not problems and insertion <= INSERTION_LIMIT_PS and skew <= SKEW_LIMIT_PS
    return figure, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--result")
    arguments = parser.parse_args()
    run("clock_tree", arguments.result, lambda: measure(arguments))


if __name__ == "__main__":
    main()
