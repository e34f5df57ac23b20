#!/usr/bin/env python3
# ==============================================================================
#  extract.py                  Patch logic between two synthesized netlists
# ==============================================================================

import argparse
import collections
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# Random words of this many bits, drawn at several densities of ones so that
# wide AND and OR terms also toggle.
WIDTH = 1 << 13
DENSITIES = (0.5, 0.25, 0.75, 0.03, 0.97)


# ------------------------------------------------------------------------------
#  Simulation of both netlists from shared values at ports and state outputs
# ------------------------------------------------------------------------------
class Simulator:
    def __init__(self, design, leaf_values):
        self.design = design
        self.leaf_values = leaf_values
        self.values = {}
        self.functions = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.design.cells[master]
            expression = netlist.verilog_expression(cell.outputs[pin])
            self.functions[key] = eval('lambda ' + ','.join(cell.inputs) + ': ' + expression)
        return self.functions[key]

    def value(self, net):
        mask = (1 << WIDTH) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.design.leaf(current)
            if leaf is not None:
                if leaf.startswith('const:'):
                    self.values[current] = mask if leaf.endswith('1') else 0
                else:
                    self.values[current] = self.leaf_values(leaf)
                stack.pop()
                continue
            driver = self.design.driver[current]
            if driver[0] == 'assign':
                inputs = [driver[1]]
            else:
                instance = self.design.netlist.instances[driver[1]]
                cell = self.design.cells[instance.master]
                inputs = [instance.pins[pin][0] for pin in cell.inputs]
            missing = [input_net for input_net in inputs if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if driver[0] == 'assign':
                self.values[current] = self.values[inputs[0]]
            else:
                function = self.function(instance.master, driver[2])
                self.values[current] = function(*[self.values[input_net] for input_net in inputs]) & mask
            stack.pop()
        return self.values[net]


def leaf_source(seed, density):
    """Random words for every cone end, the same in both netlists."""
    cache = {}

    def values(leaf):
        if leaf not in cache:
            generator = random.Random(f'{seed}:{density}:{leaf}')
            word = generator.getrandbits(WIDTH)
            ones = 0.5
            while abs(ones - density) > 0.01 and ones > density:
                word &= generator.getrandbits(WIDTH)
                ones /= 2
            while abs(ones - density) > 0.01 and ones < density:
                word |= generator.getrandbits(WIDTH)
                ones = 1 - (1 - ones) / 2
            cache[leaf] = word
        return cache[leaf]
    return values


# ------------------------------------------------------------------------------
#  Points: every input pin of state and every output port
# ------------------------------------------------------------------------------
def points(design):
    found = {}
    for instance in design.netlist.instances.values():
        if design.kind(instance) != 'state':
            continue
        cell = design.cells[instance.master]
        for pin, bits in instance.pins.items():
            if pin in cell.outputs:
                continue
            for index, net in enumerate(bits):
                bit_pin = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]'
                found[(instance.name, bit_pin)] = net
    for port in design.netlist.outputs:
        found[('port', port)] = port
    return found


