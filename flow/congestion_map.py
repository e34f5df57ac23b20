# ==============================================================================
#  congestion_map.py           Picture of the global route's overflow
# ==============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--report", required=True, help="congestion report of the global route")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# ------------------------------------------------------------------------------
#  Die and macros as outlines
# ------------------------------------------------------------------------------
# Standard cells would hide the rest, so the picture holds the die and the
# blocks of the LEF files alone, read from the DEF's outline and components.
blocks = {}
for lef in args.lef:
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(lef).read(), re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if re.search(r"CLASS BLOCK", body) and size:
            blocks[name] = (float(size.group(1)), float(size.group(2)))

definition = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition).groups()]

picture = db.Layout()
picture.dbu = 1.0 / units
frame = picture.create_cell(re.search(r"^DESIGN (\S+)", definition, re.M).group(1))
outline = picture.layer(1, 0)
frame.shapes(outline).insert(db.DBox(*die))
placed = 0
for master, x, y, orientation in re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", definition, re.M):
    if master in blocks:
        width, height = blocks[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        frame.shapes(outline).insert(db.DBox(0, 0, width, height).moved(float(x) / units, float(y) / units))
        placed += 1

# ------------------------------------------------------------------------------
#  Overflowing gcell edges by the tracks they lack
# ------------------------------------------------------------------------------
levels = {1: picture.layer(101, 0), 2: picture.layer(102, 0), 3: picture.layer(103, 0)}
text = open(args.report).read()
count = 0
for congestion, box in re.findall(r"congestion:(\d+)\s+bbox = (\([^)]*\) - \([^)]*\))", text):
    x0, y0, x1, y1 = (float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", box))
    level = levels[min(int(congestion), 3)]
    frame.shapes(level).insert(db.DBox(x0, y0, x1, y1).enlarged(4.0, 4.0))
    count += 1

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for layer, colour in ((1, 0x808080), (101, 0xf0c000), (102, 0xf07000), (103, 0xd00000)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1 if layer == 1 else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = frame.dbbox()
view.save_image(args.output, args.width, max(1, round(args.width * box.height() / box.width())))
print(f"congestion_map: {count} overflowing gcell edges and {placed} macros drawn in {args.output}")
