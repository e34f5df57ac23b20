# ==============================================================================
#  netlist.py                  Gate netlists, Liberty cells and DEF placement
# ==============================================================================

import hashlib
import re

# ------------------------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    """Cells by name, with input pins, output functions and whether they hold state."""
    cells = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        depth = 0
        cell = None
        pin = None
        pin_depth = None
        skip_depth = None
        for line in text.splitlines():
            stripped = line.strip()
            if depth == 1 and (match := re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)):
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                skip_depth = None
            elif cell and skip_depth is None and stripped.startswith('test_cell'):
                skip_depth = depth
            elif skip_depth is not None:
                pass
            elif cell and (match := re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', stripped)):
                if pin is None:
                    pin = [match.group(2), None, None, match.group(1)]
                    pin_depth = depth
            elif cell and re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', stripped):
                cell.sequential = True
            elif cell and stripped.startswith('clock_gating_integrated_cell'):
                cell.sequential = True
            elif pin is not None and (match := re.match(r'direction\s*:\s*"?(\w+)"?', stripped)):
                pin[1] = match.group(1)
            elif pin is not None and (match := re.match(r'function\s*:\s*"([^"]*)"', stripped)):
                pin[2] = match.group(1)
            depth += stripped.count('{') - stripped.count('}')
            if skip_depth is not None and depth <= skip_depth:
                skip_depth = None
            if pin is not None and depth <= pin_depth:
                name, direction, function, kind = pin
                if direction == 'input':
                    cell.inputs.append(name)
                elif direction == 'output':
                    cell.outputs[name] = function
                if kind == 'bus':
                    cell.sequential = True
                pin = None
            if depth <= 0:
                cell = None
    return cells


def verilog_expression(function):
    """A Liberty function as a Verilog expression of its pin names."""
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'(\w+)\s*\'', r'(~\1)', text)
    return text


# ------------------------------------------------------------------------------
#  Verilog netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.name = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []


def plain(name):
    return name[1:] if name.startswith('\\') else name


