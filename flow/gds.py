# ==============================================================================
#  gds.py                      Final GDS from the routed DEF
# ==============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True, help="layer map of the kit")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--cells", action="append", required=True, help="GDS of the cells and macros")
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------------------
#  DEF with the LEF views, cells taken from their GDS
# ------------------------------------------------------------------------------
# The LEF files are given with full paths, since the reader would look for
# them beside the DEF and drop the vias they define with a warning only.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_layout_files = args.cells
config.macro_resolution_mode = 2
config.produce_labels = True
config.produce_pins = True

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# ------------------------------------------------------------------------------
#  Every placed cell has a layout
# ------------------------------------------------------------------------------
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).bbox().empty()})
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

# ------------------------------------------------------------------------------
#  Port pins and labels
# ------------------------------------------------------------------------------
# The kit's decks read a pin from its shape on the pin datatype and its name
# from a label on the text datatype of the same metal.
pins = {}
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = top.shapes(index)
    if info.datatype == 2:
        pins[info.layer] = shapes.size()
    if info.datatype == 25:
        labels[info.layer] = sum(1 for shape in shapes.each() if shape.is_text())
if not pins or not labels:
    sys.exit(f"gds: top pins {pins} or labels {labels} missing")

layout.write(args.output)
print(f"gds: {args.output}, {top.child_instances()} instances, "
      f"pins by layer {dict(sorted(pins.items()))}, labels by layer {dict(sorted(labels.items()))}")
