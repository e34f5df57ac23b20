#!/usr/bin/env python3
# ==============================================================================
#  capture_model.py            Capture-mode gate model of the scan netlist
# ==============================================================================

import argparse
import json
import re
import sys
import tomllib

CHAINS = 8

# Inputs held in capture. scan_en comes from the sign-off configuration's
# [[inserted]] hold. A clock value of 1 means that the port gives the one
# capture pulse, 0 that it stays still.
HOLDS = {
    "test_mode": 1,
    "core_rst_n": 1,
    "ring_rst_n": 1,
    "test_clk": 1,
    "core_clk": 0,
    "ring_clk": 0,
}


def fail(text):
    print(f"fault_coverage: FAIL {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_group(text):
    """Parse one group's text into (name, args, attributes, subgroups)."""
    tokens = LIBERTY_TOKEN.findall(re.sub(r"/\*.*?\*/|\\\n", " ", text, flags=re.S))
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group():
        nonlocal position
        name = tokens[position]
        position += 2
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(value(tokens[position]))
            position += 1
        position += 2
        attributes = {}
        groups = []
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                attributes[tokens[position]] = value(tokens[position + 2])
                position += 3
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position + 1] == "(":
                end = position + 2
                while tokens[end] != ")":
                    end += 1
                if tokens[end + 1] == "{":
                    groups.append(group())
                else:
                    position = end + 1
                    if tokens[position] == ";":
                        position += 1
            else:
                fail(f"unexpected Liberty token {tokens[position]}")
        position += 1
        return name, args, attributes, groups

    return group()


def read_cells(path, wanted):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        if match.group(1) not in wanted:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        cells[match.group(1)] = liberty_group(text[match.start():end + 1])
    return cells


def pin_directions(cell):
    """Signal pins and buses of a cell with their direction and attributes."""
    _, _, _, groups = cell
    pins = {}
    for name, args, attributes, subgroups in groups:
        if name in ("pin", "bus") and attributes.get("direction") in ("input", "output"):
            for arg in args:
                pins[arg] = attributes
    return pins


# ------------------------------------------------------------------------------
#  Boolean functions
# ------------------------------------------------------------------------------
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Liberty function to a tree of ('and'|'or'|'xor'|'not', ...) and pin names."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            fail(f"cannot parse function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                fail(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = int(token)
        else:
            node = token
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_term())
        return node

    tree = expression()
    if index != len(tokens):
        fail(f"trailing tokens in function {text!r}")
    return tree


NOT_A = ("not", "A")
MUX = ("or", ("and", ("not", "S"), "A0"), ("and", "S", "A1"))


# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------
STATEMENT = re.compile(r"\s*([^;]*);", re.S)
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s*|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\\\S+|[\w$]+(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+")


def net_list(text):
    """Nets of a connection, most significant bit first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for item in NET.findall(text):
        if re.match(r"\d+'", item):
            fail(f"constant {item} in a connection")
        nets.append(item[1:] if item.startswith("\\") else re.sub(r"\s+", "", item))
    return nets


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"^module\s+%s\b.*?;(.*?)^endmodule" % top, text, re.M | re.S)
    if not module:
        fail(f"no module {top} in {path}")

    inputs = []
    outputs = []
    instances = []
    for statement in STATEMENT.findall(module.group(1)):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output"):
            match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in (part.strip() for part in match.group(4).split(",")):
                if match.group(2) is None:
                    bits = [name]
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                (inputs if word == "input" else outputs).extend(bits)
        elif word == "wire":
            continue
        else:
            match = INSTANCE.match(statement)
            if not match:
                fail(f"cannot read statement {statement[:80]!r}")
            name = match.group(2)
            name = name[1:].strip() if name.startswith("\\") else name
            pins = {pin: net_list(net) for pin, net in CONNECTION.findall(match.group(3))}
            instances.append((match.group(1), name, pins))
    return inputs, outputs, instances


# ------------------------------------------------------------------------------
#  Model
# ------------------------------------------------------------------------------
class Model:
    def __init__(self):
        self.kinds = []
        self.fanins = []
        self.driver = {}
        self.flags = {}

    def node(self, kind, *fanins):
        self.kinds.append(kind)
        self.fanins.append(list(fanins))
        return len(self.kinds) - 1

    def flag(self, node, name):
        self.flags.setdefault(node, set()).add(name)

    def tree(self, tree, pins):
        if isinstance(tree, int):
            return self.node("C1" if tree else "C0")
        if isinstance(tree, str):
            if tree not in pins:
                fail(f"function names unknown pin {tree}")
            return pins[tree]
        operands = [self.tree(operand, pins) for operand in tree[1:]]
        if tree[0] == "not":
            return self.node("NOT", operands[0])
        return self.node(tree[0].upper(), *operands)

    def mux(self, select, one, zero):
        return self.node("OR", self.node("AND", select, one), self.node("AND", self.node("NOT", select), zero))


def build(args):
    with open(args.signoff, "rb") as handle:
        config = tomllib.load(handle)
    holds = dict(HOLDS)
    for inserted in config.get("inserted", []):
        holds.update(inserted.get("hold", {}))
    if "scan_en" not in holds:
        fail(f"no scan_en hold in {args.signoff}")

    inputs, outputs, instances = read_netlist(args.netlist, args.top)
    masters = {master for master, _, _ in instances}
    cells = read_cells(args.liberty, masters)
    macros = read_cells(args.macro_liberty, masters)
    for master in masters:
        if master not in cells and master not in macros:
            fail(f"cell {master} is in no Liberty file")

    # Sort the cells
    kinds = {}
    for master, cell in list(cells.items()) + list(macros.items()):
        _, _, attributes, groups = cell
        group_names = {group[0] for group in groups}
        pins = pin_directions(cell)
        if master in macros:
            kinds[master] = "macro"
        elif attributes.get("is_filler_cell") == "true" or not pins:
            kinds[master] = "filler"
        elif "clock_gating_integrated_cell" in attributes:
            kinds[master] = "clock_gate"
        elif "ff" in group_names:
            kinds[master] = "flop"
        elif "latch" in group_names:
            kinds[master] = "latch"
        elif "statetable" in group_names:
            fail(f"cell {master} has a state table and is not a clock gate")
        else:
            kinds[master] = "logic"

    # Clock nets, traced back from every clock pin
    driver_cell = {}
    for master, name, pins in instances:
        for pin, nets in pins.items():
            if pin_directions(cells.get(master) or macros[master]).get(pin, {}).get("direction") == "output":
                for net in nets:
                    driver_cell[net] = (master, name, pin, pins)
    clock_pins = set()
    for master, name, pins in instances:
        kind = kinds[master]
        directions = pin_directions(cells.get(master) or macros[master])
        for pin, attributes in directions.items():
            clocked = attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true"
            if kind == "latch":
                latch = next(group for group in cells[master][3] if group[0] == "latch")
                clocked = clocked or pin in re.findall(r"\w+", latch[2].get("enable", ""))
            if clocked and pin in pins:
                clock_pins.add((name, pin))
    clock_nets = set()
    pending = [pins[pin][0] for master, name, pins in instances for pin in pins if (name, pin) in clock_pins]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        if net in inputs:
            continue
        if net not in driver_cell:
            fail(f"clock net {net} has no driver")
        master, name, _, pins = driver_cell[net]
        if kinds[master] == "clock_gate":
            through = [pin for pin, attributes in pin_directions(cells[master]).items()
                       if attributes.get("clock_gate_clock_pin") == "true"]
        elif kinds[master] == "logic":
            function = next(attributes["function"] for attributes in pin_directions(cells[master]).values()
                            if attributes.get("direction") == "output")
            if parse_function(function) in ("A", NOT_A):
                through = ["A"]
            elif parse_function(function) == MUX:
                through = ["A0", "A1"]
            else:
                fail(f"clock net {net} is driven by {master} {name}")
        else:
            fail(f"clock net {net} is driven by {master} {name}")
        for pin in through:
            clock_pins.add((name, pin))
            pending.append(pins[pin][0])

    # A clock that also drives data would see the pulse as a level. A cell
    # without outputs, such as an antenna diode, drives nothing.
    for master, name, pins in instances:
        if kinds[master] in ("macro", "filler"):
            continue
        if not any(attributes.get("direction") == "output" for attributes in pin_directions(cells[master]).values()):
            continue
        for pin, nets in pins.items():
            if nets[0] in clock_nets and (name, pin) not in clock_pins \
                    and pin_directions(cells[master])[pin]["direction"] == "input":
                fail(f"clock net {nets[0]} drives data pin {pin} of {name}")

    model = Model()
    for port in inputs:
        model.driver[port] = model.node("PI")

    # Cells to nodes. Input pins get a node of their own so that a fault on
    # one pin leaves the other loads of the net alone.
    pin_set = set()
    flops = []
    macro_pins = []
    faults = []
    counts = {}
    for master, name, pins in instances:
        kind = kinds[master]
        counts[kind] = counts.get(kind, 0) + 1
        if kind == "filler":
            continue
        directions = pin_directions(cells.get(master) or macros[master])
        for pin in pins:
            if pin not in directions:
                fail(f"{master} {name} has no pin {pin} in Liberty")

        if kind == "macro":
            for pin, nets in pins.items():
                if directions[pin]["direction"] == "output":
                    for net in nets:
                        model.driver[net] = model.node("X")
                        model.flag(model.driver[net], "macro")
                else:
                    for net in nets:
                        macro_pins.append(model.node("BUF", net))
            continue

        local = {}
        for pin, attributes in directions.items():
            if attributes["direction"] != "input":
                continue
            if pin not in pins:
                fail(f"{master} {name} leaves input {pin} open")
            node = model.node("BUF", pins[pin][0])
            pin_set.add(node)
            local[pin] = node
            if (name, pin) in clock_pins:
                model.flag(node, "clock")
            faults.append((node, f"{name}/{pin}"))

        outputs_of = {pin: attributes for pin, attributes in directions.items() if attributes["direction"] == "output"}
        if kind == "flop":
            ff = next(group for group in cells[master][3] if group[0] == "ff")
            state = model.node("PPI")
            local[ff[1][0]] = state
            if len(ff[1]) > 1:
                local[ff[1][1]] = model.node("NOT", state)
            if "preset" in ff[2]:
                fail(f"flop {master} has a preset")
            clock = model.tree(parse_function(ff[2]["clocked_on"]), local)
            following = model.mux(clock, model.tree(parse_function(ff[2]["next_state"]), local), state)
            if "clear" in ff[2]:
                following = model.node("AND", model.node("NOT", model.tree(parse_function(ff[2]["clear"]), local)),
                                       following)
            flops.append((name, state, following))
        elif kind == "latch":
            latch = next(group for group in cells[master][3] if group[0] == "latch")
            if "preset" in latch[2]:
                fail(f"latch {master} has a preset")
            # Lockup latches are transparent in the capture cycle.
            value = model.tree(parse_function(latch[2]["data_in"]), local)
            if "clear" in latch[2]:
                value = model.node("AND", model.node("NOT", model.tree(parse_function(latch[2]["clear"]), local)), value)
            local[latch[1][0]] = value
            if len(latch[1]) > 1:
                local[latch[1][1]] = model.node("NOT", value)
        elif kind == "clock_gate":
            role = {next(key for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin")
                         if attributes.get(key) == "true"): pin
                    for pin, attributes in directions.items() if attributes["direction"] == "input"}
            enable = model.node("OR", local[role["clock_gate_enable_pin"]], local[role["clock_gate_test_pin"]])
            gated = model.node("AND", local[role["clock_gate_clock_pin"]], enable)
            for pin in outputs_of:
                local[pin] = gated

        for pin, attributes in outputs_of.items():
            if pin not in pins:
                continue
            net = pins[pin][0]
            if kind == "logic" and net in clock_nets and parse_function(attributes["function"]) == NOT_A:
                # An inverter on a clock path still passes the capture pulse.
                root = model.node("BUF", local["A"])
            elif kind == "logic":
                root = model.tree(parse_function(attributes["function"]), local)
            else:
                function = attributes.get("function", pin)
                root = local[function] if function in local else local.get(pin)
                if root is None:
                    fail(f"cannot model output {pin} of {master}")
            if root in pin_set:
                root = model.node("BUF", root)
            if net in model.driver:
                fail(f"net {net} has two drivers")
            model.driver[net] = root
            if net in clock_nets:
                model.flag(root, "clock")
            faults.append((root, f"{name}/{pin}"))

    # Resolve net names
    for node, fanins in enumerate(model.fanins):
        for index, fanin in enumerate(fanins):
            if isinstance(fanin, str):
                if fanin not in model.driver:
                    fail(f"net {fanin} has no driver")
                fanins[index] = model.driver[fanin]
    for port in outputs:
        if port not in model.driver:
            fail(f"output {port} has no driver")

    # Scan chains, from each scan_out back to its scan_in
    driver_of = {}
    for master, name, pins in instances:
        directions = pin_directions(cells.get(master) or macros[master])
        for pin, nets in pins.items():
            if directions[pin]["direction"] == "output":
                driver_of[nets[0]] = (master, name, pins)
    flop_index = {name: index for index, (name, _, _) in enumerate(flops)}
    pin_node = {}
    for node, (name, pin) in ((node, label.rsplit("/", 1)) for node, label in faults):
        pin_node[(name, pin)] = node
    chains = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        order = []
        invert = 0
        inversions = []
        while net != f"scan_in[{chain}]":
            if net not in driver_of:
                fail(f"chain {chain} has no driver on net {net}")
            master, name, pins = driver_of[net]
            kind = kinds[master]
            if kind == "flop":
                order.append(name)
                inversions.append(invert)
                model.flag(pin_node[(name, "SCD")], "shift")
                net = pins["SCD"][0]
                continue
            if kind == "latch":
                step, flip = "D", 0
            elif kind == "logic":
                function = next(attributes["function"] for attributes in pin_directions(cells[master]).values()
                                if attributes.get("direction") == "output")
                if parse_function(function) not in ("A", NOT_A):
                    fail(f"chain {chain} passes through {master} {name}")
                step, flip = "A", int(parse_function(function) == NOT_A)
            else:
                fail(f"chain {chain} passes through {master} {name}")
            output_pin = next(pin for pin, nets in pins.items() if nets[0] == net)
            model.flag(pin_node[(name, output_pin)], "shift")
            model.flag(pin_node[(name, step)], "shift")
            invert ^= flip
            net = pins[step][0]
        # Parities counted from scan_in: flop k (from the scan_in end) sees
        # the bit entered at its SCD inverted by parity[k].
        total = invert
        order.reverse()
        inversions.reverse()
        chains.append({
            "flops": [flop_index[name] for name in order],
            "parity": [total ^ value for value in inversions],
            "out_parity": total,
        })
        model.flag(model.driver[f"scan_in[{chain}]"], "shift")
    if sum(len(chain["flops"]) for chain in chains) != len(flops):
        fail(f"chains hold {sum(len(chain['flops']) for chain in chains)} of {len(flops)} flops")

    return model, inputs, outputs, holds, flops, macro_pins, faults, chains, counts


def order_nodes(model):
    """Topological order of the nodes, sources first."""
    count = len(model.kinds)
    loads = [[] for _ in range(count)]
    waiting = [0] * count
    for node, fanins in enumerate(model.fanins):
        waiting[node] = len(fanins)
        for fanin in fanins:
            loads[fanin].append(node)
    ready = [node for node in range(count) if waiting[node] == 0]
    order = []
    while ready:
        node = ready.pop()
        order.append(node)
        for load in loads[node]:
            waiting[load] -= 1
            if waiting[load] == 0:
                ready.append(load)
    if len(order) != count:
        fail(f"the capture model has a loop through {count - len(order)} nodes")
    return {node: position for position, node in enumerate(order)}, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="serow_rue")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    model, inputs, outputs, holds, flops, macro_pins, faults, chains, counts = build(args)
    position, order = order_nodes(model)

    with open(args.model, "w") as out:
        out.write(f"nodes {len(order)}\n")
        for node in order:
            flags = ",".join(sorted(model.flags.get(node, ()))) or "-"
            fanins = " ".join(str(position[fanin]) for fanin in model.fanins[node])
            out.write(f"n {model.kinds[node]} {flags} {len(model.fanins[node])} {fanins}\n".replace("  ", " "))
        for port in inputs:
            hold = holds.get(port)
            out.write(f"pi {position[model.driver[port]]} {'-' if hold is None else hold} {port}\n")
        for port in outputs:
            out.write(f"po {position[model.driver[port]]} {port}\n")
        for name, state, following in flops:
            out.write(f"flop {position[state]} {position[following]} {name}\n")
        for node in macro_pins:
            out.write(f"sink {position[node]}\n")
        for node, label in faults:
            out.write(f"fault {position[node]} {label}\n")

    with open(args.chains, "w") as out:
        json.dump({"inputs": inputs, "outputs": outputs, "chains": chains}, out)

    cells = sum(count for kind, count in counts.items() if kind != "filler")
    print(f"capture_model: {cells} cells ({', '.join(f'{counts[kind]} {kind}' for kind in sorted(counts) if kind != 'filler')}), "
          f"{len(order)} nodes, {len(flops)} flops, {2 * len(faults)} faults, chains of "
          f"{', '.join(str(len(chain['flops'])) for chain in chains)}")


if __name__ == "__main__":
    main()
