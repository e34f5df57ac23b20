# ==============================================================================
#  floorplan_picture.py        Picture of the placed block by unit
# ==============================================================================

import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.collections import PolyCollection
from matplotlib.patches import Patch, Rectangle
from matplotlib.lines import Line2D

# Units by instance name, the first match wins
UNITS = [
    ("Histogram banks", r"^g_bank\[\d+\]\.", "#9ecae1"),
    ("Ingress", r"^u_ingress\.", "#e6550d"),
    ("Read path", r"^u_read_mux\.", "#fdae6b"),
    ("Filter lanes", r"^g_lane\[\d+\]\.u_filter_lane\.", "#31a354"),
    ("Peak pickers", r"^g_lane\[\d+\]\.u_peak_picker\.", "#a1d99b"),
    ("Pairing unit", r"^u_pairing\.", "#756bb1"),
    ("Egress", r"^u_egress\.", "#de2d26"),
    ("Ring node and configuration", r"^u_(ring_node|cfg_sync)\.", "#8c6d31"),
    ("BIST controller", r"^u_mbist_ctrl\.", "#e7ba52"),
    ("Scan sequencer", r"^u_scan_seq\.", "#ce6dbd"),
]
OTHER = ("Buffers and top-level glue", "#d0d0d0")

PIN_GROUPS = [
    ("Event stream", r"^ev_", "#e6550d"),
    ("Result stream", r"^res_", "#de2d26"),
    ("Ring", r"^ring_", "#8c6d31"),
    ("Test and scan", r"^(test_|scan_)", "#ce6dbd"),
    ("Core clock and reset", r"^core_", "#000000"),
]
RAILS = {"VDD": "#d62728", "VSS": "#1f77b4"}

# DEF orientations by the names that the floorplan scripts use
ORIENTATION_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


def fail(text):
    print(f"floorplan_picture: FAIL {text}")
    sys.exit(1)


def place(box, x, y, orientation, width, height):
    """Box of a master (x0, y0, x1, y1) in the block, for a master placed at (x, y)."""
    x0, y0, x1, y1 = box
    if orientation == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orientation == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orientation == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orientation == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    fail(f"orientation {orientation} is not drawn")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=1600, help="pixels")
args = parser.parse_args()

