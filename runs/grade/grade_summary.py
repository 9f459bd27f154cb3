#!/usr/bin/env python3
"""Summary of the grade timing runs, from the tables that sta_grade.tcl writes.

Usage: grade_summary.py TABLE_DIR OUTPUT_DIR [CHECK_DIR]

Writes OUTPUT_DIR/sta_summary.txt and, for each faster period, the worst
start and end pin of every unit into TABLE_DIR/NAME_examples.txt. Stops with
an error on a missing table, a line it cannot read, a count that does not add
up or an endpoint that belongs to no unit. CHECK_DIR holds the same runs from
the router's timer on its own database, which the summary compares.
"""

import re
import sys
from pathlib import Path

RUNS = ["850", "900", "950", "1000", "1050", "900_share", "950_share", "1000_share", "1050_share"]
FASTER = ["900", "950", "1000", "1050"]

# First match wins, on the endpoint's instance, or the start's for an output port.
UNITS = [
    ("lane unpack", r"gen_lane\[\d+\]\.u_lane\.(u_unpack\.|queue_)"),
    ("reconstruction", r"gen_lane\[\d+\]\.u_lane\.(u_recon\.|u_recon_gate\.)"),
    ("dispatcher", r"u_dispatch\."),
    ("header cache", r"u_hdr\."),
    ("request queue storage and head", r"u_req\.(gen_queue\[\d+\]\.|head\[|head_valid)"),
    ("request unit, rest", r"u_req\."),
    ("tile buffer", r"u_tbuf\."),
    ("fetch and crossing", r"(u_fetch|u_axi)\."),
    ("configuration", r"u_cfg\."),
    ("reset synchronizers", r"u_rst_(core|fabric|fabric_seen)\."),
]
KINDS = ["register to register", "through a macro", "from or to a port"]

FIELDS = {
    "run": 6, "setup": 6, "hold": 6, "loop": 6, "ports": 6, "macros": 6, "bound": 7, "seconds": 2,
    "endpoint": 13, "loop_worst": 12, "port_worst_in": 12, "port_worst_out": 12,
    "macro_worst_from": 12, "macro_worst_to": 12,
}


class TimingPath:
    def __init__(self, fields):
        (self.slack, self.start, self.end, self.start_clock, self.end_clock, self.start_kind,
         self.end_kind, self.depth, self.arrival, self.required, self.stages) = fields
        self.slack = float(self.slack)

    def instance(self):
        pin = self.start if self.end_kind == "port" else self.end
        return pin.rsplit("/", 1)[0]

    def unit(self):
        for name, pattern in UNITS:
            if re.match(pattern, self.instance()):
                return name
        raise SystemExit(f"no unit for endpoint {self.end} (instance {self.instance()})")

    def kind(self):
        if "port" in (self.start_kind, self.end_kind):
            return KINDS[2]
        if "macro" in (self.start_kind, self.end_kind):
            return KINDS[1]
        return KINDS[0]

    def shape(self):
        return re.sub(r"\[\d+\]", "[*]", f"{self.start} {self.end}")

    def text(self):
        return (f"{self.slack:+.1f} ps from {self.start} to {self.end}, depth {self.depth}; "
                f"slowest stages {self.stages}")


