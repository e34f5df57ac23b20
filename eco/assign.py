#!/usr/bin/env python3
# ==============================================================================
#  assign.py                   Patch cells onto free spares of the layout
# ==============================================================================

import argparse
import collections
import fnmatch
import json
import math
import multiprocessing
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SPARE    = re.compile(r'^spare_\d+_\w+_\d+$')
TIE      = re.compile(r'^sg13g2_tie(lo|hi)$')
FLOP     = 'sg13g2_sdfrbpq_1'
GATE     = re.compile(r'^spare_gate_\d+_slgcp_1$')
TIED_PIN = 'SCE'   # the gate's test enable, tied low until an ECO opens it
CLOCK_BUFFER = re.compile(r'^sg13g2_(buf|inv)_\d+$')
BUFFER   = 'sg13g2_buf_2'
INVERTER = 'sg13g2_inv_1'

# ------------------------------------------------------------------------------
#  Estimate
# ------------------------------------------------------------------------------
# Microns of signal wire per micron of half perimeter. On the extracted routes
# of an earlier ECO the capacitance of the patch nets came to 0.8 to 1.0 of
# the platform's wire capacitance per micron of half perimeter (quartiles),
# with a few nets at 1.6.
DETOUR = 1.0

# Each buffer or inverter behind a register output counts as this much
# distance, and this much delay, where a tap for patch loads is chosen.
TAP_STAGE = 150.0
TAP_DELAY = 0.35

# Setup time of the spare flip-flop with the clock uncertainty, and the slew
# of a clock pin, at the slow corner
SETUP      = 0.85
CLOCK_SLEW = 0.1
EDGES      = ('rise', 'fall')

# ------------------------------------------------------------------------------
#  Search
# ------------------------------------------------------------------------------
# Each endpoint is aimed this far inside its required time, which leaves room
# for what the estimate leaves out: clock skew, crosstalk and extraction.
GUARD = 0.6

# Output slew above which a net is penalized: the flow repairs nets to 40% of
# the cells' 2.5 ns limit.
SLEW_AIM = 1.0

# Weights of the cost: square nanoseconds beyond the aim, the latest endpoint
# counted again several times, against microns of wire
TIMING_WEIGHT = 20.0
WORST_WEIGHT  = 4.0
WIRE_WEIGHT   = 0.0003

# Each spare flip-flop that a newly opened gate clocks counts as this much
# wire, so that the new registers gather behind few gates.
CLOCKED_FLOP = 200.0

CANDIDATES   = 40       # nearest free spares of a type that a move may take
ANNEAL_STEPS = 60000
DRAWS        = 4        # annealing processes side by side


def tcl_list(words):
    return '{' + ' '.join('{' + word + '}' for word in words) + '}'


# ------------------------------------------------------------------------------
#  Constraints: the core clock period and the port delays
# ------------------------------------------------------------------------------
def port_delays(path):
    delays = {}
    with open(path) as source:
        for line in source:
            match = re.match(r'\s*set_(input|output)_delay\b.*-max\s+([\d.]+)\s+\[get_ports\s+\{?([^}\]]*)\}?\]', line)
            if match:
                for pattern in match.group(3).split():
                    delays[(match.group(1), pattern)] = float(match.group(2))
    return delays


def port_delay(delays, kind, port):
    for (delay_kind, pattern), value in delays.items():
        if delay_kind == kind and fnmatch.fnmatchcase(port, pattern):
            return value
    return 0.0


