#!/usr/bin/env python3
"""Tiles, rounds and holds from a trace of runs/grade/round_probe.sv.

For every tile it gives the slot, the cycles of its allocation and valid, and
the round in which each lane started the tile's job. A tile whose four jobs
started in different rounds is split. It exits 0 when the trace was read, 1
when a tile was split or outlived --limit cycles, and 2 when the trace is
missing, cut short or has a line that it cannot read.
"""

import argparse
import sys

LANES = 4


class TraceError(Exception):
    pass


def read_trace(path):
    """Allocations, valids and per-cycle state lines, in file order."""
    allocations, valids, states = [], [], []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        try:
            if words[0] == "a" and len(words) == 4:
                allocations.append((int(words[1]), int(words[2]), int(words[3])))
            elif words[0] == "v" and len(words) == 3:
                valids.append((int(words[1]), int(words[2])))
            elif words[0] == "c" and len(words) == 17:
                states.append(words[1:])
            else:
                raise ValueError(words[0])
        except ValueError:
            raise TraceError(f"{path}:{number}: cannot read '{line}'")
    if not states:
        raise TraceError(f"{path}: no state lines")
    return allocations, valids, states


def job_starts(states):
    """(cycle, lane, slot, round index) for every job start, and held cycles per lane."""
    starts, holds = [], []
    round_index = 0
    last_round = None
    last_active = [False] * LANES
    last_slot = [None] * LANES
    for words in states:
        if "x" in words[1] or "x" in words[4] or "x" in words[5]:
            continue
        cycle, round_count = int(words[0]), int(words[1])
        hold, active, slots = words[3], words[5], words[6]
        if last_round is not None and round_count < last_round:
            round_index += 1
        last_round = round_count
        for lane in range(LANES):
            is_active = active[LANES - 1 - lane] == "1"
            slot = slots[LANES - 1 - lane]
            if is_active and (not last_active[lane] or slot != last_slot[lane]):
                starts.append((cycle, lane, int(slot), round_index))
            if hold[LANES - 1 - lane] == "1":
                holds.append((cycle, lane))
            last_active[lane] = is_active
            last_slot[lane] = slot
    return starts, holds


def tiles_of(allocations, valids, starts):
    """One record a tile, from its allocation to its valid in the same slot."""
    open_tiles = {}
    tiles = []
    events = sorted([(cycle, 0, slot, tile) for cycle, slot, tile in allocations]
                    + [(cycle, 1, slot, None) for cycle, slot in valids])
    for cycle, kind, slot, tile in events:
        if kind == 0:
            open_tiles[slot] = {"tile": tile, "slot": slot, "alloc": cycle, "starts": []}
        elif slot in open_tiles:
            record = open_tiles.pop(slot)
            record["valid"] = cycle
            record["starts"] = [(start, lane, round_index) for start, lane, job_slot, round_index in starts
                                if job_slot == slot and record["alloc"] <= start <= cycle]
            tiles.append(record)
    return tiles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace")
    parser.add_argument("--limit", type=int, default=512, help="cycles from allocation to valid that a tile may take")
    parser.add_argument("--tiles", type=int, default=12, help="tiles listed from the first")
    parser.add_argument("--around", type=int, help="also print the state lines of this many cycles before the first split tile's valid")
    args = parser.parse_args()
    try:
        allocations, valids, states = read_trace(args.trace)
    except TraceError as error:
        print(f"read_rounds: {error}", file=sys.stderr)
        return 2
    starts, holds = job_starts(states)
    tiles = tiles_of(allocations, valids, starts)
    if not tiles:
        print(f"read_rounds: {args.trace}: no tile was both allocated and made valid", file=sys.stderr)
        return 2

    # The tiles allocated before the first valid all wait for the start of
    # the stream, so the limit holds only for the later ones.
    first_valid = min(record["valid"] for record in tiles)
    print("tile  slot  alloc  valid  alloc-to-valid  lane starts (cycle/round)")
    split, long_lived = [], []
    for number, record in enumerate(tiles):
        rounds = {round_index for _, _, round_index in record["starts"]}
        life = record["valid"] - record["alloc"]
        if len(rounds) > 1:
            split.append(record)
        if life > args.limit and record["alloc"] > first_valid:
            long_lived.append(record)
        if number < args.tiles:
            lanes = " ".join(f"{lane}:{start}/{round_index}" for start, lane, round_index in sorted(record["starts"], key=lambda s: s[1]))
            print(f"{record['tile']:>4}  {record['slot']:>4}  {record['alloc']:>5}  {record['valid']:>5}  {life:>14}  {lanes}"
                  + ("  split" if len(rounds) > 1 else ""))
    lives = [record["valid"] - record["alloc"] for record in tiles if record["alloc"] > first_valid]
    if not lives:
        print(f"read_rounds: {args.trace}: no tile was allocated after the first valid", file=sys.stderr)
        return 2
    print(f"{len(tiles)} tiles; of those allocated after the first valid, alloc-to-valid {min(lives)} to {max(lives)} cycles, "
          f"{len(long_lived)} over {args.limit}")
    print(f"{len(split)} split tiles" + (f", the first tile {split[0]['tile']} (valid at cycle {split[0]['valid']})" if split else ""))
    if long_lived:
        print(f"first tile over {args.limit} cycles: tile {long_lived[0]['tile']}, valid at cycle {long_lived[0]['valid']}")
    per_lane = [sum(1 for _, lane in holds if lane == d) for d in range(LANES)]
    print(f"held cycles by lane 0 to 3: {' '.join(str(count) for count in per_lane)}")
    if args.around and split:
        first = split[0]
        low = min(start for start, _, _ in first["starts"]) - args.around
        for words in states:
            if words[0].isdigit() and low <= int(words[0]) <= min(start for start, _, _ in first["starts"]) + 8:
                print("c " + " ".join(words))
    return 1 if split or long_lived else 0


if __name__ == "__main__":
    sys.exit(main())
