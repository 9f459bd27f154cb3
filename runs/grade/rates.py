#!/usr/bin/env python3
"""Decode rate of the workload and whole-tile runs against the core clock, with aclk at 600 MHz."""

import argparse
import concurrent.futures
import json
import os
import re
import statistics
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = "runs/grade/rates.py"
PROBE = "runs/grade/rate_probe.sv"

CLOCKS = [(850, 1.176), (900, 1.111), (950, 1.053), (1000, 1.000), (1050, 0.952), (1100, 0.909)]
TESTS = ["workload", "wholetile"]
FABRIC_MHZ = 600.0
BEAT_BYTES = 16
PIXELS_PER_TILE = 256
RING_WORDS = 128
COMMAND_ENTRIES = 8
QUEUE_ENTRIES = 288

# The bench's own rate checks end a run with BENCH FAIL once the figure is
# printed and every quad has been checked, so these are results, not faults.
RATE_FAILS = [
    re.compile(r"BENCH FAIL decode rate \S+ Mpixel/s is below"),
    re.compile(r"BENCH FAIL whole-tile rate \S+ Mpixel/s is below"),
    re.compile(r"BENCH FAIL whole tiles: the halves of the window took \d+ and \d+ cycles"),
    re.compile(r"BENCH FAIL rate_(wide|unequal|surplus): decode rate \S+ Mpixel/s is below"),
]
WINDOW_LINES = {
    "workload": re.compile(r"^workload: tiles (\d+) to (\d+) returned their first quad (\d+) clk cycles apart$"),
    "wholetile": re.compile(r"^whole tiles: tiles (\d+) to (\d+) returned their first quad (\d+) clk cycles apart "
                            r"\((\d+) and (\d+) in the halves\), (\d+) header lines fetched inside$"),
    "rate_wide": re.compile(r"^rate_wide: tiles (\d+) to (\d+) returned their first quad (\d+) clk cycles apart, "
                            r"\d+\.\d+ pixels a cycle$"),
    "rate_unequal": re.compile(r"^rate_unequal: tiles (\d+) to (\d+) returned their first quad (\d+) clk cycles apart, "
                               r"\d+\.\d+ pixels a cycle$"),
    "rate_surplus": re.compile(r"^rate_surplus: tiles (\d+) to (\d+) returned their first quad (\d+) clk cycles apart, "
                               r"\d+\.\d+ pixels a cycle$"),
}
FIGURES = {"workload": "decode_mpixel_per_s", "wholetile": "wholetile_mpixel_per_s", "rate_wide": "wide_mpixel_per_s",
           "rate_unequal": "unequal_mpixel_per_s", "rate_surplus": "surplus_mpixel_per_s"}

# Rate runs of the grade's own bench on stress tiles: 2:1 tiles with wide top
# subblocks, unequal quadrant lengths of 32 words a tile, and whole 2:1 tiles
# whose codes need fewer words than their lengths
GRADE_TOP = "fbcd_grade_tb"
GRADE_BENCH = "tests/grade/fbcd_grade_tb.sv"
STRESS_TESTS = ["rate_wide", "rate_unequal", "rate_surplus"]
STRESS_TIMEOUT_S = 600

# The memory model's latency is set by a second bound module, which also
# reports the value in force at the first read burst. The first beat must
# then follow that burst by the latency plus one to two aclk cycles.
LATENCY_MODULE = "runs/grade/rate_latency.sv"
BENCH_LATENCY_NS = 100.0
LATENCY_LINE = re.compile(r"^rate_latency: first read burst at (\S+) ns, memory latency (\S+) ns$")
EDGE_SLACK_NS = 0.05

# Verilator builds as the sign-off command builds benches
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             "--x-initial", "unique", "--x-assign", "unique", "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS",
             "OPT_GLOBAL=-O1"]
VERILATOR_BUILD_JOBS = 4
VERILATOR_BUILD_TIMEOUT_S = 1800
VERILATOR_STACK_BYTES = 1000000000

# fields of the probe's core-clock line
CORE_FIELDS = ["cycle", "pixels", "advance", "hold", "idle", "alloc", "release", "written", "fabric", "commands",
               "job_state", "tile_fits", "job_valid", "issue_active", "line_blocked", "hdr_state", "queue",
               "queue_full", "head_wait", "filling", "port_blocked", "push", "retire", "line_take",
               "job_start", "payload_late", "header_read"]
# The interleaved fetch of the 1,000 MHz grade reserves a tile one chunk round
# a cycle, and its probe adds quadrant 3's first word (--interleaved).
INTERLEAVED = False
JOB_EMPTY = 0
JOB_WAIT = 3
JOB_RESERVE = 4
HDR_FILL_WAIT = 2
HDR_LINE_REQUEST = 3
HDR_AHEAD_REQUEST = 15
# A held lane whose staging read was refused for a word not yet written
# within this many cycles waits for the fabric, otherwise for a read slot.
STALL_LOOKBACK = 10
JOB_START_CYCLES = 8


class StudyError(Exception):
    pass


