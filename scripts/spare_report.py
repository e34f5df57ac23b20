#!/usr/bin/env python3
# ==============================================================================
#  spare_report.py             Spare cells of the layout and their reach
# ==============================================================================

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def fail(text):
    print(f"check_spares: FAIL {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True, help="standard-cell LEF, for cell sizes")
parser.add_argument("--settings", required=True, action="append",
                    help="flow settings, for the clearance around the channel mouths; may be given again")
parser.add_argument("--limit", action="append", required=True, metavar="CLASS=UM",
                    help="farthest cell from a group in the spine, channels, zones or mouths, um")
args = parser.parse_args()

for path in (args.def_file, args.lef, *args.settings):
    if not Path(path).is_file():
        fail(f"{path} is missing")

CLASSES = ("spine", "channels", "zones", "mouths")
limits = {}
for entry in args.limit:
    name, _, value = entry.partition("=")
    if name not in CLASSES or not value:
        fail(f"limit {entry} names no class of {', '.join(CLASSES)}")
    limits[name] = float(value)
if set(limits) != set(CLASSES):
    fail(f"no limit for {', '.join(sorted(set(CLASSES) - set(limits)))}")

# A later settings file, such as a level's, overrides an earlier one.
clearance = None
for path in args.settings:
    found = re.search(r"^set spare_mouth_clearance\s+\{([\d.\s]+)\}", Path(path).read_text(), re.M)
    clearance = found or clearance
if not clearance or len(clearance.group(1).split()) != 3:
    fail(f"{', '.join(args.settings)} give no spare_mouth_clearance")
clear_spine, clear_channel, clear_across = (float(value) for value in clearance.group(1).split())

# ------------------------------------------------------------------------------
#  Cell sizes and placed components
# ------------------------------------------------------------------------------
sizes = {name: (float(w), float(h)) for name, w, h in
         re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", Path(args.lef).read_text(), re.S | re.M)}
if not sizes:
    fail(f"{args.lef} has no cell sizes")

text = Path(args.def_file).read_text()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
section = re.search(r"^COMPONENTS (\d+) ;\s*$(.*?)^END COMPONENTS", text, re.S | re.M)
if not units or not section:
    fail(f"{args.def_file} has no units or no COMPONENTS section")
scale = float(units.group(1))
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if not die:
    fail(f"{args.def_file} has no die area")
die_middle = (int(die.group(1)) + int(die.group(3))) / 2 / scale

# ------------------------------------------------------------------------------
#  Regions from the macro keep-outs and the channel mouths
# ------------------------------------------------------------------------------
# Hard placement blockages are the macro halos, partial ones the mouths. A
# column spans its halos, and a channel is a gap between two halos of a column
# that holds rows.
halos = []
mouths = []
for partial, box in re.findall(r"^\s*- PLACEMENT( \+ PARTIAL [\d.]+)? RECT ((?:\( -?\d+ -?\d+ \) ?){2});", text, re.M):
    x0, y0, x1, y1 = (int(value) / scale for value in re.findall(r"-?\d+", box))
    (mouths if partial else halos).append((x0, y0, x1, y1))
if not halos or not mouths:
    fail(f"{args.def_file} has no macro halos or no channel mouths among its blockages")

row_height = max(float(h) for w, h in sizes.values() if float(h) < 10)
columns = {}
for side in ("west", "east"):
    boxes = sorted((box for box in halos if ((box[0] + box[2]) / 2 < die_middle) == (side == "west")), key=lambda b: b[1])
    if not boxes:
        fail(f"no macros in the {side} column")
    gaps = [(f"{side}_{chr(65 + index)}", lower[3], upper[1]) for index, (lower, upper) in
            enumerate((lower, upper) for lower, upper in zip(boxes, boxes[1:]) if upper[1] - lower[3] > row_height)]
    gaps = [(f"{side}_{chr(65 + index)}", y0, y1) for index, (_, y0, y1) in enumerate(gaps)]
    columns[side] = (min(box[0] for box in boxes), max(box[2] for box in boxes), gaps)
    if not gaps:
        fail(f"no channel in the {side} column")

widened = []
for x0, y0, x1, y1 in mouths:
    spine_east = (x0 + x1) / 2 < die_middle
    widened.append((x0 - (clear_channel if spine_east else clear_spine), y0 - clear_across,
                    x1 + (clear_spine if spine_east else clear_channel), y1 + clear_across))


def region_of(x, y):
    if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in widened):
        return "mouths", "mouths"
    if x < columns["west"][0]:
        return "zones", "west_zone"
    if x > columns["east"][1]:
        return "zones", "east_zone"
    if columns["west"][1] < x < columns["east"][0]:
        return "spine", "spine"
    side = "west" if x <= columns["west"][1] else "east"
    name = min(columns[side][2], key=lambda gap: abs((gap[1] + gap[2]) / 2 - y))[0]
    return "channels", name


components = re.findall(r"^\s*- (\S+) (\S+)(.*?);\s*$", section.group(2), re.M | re.S)
if len(components) != int(section.group(1)):
    fail(f"{len(components)} components read of {section.group(1)}")

cells = []
spares = defaultdict(list)
kinds = Counter()
ties = 0
for name, master, rest in components:
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    if not place:
        fail(f"{name} is not placed")
    if master not in sizes:
        continue
    width, height = sizes[master]
    x = int(place.group(1)) / scale + width / 2
    y = int(place.group(2)) / scale + height / 2
    if re.match(r"spare_gate_\d+_", name):
        if master.startswith("sg13g2_tie"):
            ties += 1
        else:
            kinds[master] += 1
        continue
    group = re.match(r"spare_(\d+)_(.*)$", name)
    if group:
        spares[group.group(1)].append((x, y))
        if group.group(2).startswith("tie"):
            ties += 1
        else:
            kinds[master] += 1
        continue
    if re.match(r"sg13g2_(fill|decap)_", master):
        continue
    cells.append((name, x, y, *region_of(x, y)))

if not spares:
    fail(f"{args.def_file} holds no spare cells")
if not cells:
    fail(f"{args.def_file} holds no standard cells")

# ------------------------------------------------------------------------------
#  Reach: every cell to the centre of its nearest group
# ------------------------------------------------------------------------------
centres = [(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
           for members in spares.values()]
buckets = defaultdict(list)
step = max(limits.values())
for cx, cy in centres:
    buckets[(int(cx // step), int(cy // step))].append((cx, cy))


def nearest(x, y):
    best = math.inf
    reach = 1
    while best == math.inf or best > (reach - 1) * step:
        bx, by = int(x // step), int(y // step)
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                for cx, cy in buckets.get((bx + dx, by + dy), ()):
                    best = min(best, math.hypot(cx - x, cy - y))
        reach += 1
        if reach > 100:
            break
    return best


def spread(entries):
    entries = sorted(entries)
    return entries[-1], entries[int(0.99 * (len(entries) - 1))][0], len(entries)


by_class = defaultdict(list)
by_region = defaultdict(list)
for name, x, y, kind, region in cells:
    distance = nearest(x, y)
    by_class[kind].append((distance, name))
    by_region[region].append((distance, name))

total = sum(kinds.values())
mix = ", ".join(f"{master.removeprefix('sg13g2_')} {count}" for master, count in sorted(kinds.items()))
everything = len(cells) + total + ties
print(f"check_spares: {len(spares)} groups, {total} spare cells ({mix}), {ties} tie cells; "
      f"{total / everything:.2%} of {everything} standard cells, {(total + ties) / everything:.2%} with the tie cells")
for region in sorted(by_region):
    (farthest, name), percentile, count = spread(by_region[region])
    print(f"check_spares: {region:<10} {count:6d} cells, farthest {farthest:6.1f} um, 99% within {percentile:6.1f} um")

failures = []
for kind in CLASSES:
    if not by_class[kind]:
        failures.append(f"no standard cell lies in the {kind}")
        continue
    (farthest, name), percentile, count = spread(by_class[kind])
    print(f"check_spares: {kind:<10} farthest standard cell {farthest:.1f} um from a group ({name}), "
          f"99% within {percentile:.1f} um, limit {limits[kind]:.0f} um")
    if farthest > limits[kind]:
        failures.append(f"{name} in the {kind} is {farthest:.1f} um from the nearest spare group, over {limits[kind]:.0f} um")
if failures:
    for failure in failures[1:]:
        print(f"check_spares: {failure}")
    fail(failures[0])
print("check_spares: PASS")
