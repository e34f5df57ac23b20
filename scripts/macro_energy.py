#!/usr/bin/env python3
# ==============================================================================
#  macro_energy.py             SRAM access and pin energy over a dumped window
# ==============================================================================

# The timer weighs a macro's clock energy by the product of its enable pins'
# duty cycles, as if they were independent, which undercounts an SRAM that is
# enabled only in the cycles it is clocked. Each clock edge is therefore taken
# here with the enables it samples, and charged the Liberty energy of that
# state.
#
# The Liberty view also gives every data, mask, address and control input an
# energy of its own for each rising and falling transition, with or without an
# access. Those are charged at every transition of the pin in the dump, on top
# of the clock energy.

import argparse
import re
import sys

CLOCKS = {
    "A_CLK": ("A_MEN", "A_WEN", "A_REN"),
    "A_BIST_CLK": ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"),
}


def fail(text):
    print(f"macro_energy: FAIL {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------------------------
class Group:
    def __init__(self, kind, argument):
        self.kind = kind
        self.argument = argument.strip().strip('"')
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)

    head = re.compile(r"(\w+)\s*\(([^)]*)\)\s*")
    simple = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*(;|\n)')
    root = Group("root", "")
    stack = [root]
    position = 0
    while True:
        match = re.compile(r"\s*").match(text, position)
        position = match.end()
        if position >= len(text):
            break
        if text[position] == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced brace at line {text.count(chr(10), 0, position) + 1}")
            stack.pop()
            position += 1
            continue
        if text[position] == ";":
            position += 1
            continue
        match = head.match(text, position)
        if match:
            position = match.end()
            if text.startswith("{", position):
                group = Group(match.group(1), match.group(2))
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[match.group(1)] = match.group(2).strip()
            continue
        match = simple.match(text, position)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip().strip('"')
            position = match.end()
            continue
        fail(f"{path}: unparsed text at line {text.count(chr(10), 0, position) + 1}")
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
    return root


def find_cell(root, cell, path):
    for library in root.find("library"):
        for group in library.find("cell"):
            if group.argument == cell:
                return group
    fail(f"no cell {cell} in {path}")


def scalar(group, kind):
    """The single value of a rise_power or fall_power group, 0 if absent."""
    found = group.find(kind)
    if not found:
        return 0.0
    match = re.fullmatch(r'"?\s*([-0-9.eE+]+)\s*"?', found[0].attributes.get("values", ""))
    if not match:
        fail(f"{kind} is not a single value: {found[0].attributes.get('values')}")
    return float(match.group(1))


def condition(text):
    """A Liberty when string as a test of a dict of pin states."""
    tokens = re.findall(r"\w+|[!&|()]", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        fail(f"unparsed condition {text}")
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else None

    def factor():
        token = take() if peek() else fail(f"condition ends early: {text}")
        if token == "!":
            inner = factor()
            return lambda state: not inner(state)
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"unbalanced condition {text}")
            return inner
        if not re.fullmatch(r"\w+", token):
            fail(f"unparsed condition {text}")
        return lambda state: bool(state.get(token, 0))

    def both():
        parts = [factor()]
        while peek() == "&":
            take()
            parts.append(factor())
        return lambda state: all(part(state) for part in parts)

    def either():
        parts = [both()]
        while peek() == "|":
            take()
            parts.append(both())
        return lambda state: any(part(state) for part in parts)

    test = either()
    if position != len(tokens):
        fail(f"unparsed condition {text}")
    return test


def clock_energies(cell):
    """Rise energy in pJ of each clock pin, keyed by the states of its enables."""
    pins = {pin.argument: pin for pin in cell.find("pin")}
    energies = {}
    for clock, enables in CLOCKS.items():
        if clock not in pins:
            fail(f"no pin {clock} in the cell")
        table = {}
        for group in pins[clock].find("internal_power"):
            when = group.attributes.get("when")
            if when is None:
                fail(f"{clock}: an energy without a condition")
            state = []
            for enable in enables:
                if re.search(r"!\s*%s\b" % enable, when):
                    state.append(0)
                elif re.search(r"\b%s\b" % enable, when):
                    state.append(1)
                else:
                    fail(f"{clock}: unexpected condition {when}")
            table[tuple(state)] = scalar(group, "rise_power")
        if len(table) != 8:
            fail(f"{clock}: {len(table)} of 8 enable states have an energy")
        energies[clock] = table
    return energies


