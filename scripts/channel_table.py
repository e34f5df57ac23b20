#!/usr/bin/env python3
# ==============================================================================
#  channel_table.py            Nets against tracks in each macro channel
# ==============================================================================
"""Count the nets that cross each macro channel at each TopMetal1 strap column
of a global route, and set them against the tracks that the channel offers at
that column.

A net crosses a column where one of its guide boxes on a horizontal routing
layer spans the column by more than a gcell, with its centre between the two
macros of the channel. The tracks are the channel's height times the adjusted
tracks an um of a strap column, which the rail via stacks under the strap
reduce (release 3.0: 19 or 20 tracks of adjusted capacity on a 7.2 um gcell
edge in the column, about 450 in channel B, 2.66 an um)."""

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the global route")
parser.add_argument("--guide", required=True, help="route guides of the same global route")
parser.add_argument("--lef", required=True, help="LEF of the SRAM master")
parser.add_argument("--layers", default="Metal3 Metal5", help="horizontal routing layers")
parser.add_argument("--tracks-per-um", type=float, default=2.66)
parser.add_argument("--margin", type=float, default=0.15, help="tracks kept over the nets")
parser.add_argument("--caption", default="Nets across the channels at the TopMetal1 strap columns")
args = parser.parse_args()


def fail(text):
    print(f"channel_table: FAIL {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
#  Macro size, placements and strap columns
# ------------------------------------------------------------------------------
lef = open(args.lef).read()
macro = re.search(r"^MACRO\s+(\S+)", lef, re.M)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M)
if not macro or not size:
    fail(f"{args.lef} gives no macro and size")
master = macro.group(1)
width_um, height_um = float(size.group(1)), float(size.group(2))

text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not units:
    fail(f"{args.def_file} has no UNITS")
dbu = int(units.group(1))

banks = {}
pattern = re.compile(r"^\s*-\s+(\S*g_bank\\?\[(\d+)\\?\]\S*)\s+" + re.escape(master) +
                     r"\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
for name, bank, x, y in pattern.findall(text):
    x0, y0 = int(x) / dbu, int(y) / dbu
    banks[int(bank)] = (x0, y0, x0 + width_um, y0 + height_um)
if sorted(banks) != list(range(12)):
    fail(f"banks {sorted(banks)} of {master} in {args.def_file}, not 0 to 11")

special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
if not special:
    fail(f"{args.def_file} has no SPECIALNETS")
columns = sorted({int(x) / dbu for x, x_end in
                  re.findall(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+) \d+ \)", special.group(0))
                  if x == x_end})
if not columns:
    fail(f"{args.def_file} has no TopMetal1 straps")

# Channel p of column m lies between banks 6m + p (below) and 6m + 3 + p (above).
channels = []
for column in (0, 1):
    for pair in (0, 1, 2):
        lower, upper = banks[6 * column + pair], banks[6 * column + 3 + pair]
        bottom, top = lower[3], upper[1]
        if top <= bottom:
            fail(f"channel {'ABC'[pair]} of the {('west', 'east')[column]} column is empty")
        straps = [x for x in columns if lower[0] < x < lower[2]]
        channels.append((("west", "east")[column], "ABC"[pair], lower[0], lower[2], bottom, top, straps))

# ------------------------------------------------------------------------------
#  Nets across each strap column
# ------------------------------------------------------------------------------
layers = set(args.layers.split())
gcell = None
crossings = defaultdict(set)
boxes = 0
with open(args.guide) as guide:
    net = None
    for line in guide:
        line = line.strip()
        if not line or line == "(":
            continue
        if line == ")":
            net = None
            continue
        fields = line.split()
        if len(fields) == 1:
            net = fields[0]
            continue
        if len(fields) != 5 or net is None:
            fail(f"guide line not understood: {line[:80]}")
        x0, y0, x1, y1 = (int(value) / dbu for value in fields[:4])
        boxes += 1
        if gcell is None or y1 - y0 < gcell:
            gcell = y1 - y0
        if fields[4] not in layers:
            continue
        centre = (y0 + y1) / 2
        for index, (_, _, left, right, bottom, top, straps) in enumerate(channels):
            if not bottom < centre < top:
                continue
            for x in straps:
                if x0 < x < x1 and x1 - x0 > y1 - y0:
                    crossings[(index, x)].add(net)
if not boxes:
    fail(f"{args.guide} holds no guides")

# ------------------------------------------------------------------------------
#  Table
# ------------------------------------------------------------------------------
caption = args.caption
rows = []
short = 0
for index, (column, name, left, right, bottom, top, straps) in enumerate(channels):
    counts = [(len(crossings[(index, x)]), x) for x in straps]
    most, at = max(counts) if counts else (0, 0.0)
    least = min(count for count, _ in counts) if counts else 0
    height = top - bottom
    tracks = height * args.tracks_per_um
    needed = most * (1 + args.margin) / args.tracks_per_um
    spare = 100.0 * (tracks - most) / most if most else float("inf")
    short += spare < 100.0 * args.margin
    rows.append((f"{column} {name}", f"{height:.1f}", f"{tracks:.0f}", f"{least} to {most}", f"{at:.0f}",
                 f"{spare:+.0f}%", f"{needed:.0f}"))

heads = ("Channel", "Height um", "Tracks", "Nets", "Worst at x um", "Tracks over nets", "Height for 15% um")
widths = [max(len(head), *(len(row[i]) for row in rows)) for i, head in enumerate(heads)]
rule = "  ".join("=" * width for width in widths)
print(f".. Generated by scripts/channel_table.py from {args.def_file} and {args.guide}; do not edit.")
print()
print(f".. table:: {caption}")
print()
print("   " + rule)
print("   " + "  ".join(head.ljust(width) for head, width in zip(heads, widths)))
print("   " + rule)
for row in rows:
    print("   " + "  ".join(value.ljust(width) for value, width in zip(row, widths)))
print("   " + rule)
print()
print(f"channel_table: {len(channels)} channels, {len(columns)} strap columns, gcell {gcell:.1f} um, "
      f"{short} channels under {100 * args.margin:.0f}% of tracks over their nets", file=sys.stderr)
