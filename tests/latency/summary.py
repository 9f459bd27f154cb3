#!/usr/bin/env python3
"""Summarize the probe's allocation-to-valid latencies over the bench's steady-state window."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--skip", type=int, default=16, help="tiles left out at the start")
parser.add_argument("--tail", type=int, default=16, help="tiles left out at the end")
args = parser.parse_args()

latencies = []
figure = None
with open(args.log) as log:
    for line in log:
        match = re.match(r"LATENCY tile (\d+) slot \d+ allocated at \d+ valid after (\d+) cycles", line)
        if match:
            latencies.append(int(match.group(2)))
        match = re.match(r"FIGURE wholetile_mpixel_per_s (\S+)", line)
        if match:
            figure = float(match.group(1))

window = latencies[args.skip:len(latencies) - args.tail]
if not window or figure is None:
    sys.exit(f"{args.log}: no latencies in the window, or no whole-tile figure")
window_sorted = sorted(window)
print(f"tiles {len(window)} of {len(latencies)}, latency mean {sum(window) / len(window):.1f}, "
      f"median {window_sorted[len(window) // 2]}, max {window_sorted[-1]}, min {window_sorted[0]} cycles, "
      f"whole-tile {figure} Mpixel/s")
