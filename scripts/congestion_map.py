#!/usr/bin/env python3
# Congestion map from a global route's congestion report

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="congestion report of the global route")
parser.add_argument("--width", type=float, required=True, help="die width in um")
parser.add_argument("--height", type=float, required=True, help="die height in um")
parser.add_argument("--bin", type=float, default=5.0, help="map bin in um")
arguments = parser.parse_args()

columns = int(arguments.width / arguments.bin) + 1
rows = int(arguments.height / arguments.bin) + 1
overflow = collections.defaultdict(lambda: [0, 0])
direction = None
amount = None
markers = 0

# Sum each marker's overflow into its bin, by direction
for line in open(arguments.report):
    match = re.match(r"violation type: (Horizontal|Vertical) congestion", line)
    if match:
        direction = 0 if match.group(1) == "Horizontal" else 1
        continue
    match = re.search(r"congestion:(\d+)", line)
    if match:
        amount = int(match.group(1))
        continue
    match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", line)
    if match:
        if direction is None or amount is None:
            sys.exit(f"congestion_map: a marker without direction or amount before: {line.strip()}")
        column = int(float(match.group(1)) / arguments.bin)
        row = int(float(match.group(2)) / arguments.bin)
        overflow[(column, row)][direction] += amount
        markers += 1
        direction = None
        amount = None

if markers == 0:
    sys.exit("congestion_map: the report holds no congestion markers")

# Print one map a direction, north at the top
print(f"congestion_map: {markers} markers, tracks over capacity per {arguments.bin:g} um bin")
print("  . under 20, o under 80, O under 200, # 200 or more")
for direction, name in ((0, "horizontal"), (1, "vertical")):
    print(f"{name}:")
    for row in range(rows - 1, -1, -1):
        cells = []
        for column in range(columns):
            value = overflow[(column, row)][direction]
            cells.append(" " if value == 0 else "." if value < 20 else "o" if value < 80 else "O" if value < 200 else "#")
        print(f"{row * arguments.bin:7.1f} |{''.join(cells)}|")
