#!/usr/bin/env python3
"""Job file of eqcheck, and the netlist copy that it reads."""

import argparse
import pathlib
import re
import sys


def strip_outputs(text, top, ports):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"equiv_job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv_job: module {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The port becomes a wire, so that its driver stays and reaches nothing.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"equiv_job: found {count} output declarations of {port}")
    return text


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True, help="working folder of the check")
    parser.add_argument("--reference", required=True, help="reference, relative to the folder")
    parser.add_argument("--netlist", required=True, help="netlist to be checked")
    parser.add_argument("--copy", required=True, help="netlist copy, relative to the folder")
    parser.add_argument("--hints", required=True, help="synthesis stages, relative to the folder")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="input held at 0")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, required=True, help="budget in seconds")
    parser.add_argument("--job", required=True)
    args = parser.parse_args()

    # Netlist copy without the scan outputs
    folder = pathlib.Path(args.folder)
    netlist = pathlib.Path(args.netlist).read_text()
    copy = folder / args.copy
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(strip_outputs(netlist, args.top, args.remove_port))

    # Job
    # With two clocks the checker needs control_rule off, so glitches on the
    # clocks and resets and the crossings are left to sign-off's own checks.
    boxes = args.reference + ".boxes"
    constants = ", ".join(f"{name}: 0" for name in args.hold)
    lines = [
        "input_paths:",
        f"  - {yaml_list([args.reference, boxes])}",
        f"  - {yaml_list([args.copy, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
        f"constants: {{{constants}}}",
        "control_rule: off",
        f"hints: {yaml_list([args.hints])}",
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    (folder / args.job).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
