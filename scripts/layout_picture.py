#!/usr/bin/env python3
# Layout picture

import argparse
import os
import sys
import time

import numpy
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1200, help="width in pixels")
parser.add_argument("--background", choices=["black", "white"], default="black")
parser.add_argument("--all-layers", action="store_true", help="draw every layer with the kit's properties")
parser.add_argument("--properties", help="KLayout layer properties (.lyp) of the kit",
                    default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                         "platforms/asap7/KLayout/asap7.lyp"))
parser.add_argument("--threads", type=int, default=1)
arguments = parser.parse_args()
start = time.time()


def fail(message):
    sys.exit(f"layout_picture: {message}")


for path in [arguments.gds] + ([arguments.properties] if arguments.all_layers else []):
    if not os.path.isfile(path):
        fail(f"no file {path}")
if arguments.width < 16:
    fail(f"width {arguments.width} is too small")

# Layers of the default picture, bottom first, each laid over the ones below
# at its own opacity. The kit's properties draw every layer as a pale frame
# without fill, which turns a routed block into a uniform beige at this
# scale, and solid metals hide the cells under the upper layers.
# The memories are black boxes that the GDS keeps as empty cells without a
# boundary, so they show only as dark areas free of cells.
LAYERS = [
    # name, layer, datatype, color, opacity
    ("cells", 100, 0, "#707070", 1.0),
    ("M1", 19, 0, "#4060ff", 0.15),
    ("M2", 20, 0, "#ff3030", 0.25),
    ("M3", 30, 0, "#30d030", 0.3),
    ("M4", 40, 0, "#ffd020", 0.35),
    ("M5", 50, 0, "#ff40ff", 0.45),
    ("M6", 60, 0, "#20e0f0", 0.55),
    ("M7", 70, 0, "#ff8020", 0.65),
]
OUTLINE = (235, 0)

# Read the layout
print(f"layout_picture: reading {arguments.gds}")
view = lay.LayoutView()
view.set_config("drawing-workers", str(arguments.threads))
view.set_config("background-color", "#ffffff" if arguments.all_layers and arguments.background == "white" else "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
try:
    index = view.load_layout(arguments.gds, False)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
layout = view.cellview(index).layout()
top = layout.cell(arguments.top)
if top is None:
    fail(f"no cell {arguments.top} in {arguments.gds}")
box = top.dbbox()
if box.empty():
    fail(f"cell {arguments.top} is empty")
view.select_cell(top.cell_index(), index)
view.max_hier()
width = arguments.width
height = max(1, round(width * box.height() / box.width()))
print(f"layout_picture: cell {arguments.top}, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, read in {time.time() - start:.1f} s")


def show(layer, datatype, pattern, frame):
    view.clear_layers()
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = 0xffffff
    properties.frame_color = 0xffffff
    properties.dither_pattern = pattern
    properties.width = frame
    view.insert_layer(view.end_layers(), properties)


def coverage(oversampling):
    pixels = view.get_pixels_with_options(width, height, 1, oversampling, 0, box).to_bytes()
    image = numpy.frombuffer(pixels, dtype=numpy.uint8, offset=8).reshape(height, width, 4)
    return image[:, :, 0] / 255.0


# Draw the kit's layer list as it stands
if arguments.all_layers:
    view.load_layer_props(arguments.properties)
    print(f"layout_picture: drawing every layer as in {arguments.properties}")
    view.save_image_with_options(arguments.png, width, height, 1, 1, 0, box, False)

# Draw each layer alone as a coverage map at three times the resolution, and
# blend the maps in their colors
else:
    background = 0.0 if arguments.background == "black" else 255.0
    picture = numpy.full((height, width, 3), background)
    drawn = []
    for name, layer, datatype, color, opacity in LAYERS:
        if layout.find_layer(db.LayerInfo(layer, datatype)) is None:
            continue
        show(layer, datatype, 0, 0)
        alpha = opacity * coverage(3)[:, :, None]
        rgb = numpy.array([int(color[digit:digit + 2], 16) for digit in (1, 3, 5)], dtype=float)
        picture = picture * (1 - alpha) + rgb * alpha
        drawn.append(name)
        print(f"layout_picture: {name} ({layer}/{datatype}) drawn at {time.time() - start:.1f} s")
    if not drawn:
        fail(f"none of the layers {' '.join(name for name, *_ in LAYERS)} is in {arguments.gds}")

    # Outline the die in the color opposite the background
    if layout.find_layer(db.LayerInfo(*OUTLINE)) is not None:
        show(*OUTLINE, 1, 1)
        edge = coverage(1)[:, :, None] > 0
        picture = numpy.where(edge, 255.0 - background, picture)

    # Pack the pixels as ARGB words behind the width and height
    red, green, blue = (picture[:, :, channel].round().astype(numpy.uint32) for channel in range(3))
    words = 0xff000000 | (red << 16) | (green << 8) | blue
    header = numpy.array([width, height], dtype=numpy.uint32).tobytes()
    lay.PixelBuffer.from_bytes(header + words.tobytes()).write_png(arguments.png)

if not os.path.isfile(arguments.png):
    fail(f"{arguments.png} was not written")
print(f"layout_picture: wrote {arguments.png}, {width} x {height} px, in {time.time() - start:.1f} s")