def pin_energies(cell):
    """Energy in pJ of each input bus or pin other than the clocks, as a list
    of (test of the macro's pin states, rise, fall), and the bits it covers."""
    energies = {}
    for owner in [cell] + cell.find("bus"):
        direction = owner.attributes.get("direction") if owner is not cell else None
        for pin in owner.find("pin"):
            if pin.attributes.get("direction", direction) != "input":
                continue
            match = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", pin.argument)
            if not match:
                fail(f"unparsed pin name {pin.argument}")
            name = match.group(1)
            if name in CLOCKS:
                continue
            groups = []
            for group in pin.find("internal_power"):
                if "related_pin" in group.attributes:
                    continue
                when = group.attributes.get("when")
                test = condition(when) if when else (lambda state: True)
                rise, fall = scalar(group, "rise_power"), scalar(group, "fall_power")
                if rise or fall:
                    groups.append((test, rise, fall))
            if not groups:
                continue
            if match.group(2) is None:
                bits = {None}
            else:
                high = int(match.group(2))
                low = int(match.group(3)) if match.group(3) else high
                bits = set(range(min(high, low), max(high, low) + 1))
            known, _ = energies.get(name, (set(), None))
            energies[name] = (known | bits, groups)
    if not energies:
        fail("no input pin of the cell has an energy of its own")
    return energies


