# GDS merge of a routed level

import argparse
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[], help="layouts of cells and partitions")
parser.add_argument("--empty", action="append", default=[], help="masters that have no layout (black boxes)")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read the DEF with the technology's layer map and the given LEF files
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"stream_gds: reading {arguments.def_file}")
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"stream_gds: no cell {arguments.top} in {arguments.def_file}")

# Place the blocks again from the DEF. The reader leaves a mirrored block
# at the DEF's origin without the shift by its size, so that it would lie
# outside its place (seen on the mirrored slices at the top).
sizes = {}
for path in arguments.lef:
    text = open(path).read()
    for macro, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if re.search(r"CLASS BLOCK", body) and size:
            sizes[macro] = (float(size.group(1)), float(size.group(2)))
definition = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
components = definition[definition.index("\nCOMPONENTS "):definition.index("\nEND COMPONENTS")]
placed = []
for name, master, x, y, orientation in re.findall(
        r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components):
    if master in sizes:
        placed.append((master, int(x) / units, int(y) / units, orientation))
transforms = {
    "N": (db.DTrans.R0, 0, 0), "S": (db.DTrans.R180, 1, 1),
    "FN": (db.DTrans.M90, 1, 0), "FS": (db.DTrans.M0, 0, 1),
}
if placed:
    for instance in list(top.each_inst()):
        if layout.cell(instance.cell_index).name in sizes:
            instance.delete()
    for master, x, y, orientation in placed:
        if orientation not in transforms:
            sys.exit(f"stream_gds: block {master} stands in {orientation}")
        rotation, shift_x, shift_y = transforms[orientation]
        width, height = sizes[master]
        trans = db.DCplxTrans(db.DTrans(rotation, db.DVector(x + shift_x * width, y + shift_y * height)))
        top.insert(db.DCellInstArray(layout.cell(master).cell_index(), trans))
    print(f"stream_gds: {len(placed)} blocks placed from the DEF")
used = {layout.cell(index).name for index in top.called_cells()}

# Replace each abstract with its layout. A cell read again overwrites the
# abstract, together with the cells below it.
found = set()
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    found |= names & used
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    print(f"stream_gds: merging {path} ({len(names & used)} cells used)")
    layout.read(path, gds_options)

# Empty the black boxes, and stop on any other cell left without a layout
missing = []
for name in sorted(used - found):
    cell = layout.cell(name)
    if any(name.startswith(prefix) for prefix in arguments.empty):
        cell.clear()
        print(f"stream_gds: {name} left empty, it has no layout")
    elif name.startswith("VIA") or "_VIA" in name or name.startswith("via"):
        continue
    else:
        missing.append(name)
if missing:
    sys.exit(f"stream_gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if len(layout.top_cells()) != 1:
    sys.exit(f"stream_gds: {len(layout.top_cells())} top cells remain")

# Write no time stamps, so that the same layout always gives the same file
# and a level rebuilt unchanged keeps the GDS that its sign-off judged
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.out, options)
print(f"stream_gds: wrote {arguments.out}, {layout.cells()} cells")