def make_settings():
    rule = 'grade-settings: ; @echo "$(SIM)"; echo "$(MODEL_FILES)"'
    result = subprocess.run(["make", "-s", "--no-print-directory", "--eval", rule, "grade-settings"],
                            cwd=ROOT, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != 2 or not lines[0].strip() or not lines[1].strip():
        raise StudyError(f"cannot read SIM and MODEL_FILES from the Makefile: {result.stderr.strip()}")
    return lines[0].split(), lines[1].split()


def simulate(command, log_path, timeout=None):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            log.write(f"\nrates: the simulation was stopped after {timeout} s\n")
            return -1, time.monotonic() - start
    return result.returncode, time.monotonic() - start


def stress_settings():
    """The simulator from SIM, as the model tests take it, or else from the Makefile."""
    simulator = os.environ.get("SIM", "").split()
    if not simulator:
        return make_settings()
    models = sorted(str(path.relative_to(ROOT)) for folder in ("models/cells", "models/macros")
                    for path in (ROOT / folder).glob("*.sv"))
    if not models:
        raise StudyError("no cell or macro models in models/")
    return simulator, models


def read_log(test, log_path, returncode):
    lines = Path(log_path).read_text().splitlines()
    if returncode != 0:
        raise StudyError(f"{log_path}: the simulator exited with {returncode}")
    if any("[ProcAssertFail]" in line or "Assertion failed" in line for line in lines):
        raise StudyError(f"{log_path}: an assertion failed")
    stops = [line for line in lines if re.search(r"%(Error|Fatal)\b", line)]
    if stops:
        raise StudyError(f"{log_path}: the simulation reported {stops[0].strip()!r}")
    window = None
    figure = None
    for line in lines:
        match = WINDOW_LINES[test].match(line)
        if match:
            window = [int(value) for value in match.groups()]
        match = re.match(rf"^FIGURE {FIGURES[test]} (\S+)$", line)
        if match:
            try:
                figure = float(match.group(1))
            except ValueError:
                raise StudyError(f"{log_path}: FIGURE {FIGURES[test]} is not a number: {match.group(1)}")
    if window is None:
        raise StudyError(f"{log_path}: no window line of the {test} run")
    if figure is None:
        raise StudyError(f"{log_path}: no FIGURE {FIGURES[test]} line")
    # Some simulators report on the run after the bench's own last line.
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    last = verdicts[-1] if verdicts else ""
    if last == "BENCH PASS":
        verdict = "pass"
    elif any(pattern.match(last) for pattern in RATE_FAILS):
        verdict = "rate" if "rate" in last else "unsteady"
    else:
        raise StudyError(f"{log_path}: the bench's verdict is neither BENCH PASS nor a rate check: {last!r}")
    return window, figure, verdict


def read_trace(trace_path):
    core = {}
    fabric = []
    marks = {}
    tiles = []
    reads = []
    with open(trace_path) as trace:
        for number, line in enumerate(trace, 1):
            words = line.split()
            try:
                if words[0] == "c":
                    # Before the crossing is first cleared some fields are
                    # unknown, which only matters inside the window.
                    values = [int(word) if word.isdigit() else None for word in words[1:]]
                    if len(values) != len(CORE_FIELDS) or values[0] is None:
                        raise ValueError(f"{len(values)} fields")
                    core[values[0]] = values
                elif words[0] == "a":
                    fabric.append([int(word) for word in words[1:6]] + [float(words[6])])
                elif words[0] == "m":
                    marks[(int(words[1]), int(words[2]))] = (int(words[3]), float(words[4]))
                elif words[0] == "t":
                    tiles.append([int(word) for word in words[1:5]])
                elif words[0] == "r":
                    reads.append((int(words[1]), int(words[2])))
                else:
                    raise ValueError("unknown record")
            except (ValueError, IndexError) as error:
                raise StudyError(f"{trace_path}:{number}: cannot read {line.strip()!r} ({error})")
    if not core or not fabric or not marks:
        raise StudyError(f"{trace_path}: the probe wrote no core, fabric or mark lines")
    return core, fabric, marks, tiles, reads


def check_latency(log_path, trace_path, fabric, latency_ns):
    reported = None
    for line in Path(log_path).read_text().splitlines():
        match = LATENCY_LINE.match(line)
        if match:
            reported = float(match.group(2))
            break
    if reported is None:
        raise StudyError(f"{log_path}: no line of the latency module at the first read burst")
    if abs(reported - latency_ns) > 0.001:
        raise StudyError(f"{log_path}: the memory latency was {reported:g} ns at the first read burst, "
                         f"not {latency_ns:g} ns")

    # first beat against the first burst, from the probe's aclk lines
    issued = next((row for row in fabric if row[2]), None)
    beat = next((row for row in fabric if row[1] and issued is not None and row[5] > issued[5]), None)
    if issued is None or beat is None:
        raise StudyError(f"{trace_path}: no read burst or no beat after it")
    aclk_ns = 1000.0 / FABRIC_MHZ
    gap = beat[5] - issued[5]
    low = latency_ns + aclk_ns - EDGE_SLACK_NS
    high = latency_ns + 2 * aclk_ns + EDGE_SLACK_NS
    if not low <= gap <= high:
        raise StudyError(f"{trace_path}: the first beat came {gap:.3f} ns after the first read burst, outside "
                         f"{low:.3f} to {high:.3f} ns for a memory latency of {latency_ns:g} ns")


def ring_gap(ahead, behind):
    return (ahead - behind) % 256


def share(count, total):
    return count / total if total else float("nan")


def analyse(test, mhz, period, log_path, trace_path, returncode, seconds, latency_ns=None):
    """Figures of one run. With latency_ns (the stress runs) the memory latency is checked as well, and the
    longest allocation to valid of every tile in the run is added."""
    window, figure, verdict = read_log(test, log_path, returncode)
    first, last, cycles = window[:3]
    core, fabric, marks, tiles, reads = read_trace(trace_path)
    if latency_ns is not None:
        check_latency(log_path, trace_path, fabric, latency_ns)

    # the bench's window, found in the probe's marks of the last configuration
    epoch = max(key[0] for key in marks)
    if (epoch, first) not in marks or (epoch, last) not in marks:
        raise StudyError(f"{trace_path}: no mark for tile {first} or {last} of the run")
    start_cycle, start_ns = marks[(epoch, first)]
    end_cycle, end_ns = marks[(epoch, last)]
    if end_cycle - start_cycle != cycles:
        raise StudyError(f"{trace_path}: the marks are {end_cycle - start_cycle} cycles apart, the bench says {cycles}")
    rows = [core.get(cycle) for cycle in range(start_cycle + 1, end_cycle + 1)]
    if any(row is None for row in rows):
        raise StudyError(f"{trace_path}: the window has cycles without a probe line")
    if any(None in row for row in rows):
        raise StudyError(f"{trace_path}: the window has unknown values in the probe's lines")
    column = {name: [row[index] for row in rows] for index, name in enumerate(CORE_FIELDS)}

    pixels = PIXELS_PER_TILE * (last - first)
    duration_ns = end_ns - start_ns
    sim_mhz = 1000.0 * cycles / duration_ns
    bench_pixels_per_cycle = pixels / cycles
    expected_figures = (bench_pixels_per_cycle * 850.0, bench_pixels_per_cycle * sim_mhz,
                        bench_pixels_per_cycle * 1000.0 / period, bench_pixels_per_cycle * round(1000.0 / period))
    if not any(abs(figure - value) < 0.06 for value in expected_figures):
        raise StudyError(f"{log_path}: FIGURE {figure} does not follow from {pixels} pixels in {cycles} cycles")

    # fabric side over the same window
    fabric_rows = [row for row in fabric if start_cycle <= row[0] < end_cycle]
    fabric_cycles = len(fabric_rows)
    if fabric_cycles == 0:
        raise StudyError(f"{trace_path}: no aclk cycle inside the window")
    beats = sum(row[1] for row in fabric_rows)
    bursts = [row[3] for row in fabric_rows]

    # Command FIFO entries, matched in order from the start of the run: push,
    # read address, first and last beat, and retire once the core has seen
    # the first beat.
    period_ns = duration_ns / cycles
    push_index = CORE_FIELDS.index("push")
    retire_index = CORE_FIELDS.index("retire")
    pushes = [cycle for cycle in sorted(core) if core[cycle][push_index] == 1]
    retires = [cycle for cycle in sorted(core) if core[cycle][retire_index] == 1]
    addresses = [row[5] for row in fabric if row[2]]
    firsts = []
    lasts = []
    streaming = False
    for row in fabric:
        if row[1] and not streaming:
            firsts.append(row[5])
            streaming = True
        if row[1] and row[4]:
            lasts.append(row[5])
            streaming = False
    entries = []
    for index, pushed in enumerate(pushes):
        if not (start_cycle < pushed <= end_cycle):
            continue
        if index >= min(len(addresses), len(lasts), len(retires)):
            raise StudyError(f"{trace_path}: burst {index} pushed in the window never completed")
        times = [start_ns + (pushed - start_cycle) * period_ns, addresses[index], firsts[index], lasts[index],
                 start_ns + (retires[index] - start_cycle) * period_ns]
        if not (times[0] < times[1] < times[2] <= times[3] and times[1] < times[4]):
            raise StudyError(f"{trace_path}: burst {index} does not follow push, address, beats in order, "
                             f"or its entry was freed before the fabric took it")
        entries.append(times)
    if not entries:
        raise StudyError(f"{trace_path}: no burst was pushed inside the window")
    entry_ns = [times[4] - times[0] for times in entries]
    burst_bytes = beats * BEAT_BYTES / sum(row[2] for row in fabric_rows)

    # waits of header line requests for the fetch unit
    line_waits = []
    run = 0
    for blocked, taken in zip(column["line_blocked"], column["line_take"]):
        if taken:
            line_waits.append(run)
            run = 0
        else:
            run = run + 1 if blocked else 0
    if not line_waits:
        raise StudyError(f"{trace_path}: no header line was taken inside the window")
    demand_lines = sum(1 for taken, state in zip(column["line_take"], column["hdr_state"])
                       if taken and state == HDR_LINE_REQUEST)
    withdrawn = sum(1 for index in range(1, cycles) if column["hdr_state"][index - 1] == HDR_AHEAD_REQUEST
                    and not column["line_take"][index - 1] and column["hdr_state"][index] != HDR_AHEAD_REQUEST)

    # stall episodes, and how long after the last header line request each one starts
    line_take_index = CORE_FIELDS.index("line_take")
    advance_index = CORE_FIELDS.index("advance")
    last_take = None
    stall_starts = []
    stalled = False
    for cycle in sorted(core):
        if cycle > end_cycle:
            break
        row = core[cycle]
        if row[line_take_index] == 1:
            last_take = cycle
        if cycle <= start_cycle:
            continue
        if row[advance_index] == 0 and not stalled and last_take is not None:
            stall_starts.append(cycle - last_take)
        stalled = row[advance_index] == 0

    # Causes of the lanes' holds: a word that has not arrived, or one that has
    # arrived but was not yet read for the lane, early in its job or later.
    job_start_index = CORE_FIELDS.index("job_start")
    hold_index = CORE_FIELDS.index("hold")
    late_index = CORE_FIELDS.index("payload_late")
    last_start = [None] * 4
    last_late = [None] * 4
    holds_by_cause = {"not arrived": 0, "job start": 0, "mid-job": 0}
    for cycle in sorted(core):
        if cycle > end_cycle:
            break
        row = core[cycle]
        for lane in range(4):
            if row[job_start_index] is not None and row[job_start_index] >> lane & 1:
                last_start[lane] = cycle
            if row[late_index] is not None and row[late_index] >> lane & 1:
                last_late[lane] = cycle
        if cycle <= start_cycle:
            continue
        for lane in range(4):
            if not row[hold_index] >> lane & 1:
                continue
            if last_late[lane] is not None and cycle - last_late[lane] < STALL_LOOKBACK:
                holds_by_cause["not arrived"] += 1
            elif last_start[lane] is not None and cycle - last_start[lane] < JOB_START_CYCLES:
                holds_by_cause["job start"] += 1
            else:
                holds_by_cause["mid-job"] += 1

    # Lead of each tile's fourth quadrant, the last one fetched: from the
    # tile's reservation in the ring to the arrival of the quadrant's first
    # word, and to the round in which lane 3 starts it. Reservations and lane 3
    # jobs are matched in order from the start of the run.
    pointers = [CORE_FIELDS.index(name) for name in ("alloc", "written", "job_state", "job_start")]
    defined = [cycle for cycle in sorted(core) if all(core[cycle][index] is not None for index in pointers)]
    alloc_word = {}
    written_word = {}
    previous = None
    for cycle in defined:
        row = core[cycle]
        if previous is None:
            alloc_word[cycle], written_word[cycle] = row[pointers[0]], row[pointers[1]]
        else:
            alloc_word[cycle] = alloc_word[previous] + ring_gap(row[pointers[0]], core[previous][pointers[0]])
            written_word[cycle] = written_word[previous] + ring_gap(row[pointers[1]], core[previous][pointers[1]])
        previous = cycle
    reservations = []
    for index, cycle in enumerate(defined):
        row = core[cycle]
        first = index == 0 or core[defined[index - 1]][pointers[2]] != JOB_RESERVE
        if INTERLEAVED and row[pointers[2]] == JOB_RESERVE:
            if not first:
                continue
            # one cycle a chunk round; the probe gives quadrant 3's first word
            quad3 = row[CORE_FIELDS.index("quad3_word")]
            if quad3 is None:
                raise StudyError(f"{trace_path}: the reservation at cycle {cycle} has no quadrant 3 word")
            reservations.append((cycle, alloc_word[cycle] + ring_gap(quad3, row[pointers[0]])))
            continue
        if row[pointers[2]] == JOB_RESERVE and (index == 0 or core[defined[index - 1]][pointers[2]] != JOB_RESERVE):
            fourth = cycle + 3
            if fourth not in alloc_word or core[fourth][pointers[2]] != JOB_RESERVE:
                raise StudyError(f"{trace_path}: the reservation at cycle {cycle} does not last four cycles")
            reservations.append((cycle, alloc_word[fourth]))
    # A lane 3 start before the next reservation has no tile of its own and
    # is passed over. Release 1.4 starts a lane's job only in a round in which
    # lane 0 took one, which the probe's job_start does not see, so such marks
    # occur there. Earlier releases show none, and their matching is unchanged.
    lane3_starts = iter(cycle for cycle in defined if core[cycle][pointers[3]] & 8)
    leads = []
    arrival_cycle = iter(defined)
    arrived_at = None
    for reserved_at, word in reservations:
        started = next((cycle for cycle in lane3_starts if cycle > reserved_at), None)
        if started is None:
            break
        while arrived_at is None or written_word[arrived_at] <= word:
            arrived_at = next(arrival_cycle, None)
            if arrived_at is None:
                raise StudyError(f"{trace_path}: the words reserved at {reserved_at} never arrived")
        if start_cycle < started <= end_cycle:
            leads.append((max(arrived_at, reserved_at) - reserved_at, started - reserved_at))
    if not leads:
        raise StudyError(f"{trace_path}: lane 3 started no job inside the window")

    # ring words by state
    reserved = [ring_gap(a, r) for a, r in zip(column["alloc"], column["release"])]
    in_memory = [ring_gap(a, f) for a, f in zip(column["alloc"], column["fabric"])]
    crossing = [ring_gap(f, w) for f, w in zip(column["fabric"], column["written"])]
    arrived = [ring_gap(w, r) for w, r in zip(column["written"], column["release"])]
    if max(reserved) > RING_WORDS or max(in_memory) > RING_WORDS:
        raise StudyError(f"{trace_path}: ring pointers out of range")

    # allocation to valid, and valid to the first quad read
    latencies = []
    needed = []
    margins = []
    pending_reads = {}
    for slot, cycle in reads:
        pending_reads.setdefault(slot, []).append(cycle)
    for tile, slot, allocated, valid in tiles:
        later = [cycle for cycle in pending_reads.get(slot, []) if cycle >= valid]
        if not (start_cycle < valid <= end_cycle):
            continue
        if not later:
            raise StudyError(f"{trace_path}: tile {tile} turned valid at {valid} and was never read")
        margin = min(later) - valid
        latencies.append(valid - allocated)
        margins.append(margin)
        needed.append(valid - allocated - margin + 1)
    if not latencies:
        raise StudyError(f"{trace_path}: no tile turned valid inside the window")

    wait_for_room = sum(1 for state, fits in zip(column["job_state"], column["tile_fits"])
                        if state == JOB_WAIT and not fits)
    fetch_starved = sum(1 for state, offered in zip(column["job_state"], column["job_valid"])
                        if state == JOB_EMPTY and not offered)
    commands_full = sum(1 for count, active in zip(column["commands"], column["issue_active"])
                        if count == COMMAND_ENTRIES and active)
    mean = statistics.fmean
    result = {
        "test": test,
        "clk_mhz": mhz,
        "period_ns": period,
        "sim_mhz": sim_mhz,
        "verdict": verdict,
        "tiles": f"{first}-{last}",
        "pixels": pixels,
        "cycles": cycles,
        "bench_figure": figure,
        "mpixel_per_s": pixels / duration_ns * 1000.0,
        "pixels_per_cycle": bench_pixels_per_cycle,
        "aclk_cycles": fabric_cycles,
        "r_beats": beats,
        "r_share": beats / fabric_cycles,
        "gbyte_per_s": beats * BEAT_BYTES / duration_ns,
        "lane_pixels_per_cycle": mean(column["pixels"]),
        "lane_stall_share": share(column["advance"].count(0), cycles),
        "lanes_holding_mean": mean(bin(mask).count("1") for mask in column["hold"]),
        "lanes_holding_max": max(bin(mask).count("1") for mask in column["hold"]),
        "hold_cycles_by_lane": "/".join(str(sum(1 for mask in column["hold"] if mask >> lane & 1)) for lane in range(4)),
        "holds_not_arrived": holds_by_cause["not arrived"],
        "holds_job_start": holds_by_cause["job start"],
        "holds_mid_job": holds_by_cause["mid-job"],
        "header_reads": sum(column["header_read"]),
        "stall_episodes": len(stall_starts),
        "stall_after_line_min": min(stall_starts, default=None),
        "stall_after_line_max": max(stall_starts, default=None),
        "lane_idle_share": sum(column["idle"]) / (4 * cycles),
        "bursts_mean": mean(bursts),
        "bursts_max": max(bursts),
        "bursts_limit_share": share(bursts.count(COMMAND_ENTRIES), fabric_cycles),
        "bursts_none_share": share(bursts.count(0), fabric_cycles),
        "entry_ns_mean": mean(entry_ns),
        "entry_ns_max": max(entry_ns),
        "entry_cross_in_ns": mean(times[1] - times[0] for times in entries),
        "entry_memory_ns": mean(times[2] - times[1] for times in entries),
        "entry_cross_back_ns": mean(times[4] - times[2] for times in entries),
        "entry_bound_gbyte_per_s": COMMAND_ENTRIES / mean(entry_ns) * burst_bytes,
        "commands_mean": mean(column["commands"]),
        "commands_max": max(column["commands"]),
        "commands_full_share": share(commands_full, cycles),
        "fourth_fetch_ns_mean": mean(fetch for fetch, _ in leads) * period_ns,
        "fourth_fetch_ns_max": max(fetch for fetch, _ in leads) * period_ns,
        "fourth_lead_cycles_mean": mean(lead for _, lead in leads),
        "fourth_lead_cycles_min": min(lead for _, lead in leads),
        "fourth_slack_cycles_mean": mean(lead - fetch for fetch, lead in leads),
        "fourth_slack_cycles_min": min(lead - fetch for fetch, lead in leads),
        "ring_mean": mean(reserved),
        "ring_max": max(reserved),
        "ring_in_memory_mean": mean(in_memory),
        "ring_crossing_mean": mean(crossing),
        "ring_arrived_mean": mean(arrived),
        "ring_wait_share": share(wait_for_room, cycles),
        "fetch_starved_share": share(fetch_starved, cycles),
        "fill_wait_share": share(column["hdr_state"].count(HDR_FILL_WAIT), cycles),
        "line_blocked_share": share(sum(column["line_blocked"]), cycles),
        "line_requests": len(line_waits),
        "line_demand": demand_lines,
        "line_ahead_withdrawn": withdrawn,
        "line_wait_mean": mean(line_waits),
        "line_wait_max": max(line_waits),
        "port_blocked_share": share(sum(column["port_blocked"]), cycles),
        "queue_mean": mean(column["queue"]),
        "queue_max": max(column["queue"]),
        "queue_full_share": share(sum(column["queue_full"]), cycles),
        "head_wait_share": share(sum(column["head_wait"]), cycles),
        "filling_mean": mean(column["filling"]),
        "tiles_valid": len(latencies),
        "latency_mean": mean(latencies),
        "latency_max": max(latencies),
        "latency_over_queue": sum(1 for latency in latencies if latency > QUEUE_ENTRIES - 2),
        "margin_min": min(margins),
        "needed_mean": mean(needed),
        "needed_max": max(needed),
        "seconds": seconds,
    }
    if latency_ns is not None:
        result["memory_latency_ns"] = latency_ns
        result["alloc_valid_run_max"] = max(valid - allocated for _, _, allocated, valid in tiles)
    return result


def budget(mhz):
    payload = 4 * 4 / 2
    headers = 64 / 8 / 64
    need = (payload + headers) * mhz / 1000.0
    fabric = BEAT_BYTES * FABRIC_MHZ / 1000.0
    return payload * mhz / 1000.0, need, fabric, need / fabric


def write_table(results, path, command):
    columns = list(results[0].keys())
    formats = {"sim_mhz": "{:.2f}", "bench_figure": "{:.1f}", "mpixel_per_s": "{:.1f}", "pixels_per_cycle": "{:.4f}",
               "r_share": "{:.4f}", "gbyte_per_s": "{:.3f}", "seconds": "{:.1f}"}
    with open(path, "w") as table:
        table.write(f"# Generated by {SCRIPT} ({command}); decode rate over the bench's own window, aclk 600 MHz\n")
        table.write("\t".join(columns) + "\n")
        for result in results:
            cells = []
            for name in columns:
                value = result[name]
                if value is None:
                    cells.append("-")
                elif name in formats:
                    cells.append(formats[name].format(value))
                elif isinstance(value, float):
                    cells.append(f"{value:.3f}")
                else:
                    cells.append(str(value))
            table.write("\t".join(cells) + "\n")


def write_seed_table(results, clocks, path, command):
    columns = ["clk_mhz", "test", "seeds", "short", "short_seeds", "most_cycles_lost", "holds_not_arrived",
               "holds_job_start", "holds_mid_job", "least_fourth_slack"]
    with open(path, "w") as table:
        table.write(f"# Generated by {SCRIPT} ({command}); bench seeds whose window falls short of four pixels "
                    "a cycle, and the lanes' hold cycles by cause summed over the seeds, aclk 600 MHz\n")
        table.write("\t".join(columns) + "\n")
        for mhz, _ in clocks:
            for test in TESTS:
                runs = [result for result in results if result["clk_mhz"] == mhz and result["test"] == test]
                short = [result for result in runs if result["verdict"] != "pass"]
                lost = [result["cycles"] - result["pixels"] // 4 for result in runs]
                cells = [mhz, test, len(runs), len(short),
                         ",".join(str(result["seed"]) for result in short) or "-", max(lost),
                         sum(result["holds_not_arrived"] for result in runs),
                         sum(result["holds_job_start"] for result in runs),
                         sum(result["holds_mid_job"] for result in runs),
                         min(result["fourth_slack_cycles_min"] for result in runs)]
                table.write("\t".join(str(cell) for cell in cells) + "\n")


def judged(run):
    return run["verdict"] in ("pass", "rate", "unsteady")


def write_stress_table(results, latencies, clocks, tests, path, command):
    """A summary row for each clock and test, and latency when the run sweeps it, then a row for each run."""
    swept = latencies != [None]
    summary = ["clk_mhz", "test", "seeds", "short", "short_seeds", "failed", "failed_seeds", "least_mpixel_per_s",
               "least_pixels_per_cycle", "most_cycles_lost", "holds_not_arrived", "holds_job_start", "holds_mid_job",
               "least_fourth_slack", "most_alloc_valid", "most_alloc_valid_run"]
    columns = ["clk_mhz", "test", "seed", "verdict", "bench_figure", "pixels_per_cycle", "cycles", "cycles_lost",
               "hold_cycles_by_lane", "holds_not_arrived", "holds_job_start", "holds_mid_job",
               "fourth_slack_cycles_min", "r_share", "bursts_max", "ring_max", "seconds", "message", "latency_max",
               "alloc_valid_run_max"]
    if swept:
        summary.insert(0, "memory_latency_ns")
        columns.insert(0, "memory_latency_ns")
    formats = {"bench_figure": "{:.1f}", "pixels_per_cycle": "{:.4f}", "r_share": "{:.4f}", "seconds": "{:.1f}",
               "memory_latency_ns": "{:g}"}
    with open(path, "w") as table:
        table.write(f"# Generated by {SCRIPT} ({command}); rate runs on stress tiles over the bench's own window, "
                    "runs that fall short of four pixels a cycle or fail, and the lanes' hold cycles by cause summed "
                    "over the seeds, aclk 600 MHz; most_alloc_valid is the longest clk cycles from a tile's "
                    "allocation to its slot turning valid over the window's tiles, most_alloc_valid_run over every "
                    "tile of the run\n")
        table.write("\t".join(summary) + "\n")
        for latency in latencies:
            for mhz, _ in clocks:
                for test in tests:
                    runs = [result for result in results if result["clk_mhz"] == mhz and result["test"] == test
                            and (not swept or result["memory_latency_ns"] == latency)]
                    good = [result for result in runs if judged(result)]
                    short = [result for result in good if result["verdict"] != "pass"]
                    failed = [result for result in runs if not judged(result)]
                    cells = [f"{latency:g}"] if swept else []
                    cells += [mhz, test, len(runs), len(short),
                              ",".join(str(result["seed"]) for result in short) or "-", len(failed),
                              ",".join(str(result["seed"]) for result in failed) or "-"]
                    if good:
                        cells += [f"{min(result['bench_figure'] for result in good):.1f}",
                                  f"{min(result['pixels_per_cycle'] for result in good):.4f}",
                                  max(result["cycles"] - result["pixels"] // 4 for result in good),
                                  sum(result["holds_not_arrived"] for result in good),
                                  sum(result["holds_job_start"] for result in good),
                                  sum(result["holds_mid_job"] for result in good),
                                  min(result["fourth_slack_cycles_min"] for result in good),
                                  max(result["latency_max"] for result in good),
                                  max(result["alloc_valid_run_max"] for result in good)]
                    else:
                        cells += ["-"] * 9
                    table.write("\t".join(str(cell) for cell in cells) + "\n")
        table.write("\n# Every run\n")
        table.write("\t".join(columns) + "\n")
        for result in results:
            cells = []
            for name in columns:
                value = result.get(name)
                if name == "cycles_lost" and judged(result):
                    value = result["cycles"] - result["pixels"] // 4
                if value is None or value == "":
                    cells.append("-")
                elif name in formats:
                    cells.append(formats[name].format(value))
                else:
                    cells.append(" ".join(str(value).split()))
            table.write("\t".join(cells) + "\n")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def percent(value):
    return f"{100 * value:.1f}%"


def write_summary(results, clocks, path, command):
    text = [f".. Generated by {SCRIPT} ({command})", "", "Decode rate against the core clock", "=" * 34, ""]
    text.append("The bench's workload and whole-tile runs with aclk at 600 MHz, over the bench's own windows. "
                "Mpixel/s is the bench's own figure, counted at the core clock rounded to a whole MHz, and pixels a "
                "cycle are taken from the window's clk cycles.")
    text += ["", "Budget", "------", ""]
    text.append("Compressed input at 2:1 plus the header lines (64 bytes for eight tiles) against 9.6 GB/s of AXI.")
    text.append("")
    rows = []
    for mhz, _ in clocks:
        payload, need, fabric, load = budget(mhz)
        rows.append([mhz, f"{payload:.2f}", f"{need:.3f}", f"{fabric:.1f}", percent(load)])
    text.append(rst_table(["clk (MHz)", "Payload (GB/s)", "With headers (GB/s)", "AXI (GB/s)", "Load"], rows))
    for test in TESTS:
        runs = [result for result in results if result["test"] == test]
        text += ["", test, "-" * len(test), ""]
        rows = []
        for result in runs:
            rows.append([result["clk_mhz"], f"{result['sim_mhz']:.2f}", f"{result['bench_figure']:,.1f}",
                         f"{result['pixels_per_cycle']:.3f}", percent(result["r_share"]),
                         f"{result['gbyte_per_s']:.2f}", result["verdict"], f"{result['seconds']:.1f}"])
        text.append(rst_table(["clk (MHz)", "Simulated (MHz)", "Mpixel/s", "Pixels/cycle", "R beats",
                               "Read (GB/s)", "Bench", "Run (s)"], rows))
        text.append("")
        rows = []
        for result in runs:
            rows.append([result["clk_mhz"], percent(result["lane_stall_share"]),
                         result["hold_cycles_by_lane"],
                         f"{result['holds_not_arrived']} / {result['holds_job_start']} / {result['holds_mid_job']}",
                         percent(result["lane_idle_share"]),
                         f"{result['bursts_mean']:.2f} / {result['bursts_max']}",
                         percent(result["bursts_limit_share"]),
                         f"{result['ring_mean']:.1f} / {result['ring_max']}", percent(result["ring_wait_share"]),
                         f"{result['fourth_fetch_ns_mean']:.1f} / {result['fourth_fetch_ns_max']:.1f}",
                         f"{result['fourth_lead_cycles_mean']:.0f} / {result['fourth_lead_cycles_min']}",
                         result["fourth_slack_cycles_min"],
                         f"{result['line_demand']} / {result['line_requests']}",
                         percent(result["fetch_starved_share"]),
                         f"{result['latency_mean']:.0f} / {result['latency_max']}",
                         percent(result["queue_full_share"])])
        text.append(rst_table(["clk (MHz)", "Stall", "Holds by lane", "Hold causes", "Idle lanes", "Bursts", "At 8", "Ring words",
                               "Ring wait", "Fourth fetch (ns)", "Fourth lead", "Least slack", "Demand lines",
                               "Fetch starved", "Alloc-valid", "Queue full"], rows))
    text += ["", "Columns", "-------", ""]
    text += [
        "Stall: clk cycles with advance low, when a started job waits for its words. Holds by lane: cycles in "
        "which lanes 0 to 3 raised hold_request. Hold causes: the same lane cycles split into those whose lane had a "
        "staging read refused in the last ten cycles for a word not yet written, those in the first eight cycles "
        "of the lane's job with every read granted, and the rest. Idle lanes: lane cycles without a job while the lanes advance. "
        "Bursts: read bursts issued and not complete at each aclk edge, mean and maximum, and At 8 the share of "
        "aclk cycles at eight. Ring words: staging words reserved, mean and maximum, and Ring wait the share of "
        "cycles that a job waits for room. Fourth fetch: time from a tile's reservation to the arrival of the first "
        "word of its fourth quadrant, mean and maximum. Fourth lead: clk cycles from the reservation to the round "
        "in which lane 3 starts that quadrant, mean and minimum, and Least slack the smallest difference of the "
        "two in clk cycles. Demand lines: header lines requested by a lookup that missed, of those requested in "
        "the window. Fetch starved: cycles with the fetch unit empty and no job offered. Alloc-valid: clk cycles "
        "from a tile's allocation to its slot turning valid, mean and maximum, for the tiles that turned valid in "
        "the window. Every figure is over the bench's own window.",
        ""]
    Path(path).write_text("\n".join(text))


def seed_range(text):
    try:
        first_seed, last_seed = (int(value) for value in text.split("-"))
    except ValueError:
        raise StudyError(f"--seeds {text}: expected FIRST-LAST")
    return list(range(first_seed, last_seed + 1))


def build_verilator(top, files, includes, folder):
    """One Verilator program for a bench top, built in its own folder. A failed build is a StudyError."""
    folder.mkdir(parents=True, exist_ok=True)
    log_path = folder / "build.log"
    command_line = (VERILATOR + ["-j", str(VERILATOR_BUILD_JOBS), "--top-module", top, "--Mdir", str(folder / "obj"),
                                 "-o", "bench"] + includes + files)
    returncode, seconds = simulate(command_line, log_path, VERILATOR_BUILD_TIMEOUT_S)
    program = folder / "obj" / "bench"
    if returncode != 0 or not program.is_file():
        errors = [line for line in log_path.read_text(errors="replace").splitlines() if line.startswith("%Error")]
        raise StudyError(f"Verilator did not build {top} (exit {returncode}): "
                         f"{errors[0] if errors else 'see ' + str(log_path)}")
    print(f"built {top} with Verilator in {seconds:.0f} s", flush=True)
    return program


def stress(args, clocks, design, build, command):
    tests = args.stress.split(",")
    unknown = [test for test in tests if test not in STRESS_TESTS + TESTS]
    if unknown or not tests:
        raise StudyError(f"--stress {args.stress}: expected some of {','.join(STRESS_TESTS + TESTS)}")
    seeds = seed_range(args.seeds) if args.seeds else [1]
    latencies = [None]
    if args.latency:
        try:
            latencies = [float(value) for value in args.latency.split(",")]
        except ValueError:
            raise StudyError(f"--latency {args.latency}: expected NS,...")
        if any(value <= 0 for value in latencies):
            raise StudyError(f"--latency {args.latency}: every latency must be positive")

    # The grade's bench takes the main bench's packages and models, not its top.
    bench = design["bench"]
    grade_files = [name for name in bench["files"] if Path(name).name != "fbcd_tb.sv"] + [args.grade_bench]
    benches = {test: (GRADE_TOP, grade_files) if test in STRESS_TESTS else (bench["top"], bench["files"])
               for test in tests}

    if args.sources and not args.reuse:
        result = subprocess.run(["make", "--no-print-directory", args.sources], cwd=ROOT)
        if result.returncode != 0:
            raise StudyError(f"make {args.sources} failed")
    needed = (design["files"] + [name for _, files in benches.values() for name in files] + [args.probe, LATENCY_MODULE])
    missing = sorted({name for name in needed if not (ROOT / name).is_file()})
    if missing:
        raise StudyError(f"missing sources: {' '.join(missing)}")
    simulator, models = (None, None) if args.reuse else stress_settings()
    includes = [f"-I{folder}" for folder in bench.get("inc", [])]

    # Verilator: each top once, before any run
    programs = {}
    if args.simulator == "verilator" and not args.reuse:
        files_of = dict(benches[test] for test in tests)
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(files_of)) as pool:
            built = pool.map(lambda top: build_verilator(top, models + design["files"] + files_of[top]
                                                         + [args.probe, LATENCY_MODULE], includes,
                                                         build / f"verilator_{top}"), list(files_of))
            programs = dict(zip(files_of, built))

    # A run that cannot be judged is kept as a failed row with its reason.
    def run(test, mhz, period, seed, latency):
        name = f"{test}_{mhz}_s{seed}" + ("" if latency is None else f"_l{latency:g}")
        log_path = build / f"{name}.log"
        trace_path = build / f"{name}.trace"
        timing = build / f"{name}.seconds"
        returncode, seconds = -1, 0.0
        try:
            if args.reuse:
                if not timing.exists():
                    raise StudyError(f"{timing}: no record of the last run")
                words = timing.read_text().split()
                returncode, seconds = int(words[0]), float(words[1])
            else:
                top, files = benches[test]
                plusargs = [f"+test={test}", f"+period_ns={period:.3f}", f"+rate_trace={trace_path}", f"+seed={seed}"]
                if latency is not None:
                    plusargs.append(f"+axi_latency_ns={latency:g}")
                if args.no_order_check and test in STRESS_TESTS:
                    plusargs.append("+check_order=0")
                trace_path.unlink(missing_ok=True)
                if programs:
                    command_line = (["prlimit", f"--stack={VERILATOR_STACK_BYTES}", str(programs[top]),
                                     "+verilator+seed+1"] + plusargs)
                    returncode, seconds = simulate(command_line, log_path, STRESS_TIMEOUT_S)
                else:
                    command_line = (simulator + ["--top", top, "--seed", "1"] + includes + models + design["files"]
                                    + files + [args.probe, LATENCY_MODULE] + plusargs)
                    returncode, seconds = simulate(command_line, log_path, STRESS_TIMEOUT_S)
                timing.write_text(f"{returncode} {seconds:.2f}\n")
            if returncode == -1:
                raise StudyError(f"{log_path}: the simulation was stopped after {STRESS_TIMEOUT_S} s")
            result = analyse(test, mhz, period, log_path, trace_path, returncode, seconds,
                             BENCH_LATENCY_NS if latency is None else latency)
        except Exception as error:
            lines = log_path.read_text(errors="replace").splitlines() if log_path.is_file() else []
            fails = [line for line in lines if line.startswith("BENCH FAIL")]
            result = {"test": test, "clk_mhz": mhz, "period_ns": period, "verdict": "fail" if fails else "error",
                      "message": fails[-1] if fails else str(error), "seconds": seconds}
        result["seed"] = seed
        result["memory_latency_ns"] = BENCH_LATENCY_NS if latency is None else latency
        line = f"{test} at {mhz} MHz" + ("" if latency is None else f", latency {latency:g} ns") + f", seed {seed}: "
        if judged(result):
            line += (f"{result['bench_figure']:,.1f} Mpixel/s, {result['pixels_per_cycle']:.3f} pixels a cycle, holds "
                     f"{result['holds_not_arrived']} / {result['holds_job_start']} / {result['holds_mid_job']}, "
                     f"bench {result['verdict']}")
        else:
            line += f"{result['verdict'].upper()} ({result['message']})"
        print(line, flush=True)
        return result

    cases = [(test, mhz, period, seed, latency) for latency in latencies for mhz, period in clocks for test in tests
             for seed in seeds]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: run(*case), cases))
    write_stress_table(results, latencies, clocks, tests, ROOT / args.stress_table, command)
    print(f"wrote {args.stress_table}")
    failed = [result for result in results if not judged(result)]
    if failed:
        raise StudyError(f"{len(failed)} of {len(results)} runs failed or could not be judged")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="eco/design.json", help="design description with the file lists")
    parser.add_argument("--build", default="build/grade/rates", help="folder for the logs and traces")
    parser.add_argument("--table", default="runs/grade/rates.tsv")
    parser.add_argument("--summary", default="runs/grade/summary.rst")
    parser.add_argument("--reuse", action="store_true", help="read the logs and traces of the last runs again")
    parser.add_argument("--clocks", help="clocks to run instead of the six, as MHZ:PERIOD_NS,...")
    parser.add_argument("--seeds", help="bench seeds FIRST-LAST, for a table of the seeds that fall short")
    parser.add_argument("--seed-table", default="runs/grade/seeds.tsv")
    parser.add_argument("--jobs", type=int, default=1, help="simulations run side by side")
    parser.add_argument("--probe", default=PROBE, help="probe bound into the design")
    parser.add_argument("--sources", help="make target that builds the design's copy (eco-sources, and none with "
                        "--stress)")
    parser.add_argument("--interleaved", action="store_true",
                        help="the design fetches quadrants interleaved and its probe gives quadrant 3's first word")
    parser.add_argument("--stress", nargs="?", const=",".join(STRESS_TESTS),
                        help="run the grade bench's rate runs on stress tiles (rate_wide,rate_unequal,rate_surplus, and workload or "
                        "wholetile of the main bench beside them) for --seeds and --clocks, with the simulator from SIM")
    parser.add_argument("--stress-table", default="runs/grade/stress_1000.tsv")
    parser.add_argument("--latency", help="memory latencies of the bench's AXI model in ns, as NS,..., for --stress "
                        f"(default: the bench's own {BENCH_LATENCY_NS:g} ns)")
    parser.add_argument("--simulator", choices=["sim", "verilator"], default="sim",
                        help="with --stress: the simulator from SIM (sim), or Verilator, which builds each bench top "
                        "once and runs its program for each case")
    parser.add_argument("--grade-bench", default=GRADE_BENCH,
                        help="with --stress: the grade bench's file, such as a copy of a given commit's")
    parser.add_argument("--no-order-check", action="store_true",
                        help="with --stress: run the grade bench with +check_order=0, for RTL that fetches a tile's "
                        "quadrants one after another")
    args = parser.parse_args()
    if args.stress is None and (args.latency or args.simulator != "sim" or args.no_order_check
                                or args.grade_bench != GRADE_BENCH):
        raise StudyError("--latency, --simulator, --grade-bench and --no-order-check apply to --stress runs only")
    if args.interleaved:
        global INTERLEAVED
        INTERLEAVED = True
        CORE_FIELDS.append("quad3_word")
    clocks = CLOCKS
    if args.clocks:
        try:
            clocks = [(int(mhz), float(period)) for mhz, period in (item.split(":") for item in args.clocks.split(","))]
        except ValueError:
            raise StudyError(f"--clocks {args.clocks}: expected MHZ:PERIOD_NS,...")

    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    command = " ".join(["rates.py"] + sys.argv[1:])

    if args.stress is not None:
        stress(args, clocks, design, build, command)
        return

    sources_target = args.sources or "eco-sources"
    if not args.reuse:
        result = subprocess.run(["make", "--no-print-directory", sources_target], cwd=ROOT)
        if result.returncode != 0:
            raise StudyError(f"make {sources_target} failed")
    sources = design["files"] + bench["files"] + [args.probe]
    missing = [name for name in sources if not (ROOT / name).is_file()]
    if missing:
        raise StudyError(f"missing sources: {' '.join(missing)}")
    simulator, models = make_settings()
    includes = [f"-I{folder}" for folder in bench.get("inc", [])]

    def run(test, mhz, period, seed):
        name = f"{test}_{mhz}" if seed is None else f"{test}_{mhz}_s{seed}"
        log_path = build / f"{name}.log"
        trace_path = build / f"{name}.trace"
        timing = build / f"{name}.seconds"
        if args.reuse:
            if not timing.exists():
                raise StudyError(f"{timing}: no record of the last run")
            words = timing.read_text().split()
            returncode, seconds = int(words[0]), float(words[1])
        else:
            plusargs = [f"+test={test}", f"+period_ns={period:.3f}", f"+rate_trace={trace_path}"]
            if seed is not None:
                plusargs.append(f"+seed={seed}")
            command_line = simulator + ["--top", bench["top"], "--seed", "1"] + includes + models + sources + plusargs
            returncode, seconds = simulate(command_line, log_path)
            timing.write_text(f"{returncode} {seconds:.2f}\n")
        result = analyse(test, mhz, period, log_path, trace_path, returncode, seconds)
        result["seed"] = 1 if seed is None else seed
        return result

    if args.seeds:
        try:
            first_seed, last_seed = (int(value) for value in args.seeds.split("-"))
        except ValueError:
            raise StudyError(f"--seeds {args.seeds}: expected FIRST-LAST")
        cases = [(test, mhz, period, seed) for mhz, period in clocks for test in TESTS
                 for seed in range(first_seed, last_seed + 1)]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda case: run(*case), cases))
        write_seed_table(results, clocks, ROOT / args.seed_table, command)
        print(f"wrote {args.seed_table}")
        return

    results = []
    for mhz, period in clocks:
        for test in TESTS:
            result = run(test, mhz, period, None)
            del result["seed"]
            results.append(result)
            print(f"{test} at {mhz} MHz: {result['mpixel_per_s']:,.1f} Mpixel/s, "
                  f"{result['pixels_per_cycle']:.3f} pixels a cycle, R beats in {100 * result['r_share']:.1f}% "
                  f"of aclk cycles ({result['gbyte_per_s']:.2f} GB/s), bench {result['verdict']}, "
                  f"{result['seconds']:.1f} s")

    write_table(results, ROOT / args.table, command)
    write_summary(results, clocks, ROOT / args.summary, command)
    print(f"wrote {args.table} and {args.summary}")


if __name__ == "__main__":
    try:
        main()
    except StudyError as error:
        print(f"rates: {error}", file=sys.stderr)
        sys.exit(1)