# ------------------------------------------------------------------------------
#  Dump
# ------------------------------------------------------------------------------
def count(path, cell_pattern, clocks, pins):
    """Clock and pin energy in pJ, accesses, macros, the dumped time in s, the
    largest power of one macro in W over the span of its own accesses, for
    each macro its power over that span, its power outside its accesses over
    the whole time, and the span in s, and for each input pin its energy,
    rises and falls."""
    scalars = set(CLOCKS) | {enable for enables in CLOCKS.values() for enable in enables}
    codes = {}
    scope = []
    unit_ps = None
    dumped = set()
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # codes: VCD code, list of (macro, pin name, bit of its lowest index or
    # None, width)
    for line in stream:
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            fields = line.split()
            if not scope or not re.search(cell_pattern, scope[-1]):
                continue
            match = re.fullmatch(r"([^\[\s]+)(?:\[(\d+)(?::(\d+))?\])?", fields[4] + (fields[5] if fields[5] != "$end" else ""))
            if not match:
                continue
            name, width = match.group(1), int(fields[2])
            if name not in scalars and name not in pins:
                continue
            if match.group(2) is None:
                low = None if width == 1 else 0
            else:
                low = min(int(match.group(2)), int(match.group(3) or match.group(2)))
            codes.setdefault(fields[3], []).append((scope[-1], name, low, width))
            dumped.add((scope[-1], name))
        elif line.startswith("$timescale"):
            match = re.match(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", line)
            if not match:
                fail(f"{path}: unparsed time scale: {line.strip()}")
            unit_ps = int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
        elif line.startswith("$enddefinitions"):
            break
    if unit_ps is None:
        fail(f"{path} has no time scale")
    macros = {name for entries in codes.values() for name, _, _, _ in entries}
    if not macros:
        fail(f"no macro pins in {path}")

    # A pin missing from the dump would drop its energy without a trace
    for macro in sorted(macros):
        for name in sorted(set(pins) | scalars):
            if (macro, name) not in dumped:
                fail(f"{path}: {name} of {macro} is not in the dump")

    state = {}
    before = {}
    views = {}
    rises = []
    clock_energy = 0.0
    accesses = 0
    first = None
    last = None
    time = None
    spans = {}
    spent_all = {}
    pin_spent = {macro: 0.0 for macro in macros}
    pin_start = dict(pin_spent)
    pin_total = {name: [0.0, 0, 0] for name in pins}

    # A timed dump holds millions of time steps, most of them without a change
    # at a macro, so the enables and the pin energy are copied at a step only
    # when the step before changed them.
    scalar_state = {}
    scalars_changed = True
    pins_changed = True

    # spans: macro, clock energy of its accesses, their count, first and last
    # time, and its pin energy up to the start of each of those two steps
    def settle():
        nonlocal clock_energy, accesses
        for macro, clock in rises:
            key = tuple(before.get((macro, enable), 0) for enable in CLOCKS[clock])
            clock_energy += clocks[clock][key]
            spent_all[macro] = spent_all.get(macro, 0.0) + clocks[clock][key]
            if key[0] and (key[1] or key[2]):
                accesses += 1
                spent, number, start, _, pins_first, _ = spans.get(
                    macro, (0.0, 0, time, time, pin_start[macro], pin_start[macro]))
                spans[macro] = (spent + clocks[clock][key], number + 1, start, time, pins_first, pin_start[macro])
        rises.clear()

    def toggle(macro, name, new):
        nonlocal pins_changed
        if name in pins:
            for test, rise, fall in pins[name][1]:
                if test(views.get(macro, {})):
                    energy = rise if new else fall
                    pin_spent[macro] += energy
                    pins_changed = True
                    total = pin_total[name]
                    total[0] += energy
                    total[1 if new else 2] += 1
                    break

    for line in stream:
        if line.startswith("#"):
            settle()
            time = int(line[1:])
            first = time if first is None else first
            last = time
            if scalars_changed:
                before = dict(scalar_state)
                views = {}
                for (macro, pin), value in before.items():
                    views.setdefault(macro, {})[pin] = value
                scalars_changed = False
            if pins_changed:
                pin_start = dict(pin_spent)
                pins_changed = False
            continue
        if line[0] in "01xzXZ":
            value, code = line[0], line[1:].strip()
        elif line[0] in "bB":
            value, code = line[1:].split()
        else:
            continue
        for macro, name, low, width in codes.get(code, ()):
            if len(value) < width:
                value = value.rjust(width, value[0] if value[0] in "xzXZ" else "0")
            for offset in range(width):
                bit = value[width - 1 - offset]
                key = (macro, name) if low is None else (macro, f"{name}[{low + offset}]")
                old = state.get(key)
                new = 1 if bit == "1" else 0
                if old is not None and old != new:
                    if name in CLOCKS and new == 1:
                        rises.append((macro, name))
                    toggle(macro, name, new)
                state[key] = new
                if name in scalars and old != new:
                    scalar_state[key] = new
                    scalars_changed = True
    settle()
    if first is None or last <= first:
        fail(f"{path} covers no time")

    # A span of n accesses is taken as n steps of their mean spacing, so that
    # one access a cycle over a window gives the window. Its pins are taken
    # between its first and last access, n - 1 steps.
    seconds = (last - first) * unit_ps * 1e-12
    busiest = 0.0
    each = {}
    for macro in sorted(macros):
        spent, number, start, end, pins_first, pins_last = spans.get(macro, (0.0, 0, first, first, 0.0, 0.0))
        busy = 0.0
        span_pins = 0.0
        if number > 1 and end > start:
            span_ps = (end - start) * unit_ps
            span_pins = pins_last - pins_first
            busy = spent * 1e-12 / (span_ps * number / (number - 1) * 1e-12) + span_pins * 1e-12 / (span_ps * 1e-12)
        busiest = max(busiest, busy)
        idle = (spent_all.get(macro, 0.0) - spent + pin_spent[macro] - span_pins) * 1e-12 / seconds
        each[macro] = (busy, idle, number, (start - first) * unit_ps * 1e-12, (end - first) * unit_ps * 1e-12)
    return clock_energy, sum(pin_spent.values()), accesses, len(macros), seconds, busiest, each, pin_total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--each", action="store_true", help="add a line for each macro")
    parser.add_argument("--pins", action="store_true", help="add a line for each input pin or bus")
    args = parser.parse_args()

    cell = find_cell(parse_liberty(args.liberty), args.cell, args.liberty)
    clocks = clock_energies(cell)
    pins = pin_energies(cell)
    clock_pj, pins_pj, accesses, macros, seconds, busiest, each, pin_total = count(args.vcd, r"u_macro$", clocks, pins)
    milliwatts = 1e-12 / seconds * 1e3
    print("macro_mw %.4f accesses %d macros %d window_ns %.1f access_mw %.4f pins_mw %.4f busiest_macro_mw %.4f" %
          ((clock_pj + pins_pj) * milliwatts, accesses, macros, seconds * 1e9, clock_pj * milliwatts,
           pins_pj * milliwatts, busiest * 1e3))
    if args.pins:
        for name, (energy, rises, falls) in sorted(pin_total.items()):
            print("pin %s mw %.4f rises %d falls %d" % (name, energy * milliwatts, rises, falls))
    if args.each:
        for macro, (busy, idle, number, start, end) in each.items():
            print("macro %s busy_mw %.4f idle_mw %.4f accesses %d from_ns %.1f to_ns %.1f" %
                  (macro, busy * 1e3, idle * 1e3, number, start * 1e9, end * 1e9))


if __name__ == "__main__":
    main()