def main():
    parser = argparse.ArgumentParser(description='Patch logic between two synthesized netlists')
    parser.add_argument('--base', required=True, help='netlist of the frozen RTL')
    parser.add_argument('--new', required=True, help='netlist of the patched RTL')
    parser.add_argument('--lib', action='append', required=True, help='Liberty files of the cells and macros')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--output', required=True, help='folder for cones.v, patch.json and extract.txt')
    arguments = parser.parse_args()

    cells = netlist.read_liberty(arguments.lib)
    base = netlist.Design(netlist.read_verilog(arguments.base), cells)
    new = netlist.Design(netlist.read_verilog(arguments.new), cells)
    base_points = points(base)
    new_points = points(new)

    # ------------------------------------------------------------------------------
    #  Changed points
    # ------------------------------------------------------------------------------
    # A point is new when the frozen netlist lacks it, changed when some draw
    # tells its cones apart. The equivalence check of the finished ECO proves
    # what the draws leave open.
    changed = {key for key in new_points if key not in base_points}
    removed = sorted(key for key in base_points if key not in new_points)
    for density in DENSITIES:
        values = leaf_source(arguments.seed, density)
        base_run = Simulator(base, values)
        new_run = Simulator(new, values)
        for key, net in new_points.items():
            if key in base_points and key not in changed:
                if base_run.value(base_points[key]) != new_run.value(net):
                    changed.add(key)

    # Clock and reset pins of new state are not built from spares: the spare
    # flip-flop keeps its clock, and its reset is taken from a neighbour.
    registers = sorted({name for name, pin in changed if name != 'port'})
    changed_existing = [name for name in registers if name in base.netlist.instances]
    if changed_existing:
        raise SystemExit(f'extract: changed inputs of existing state, which a metal-only patch cannot take: '
                         f'{changed_existing}')
    not_flops = [name for name in registers
                 if sorted(new.cells[new.netlist.instances[name].master].inputs) != ['CLK', 'D', 'RESET_B']]
    if not_flops:
        raise SystemExit(f'extract: new state other than flip-flops with a reset pin: {not_flops}')
    targets = {key: net for key, net in new_points.items()
               if key in changed and key[1] not in ('CLK', 'RESET_B')}

    # ------------------------------------------------------------------------------
    #  Cones back to state and ports
    # ------------------------------------------------------------------------------
    cone = []
    seen = set()
    inputs = {}
    stack = [new.source(net) for net in targets.values()]
    while stack:
        net = new.source(stack.pop())
        if net in seen:
            continue
        seen.add(net)
        leaf = new.leaf(net)
        if leaf is not None:
            if not leaf.startswith('const:'):
                inputs[net] = leaf
            continue
        _, name, pin = new.driver[net]
        instance = new.netlist.instances[name]
        cone.append((instance, pin))
        cell = new.cells[instance.master]
        stack.extend(instance.pins[input_pin][0] for input_pin in cell.inputs)

    # ------------------------------------------------------------------------------
    #  Cone module
    # ------------------------------------------------------------------------------
    alias = {}
    patch = {'inputs': {}, 'outputs': {}, 'registers': {}, 'changed': sorted(f'{a}/{b}' for a, b in changed),
             'removed': [f'{a}/{b}' for a, b in removed]}
    for index, net in enumerate(sorted(inputs, key=lambda item: inputs[item])):
        alias[net] = f'in_{index}'
        leaf = inputs[net]
        kind, _, rest = leaf.partition(':')
        if kind == 'port':
            entry = {'kind': 'port', 'name': rest}
        elif kind == 'state':
            instance_name, pin = rest.rsplit('/', 1)
            entry = {'kind': 'register' if instance_name in registers else 'state',
                     'instance': instance_name, 'pin': pin}
        else:
            raise SystemExit(f'extract: cone of the patch reaches {leaf}')
        patch['inputs'][f'in_{index}'] = entry
    for index, (instance, pin) in enumerate(cone):
        net = instance.pins[pin][0]
        alias.setdefault(net, f'n_{index}')

    def alias_of(net):
        net = new.source(net)
        if net in netlist.CONSTANT:
            return "1'b" + netlist.CONSTANT[net]
        leaf = new.leaf(net)
        if leaf is not None and leaf.startswith('const:'):
            return "1'b" + leaf[-1]
        return alias[net]

    lines = []
    outputs = []
    for index, (key, net) in enumerate(sorted(targets.items())):
        name, pin = key
        outputs.append(f'out_{index}')
        patch['outputs'][f'out_{index}'] = ({'kind': 'port', 'name': pin} if name == 'port' else
                                            {'kind': 'register', 'instance': name, 'pin': pin})
        lines.append(f'  assign out_{index} = {alias_of(net)};')
    for instance, pin in cone:
        cell = new.cells[instance.master]
        expression = netlist.verilog_expression(cell.outputs[pin])
        expression = re.sub(r'\b[A-Za-z_]\w*\b',
                            lambda match: alias_of(instance.pins[match.group(0)][0]), expression)
        lines.append(f'  assign {alias[instance.pins[pin][0]]} = {expression};')

    # New state with its clock and reset, and the existing state that shares both
    reset_sources = collections.defaultdict(list)
    for instance in new.netlist.instances.values():
        cell = new.cells[instance.master]
        if new.kind(instance) == 'state' and 'RESET_B' in instance.pins and 'CLK' in instance.pins \
                and instance.name not in registers:
            key = (new.signature(instance.pins['CLK'][0]), new.signature(instance.pins['RESET_B'][0]))
            reset_sources[key].append(instance.name)
    for name in registers:
        instance = new.netlist.instances[name]
        clock = new.source(instance.pins['CLK'][0])
        reset = new.source(instance.pins['RESET_B'][0])
        key = (new.signature(clock), new.signature(reset))
        tied = new.leaf(reset) == 'const:1'
        patch['registers'][name] = {
            'master': instance.master,
            'clock': new.leaf(clock) or new.driver[clock][1],
            'reset': 'tied' if tied else new.leaf(reset) or new.driver[reset][1],
            'neighbours': [] if tied else sorted(reset_sources.get(key, [])),
        }
        if not tied and not patch['registers'][name]['neighbours']:
            raise SystemExit(f'extract: no existing register shares the clock and reset of {name}')

    os.makedirs(arguments.output, exist_ok=True)
    ports = [f'in_{index}' for index in range(len(inputs))] + outputs
    wires = sorted({alias[instance.pins[pin][0]] for instance, pin in cone})
    with open(os.path.join(arguments.output, 'cones.v'), 'w') as output:
        output.write('module serow_rue_patch (\n  ' + ',\n  '.join(ports) + '\n);\n')
        for name in ports[:len(inputs)]:
            output.write(f'  input {name};\n')
        for name in outputs:
            output.write(f'  output {name};\n')
        for name in wires:
            output.write(f'  wire {name};\n')
        output.write('\n'.join(lines) + '\nendmodule\n')
    with open(os.path.join(arguments.output, 'patch.json'), 'w') as output:
        json.dump(patch, output, indent=1, sort_keys=True)

    # ------------------------------------------------------------------------------
    #  Report
    # ------------------------------------------------------------------------------
    masters = collections.Counter(instance.master for instance, _ in cone)
    kinds = collections.Counter(entry['kind'] for entry in patch['inputs'].values())
    with open(os.path.join(arguments.output, 'extract.txt'), 'w') as report:
        report.write(f'points compared  {len(new_points)}\n')
        report.write(f'points changed   {len(changed)}\n')
        for key in sorted(changed):
            report.write(f'  {key[0]}/{key[1]}\n')
        report.write(f'points removed   {len(removed)}\n')
        report.write(f'new registers    {len(registers)}\n')
        report.write(f'cone cells       {len(cone)}\n')
        for master, count in sorted(masters.items()):
            report.write(f'  {master:24s} {count}\n')
        report.write(f'cone inputs      {len(inputs)} ({", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))})\n')
    print(f'extract: {len(changed)} points changed, {len(registers)} new registers, {len(cone)} cone cells, '
          f'{len(inputs)} cone inputs ({", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))})')


if __name__ == '__main__':
    main()