def main():
    parser = argparse.ArgumentParser(description='Patch cells onto free spares of the layout')
    parser.add_argument('--patch', required=True, help='patch.json of the extraction')
    parser.add_argument('--mapped', required=True, help='cone module mapped onto spare cell types')
    parser.add_argument('--def', dest='def_file', required=True, help='routed layout')
    parser.add_argument('--lib', required=True, help='Liberty of the cells at the slow corner')
    parser.add_argument('--lef', action='append', required=True, help='LEF of the cells and macros, for their sizes')
    parser.add_argument('--rc', required=True, help='the platform wire RC (set_wire_rc -signal)')
    parser.add_argument('--sdc', required=True, help='functional constraints, for the port delays')
    parser.add_argument('--design', required=True, help='design.json, for the core clock period')
    parser.add_argument('--seed', type=int, default=1, help='draw of the annealing')
    parser.add_argument('--output', required=True, help='folder for connections.tcl and assign.txt')
    arguments = parser.parse_args()

    with open(arguments.patch) as source:
        patch = json.load(source)
    with open(arguments.design) as source:
        period = json.load(source)['clocks'][0]['period_ns']
    cells = netlist.read_liberty([arguments.lib])
    drives, limits = netlist.read_drives(arguments.lib)
    max_fanout = int(limits['max_fanout'])
    with open(arguments.rc) as source:
        match = re.search(r'set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)', source.read())
    wire_resistance, wire_capacitance = float(match.group(1)), float(match.group(2))
    delays = port_delays(arguments.sdc)
    mapped = netlist.read_verilog(arguments.mapped)
    sizes = {}
    for path in arguments.lef:
        with open(path) as source:
            sizes.update({name: (float(width), float(height)) for name, width, height in
                          re.findall(r'^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)', source.read(), re.S | re.M)})
    _, components, pins, def_nets = netlist.read_def(arguments.def_file)

    # Macros block the vertical layers below Metal5, so a route that has to
    # pass a macro row goes round its end; Metal5 crosses them horizontally.
    macros = [(place[0], place[0] + sizes[master][0], place[1], place[1] + sizes[master][1])
              for master, place in components.values() if master not in cells and master in sizes and place]

    detours = {}

    def detour(first, second):
        key = (first, second)
        if key not in detours:
            detours[key] = around(first, second)
        return detours[key]

    def around(first, second):
        low, high = sorted((first[1], second[1]))
        left, right = sorted((first[0], second[0]))
        spans = sorted((x0, x1) for x0, x1, y0, y1 in macros if y0 < high and y1 > low)
        merged = []
        for x0, x1 in spans:
            if merged and x0 <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(merged[-1][1], x1))
            else:
                merged.append((x0, x1))
        for x0, x1 in merged:
            if x0 < left and right < x1:
                return 2 * min(left - x0, x1 - right)
        return 0.0

    def centre(name):
        master, place = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return place[0] + width / 2, place[1] + height / 2

    def output_pin(master):
        return next(iter(cells[master].outputs))

    # ------------------------------------------------------------------------------
    #  The layout's nets: drivers, loads and free spares
    # ------------------------------------------------------------------------------
    pin_net = {}
    net_driver = {}
    for net, terminals in def_nets.items():
        for instance, pin in terminals:
            pin_net[(instance, pin)] = net
            if instance == 'PIN':
                continue
            master = components.get(instance, (None,))[0]
            if master in cells and pin in cells[master].outputs:
                net_driver[net] = (instance, pin)

    def load_count(net):
        return sum(1 for instance, pin in def_nets[net] if (instance, pin) != net_driver.get(net))

    def tied(name, pin):
        driver = net_driver.get(pin_net.get((name, pin)))
        return driver is not None and TIE.match(components[driver[0]][0]) is not None

    # A spare is free while its data inputs hang on tie cells and no net takes
    # its output. A flip-flop's output stays on its chain.
    free = collections.defaultdict(list)
    counts = collections.Counter()
    for name, (master, place) in components.items():
        if not SPARE.match(name) or master not in cells or TIE.match(master):
            continue
        counts[master] += 1
        data_inputs = [pin for pin in cells[master].inputs if pin not in ('CLK', 'SCD', 'SCE')]
        tied_inputs = all(tied(name, pin) for pin in data_inputs)
        loaded = (name, output_pin(master)) in pin_net and master != FLOP
        if tied_inputs and not loaded:
            free[master].append(name)
    spare_place = {name: centre(name) for names in free.values() for name in names}

    # ------------------------------------------------------------------------------
    #  Clock gates of the spare flip-flops
    # ------------------------------------------------------------------------------
    # Every spare flip-flop is clocked through the clock tree from a spare
    # clock gate, whose enable is tied low until an ECO opens it.
    def clock_gate(name):
        net = pin_net.get((name, 'CLK'))
        while net in net_driver:
            instance, _ = net_driver[net]
            master = components[instance][0]
            if not CLOCK_BUFFER.match(master):
                return instance
            net = pin_net.get((instance, 'A'))
        return None

    def tie_kind(net):
        driver = net_driver.get(net)
        match = TIE.match(components[driver[0]][0]) if driver else None
        return match.group(1) if match else None

    gate_of = {}
    behind = collections.defaultdict(list)
    for name, (master, _) in sorted(components.items()):
        if master != FLOP or not SPARE.match(name):
            continue
        gate = clock_gate(name)
        if name not in free[FLOP]:
            behind[gate].append(name)
            continue
        if gate is None or not GATE.match(gate):
            raise SystemExit(f'assign: spare flip-flop {name} is clocked from {gate or "no cell"}, '
                             f'not from a spare clock gate')
        if tie_kind(pin_net.get((gate, TIED_PIN))) is None:
            raise SystemExit(f'assign: the enable of {gate} is not on a tie cell')
        gate_of[name] = gate
        behind[gate].append(name)

    # Nets that carry a register output or an input port: the net itself and
    # every net behind buffers, delay cells and inverters, each a tap for loads,
    # with its polarity
    def taps(net, skip_first=False):
        found = [] if skip_first else [(net, True, 0)]
        queue = [(net, True, 0)]
        while queue:
            current, positive, depth = queue.pop()
            for instance, pin in def_nets[current]:
                master = components.get(instance, (None,))[0]
                if not master or pin != 'A':
                    continue
                kind = re.match(r'sg13g2_(buf|inv|dlygate\w+?)_\d+$', master)
                behind = pin_net.get((instance, output_pin(master))) if kind else None
                if behind:
                    polarity = not positive if kind.group(1) == 'inv' else positive
                    found.append((behind, polarity, depth + 1))
                    queue.append((behind, polarity, depth + 1))
        return found

    def tap_entry(net, positive, depth):
        instance, pin = net_driver[net]
        return {'net': net, 'reference': ['pin', instance, pin], 'point': centre(instance), 'positive': positive,
                'room': max_fanout - load_count(net), 'master': components[instance][0], 'depth': depth,
                'points': [centre(other) for other, _ in def_nets[net] if other in components],
                'pin_load': 0.003 * load_count(net)}

    # ------------------------------------------------------------------------------
    #  Patch graph
    # ------------------------------------------------------------------------------
    union = {}

    def find(net):
        while union.get(net, net) != net:
            net = union[net]
        return net
    for left, right in mapped.assigns:
        union[find(left)] = find(right)

    nodes = {}
    nets = collections.defaultdict(lambda: {'driver': None, 'loads': [], 'sinks': []})
    for instance in mapped.instances.values():
        if instance.master not in counts:
            raise SystemExit(f'assign: the mapped patch uses {instance.master}, which no spare provides')
        nodes[instance.name] = {'master': instance.master, 'pins': {}}
        for pin, bits in instance.pins.items():
            net = find(bits[0])
            nodes[instance.name]['pins'][pin] = net
            if pin in cells[instance.master].outputs:
                nets[net]['driver'] = ('node', instance.name)
            else:
                nets[net]['loads'].append((instance.name, pin))
    for register in patch['registers']:
        nodes[register] = {'master': FLOP, 'pins': {}}

    sources = {}
    for port, entry in patch['inputs'].items():
        net = find(port)
        if entry['kind'] == 'register':
            nodes[entry['instance']]['pins']['Q'] = net
            nets[net]['driver'] = ('node', entry['instance'])
            continue
        if entry['kind'] == 'state':
            family = [tap_entry(*tap) for tap in taps(pin_net[(entry['instance'], entry['pin'])])]
            arrival = 0.0
        else:
            family = [tap_entry(*tap) for tap in taps(pin_net[('PIN', entry['name'])], skip_first=True)]
            arrival = port_delay(delays, 'input', entry['name'])
            if not family:
                raise SystemExit(f'assign: input port {entry["name"]} has no buffer to take loads from')
        sources[net] = {'family': family, 'arrival': arrival, 'name': entry.get('instance', entry.get('name')),
                        'positive': True}
        nets[net]['driver'] = ('source', net)

    port_outputs = []
    for port, entry in patch['outputs'].items():
        net = find(port)
        if entry['kind'] == 'register':
            nodes[entry['instance']]['pins']['D'] = net
            nets[net]['loads'].append((entry['instance'], 'D'))
        else:
            buffer = net_driver[pin_net[('PIN', entry['name'])]][0]
            nets[net]['sinks'].append((centre(buffer), 0.003, period - port_delay(delays, 'output', entry['name'])))
            port_outputs.append((entry['name'], net))

    # A source that cannot take all its patch loads on any tap gets a spare
    # buffer of its own, which takes one load of a tap with room, or a spare
    # inverter on a tap of the other polarity.
    buffer_count = 0

    def add_buffer(net, loads, master=BUFFER):
        nonlocal buffer_count
        name = f'buffer_{buffer_count}'
        buffer_count += 1
        new_net = f'{name}_out'
        nodes[name] = {'master': master, 'pins': {'A': net, output_pin(master): new_net}}
        for node, pin in loads:
            nets[net]['loads'].remove((node, pin))
            nodes[node]['pins'][pin] = new_net
            nets[new_net]['loads'].append((node, pin))
        nets[new_net]['driver'] = ('node', name)
        nets[net]['loads'].append((name, 'A'))
        return name

    for net, source in sources.items():
        need = len(nets[net]['loads'])
        room = {polarity: max([tap['room'] for tap in source['family'] if tap['positive'] == polarity], default=0)
                for polarity in (True, False)}
        if room[True] >= need:
            continue
        if room[True] >= 1:
            add_buffer(net, list(nets[net]['loads']))
        elif room[False] >= 1:
            add_buffer(net, list(nets[net]['loads']), INVERTER)
            source['positive'] = False
        else:
            raise SystemExit(f'assign: every net of {source["name"]} is at the fanout limit of {max_fanout}')

    # The reset of a new register comes from a near register of its clock and
    # reset whose reset net has room for one more load.
    neighbours = {}
    for register, entry in patch['registers'].items():
        if entry['reset'] == 'tied':
            continue
        neighbours[register] = [name for name in entry['neighbours'] if name in components
                                and load_count(pin_net[(name, 'RESET_B')]) < max_fanout]
        if not neighbours[register]:
            raise SystemExit(f'assign: no register of the reset of {register} has room on its reset net')

    # A spare flip-flop's output keeps its scan chain load.
    chain_loads = {}
    for spare in free[FLOP]:
        net = pin_net.get((spare, 'Q'))
        chain_loads[spare] = [centre(instance) for instance, pin in def_nets.get(net, [])
                              if instance not in ('PIN', spare)]

    # ------------------------------------------------------------------------------
    #  Estimate of wires and timing
    # ------------------------------------------------------------------------------
    place = {}
    spare_of = {}
    taken = {}
    order = []
    node_nets = {}
    length_of = {}
    tap_of = {}
    arrival = {}
    slew = {}
    dirty = set()

    def rebuild():
        """Topological order, the fixed part of every net, and all estimates anew."""
        order.clear()
        seen = set()

        def visit(name):
            if name in seen:
                return
            seen.add(name)
            node = nodes[name]
            if node['master'] != FLOP:
                for pin, net in node['pins'].items():
                    if pin not in cells[node['master']].outputs and nets[net]['driver'][0] == 'node':
                        visit(nets[net]['driver'][1])
            order.append(name)
        for name in nodes:
            visit(name)
        for entry in nets.values():
            entry['members'] = [node for node, _ in entry['loads']]
            entry['pin_load'] = sum(drives[nodes[node]['master']][0].get(pin, 0.003) for node, pin in entry['loads']) + \
                sum(sink[1] for sink in entry['sinks'])
            entry['fixed'] = [sink[0] for sink in entry['sinks']]
            if entry['driver'][0] == 'node':
                entry['members'].append(entry['driver'][1])
        node_nets.clear()
        node_nets.update({name: sorted(set(node['pins'].values())) for name, node in nodes.items()})
        for cache in (length_of, tap_of, arrival, slew, dirty):
            cache.clear()
        dirty.update(nets)

    def chosen_tap(net):
        source = sources[net]
        need = len(nets[net]['loads'])
        points = [place[node] for node in nets[net]['members']]
        middle_x = sum(point[0] for point in points) / len(points)
        middle_y = sum(point[1] for point in points) / len(points)
        eligible = [tap for tap in source['family'] if tap['room'] >= need and tap['positive'] == source['positive']]
        return min(eligible, key=lambda tap: abs(tap['point'][0] - middle_x) + abs(tap['point'][1] - middle_y)
                   + TAP_STAGE * tap['depth'])

    def net_points(net):
        entry = nets[net]
        points = entry['fixed'] + [place[node] for node in entry['members']]
        kind, name = entry['driver']
        if kind == 'source':
            tap = tap_of.get(net) or chosen_tap(net)
            return tap['point'], points + tap['points']
        if nodes[name]['master'] == FLOP:
            points.extend(chain_loads[spare_of[name]])
        return place[name], points

    def net_length(net):
        driver, points = net_points(net)
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return DETOUR * (max(xs) - min(xs) + max(ys) - min(ys)) + max(detour(driver, point) for point in points)

    def timing():
        """Arrival and slew of every patch net, and the lengths of all nets.
        Only nets whose pins moved, and what follows them, are estimated again."""
        changed = set()
        for net in dirty:
            if nets[net]['driver'][0] == 'source':
                tap_of[net] = chosen_tap(net)
            length_of[net] = net_length(net)
            changed.add(net)
        dirty.clear()

        def drive(net, master, inputs, existing_load=0.0):
            """Both edges of a net from its driver's inputs, each a pin with the
            arrival and slew of both its edges."""
            line = drives[master][1][output_pin(master)]
            length = length_of[net]
            load = wire_capacitance * length + nets[net]['pin_load'] + existing_load
            wire = 0.5 * wire_resistance * wire_capacitance * length * length
            times = []
            slews = []
            for edge in EDGES:
                time = value = 0.0
                for pin, (input_times, input_slews) in inputs:
                    for input_edge in line.input_edges(pin, edge):
                        index = EDGES.index(input_edge)
                        time = max(time, input_times[index] + line.delay(edge, input_slews[index], load) + wire)
                        value = max(value, line.slew(edge, input_slews[index], load))
                times.append(time)
                slews.append(value)
            if (arrival.get(net), slew.get(net)) != (tuple(times), tuple(slews)):
                arrival[net] = tuple(times)
                slew[net] = tuple(slews)
                changed.add(net)

        launch = ((0.0, 0.0), (CLOCK_SLEW, CLOCK_SLEW))
        for net, source in sources.items():
            if net in changed:
                tap = tap_of[net]
                start = source['arrival'] + TAP_DELAY * tap['depth']
                drive(net, tap['master'], [(None, ((start, start), (CLOCK_SLEW, CLOCK_SLEW)))], tap['pin_load'])
        for name in order:
            node = nodes[name]
            master = node['master']
            output = output_pin(master)
            if output not in node['pins']:
                continue
            net = node['pins'][output]
            if master == FLOP:
                if net in changed:
                    drive(net, master, [('CLK', launch)])
                continue
            inputs = [(pin, item) for pin, item in node['pins'].items() if pin != output]
            if net in changed or any(item in changed for _, item in inputs):
                drive(net, master, [(pin, (arrival[item], slew[item])) for pin, item in inputs])
        return arrival, slew, length_of

    def endpoints(arrival):
        found = []
        for name, node in nodes.items():
            if node['master'] == FLOP and 'D' in node['pins']:
                found.append((name, max(arrival[node['pins']['D']]), period - SETUP))
        for port, net in port_outputs:
            for sink in nets[net]['sinks']:
                found.append((port, max(arrival[net]), sink[2]))
        return found

    flop_nodes = [name for name, node in nodes.items() if node['master'] == FLOP]
    closed_gates = {gate for gate in behind if gate and tie_kind(pin_net.get((gate, TIED_PIN))) == 'lo'}
    neighbour_places = {register: [centre(other) for other in names] for register, names in neighbours.items()}

    def reset_length(register):
        return min(abs(point[0] - place[register][0]) + abs(point[1] - place[register][1])
                   for point in neighbour_places[register])

    def cost():
        arrival, slew, lengths = timing()
        total = WIRE_WEIGHT * (sum(lengths.values()) + sum(reset_length(register) for register in neighbours))
        excesses = [max(0.0, time - (required - GUARD)) for _, time, required in endpoints(arrival)]
        total += TIMING_WEIGHT * (WORST_WEIGHT * max(excesses) ** 2 + sum(excess * excess for excess in excesses))
        for values in slew.values():
            if max(values) > SLEW_AIM:
                total += TIMING_WEIGHT * (max(values) - SLEW_AIM) ** 2
        opened = {gate_of[spare_of[name]] for name in flop_nodes} & closed_gates
        total += WIRE_WEIGHT * CLOCKED_FLOP * sum(len(behind[gate]) for gate in opened)
        return total

    # ------------------------------------------------------------------------------
    #  Places: relaxation, nearest spares, then annealing
    # ------------------------------------------------------------------------------
    rebuild()
    fixed_points = {net: entry['fixed'] + ([sources[net]['family'][0]['point']] if entry['driver'][0] == 'source'
                                           else []) for net, entry in nets.items()}
    anchors = [point for points in fixed_points.values() for point in points]
    middle = (sum(point[0] for point in anchors) / len(anchors), sum(point[1] for point in anchors) / len(anchors))
    target = {name: middle for name in nodes}
    for _ in range(300):
        for name in nodes:
            points = [point for net in node_nets[name] for point in
                      fixed_points[net] + [target[other] for other in nets[net]['members'] if other != name]]
            if points:
                target[name] = (sum(point[0] for point in points) / len(points),
                                sum(point[1] for point in points) / len(points))

    def put(name, spare):
        taken[spare] = name
        spare_of[name] = spare
        place[name] = spare_place[spare]
        dirty.update(node_nets.get(name, ()))

    for name in sorted(nodes, key=lambda item: (len(free[nodes[item]['master']]), item)):
        master = nodes[name]['master']
        options = [spare for spare in free[master] if spare not in taken]
        if not options:
            raise SystemExit(f'assign: the patch needs more {master} than the {len(free[master])} free spares')
        put(name, min(options, key=lambda spare: math.dist(spare_place[spare], target[name])))

    def move(name, spare):
        """Puts a node on a spare, swapping with the node that holds it."""
        old = spare_of[name]
        other = taken.get(spare)
        put(name, spare)
        if other:
            put(other, old)
        else:
            del taken[old]

    def pull(name):
        points = [point for net in set(nodes[name]['pins'].values()) for point in net_points(net)[1]
                  if point != place[name]]
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    def anneal(steps, hot, cold):
        current = cost()
        best = (current, dict(spare_of))
        names = sorted(nodes)
        for step in range(steps):
            temperature = hot * (cold / hot) ** (step / steps)
            name = generator.choice(names)
            centre_point = pull(name)
            options = sorted(free[nodes[name]['master']],
                             key=lambda spare: math.dist(spare_place[spare], centre_point))[:CANDIDATES]
            spare = generator.choice(options)
            if spare == spare_of[name]:
                continue
            old = spare_of[name]
            move(name, spare)
            value = cost()
            if value <= current or generator.random() < math.exp((current - value) / temperature):
                current = value
                if value < best[0]:
                    best = (value, dict(spare_of))
            else:
                move(name, old)
        taken.clear()
        for name, spare in best[1].items():
            put(name, spare)
        return best[0]

    # Several draws anneal side by side from the same start, and the one with
    # the lowest cost stands. The estimate ranks layouts far better than it
    # predicts their slack.
    generator = random.Random(arguments.seed)

    def draw(seed, results):
        generator.seed(seed)
        results.put((anneal(ANNEAL_STEPS, 4.0, 0.01), seed, dict(spare_of)))

    context = multiprocessing.get_context('fork')
    results = context.Queue()
    workers = [context.Process(target=draw, args=(arguments.seed + index, results)) for index in range(DRAWS)]
    for worker in workers:
        worker.start()
    outcomes = sorted(results.get() for _ in workers)
    for worker in workers:
        worker.join()
    current, seed, best = outcomes[0]
    taken.clear()
    for name, spare in best.items():
        put(name, spare)
    generator.seed(seed)

    # ------------------------------------------------------------------------------
    #  Spare buffers on long nets
    # ------------------------------------------------------------------------------
    while [spare for spare in free[BUFFER] if spare not in taken]:
        arrival, slew, lengths = timing()
        best = None
        long_nets = [net for net in nets if nets[net]['driver'][0] == 'node' and lengths[net] > 150.0
                     and nodes[nets[net]['driver'][1]]['master'] != BUFFER and nets[net]['loads']]
        for net in sorted(long_nets, key=lambda item: -lengths[item])[:8]:
            driver = nets[net]['driver'][1]
            loads = list(nets[net]['loads'])
            name = add_buffer(net, loads)
            rebuild()
            options = sorted((spare for spare in free[BUFFER] if spare not in taken),
                             key=lambda spare: math.dist(spare_place[spare], place[driver]))[:8]
            for spare in options:
                put(name, spare)
                value = cost()
                if value < current - 0.05 and (best is None or value < best[0]):
                    best = (value, net, loads, spare)
                del taken[spare]
            for node, pin in loads:
                nodes[node]['pins'][pin] = net
                nets[net]['loads'].append((node, pin))
            nets[net]['loads'].remove((name, 'A'))
            del nets[f'{name}_out']
            del nodes[name]
            del spare_of[name]
            del place[name]
            buffer_count -= 1
            rebuild()
        if best is None:
            break
        value, net, loads, spare = best
        put(add_buffer(net, loads), spare)
        rebuild()
        current = anneal(ANNEAL_STEPS // 10, 0.5, 0.01)

    arrival, slew, lengths = timing()
    resets = {register: min(neighbours[register], key=lambda other: math.dist(centre(other), place[register]))
              for register in neighbours}

    # ------------------------------------------------------------------------------
    #  Clock gates to open
    # ------------------------------------------------------------------------------
    # A gate opens when its enable moves from its tie-low net to the nearest
    # tie-high net with room for one more load. Moving a pin is a change in
    # the metal layers alone.
    high_room = {net: max_fanout - load_count(net) for net in def_nets if tie_kind(net) == 'hi'}
    openings = {}
    for gate in sorted({gate_of[spare_of[name]] for name, node in nodes.items() if node['master'] == FLOP}):
        if tie_kind(pin_net[(gate, TIED_PIN)]) == 'hi':
            continue
        options = [net for net, room in high_room.items() if room > 0]
        if not options:
            raise SystemExit(f'assign: no tie-high net has room for the enable of {gate}')
        net = min(options, key=lambda item: (math.dist(centre(net_driver[item][0]), centre(gate)), item))
        high_room[net] -= 1
        openings[gate] = net

    # ------------------------------------------------------------------------------
    #  Connections for the layout script
    # ------------------------------------------------------------------------------
    names = {}
    for register in sorted(patch['registers']):
        names[nodes[register]['pins']['Q']] = re.sub(r'\$.*$', '', register)
    for net in sorted(nets):
        if net not in names and nets[net]['driver'][0] == 'node':
            names[net] = f'eco_net_{len(names)}'

    def reference(net):
        if nets[net]['driver'][0] == 'source':
            return chosen_tap(net)['reference']
        return ['new', names[net]]

    lines = ['# Spares and their connections, written by eco/assign.py', '']
    lines.append('set eco_cells {')
    for name in sorted(nodes, key=lambda item: spare_of[item]):
        node = nodes[name]
        connections = [f'{pin} {tcl_list(reference(net))}' for pin, net in sorted(node['pins'].items())]
        if name in resets:
            connections.append('RESET_B ' + tcl_list(['pin', resets[name], 'RESET_B']))
        lines.append(f'  {{{spare_of[name]} {node["master"]} {{{" ".join(connections)}}}}}')
    lines.append('}')
    lines.append('set eco_registers {')
    for register, entry in sorted(patch['registers'].items(), key=lambda item: spare_of[item[0]]):
        lines.append(f'  {{{spare_of[register]} {{{entry["clock"]}}} {{{register}}}}}')
    lines.append('}')
    lines.append('set eco_gates {')
    for gate, net in sorted(openings.items()):
        lines.append(f'  {{{gate} {tcl_list(["pin", *net_driver[net]])}}}')
    lines.append('}')
    lines.append('set eco_ports {')
    for port, net in port_outputs:
        lines.append(f'  {{{{{port}}} {tcl_list(reference(net))}}}')
    lines.append('}')
    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, 'connections.tcl'), 'w') as output:
        output.write('\n'.join(lines) + '\n')

    # ------------------------------------------------------------------------------
    #  Report
    # ------------------------------------------------------------------------------
    used = collections.Counter(node['master'] for node in nodes.values())
    report = ['Spares by type', '']
    report.append(f'{"type":24s} {"used":>5s} {"free":>5s} {"spares":>6s}')
    for master in sorted(set(counts) | set(used)):
        report.append(f'{master:24s} {used[master]:5d} {len(free[master]):5d} {counts[master]:6d}')
    report += ['', 'Patch cells on spares, with the route length to the farthest pin of their nets (reach) and the',
               'estimated arrival at their output', '']
    report.append(f'{"spare":28s} {"type":22s} {"patch cell":40s} {"reach um":>8s} {"arrival ns":>10s}')
    reaches = []
    for name in sorted(nodes, key=lambda item: spare_of[item]):
        points = []
        for net in nodes[name]['pins'].values():
            entry = nets[net]
            points += [place[node] for node in entry['members']] + entry['fixed']
            if entry['driver'][0] == 'source':
                points.append(chosen_tap(net)['point'])
        reach = max(abs(point[0] - place[name][0]) + abs(point[1] - place[name][1]) + detour(place[name], point)
                    for point in points)
        reaches.append(reach)
        output = output_pin(nodes[name]['master'])
        time = max(arrival.get(nodes[name]['pins'].get(output), (float('nan'),)))
        report.append(f'{spare_of[name]:28s} {nodes[name]["master"]:22s} {name[:40]:40s} {reach:8.1f} {time:10.2f}')
    report += ['', 'Endpoints, estimated at the slow corner without clock skew', '']
    for name, time, required in sorted(endpoints(arrival)):
        report.append(f'{name:48s} arrival {time:6.2f} ns, required {required:6.2f} ns')
    report += ['', 'Latest path, estimated', '']
    name = max((item for item in endpoints(arrival) if item[0] in nodes), key=lambda item: item[1] - item[2])[0]
    net = nodes[name]['pins']['D']
    while True:
        kind, driver = nets[net]['driver']
        where = chosen_tap(net)['point'] if kind == 'source' else place[driver]
        label = sources[net]['name'] if kind == 'source' else f'{spare_of[driver]} ({nodes[driver]["master"][7:]})'
        report.append(f'{label[:52]:52s} at {where[0]:7.1f} {where[1]:7.1f}, net {lengths[net]:6.1f} um, '
                      f'arrival {max(arrival[net]):5.2f} ns')
        if kind == 'source' or nodes[driver]['master'] == FLOP:
            break
        output = output_pin(nodes[driver]['master'])
        net = max((item for pin, item in nodes[driver]['pins'].items() if pin != output), key=lambda item: max(arrival[item]))
    report += ['', 'Longest nets', '']
    for net in sorted(lengths, key=lambda item: -lengths[item])[:10]:
        report.append(f'{reference(net)[-2] if nets[net]["driver"][0] == "source" else names[net]:48s} '
                      f'{lengths[net]:7.1f} um, slew {max(slew[net]):5.2f} ns')
    report.append('')
    for register, neighbour in sorted(resets.items()):
        report.append(f'Reset of {register} from {neighbour}, {math.dist(centre(neighbour), place[register]):.1f} um')
    if openings:
        report += ['', 'Clock gates opened, each enable moved from its tie-low net to a tie-high net. Every',
                   'flip-flop behind an opened gate is clocked from then on, and an untaken one captures the',
                   'zero of its tied D.', '']
        taken_flops = {spare_of[name] for name, node in nodes.items() if node['master'] == FLOP}
        for gate, net in sorted(openings.items()):
            tie = net_driver[net][0]
            loads = load_count(net) + sum(1 for other in openings.values() if other == net)
            report.append(f'{gate} enable on {net} ({tie}, {math.dist(centre(tie), centre(gate)):.1f} um, '
                          f'{loads} loads)')
            for flop in behind[gate]:
                report.append(f'    {flop:28s} {"taken by the patch" if flop in taken_flops else "clocked, unused"}')
    total = sum(lengths.values())
    worst = max(time - required for _, time, required in endpoints(arrival))
    summary = (f'{len(nodes)} spares taken ({", ".join(f"{master[7:]} {count}" for master, count in sorted(used.items()))}), '
               f'reach median {sorted(reaches)[len(reaches) // 2]:.1f} um, largest {max(reaches):.1f} um, '
               f'wire estimate {total:.0f} um, estimated worst slack {-worst:.2f} ns, '
               f'{len(openings)} clock gates opened ({sum(len(behind[gate]) for gate in openings)} flip-flops clocked)')
    report += ['', 'Annealing draws and their cost, the first one kept: ' +
               ', '.join(f'draw {draw_seed} {value:.2f}' for value, draw_seed, _ in outcomes)]
    report += ['', summary]
    with open(os.path.join(arguments.output, 'assign.txt'), 'w') as output:
        output.write('\n'.join(report) + '\n')
    print('assign: ' + summary)


if __name__ == '__main__':
    main()
