#!/usr/bin/env python3
"""Summary of a global-route congestion report: overflow by direction and a coarse map of where it lies.

Reads the file that global_route -congestion_report_file writes, and prints the total overflow, the
share in cells of zero capacity (over the macros), and a map of the overflow in tiles of
--tile-x by --tile-y um, north at the top. Exits 1 on a report it cannot read.
"""
import argparse
import collections
import re
import sys

ENTRY = re.compile(r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
                   r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report")
parser.add_argument("--tile-x", type=float, default=200.0)
parser.add_argument("--tile-y", type=float, default=100.0)
parser.add_argument("--width", type=float, default=3340.0)
parser.add_argument("--height", type=float, default=2100.0)
args = parser.parse_args()

text = open(args.report).read()
entries = ENTRY.findall(text)
if text.count("violation type:") != len(entries):
    sys.exit(f"congestion_map: read {len(entries)} of {text.count('violation type:')} entries in {args.report}")

total = collections.Counter()
tiles = collections.Counter()
zero = 0
for direction, _, capacity, _, overflow, x0, y0, _, _ in entries:
    total[direction] += int(overflow)
    if capacity == "0":
        zero += int(overflow)
    tiles[(int(float(x0) // args.tile_x), int(float(y0) // args.tile_y))] += int(overflow)
overall = sum(total.values())
print(f"overflow {overall} ({', '.join(f'{key.lower()} {value}' for key, value in sorted(total.items()))}), "
      f"{zero} in cells of zero capacity")
if overall:
    columns = range(int(args.width // args.tile_x) + 1)
    print("y \\ x um " + "".join(f"{int(column * args.tile_x):>6}" for column in columns))
    for row in reversed(range(int(args.height // args.tile_y) + 1)):
        print(f"{int(row * args.tile_y):>8} " + "".join(f"{tiles[(column, row)]:>6}" for column in columns))
