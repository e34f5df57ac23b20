#!/usr/bin/env python3
# ==============================================================================
#  trial.py                    Spread of one lane's compare on spares
# ==============================================================================

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def fail(text):
    print(f'trial: FAIL {text}')
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument('--patch', required=True, help='patch.json of the extraction')
parser.add_argument('--mapped', required=True, help='cone module mapped onto spare cell types')
parser.add_argument('--assign', required=True, help='assign.txt of the assignment step')
parser.add_argument('--def', dest='def_file', required=True, help='layout the patch was placed on')
parser.add_argument('--lef', action='append', required=True, help='LEF of the cells, for their sizes')
parser.add_argument('--lib', required=True, help='Liberty of the cells, for their output pins')
parser.add_argument('--lane', type=int, required=True)
parser.add_argument('--prefix', default='', help='instance prefix of the level, such as u_core.')
arguments = parser.parse_args()

with open(arguments.patch) as source:
    patch = json.load(source)
cells = netlist.read_liberty([arguments.lib])
mapped = netlist.read_verilog(arguments.mapped)
_, components, _, _ = netlist.read_def(arguments.def_file)
sizes = {}
for path in arguments.lef:
    with open(path) as source:
        sizes.update({name: (float(width), float(height)) for name, width, height in
                      re.findall(r'^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)', source.read(), re.S | re.M)})

# ------------------------------------------------------------------------------
#  The compare: mapped cells fed only by the lane's head tap
# ------------------------------------------------------------------------------
head = re.compile(rf'^{re.escape(arguments.prefix)}g_lane\[{arguments.lane}\]\.u_filter_lane\.taps\[\d+\]\$')
union = {}


def find(net):
    while union.get(net, net) != net:
        net = union[net]
    return net


for left, right in mapped.assigns:
    union[find(left)] = find(right)

pure = {find(port) for port, entry in patch['inputs'].items()
        if entry['kind'] == 'state' and head.match(entry['instance'])}
if len(pure) != 16:
    fail(f'lane {arguments.lane} has {len(pure)} head tap bits among the cone inputs, not 16')
registers = [entry['instance'] for entry in patch['inputs'].values()
             if entry['kind'] == 'state' and head.match(entry['instance'])]

tree = set()
changed = True
while changed:
    changed = False
    for instance in mapped.instances.values():
        if instance.name in tree:
            continue
        outputs = cells[instance.master].outputs
        inputs = [find(bits[0]) for pin, bits in instance.pins.items() if pin not in outputs]
        if inputs and all(net in pure for net in inputs):
            tree.add(instance.name)
            pure.update(find(bits[0]) for pin, bits in instance.pins.items() if pin in outputs)
            changed = True
if len(tree) < 5:
    fail(f'lane {arguments.lane}: only {len(tree)} mapped cells depend on its head tap alone')

# ------------------------------------------------------------------------------
#  Spares of the tree, their places and reach
# ------------------------------------------------------------------------------
placed = {}
with open(arguments.assign) as source:
    rows = [line.split() for line in source]
for row in rows:
    if len(row) == 5 and row[0].startswith('spare_'):
        for name in tree:
            if name[:40] == row[2]:
                placed[name] = (row[0], float(row[3]))
# A spare buffer that splits a net of a head tap register feeds the compare
# as well, with its wires.
splits = {}
for row in rows:
    match = re.match(r'^\S+ of (\S+), \d+ loads, split by (\S+) ', ' '.join(row))
    if match and head.match(match.group(1)):
        reach = next(float(other[-2]) for other in rows if other[:1] == [match.group(2)] and 'split' in other)
        splits[f'split by {match.group(2)}'] = (match.group(2), reach)
if set(placed) != tree:
    fail(f'lane {arguments.lane}: {len(tree) - len(placed)} cells of the tree are not in {arguments.assign}')
placed.update(splits)


def centre(name):
    master, place = components[name]
    width, height = sizes[master]
    return place[0] + width / 2, place[1] + height / 2


points = [centre(spare) for spare, _ in placed.values()]
sources = [centre(name) for name in registers]
spread = max(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a in points for b in points)
reach = max(value for _, value in placed.values())
span_x = max(x for x, _ in points) - min(x for x, _ in points)
span_y = max(y for _, y in points) - min(y for _, y in points)
source_x = max(x for x, _ in sources) - min(x for x, _ in sources)
source_y = max(y for _, y in sources) - min(y for _, y in sources)
groups = sorted({re.match(r'spare_(\d+)_', spare).group(1) for spare, _ in placed.values()})
far = max(min(math.dist(point, source) for source in sources) for point in points)

# Supply near the registers: the radius within which the layout holds as many
# two-input spare gates as the tree has cells
middle = (sum(x for x, _ in sources) / len(sources), sum(y for _, y in sources) / len(sources))
two_input = sorted(math.dist(centre(name), middle) for name, (master, _) in components.items()
                   if re.match(r'^spare_\d+_', name) and re.match(r'sg13g2_(nand2|nor2|and2|or2)_1$', master))
if len(two_input) < len(tree):
    fail(f'the layout has {len(two_input)} two-input spare gates, fewer than the {len(tree)} of the tree')
supply = {radius: sum(1 for distance in two_input if distance <= radius) for radius in (100, 200)}

print(f'trial: lane {arguments.lane}, {len(tree)} cells of the head-tap compare on spares of {len(groups)} groups, '
      f'{len(splits)} buffers that split a tap net; its 16 registers lie within {source_x:.0f} x {source_y:.0f} um')
print(f'trial: lane {arguments.lane}, cells spread over {spread:.0f} um ({span_x:.0f} x {span_y:.0f} um), '
      f'longest reach {reach:.0f} um, farthest cell {far:.0f} um from a tap register')
print(f'trial: lane {arguments.lane}, two-input spare gates within 100 um of its registers {supply[100]}, '
      f'within 200 um {supply[200]}; {len(tree)} of them within {two_input[len(tree) - 1]:.0f} um')
