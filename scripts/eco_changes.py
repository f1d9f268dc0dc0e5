#!/usr/bin/env python3
# Cells added and moved by an ECO

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="DEF of the base revision")
parser.add_argument("eco", help="DEF of the ECO revision")
parser.add_argument("--added", type=int, default=150, help="most cells the ECO may add")
parser.add_argument("--moved", type=int, default=400, help="most cells the ECO may move")
parser.add_argument("--list", type=int, default=10, help="changed cells to print of each kind")
arguments = parser.parse_args()


# Read the components of a DEF as name: (master, status, x, y, orientation)
def components(path):
    text = open(path).read()
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = text.find("END COMPONENTS", start.end() if start else 0)
    if start is None or end < 0:
        sys.exit(f"eco_changes: FAIL, {path} has no COMPONENTS section")
    cells = {}
    for statement in text[start.end():end].split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        name = fields[1].replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            cells[name] = (fields[2], place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            cells[name] = (fields[2], "UNPLACED", None, None, None)
    return cells


print(f"eco_changes: reading {arguments.base} and {arguments.eco}")
base = components(arguments.base)
eco = components(arguments.eco)
print(f"eco_changes: {len(base)} cells in the base, {len(eco)} in the ECO")

# Sort every cell of either revision by what happened to it
added = sorted(name for name in eco if name not in base)
removed = sorted(name for name in base if name not in eco)
replaced = sorted(name for name in eco if name in base and eco[name][0] != base[name][0])
moved = sorted(name for name in eco if name in base and eco[name][2:] != base[name][2:])

# Count a cell whose master changed as added, since a new cell takes its place
new_cells = len(added) + len(replaced)
print(f"eco_changes: {len(added)} new cells, {len(replaced)} cells of another master, {len(removed)} removed, "
      f"{len(moved)} moved")
for kind, names in (("new", added), ("replaced", replaced), ("removed", removed), ("moved", moved)):
    for name in names[:arguments.list]:
        before = base.get(name)
        after = eco.get(name)
        if kind == "moved":
            print(f"  moved    {name} from {' '.join(map(str, before[2:]))} to {' '.join(map(str, after[2:]))}")
        elif kind == "replaced":
            print(f"  replaced {name}, {before[0]} by {after[0]}")
        else:
            print(f"  {kind:8} {name} ({(before or after)[0]})")
    if len(names) > arguments.list:
        print(f"  ... and {len(names) - arguments.list} more {kind}")

# Hold the counts to the limits
failures = []
if new_cells > arguments.added:
    failures.append(f"{new_cells} cells added, limit {arguments.added}")
if len(moved) > arguments.moved:
    failures.append(f"{len(moved)} cells moved, limit {arguments.moved}")
print(f"cells_added {new_cells}")
print(f"cells_moved {len(moved)}")
if failures:
    print(f"eco_changes: FAIL, {', '.join(failures)}")
    sys.exit(1)
print(f"eco_changes: PASS, {new_cells} of {arguments.added} cells added, {len(moved)} of {arguments.moved} moved")