def read_run(directory, name):
    path = directory / f"{name}.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise SystemExit(f"{path}: {error.strerror}")
    run = {"endpoints": {}, "setup": {}, "hold": {}, "ports": {}, "macros": {}, "bound": {}}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        record = fields[0]
        if FIELDS.get(record) != len(fields):
            raise SystemExit(f"{path}:{number}: cannot read '{line[:80]}'")
        try:
            if record == "run":
                run["sdc"] = fields[2]
                run["period"], run["input"], run["output"] = map(float, fields[3:6])
            elif record in ("setup", "hold", "ports", "macros"):
                count, failing = int(fields[2]), int(fields[5])
                run[record][fields[1]] = (count, float(fields[3]), float(fields[4]), failing)
            elif record == "loop":
                run["loop"] = (int(fields[1]), int(fields[2]), float(fields[3]), int(fields[5]))
            elif record == "bound":
                run["bound"][fields[1]] = (float(fields[2]), int(fields[3]), float(fields[4]), int(fields[6]))
            elif record == "seconds":
                run["seconds"] = float(fields[1])
            elif record == "endpoint":
                run["endpoints"].setdefault(fields[1], []).append(TimingPath(fields[2:]))
            else:
                run[record] = TimingPath(fields[1:])
        except ValueError:
            raise SystemExit(f"{path}:{number}: cannot read '{line[:80]}'")
    expected = {
        "setup": {"clk", "aclk", "path delay"}, "hold": {"clk", "aclk"}, "ports": {"in", "out"},
        "macros": {"from", "to"}, "bound": {"gray", "level", "command", "error", "reset"},
    }
    for record, keys in expected.items():
        if set(run[record]) != keys:
            raise SystemExit(f"{path}: {record} lines for {sorted(run[record])}, expected {sorted(keys)}")
    for record in ("sdc", "loop", "seconds", "loop_worst", "port_worst_in", "port_worst_out",
                   "macro_worst_from", "macro_worst_to"):
        if record not in run:
            raise SystemExit(f"{path}: no {record} line")
    for group, (count, worst, total, failing) in run["setup"].items():
        paths = run["endpoints"].get(group, [])
        negative = [path.slack for path in paths if path.slack < 0]
        if len(paths) != count or len(negative) != failing or abs(sum(negative) - total) > 0.001 * failing + 0.01:
            raise SystemExit(f"{path}: the endpoints of {group} do not add up to its setup line")
    return run


def strip(name):
    """A register name without the cell suffix and pin that synthesis adds."""
    return re.sub(r"\$_\w+?_(/\w+)?$|/\w+$", "", name)


def ps(value):
    return f"{value:+,.1f}" if round(value, 1) else "0.0"