def read_verilog(path):
    """The first module of a flat netlist: ports as bits, instances with one net a pin bit."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    widths = {}
    position = 0

    def net_at(index):
        # An identifier with an optional bit select, or a constant
        name = tokens[index]
        if re.match(r"\d+'", name):
            value = name.split("'")[1][1:]
            return ["1'b" + bit for bit in value.replace('_', '')], index + 1
        name = plain(name)
        if index + 3 < len(tokens) and tokens[index + 1] == '[' and tokens[index + 3] == ']':
            return [f'{name}[{tokens[index + 2]}]'], index + 4
        if name in widths and widths[name] is not None:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)], index + 1
        return [name], index + 1

    def expression_at(index):
        # A net, a bit, a constant or a concatenation, as a list of bits from the top
        if tokens[index] == '{':
            bits = []
            index += 1
            while tokens[index] != '}':
                if tokens[index] == ',':
                    index += 1
                    continue
                more, index = expression_at(index)
                bits.extend(more)
            return bits, index + 1
        return net_at(index)

    while position < len(tokens):
        token = tokens[position]
        if token == 'module' and netlist.name is None:
            netlist.name = plain(tokens[position + 1])
            while tokens[position] != ';':
                position += 1
            position += 1
        elif token == 'endmodule':
            break
        elif token in ('input', 'output', 'wire', 'inout'):
            position += 1
            width = None
            if tokens[position] == '[':
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            names = []
            while tokens[position] != ';':
                if tokens[position] != ',':
                    names.append(plain(tokens[position]))
                position += 1
            position += 1
            for name in names:
                widths[name] = width
                if token in ('input', 'output'):
                    if width is None:
                        bits = [name]
                    else:
                        high, low = width
                        step = -1 if high >= low else 1
                        bits = [f'{name}[{bit}]' for bit in range(high, low + step, step)]
                    (netlist.inputs if token == 'input' else netlist.outputs).extend(bits)
        elif token == 'assign':
            left, position = expression_at(position + 1)
            right, position = expression_at(position + 1)
            netlist.assigns.extend(zip(left, right))
            position += 1
        else:
            master = plain(token)
            name = plain(tokens[position + 1])
            position += 2
            if tokens[position] == '#':
                depth = 0
                while True:
                    depth += tokens[position] == '('
                    depth -= tokens[position] == ')'
                    position += 1
                    if depth == 0 and tokens[position - 1] == ')':
                        break
                name = plain(tokens[position])
                position += 1
            instance = Instance(name, master)
            position += 1
            while tokens[position] != ')':
                if tokens[position] == ',':
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ')':
                    bits = []
                else:
                    bits, position = expression_at(position)
                position += 1
                instance.pins[pin] = bits
            position += 2
            netlist.instances[name] = instance
    return netlist


# ------------------------------------------------------------------------------
#  Connectivity and cone signatures
# ------------------------------------------------------------------------------
CONSTANT = {"1'b0": '0', "1'b1": '1'}


class Design:
    """A netlist joined to its cells: drivers of every net and a signature of its cone."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.signatures = {}
        for port in netlist.inputs:
            self.driver[port] = ('port', port)
        for left, right in netlist.assigns:
            self.driver[left] = ('assign', right)
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                raise SystemExit(f'netlist: no Liberty cell {instance.master} for {instance.name}')
            for pin, bits in instance.pins.items():
                for index, net in enumerate(bits):
                    bit_pin = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]'
                    if pin in cell.outputs:
                        self.driver[net] = ('cell', instance.name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, bit_pin))

    def kind(self, instance):
        cell = self.cells[instance.master]
        if cell.sequential:
            return 'state'
        outputs = list(cell.outputs.values())
        if len(outputs) == 1 and outputs[0] in ('0', '1'):
            return 'constant'
        if len(outputs) == 1 and outputs[0] in cell.inputs and len(cell.inputs) == 1:
            return 'buffer'
        return 'logic'

    def function(self, instance, pin):
        """Master without its drive strength, so that sizing keeps a signature."""
        return re.sub(r'_\d+$', '', instance.master) + '/' + pin

    def source(self, net):
        """The net behind buffers, assigns and inverter-free wires."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return net
            if driver[0] == 'assign':
                net = driver[1]
                continue
            if driver[0] == 'cell':
                instance = self.netlist.instances[driver[1]]
                if self.kind(instance) == 'buffer':
                    cell = self.cells[instance.master]
                    net = instance.pins[cell.inputs[0]][0]
                    continue
            return net
        return net

    def leaf(self, net):
        """The signature of a cone's end, or None where logic goes on."""
        if net in CONSTANT:
            return 'const:' + CONSTANT[net]
        driver = self.driver.get(net)
        if driver is None:
            return 'open:' + net
        if driver[0] == 'port':
            return 'port:' + net
        instance = self.netlist.instances[driver[1]]
        kind = self.kind(instance)
        if kind == 'state':
            return f'state:{instance.name}/{driver[2]}'
        if kind == 'constant':
            return 'const:' + self.cells[instance.master].outputs[driver[2]]
        return None

    def signature(self, net):
        """A hash of the cone of a net back to ports, constants and state."""
        net = self.source(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signatures[current] = hashlib.sha1(leaf.encode()).hexdigest()
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            instance = self.netlist.instances[name]
            cell = self.cells[instance.master]
            inputs = [self.source(instance.pins[input_pin][0]) for input_pin in cell.inputs]
            missing = [input_net for input_net in inputs if input_net not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            text = self.function(instance, pin) + '(' + ','.join(self.signatures[input_net] for input_net in inputs) + ')'
            self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]


# ------------------------------------------------------------------------------
#  DEF placement
# ------------------------------------------------------------------------------
def read_def(path):
    """Units, cell places and masters, pin places, and the nets of cell pins."""
    units = 1000
    components = {}
    pins = {}
    nets = {}
    section = None
    with open(path) as source:
        statement = []
        for line in source:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                if stripped.startswith('UNITS DISTANCE MICRONS'):
                    units = int(stripped.split()[3])
                elif stripped.startswith(('COMPONENTS', 'PINS', 'NETS')) and not stripped.startswith('NETSX'):
                    section = stripped.split()[0]
                continue
            if stripped.startswith('END ' + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(';'):
                continue
            text = ' '.join(statement)
            statement = []
            words = text.split()
            if section == 'COMPONENTS':
                name, master = plain_def(words[1]), words[2]
                match = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)', text)
                place = (int(match.group(2)) / units, int(match.group(3)) / units) if match else None
                components[name] = (master, place)
            elif section == 'PINS':
                name = plain_def(words[1])
                match = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text)
                if match:
                    pins[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
            elif section == 'NETS':
                name = plain_def(words[1])
                head = text.split('+')[0]
                nets[name] = [(plain_def(instance), pin) for instance, pin in
                              re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
    return units, components, pins, nets


def plain_def(name):
    """A DEF name with its escapes taken out."""
    return re.sub(r'\\(.)', r'\1', name)


# ------------------------------------------------------------------------------
#  Liberty delays, as straight lines
# ------------------------------------------------------------------------------
class Drive:
    """Delay and output slew of a cell's output for each output edge, worst
    over the arcs, with the sense of each input pin's arc. Each table is a
    tuple of input slews, loads and values."""

    def __init__(self, delays, transitions, senses):
        self.delays = delays
        self.transitions = transitions
        self.senses = senses

    @staticmethod
    def _interpolate(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    def _lookup(self, table, slew, load):
        slews, loads, grid = table
        row, row_weight = self._interpolate(slews, slew)
        column, column_weight = self._interpolate(loads, load)
        low = grid[row][column] + (grid[row][column + 1] - grid[row][column]) * column_weight
        high = grid[row + 1][column] + (grid[row + 1][column + 1] - grid[row + 1][column]) * column_weight
        return low + (high - low) * row_weight

    def delay(self, edge, slew, load):
        return self._lookup(self.delays[edge], slew, load)

    def slew(self, edge, slew, load):
        return self._lookup(self.transitions[edge], slew, load)

    def input_edges(self, pin, edge):
        """The input edges that can cause this output edge through a pin."""
        sense = self.senses.get(pin, 'non_unate')
        if sense == 'positive_unate':
            return (edge,)
        if sense == 'negative_unate':
            return ('fall' if edge == 'rise' else 'rise',)
        return ('rise', 'fall')


def _numbers(text):
    return [float(value) for value in re.findall(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', text)]


def read_drives(path):
    """Per cell: input pin capacitances, and a Drive for every output."""
    with open(path) as source:
        text = source.read()
    drives = {}
    limits = {}
    for match in re.finditer(r'default_(max_fanout|max_capacitance|max_transition)\s*:\s*([\d.]+)', text):
        limits[match.group(1)] = float(match.group(2))
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n  cell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
    starts.append((len(text), None))
    for (start, name), (end, _) in zip(starts, starts[1:]):
        block = text[start:end]
        capacitances = {}
        outputs = {}
        pins = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)', block)]
        pins.append((len(block), None))
        for (pin_start, pin), (pin_end, _) in zip(pins, pins[1:]):
            chunk = block[pin_start:pin_end]
            direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
            if not direction:
                continue
            if direction.group(1) == 'input':
                capacitance = re.search(r'\bcapacitance\s*:\s*([\d.eE-]+)', chunk)
                if capacitance:
                    capacitances[pin] = float(capacitance.group(1))
                continue
            tables = {key: [] for key in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition')}
            senses = {}
            for timing in re.split(r'\btiming\s*\(\s*\)', chunk)[1:]:
                kind = re.search(r'timing_type\s*:\s*"?(\w+)', timing)
                if kind and kind.group(1) in ('clear', 'preset', 'three_state_enable', 'three_state_disable'):
                    continue
                related = re.search(r'related_pin\s*:\s*"?(\w+)', timing)
                sense = re.search(r'timing_sense\s*:\s*"?(\w+)', timing)
                if related:
                    value = sense.group(1) if sense else 'non_unate'
                    if senses.get(related.group(1), value) != value:
                        value = 'non_unate'
                    senses[related.group(1)] = value
                for table, index_1, index_2, values in re.findall(
                        r'(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*\w+\s*\)\s*\{\s*'
                        r'index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*index_2\s*\(\s*"([^"]*)"\s*\)\s*;\s*'
                        r'values\s*\((.*?)\)\s*;', timing, re.S):
                    slews = _numbers(index_1)
                    loads = _numbers(index_2)
                    flat = _numbers(values.replace('\\', ' '))
                    if len(slews) < 3 or len(loads) < 3 or len(flat) != len(slews) * len(loads):
                        continue
                    grid = [flat[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
                    tables[table].append((slews, loads, grid))
            if not all(tables.values()):
                continue

            def worst(key):
                slews, loads, _ = tables[key][0]
                grids = [grid for table_slews, table_loads, grid in tables[key]
                         if table_slews == slews and table_loads == loads]
                return slews, loads, [[max(grid[row][column] for grid in grids) for column in range(len(loads))]
                                      for row in range(len(slews))]
            outputs[pin] = Drive({'rise': worst('cell_rise'), 'fall': worst('cell_fall')},
                                 {'rise': worst('rise_transition'), 'fall': worst('fall_transition')}, senses)
        drives[name] = (capacitances, outputs)
    return drives, limits