# ------------------------------------------------------------------------------
#  Masters
# ------------------------------------------------------------------------------
sizes = {}
pin_boxes = {}
for lef in args.lef:
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(lef).read(), re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if not size:
            continue
        sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS BLOCK", body):
            boxes = []
            for pin in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin[1]):
                    continue
                boxes += [tuple(float(value) for value in rect)
                          for rect in re.findall(r"RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin[1])]
            if boxes:
                pin_boxes[name] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                   max(box[2] for box in boxes), max(box[3] for box in boxes))

# ------------------------------------------------------------------------------
#  Placed cells, macros and pins
# ------------------------------------------------------------------------------
text = open(args.def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
rows = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

cells = {label: [] for label, _, _ in UNITS}
cells[OTHER[0]] = []
macros = []
for name, master, x, y, orientation in re.findall(
        r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    if master not in sizes:
        fail(f"no LEF size of {master}")
    name = name.replace("\\", "")
    x, y = float(x) / scale, float(y) / scale
    width, height = sizes[master]
    if master in pin_boxes:
        macros.append((name, master, x, y, orientation))
        continue
    label = next((label for label, pattern, _ in UNITS if re.match(pattern, name)), OTHER[0])
    cells[label].append([(x, y), (x + width, y), (x + width, y + height), (x, y + height)])
if not macros:
    fail(f"no macros in {args.def_file}")

pins = re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);", re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1),
                  re.S | re.M)

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------
die_width, die_height = die[2] - die[0], die[3] - die[1]
figure = plt.figure(figsize=(args.width / 100, args.width / 100 * 0.44), dpi=100)
axes = figure.add_axes([0.01, 0.01, 0.76, 0.98])
axes.set_xlim(die[0] - 90, die[2] + 90)
axes.set_ylim(die[1] - 70, die[3] + 70)
axes.set_aspect("equal")
axes.axis("off")

axes.add_patch(Rectangle((die[0], die[1]), die_width, die_height, fill=False, linewidth=1.2, edgecolor="black"))
if rows:
    core_x0, core_y0 = min(row[0] for row in rows), min(row[1] for row in rows)
    axes.add_patch(Rectangle((core_x0, core_y0), die[2] - 2 * core_x0, die[3] - 2 * core_y0, fill=False,
                             linewidth=0.6, linestyle="--", edgecolor="#808080"))

for label, pattern, colour in UNITS + [(OTHER[0], None, OTHER[1])]:
    if cells[label]:
        axes.add_collection(PolyCollection(cells[label], facecolors=colour, edgecolors="none", rasterized=True))

# Macros with their pin edge
columns = {}
for name, master, x, y, orientation in macros:
    width, height = sizes[master]
    axes.add_patch(Rectangle((x, y), width, height, facecolor="#f2f2f2", edgecolor="#404040", linewidth=0.8))
    pins_box = place(pin_boxes[master], x, y, orientation, width, height)
    pin_y = y if abs(pins_box[1] - y) < abs(y + height - pins_box[3]) else y + height
    axes.plot([x, x + width], [pin_y, pin_y], color="#c00000", linewidth=2.2, solid_capstyle="butt")
    bank = re.search(r"g_bank\[(\d+)\]", name)
    axes.text(x + width / 2, y + height / 2, f"bank {bank.group(1) if bank else name}  {ORIENTATION_NAMES[orientation]}",
              ha="center", va="center", fontsize=8, color="#202020")
    columns.setdefault(round(x), []).append((y, height, x, width, pin_y > y))

# Channels: between the two macros of a pair whose pins face each other
for column in columns.values():
    stack = sorted(column)
    channel = 0
    for lower, upper in zip(stack, stack[1:]):
        if lower[4] and not upper[4]:
            y0, y1 = lower[0] + lower[1], upper[0]
            axes.text(lower[2] + lower[3] / 2, (y0 + y1) / 2, "ABC"[channel] if channel < 3 else "?",
                      ha="center", va="center", fontsize=22, fontweight="bold", color="#202020", alpha=0.75)
            channel += 1

# Pins by group, drawn as ticks out of their edge
for label, pattern, colour in PIN_GROUPS:
    placed = []
    for name, body in pins:
        if not re.match(pattern, name):
            continue
        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if found:
            placed.append((float(found.group(1)) / scale, float(found.group(2)) / scale))
    for x, y in placed:
        if x <= die[0] + 1:
            axes.plot([x - 25, x], [y, y], color=colour, linewidth=0.8)
        elif x >= die[2] - 1:
            axes.plot([x, x + 25], [y, y], color=colour, linewidth=0.8)
        elif y >= die[3] - 1:
            axes.plot([x, x], [y, y + 25], color=colour, linewidth=0.8)
        else:
            axes.plot([x, x], [y - 25, y], color=colour, linewidth=0.8)
    if placed:
        x = sum(point[0] for point in placed) / len(placed)
        y = sum(point[1] for point in placed) / len(placed)
        if x <= die[0] + 1:
            axes.text(x - 30, y, label, ha="right", va="center", fontsize=8, rotation=90, color=colour)
        elif x >= die[2] - 1:
            axes.text(x + 30, y, label, ha="left", va="center", fontsize=8, rotation=90, color=colour)
        elif y >= die[3] - 1:
            axes.text(x, y + 32, label, ha="center", va="bottom", fontsize=8, color=colour)
        else:
            axes.text(x, y - 32, label, ha="center", va="top", fontsize=8, color=colour)

# Supply taps
taps = 0
for name, body in pins:
    if name not in RAILS:
        continue
    for x0, y0, x1, y1, x, y in re.findall(
            r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body):
        left, bottom = (float(x) + float(x0)) / scale, (float(y) + float(y0)) / scale
        width, height = (float(x1) - float(x0)) / scale, (float(y1) - float(y0)) / scale
        axes.add_patch(Rectangle((left, bottom), width, height, facecolor=RAILS[name], edgecolor="black",
                                 linewidth=0.5))
        taps += 1
if not taps:
    fail(f"no supply taps in {args.def_file}")

handles = [Patch(facecolor=colour, label=label) for label, _, colour in UNITS if cells[label]]
handles.append(Patch(facecolor=OTHER[1], label=OTHER[0]))
handles.append(Patch(facecolor="#f2f2f2", edgecolor="#404040", label="SRAM macro, orientation"))
handles.append(Line2D([], [], color="#c00000", linewidth=2.2, label="SRAM pin edge"))
handles += [Patch(facecolor=colour, edgecolor="black", label=f"{rail} tap, TopMetal2") for rail, colour in RAILS.items()]
handles += [Line2D([], [], color=colour, linewidth=1.5, label=f"{label} pins") for label, _, colour in PIN_GROUPS]
figure.legend(handles=handles, loc="center left", bbox_to_anchor=(0.775, 0.5), fontsize=9, frameon=False)

figure.savefig(args.output, dpi=100)
print(f"floorplan_picture: {sum(len(value) for value in cells.values())} cells, {len(macros)} macros, "
      f"{len(pins)} pins and {taps} taps drawn in {args.output}")
