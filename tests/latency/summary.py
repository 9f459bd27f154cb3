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
margins = {}
figure = None
with open(args.log) as log:
    for line in log:
        match = re.match(r"LATENCY tile (\d+) slot \d+ allocated at \d+ valid after (\d+) cycles", line)
        if match:
            latencies.append(int(match.group(2)))
        match = re.match(r"MARGIN tile (\d+) slot \d+ read (\d+) cycles after valid", line)
        if match:
            margins[int(match.group(1))] = int(match.group(2))
        match = re.match(r"FIGURE wholetile_mpixel_per_s (\S+)", line)
        if match:
            figure = float(match.group(1))

window = latencies[args.skip:len(latencies) - args.tail]
window_margins = [margins[tile] for tile in range(args.skip, len(latencies) - args.tail) if tile in margins]
if not window or figure is None or len(window_margins) != len(window):
    sys.exit(f"{args.log}: no latencies or margins in the window, or no whole-tile figure")
need = [latency - margin + 1 for latency, margin in zip(window, window_margins)]
window_sorted = sorted(window)
print(f"tiles {len(window)} of {len(latencies)}, latency mean {sum(window) / len(window):.1f}, "
      f"median {window_sorted[len(window) // 2]}, max {window_sorted[-1]}, min {window_sorted[0]} cycles, "
      f"whole-tile {figure} Mpixel/s")
print(f"margin from valid to first read: min {min(window_margins)}, mean {sum(window_margins) / len(window):.1f} cycles; "
      f"latency needed (latency less margin): max {max(need)}, mean {sum(need) / len(need):.1f} cycles")
