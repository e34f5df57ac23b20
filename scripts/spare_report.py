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
parser.add_argument("--limit", type=float, required=True, help="farthest cell from a group, um")
args = parser.parse_args()

for path in (args.def_file, args.lef):
    if not Path(path).is_file():
        fail(f"{path} is missing")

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
    cells.append((name, x, y))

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
step = args.limit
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


distances = sorted((nearest(x, y), name) for name, x, y in cells)
farthest, farthest_cell = distances[-1]
percentile = distances[int(0.99 * (len(distances) - 1))][0]

total = sum(kinds.values())
mix = ", ".join(f"{master.removeprefix('sg13g2_')} {count}" for master, count in sorted(kinds.items()))
print(f"check_spares: {len(spares)} groups, {total} spare cells ({mix}), {ties} tie cells; "
      f"{total / (len(cells) + total + ties):.2%} of {len(cells) + total + ties} standard cells")
print(f"check_spares: farthest standard cell {farthest:.1f} um from a group ({farthest_cell}), "
      f"99% within {percentile:.1f} um, limit {args.limit:.0f} um")
if farthest > args.limit:
    fail(f"{farthest_cell} is {farthest:.1f} um from the nearest spare group, over {args.limit:.0f} um")
print("check_spares: PASS")
