#!/usr/bin/env python3
"""Unknown control outputs after reset, from the four-state simulation's log."""

import argparse
import re

from checklib import CheckError, read_text, run

OUTPUTS = ["req_ready", "tex_valid", "tex_error", "axi_arvalid", "axi_rready", "scan_out"]
FORMS = {
    "count": re.compile(r"^XPROP (\w+): (\d+) samples, (\d+) unknown$"),
    "unknown": re.compile(r"^XPROP (\w+) is (\S+) at ([\d.]+) ns$"),
    "traffic": re.compile(r"^XPROP traffic: (\d+) requests taken, (\d+) reads issued$"),
    "start": re.compile(r"^XPROP start not all-X: .*$"),
    "verdict": re.compile(r"^XPROP (PASS|FAIL)(: .*)?$"),
}


def measure(arguments):
    try:
        status = read_text(arguments.status).strip()
    except CheckError:
        raise CheckError("the simulation left no exit status")
    log = read_text(arguments.log)

    counts, first_unknown = {}, {}
    traffic = verdict = None
    all_unknown_start = True
    for number, line in enumerate(log.splitlines(), 1):
        if not line.startswith("XPROP"):
            continue
        kind = next((name for name, form in FORMS.items() if form.match(line)), None)
        if kind is None:
            raise CheckError(f"{arguments.log}:{number}: unparsed line")
        groups = FORMS[kind].match(line).groups()
        if kind == "count":
            counts[groups[0]] = (int(groups[1]), int(groups[2]))
        elif kind == "unknown":
            first_unknown.setdefault(groups[0], groups[2])
        elif kind == "traffic":
            traffic = (int(groups[0]), int(groups[1]))
        elif kind == "start":
            all_unknown_start = False
        else:
            verdict = groups[0] if not groups[1] else f"FAIL{groups[1]}"
    assertions = len(re.findall(r"^ERROR: .*\[ProcAssertFail\]", log, re.M))

    if verdict is None:
        raise CheckError(f"the simulation (exit {status}) printed no verdict, see {arguments.log}")
    missing = [name for name in OUTPUTS if name not in counts]
    if missing or traffic is None:
        raise CheckError(f"the simulation reported nothing of {', '.join(missing) or 'its traffic'}")

    unknown = [name for name in OUTPUTS if counts[name][1] or not counts[name][0]]
    known = [name for name in OUTPUTS if name not in unknown]
    parts = [f"{name} unknown in {counts[name][1]} of {counts[name][0]} samples"
             + (f" (first at {first_unknown[name]} ns)" if name in first_unknown else "") for name in unknown]
    if known:
        parts.append(f"{', '.join(known)} known throughout")
    parts.append(f"{traffic[0]} requests taken, {traffic[1]} reads issued")
    if not all_unknown_start:
        parts.append("the start was not all-X")
    if assertions:
        parts.append(f"{assertions} RTL assertions failed")
    if verdict.startswith("FAIL:"):
        parts.insert(0, verdict[5:].strip())
    figure = "; ".join(parts)
    passed = (verdict == "PASS" and status == "0" and not unknown and all_unknown_start
              and not assertions and traffic[0] > 0 and traffic[1] > 0)
    return figure, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True)
    parser.add_argument("--result")
    arguments = parser.parse_args()
    run("xprop", arguments.result, lambda: measure(arguments))


if __name__ == "__main__":
    main()
