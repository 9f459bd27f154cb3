#!/usr/bin/env python3
"""Tile reservations of the interleaved fetch in a rate probe trace: the lead of each tile's
quadrant 3 and the fetch unit's states over a range of cycles."""

import argparse
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rates  # noqa: E402

JOB_STATES = ["empty", "multiply", "add", "wait", "reserve", "describe", "issue"]
SETTLED_TILES = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", help="trace of runs/grade/rate_probe_1000.sv, written by rates.py --interleaved")
    parser.add_argument("--cycles", help="FIRST-LAST: print the fetch unit's state changes and lane 3's starts")
    args = parser.parse_args()

    rates.INTERLEAVED = True
    rates.CORE_FIELDS.append("quad3_word")
    fields = rates.CORE_FIELDS
    core, _, _, _, _ = rates.read_trace(args.trace)
    index = {name: fields.index(name) for name in ("alloc", "release", "written", "job_state", "tile_fits",
                                                   "job_start", "hold", "quad3_word")}
    pointers = [index[name] for name in ("alloc", "written", "job_state", "job_start")]
    defined = [cycle for cycle in sorted(core) if all(core[cycle][i] is not None for i in pointers)]
    if not defined:
        raise SystemExit(f"{args.trace}: no cycle with the ring pointers defined")

    # words reserved and written, counted from the first defined cycle
    alloc_word = {}
    written_word = {}
    previous = None
    for cycle in defined:
        row = core[cycle]
        if previous is None:
            alloc_word[cycle], written_word[cycle] = row[index["alloc"]], row[index["written"]]
        else:
            alloc_word[cycle] = alloc_word[previous] + rates.ring_gap(row[index["alloc"]], core[previous][index["alloc"]])
            written_word[cycle] = written_word[previous] + rates.ring_gap(row[index["written"]],
                                                                          core[previous][index["written"]])
        previous = cycle

    # a tile's reservation and its quadrant 3 first word
    reservations = []
    for position, cycle in enumerate(defined):
        row = core[cycle]
        first = position == 0 or core[defined[position - 1]][index["job_state"]] != rates.JOB_RESERVE
        if row[index["job_state"]] == rates.JOB_RESERVE and first:
            if row[index["quad3_word"]] is None:
                raise SystemExit(f"{args.trace}: the reservation at cycle {cycle} has no quadrant 3 word")
            reservations.append((cycle, alloc_word[cycle] + rates.ring_gap(row[index["quad3_word"]],
                                                                           row[index["alloc"]])))

    lane3_starts = iter(cycle for cycle in defined if core[cycle][index["job_start"]] & 8)
    arrivals = iter(defined)
    arrived_at = None
    leads = []
    for reserved_at, word in reservations:
        started = next((cycle for cycle in lane3_starts if cycle > reserved_at), None)
        if started is None:
            break
        while arrived_at is None or written_word[arrived_at] <= word:
            arrived_at = next(arrivals, None)
            if arrived_at is None:
                raise SystemExit(f"{args.trace}: the words reserved at cycle {reserved_at} never arrived")
        leads.append((reserved_at, arrived_at - reserved_at, started - reserved_at))
    settled = leads[SETTLED_TILES:]
    if not settled:
        raise SystemExit(f"{args.trace}: fewer than {SETTLED_TILES + 1} tiles reserved")

    print(f"tiles {len(settled)} after the first {SETTLED_TILES}")
    print(f"reservation to quadrant 3's first word: mean {statistics.mean(f for _, f, _ in settled):.1f}, "
          f"most {max(f for _, f, _ in settled)} cycles")
    print(f"reservation to lane 3's start: mean {statistics.mean(s for _, _, s in settled):.1f}, "
          f"least {min(s for _, _, s in settled)} cycles")
    print(f"margin at lane 3's start: least {min(s - f for _, f, s in settled)} cycles")
    for reserved_at, fetch, start in settled:
        if start - fetch < 10:
            print(f"  tile reserved at {reserved_at}: word after {fetch}, lane 3 start after {start}")

    if args.cycles:
        first, last = (int(value) for value in args.cycles.split("-"))
        print("cycle   fetch     fits  ring words  arrived unread  lane 3 start  holds")
        shown = None
        for cycle in range(first, last + 1):
            row = core.get(cycle)
            if row is None or row[index["job_state"]] is None:
                continue
            state = (row[index["job_state"]], row[index["tile_fits"]])
            start = bool(row[index["job_start"]] & 8)
            if state != shown or start or row[index["hold"]]:
                print(f"{cycle:6d}  {JOB_STATES[row[index['job_state']]]:8s}  {row[index['tile_fits']]:4d}  "
                      f"{(row[index['alloc']] - row[index['release']]) % 256:10d}  "
                      f"{(row[index['written']] - row[index['release']]) % 256:14d}  {'yes' if start else '':>12s}  "
                      f"{row[index['hold']]:x}")
                shown = state


if __name__ == "__main__":
    main()