def cell(paths):
    """Count, worst slack and TNS of the failing paths of a group."""
    failing = [path.slack for path in paths if path.slack < 0]
    if not failing:
        worst = min((path.slack for path in paths), default=None)
        return "0" + (f" (worst {ps(worst)})" if worst is not None else "")
    return f"{len(failing)}, {ps(min(failing))}, {ps(sum(failing))}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def examples(paths, count):
    """The worst paths of a group, one for each shape of start and end."""
    chosen, shapes = [], set()
    for path in sorted(paths, key=lambda path: path.slack):
        if path.slack >= 0 or len(chosen) == count:
            break
        if path.shape() not in shapes:
            shapes.add(path.shape())
            chosen.append(path)
    return chosen


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: grade_summary.py TABLE_DIR OUTPUT_DIR [CHECK_DIR]")
    directory, output = Path(sys.argv[1]), Path(sys.argv[2])
    runs = {name: read_run(directory, name) for name in RUNS}
    checks = {name: read_run(Path(sys.argv[3]), name) for name in RUNS} if len(sys.argv) == 4 else None
    label = {name: f"{runs[name]['period']:,.0f} ps" for name in RUNS}

    out = ["Written by runs/grade/grade_summary.py from the tables of runs/grade/sta_grade.tcl "
           "(make -f Makefile -f runs/grade/grade.mk grade).", ""]
    out += ["Routed release 1.2 layout (final DEF) in OpenROAD's timer, with sign-off's SS parasitics,",
            "SS Liberty (macros typical with their 10% derate), functional constraints, propagated",
            "clocks and 5% OCV. Only the core period changes between runs; 1,176 ps is the release's",
            "own constraint file.", ""]

    out += ["Setup by clock", "--------------", ""]
    rows = []
    for name in RUNS:
        run = runs[name]
        rule = "share" if name.endswith("_share") else "spec"
        row = [label[name], f"{1e6 / run['period']:,.0f}", f"{rule} {run['input']:.0f}/{run['output']:.0f}"]
        for group in ("clk", "aclk", "path delay"):
            count, worst, total, failing = run["setup"][group]
            row += [ps(worst), ps(total), failing]
        rows.append(row)
    out += table(["Period", "MHz", "Filter budgets", "clk WNS", "clk TNS", "clk fail", "aclk WNS", "aclk TNS",
                  "aclk fail", "Bounds WNS", "Bounds TNS", "Bounds fail"], rows)
    reference = runs["850"]["setup"]["clk"][1]
    out += [f"At 1,176 ps the worst clk setup slack is {ps(reference)} ps, against +75.8 ps at sign-off "
            f"({ps(reference - 75.8)} ps)."]
    if checks:
        router = checks["850"]["setup"]["clk"][1]
        out += [f"The router's timer reads {ps(router)} ps ({ps(router - 75.8)} ps)."]
    out.append("")

    failing_paths = {name: [path for path in runs[name]["endpoints"]["clk"] if path.slack < 0] for name in RUNS}
    clock_paths = {name: runs[name]["endpoints"]["clk"] for name in RUNS}

    out += ["Units", "-----", "",
            "An endpoint belongs to the first unit whose pattern matches the start of its instance",
            "name, and an output port to the unit of its start. The lanes' job queues",
            "(gen_lane[d].u_lane.queue_*) count with the unpacker, which they feed.", ""]
    out += table(["Unit", "Instance pattern"], [[unit, pattern] for unit, pattern in UNITS])

    out += ["Failing clk endpoints by unit (spec budgets)", "--------------------------------------------", "",
            "Each cell gives the failing endpoints, their worst slack and their TNS in ps; a unit",
            "without one shows its worst slack. An endpoint counts by its worst path.", ""]
    rows = []
    for unit, _ in UNITS:
        row = [unit]
        for name in FASTER:
            row.append(cell([path for path in clock_paths[name] if path.unit() == unit]))
        rows.append(row)
    out += table(["Unit"] + [label[name] for name in FASTER], rows)

    last = FASTER[-1]
    out += [f"Failing registers of each unit at {label[last]}, by start and end register, with their",
            "count and worst slack:", ""]
    rows = []
    for unit, _ in UNITS:
        shapes = {}
        for path in failing_paths[last]:
            if path.unit() == unit:
                shapes.setdefault(path.shape(), []).append(path.slack)
        for shape, slacks in sorted(shapes.items(), key=lambda item: min(item[1])):
            start, end = shape.split(" ")
            rows.append([unit, strip(start), strip(end), len(slacks), ps(min(slacks))])
    out += table(["Unit", "From", "To", "Count", "Worst"], rows)

    out += ["Failing clk endpoints by kind (spec budgets)", "--------------------------------------------", ""]
    rows = []
    for kind in KINDS:
        row = [kind]
        for name in FASTER:
            row.append(cell([path for path in clock_paths[name] if path.kind() == kind]))
        rows.append(row)
    out += table(["Kind"] + [label[name] for name in FASTER], rows)
    for name in FASTER:
        run = runs[name]
        out.append(f"{label[name]}: worst path launched by a macro {run['macro_worst_from'].text()}")
        out.append(f"{label[name]}: worst path into a macro {run['macro_worst_to'].text()}")
    out.append("")

    out += ["Worst paths by unit", "-------------------", "",
            "Depth counts the cell arcs between the launching register and the endpoint (a full",
            "adder passed from carry to sum counts twice). A stage is a cell with the wire in",
            "front of it, in ps.", ""]
    for name in FASTER:
        count = 2 if name == FASTER[-1] else 1
        out += [f"{label[name]}:", ""]
        for unit, _ in UNITS:
            for path in examples([path for path in failing_paths[name] if path.unit() == unit], count):
                out.append(f"* {unit}, {path.kind()}: {path.text()}")
        out.append("")

    out += ["Filter port paths", "-----------------", "",
            "The spec rule keeps 470 ps in and 530 ps out at every period. The share rule scales",
            "them with the period, to 470/1,176 (40%) and 530/1,176 (45%) of it. Inputs are",
            "req_valid, req_kind, req_data and tex_ready; outputs req_ready, tex_valid, tex_data",
            "and tex_error.", ""]
    rows = []
    for name in RUNS:
        run = runs[name]
        rule = "share" if name.endswith("_share") else "spec"
        row = [label[name], rule]
        for direction, budget in (("in", run["input"]), ("out", run["output"])):
            count, worst, total, failing = run["ports"][direction]
            row += [f"{budget:.1f}", ps(worst), ps(total), failing]
        rows.append(row)
    out += table(["Period", "Rule", "In budget", "In WNS", "In TNS", "In fail", "Out budget", "Out WNS",
                  "Out TNS", "Out fail"], rows)
    for name in RUNS:
        run = runs[name]
        rule = "share" if name.endswith("_share") else "spec"
        out.append(f"{label[name]} {rule}, in: {run['port_worst_in'].text()}")
        out.append(f"{label[name]} {rule}, out: {run['port_worst_out'].text()}")
    out.append("")
    rows = []
    for name in FASTER:
        spec, share = failing_paths[name], failing_paths[f"{name}_share"]
        rows.append([label[name], len(spec), ps(sum(path.slack for path in spec)),
                     len(share), ps(sum(path.slack for path in share))])
    out += ["All failing clk endpoints under each budget rule:", ""]
    out += table(["Period", "Spec fail", "Spec TNS", "Share fail", "Share TNS"], rows)

    out += ["Hold, loop and crossing bounds (spec budgets)", "---------------------------------------------", ""]
    rows = []
    for name in ["850"] + FASTER:
        run = runs[name]
        registers, endpoints, loop_worst, loop_failing = run["loop"]
        row = [label[name], ps(run["hold"]["clk"][1]), ps(run["hold"]["aclk"][1]), ps(loop_worst)]
        for bound in ("gray", "level", "command", "error", "reset"):
            limit, count, worst, failing = run["bound"][bound]
            row.append(f"{limit:,.0f}: {ps(worst)}")
        rows.append(row)
    out += table(["Period", "Hold clk", "Hold aclk", "Loop", "Gray", "Levels", "Commands", "Error bits",
                  "Resets"], rows)
    out += [f"The loop covers {runs['850']['loop'][0]} registers matching *u_channel*value*; its worst path "
            f"at 1,176 ps is {runs['850']['loop_worst'].text()}", ""]
    out += ["Bounds give the set_max_delay value and the worst slack against it. Gray pointers are",
            "bounded to half a core period; levels, command words, error bits and resets to one.", ""]

    if checks:
        out += ["OpenROAD's timer against the router's", "-------------------------------------", "",
                "The same script in the router's timer, on the router's own database and the same",
                "parasitics, gives these figures (OpenROAD first, then the router):", ""]
        rows = []
        for name in RUNS:
            run, check = runs[name], checks[name]
            rule = "share" if name.endswith("_share") else "spec"
            row = [label[name], rule]
            for source in (run, check):
                count, worst, total, failing = source["setup"]["clk"]
                row += [ps(worst), ps(total), failing]
            row += [f"{ps(run['ports']['in'][1])} / {ps(check['ports']['in'][1])}",
                    f"{ps(run['ports']['out'][1])} / {ps(check['ports']['out'][1])}",
                    f"{ps(run['hold']['clk'][1])} / {ps(check['hold']['clk'][1])}",
                    f"{ps(run['loop'][2])} / {ps(check['loop'][2])}"]
            rows.append(row)
        out += table(["Period", "Rule", "clk WNS", "clk TNS", "clk fail", "Router WNS", "Router TNS",
                      "Router fail", "Ports in WNS", "Ports out WNS", "Hold clk", "Loop"], rows)
        rows = []
        for unit, _ in UNITS:
            row = [unit]
            for name in FASTER:
                for source in (runs, checks):
                    row.append(sum(1 for path in source[name]["endpoints"]["clk"]
                                   if path.slack < 0 and path.unit() == unit))
            rows.append(row)
        header = ["Unit"]
        for name in FASTER:
            header += [f"{label[name]}", "Router"]
        out += ["Failing clk endpoints by unit in each timer (spec budgets):", ""]
        out += table(header, rows)

    out += ["Run time", "--------", ""]
    rows = []
    for name in RUNS:
        rows.append([name, runs[name]["sdc"], f"{runs[name]['seconds']:.1f}",
                     f"{checks[name]['seconds']:.1f}" if checks else "not run"])
    out += table(["Run", "SDC", "OpenROAD (s)", "Router (s)"], rows)

    (output / "sta_summary.txt").write_text("\n".join(out))
    for name in FASTER:
        lines = []
        for unit, _ in UNITS:
            for path in examples([path for path in failing_paths[name] if path.unit() == unit], 2):
                lines.append(f"{unit}\t{path.start}\t{path.end}")
        (directory / f"{name}_examples.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
