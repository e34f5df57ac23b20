#!/usr/bin/env python3
# ==============================================================================
#  macro_energy.py             SRAM access energy over a dumped window
# ==============================================================================

# The timer weighs a macro's clock energy by the product of its enable pins'
# duty cycles, as if they were independent, which undercounts an SRAM that is
# enabled only in the cycles it is clocked. Each clock edge is therefore taken
# here with the enables it samples, and charged the Liberty energy of that
# state.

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


def clock_energies(path, cell):
    """Rise energy in pJ of each clock pin, keyed by the states of its enables."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    start = text.find(f"cell ({cell})")
    if start < 0:
        start = text.find(f"cell({cell})")
    if start < 0:
        fail(f"no cell {cell} in {path}")
    energies = {}
    for clock, enables in CLOCKS.items():
        block = re.search(r"pin\s*\(\s*%s\s*\)\s*\{(.*?)\n\s*pin\s*\(" % clock, text[start:], re.S)
        if not block:
            fail(f"no pin {clock} in {path}")
        table = {}
        for when, value in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*'
                                      r'values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)', block.group(1)):
            state = []
            for enable in enables:
                if re.search(r"!\s*%s\b" % enable, when):
                    state.append(0)
                elif re.search(r"\b%s\b" % enable, when):
                    state.append(1)
                else:
                    fail(f"{clock}: unexpected condition {when}")
            table[tuple(state)] = float(value)
        if len(table) != 8:
            fail(f"{clock}: {len(table)} of 8 enable states have an energy")
        energies[clock] = table
    return energies


def count(path, cell_pattern, energies):
    """Energy in pJ, accesses, macros, the dumped time in s, the largest power
    of one macro in W over the span of its own accesses, and for each macro its
    power over that span, its power outside its accesses over the whole time,
    and the span in s."""
    pins = set(CLOCKS) | {enable for enables in CLOCKS.values() for enable in enables}
    codes = {}
    scope = []
    unit_ps = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    for line in stream:
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            fields = line.split()
            if fields[4] in pins and scope and re.search(cell_pattern, scope[-1]):
                codes.setdefault(fields[3], []).append((scope[-1], fields[4]))
        elif line.startswith("$timescale"):
            match = re.match(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", line)
            if not match:
                fail(f"{path}: unparsed time scale: {line.strip()}")
            unit_ps = int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
        elif line.startswith("$enddefinitions"):
            break
    if unit_ps is None:
        fail(f"{path} has no time scale")
    macros = {name for entries in codes.values() for name, _ in entries}
    if not macros:
        fail(f"no macro pins in {path}")

    state = {}
    before = {}
    rises = []
    energy = 0.0
    accesses = 0
    first = None
    last = None
    time = None
    spans = {}
    spent_all = {}

    # spans: macro, energy of its accesses, their count, first and last time
    def settle():
        nonlocal energy, accesses
        for macro, clock in rises:
            key = tuple(before.get((macro, enable), 0) for enable in CLOCKS[clock])
            energy += energies[clock][key]
            spent_all[macro] = spent_all.get(macro, 0.0) + energies[clock][key]
            if key[0] and (key[1] or key[2]):
                accesses += 1
                spent, number, start, _ = spans.get(macro, (0.0, 0, time, time))
                spans[macro] = (spent + energies[clock][key], number + 1, start, time)
        rises.clear()

    for line in stream:
        if line.startswith("#"):
            settle()
            time = int(line[1:])
            first = time if first is None else first
            last = time
            before = dict(state)
            continue
        if line[0] in "01xzXZ":
            value, code = line[0], line[1:].strip()
        else:
            continue
        for macro, pin in codes.get(code, ()):
            old = state.get((macro, pin))
            new = 1 if value == "1" else 0
            if pin in CLOCKS and old == 0 and new == 1:
                rises.append((macro, pin))
            state[(macro, pin)] = new
    settle()
    if first is None or last <= first:
        fail(f"{path} covers no time")

    # A span of n accesses is taken as n steps of their mean spacing, so that
    # one access a cycle over a window gives the window
    seconds = (last - first) * unit_ps * 1e-12
    busiest = 0.0
    each = {}
    for macro in sorted(macros):
        spent, number, start, end = spans.get(macro, (0.0, 0, first, first))
        busy = 0.0
        if number > 1 and end > start:
            busy = spent * 1e-12 / ((end - start) * number / (number - 1) * unit_ps * 1e-12)
        busiest = max(busiest, busy)
        idle = (spent_all.get(macro, 0.0) - spent) * 1e-12 / seconds
        each[macro] = (busy, idle, number, (start - first) * unit_ps * 1e-12, (end - first) * unit_ps * 1e-12)
    return energy, accesses, len(macros), seconds, busiest, each


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--each", action="store_true", help="add a line for each macro")
    args = parser.parse_args()

    energies = clock_energies(args.liberty, args.cell)
    energy, accesses, macros, seconds, busiest, each = count(args.vcd, r"u_macro$", energies)
    print("macro_mw %.4f accesses %d macros %d window_ns %.1f busiest_macro_mw %.4f" %
          (energy * 1e-12 / seconds * 1e3, accesses, macros, seconds * 1e9, busiest * 1e3))
    if args.each:
        for macro, (busy, idle, number, start, end) in each.items():
            print("macro %s busy_mw %.4f idle_mw %.4f accesses %d from_ns %.1f to_ns %.1f" %
                  (macro, busy * 1e3, idle * 1e3, number, start * 1e9, end * 1e9))


if __name__ == "__main__":
    main()
