#!/usr/bin/env python3
# ==============================================================================
#  gating_table.py             Register clock and data activity against power
# ==============================================================================

import argparse
import re
import sys
import time
from collections import defaultdict

MIN_FLOPS = 10
FLOP_CELL = re.compile(r"sg13g2_s?df\w*$")
LATCH_CELL = re.compile(r"sg13g2_dl[lh]\w*q\w*$")
GATE_CELL = re.compile(r"sg13g2_\w*lgcp\w*$")
MUX_CELL = re.compile(r"sg13g2_mux2\w*$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
MACRO_CELL = re.compile(r"RM_\w+$")
MACRO_CLOCKS = ("A_CLK", "A_BIST_CLK")
LATCH_CLOCKS = ("GATE", "GATE_N")
DUT_SCOPE = ["power_dump", "bench", "dut"]
CORE_CLOCK = "core_clk"


def fail(text):
    print(f"gating_table: FAIL {text}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def net_key(text, where):
    """Net of a pin connection as (name, bit), bit None for a scalar."""
    text = text.strip()
    if not text:
        return None
    if text.startswith("\\"):
        return (text[1:].strip(), None)
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(?:\[(\d+)\])?", text)
    if match:
        return (match.group(1), None if match.group(2) is None else int(match.group(2)))
    if re.fullmatch(r"\d+'[bh][01xz]+", text):
        return None

    # Bus pins of the SRAMs take concatenations, which no clock or Q pin does
    if text.startswith("{") and text.endswith("}"):
        for part in re.findall(r"\\\S+|[^,\s]+", text[1:-1]):
            net_key(part, where)
        return None
    fail(f"{where}: unparsed connection {text}")


# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------
def read_netlist(path):
    """Instances as name -> (cell, {pin: net})."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    pin_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")

    # An escaped name runs to the next white space, so statements are split
    # on semicolons outside escaped names only.
    statements = re.findall(r"(?:\\\S+\s|[^;\\])+;|(?:\\\S+\s|[^;\\])+$", text)
    for statement in statements:
        body = statement.strip().rstrip(";").strip()
        if not body or body == "endmodule":
            continue
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        if re.match(r"(module|input|output|inout|wire)\b", body):
            continue
        if body.startswith("assign"):
            fail(f"{path}: the netlist assigns nets, which the clock trace does not follow: {body[:80]}")
        match = re.fullmatch(r"(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)", body, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {' '.join(body.split())[:100]}")
        cell, name, pins_text = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if pin_pattern.sub("", pins_text).replace(",", "").strip():
            fail(f"{path}: unparsed pins of {name}: {' '.join(pins_text.split())[:100]}")
        pins = {pin: net_key(net, f"{path}: {name}.{pin}") for pin, net in pin_pattern.findall(pins_text)}
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instances")
    return instances


def register_group(name):
    """RTL register of a flop: the path with scope indices as [*], the
    register's own bit indices dropped, and the index tuple of its copy."""
    base = re.sub(r"\$_\w+$", "", name)
    parts = base.split(".")
    scopes = parts[:-1]
    register = re.sub(r"\[\d+\]", "", parts[-1])
    copy = tuple(index for scope in scopes for index in re.findall(r"\[(\d+)\]", scope))
    general = [re.sub(r"\[\d+\]", "[*]", scope) for scope in scopes]
    return ".".join(general + [register]), copy


def general_name(name):
    return re.sub(r"\[\d+\]", "[*]", name)


# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------
def clock_tree(instances):
    """Endpoints as (instance, clock net, kind), the driving tree cell of
    each net that a tree cell drives, and each tree cell's clock inputs."""
    drivers = {}
    inputs = {}
    for name, (cell, pins) in instances.items():
        if GATE_CELL.match(cell):
            output, feeds = "GCLK", ("CLK",)
        elif MUX_CELL.match(cell):
            output, feeds = "X", ("A0", "A1")
        elif BUFFER_CELL.match(cell):
            output, feeds = ("Y" if "Y" in pins else "X"), ("A",)
        else:
            continue
        if pins.get(output) is None:
            continue
        drivers[pins[output]] = name
        inputs[name] = [pins[feed] for feed in feeds if pins.get(feed) is not None]

    endpoints = []
    for name, (cell, pins) in instances.items():
        if FLOP_CELL.match(cell):
            endpoints.append((name, pins.get("CLK"), "flop"))
        elif LATCH_CELL.match(cell):
            for pin in LATCH_CLOCKS:
                if pins.get(pin) is not None:
                    endpoints.append((name, pins[pin], "latch"))
        elif MACRO_CELL.match(cell):
            for pin in MACRO_CLOCKS:
                if pins.get(pin) is not None:
                    endpoints.append((name, pins[pin], "macro"))
    return endpoints, drivers, inputs


def cells_behind(net, drivers, inputs, roots):
    """Tree cells between a clock pin and its roots."""
    found = set()
    pending = [net]
    while pending:
        current = pending.pop()
        driver = drivers.get(current)
        if driver is None:
            roots.add(current)
            continue
        if driver in found:
            continue
        found.add(driver)
        pending.extend(inputs[driver])
    return found


# ------------------------------------------------------------------------------
#  Value changes
# ------------------------------------------------------------------------------
def count_changes(path, wanted):
    """Rising edges and 0/1 changes of each wanted net over the dump, with
    the first and last time in ps and the rising edges of the core clock."""
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    scope = []
    scalar = {}
    vector = defaultdict(list)
    declared = set()
    unit_ps = None
    slots = {net: index for index, net in enumerate(sorted(wanted, key=str))}
    with stream:
        for line in stream:
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                if fields[-1] != "$end" or len(fields) not in (6, 7):
                    fail(f"{path}: unparsed declaration: {line.strip()}")
                if scope != DUT_SCOPE:
                    continue
                size, code, name = int(fields[2]), fields[3], fields[4].lstrip("\\")
                if len(fields) == 6 and size == 1:
                    declared.add((name, None))
                    if (name, None) in slots:
                        scalar[code] = slots[(name, None)]
                    continue
                match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", fields[5]) if len(fields) == 7 else None
                if not match:
                    fail(f"{path}: unparsed declaration: {line.strip()}")
                high = int(match.group(1))
                low = high if match.group(2) is None else int(match.group(2))
                step = -1 if high >= low else 1
                for position, bit in enumerate(range(high, low + step, step)):
                    declared.add((name, bit))
                    if (name, bit) in slots:
                        if size == 1:
                            scalar[code] = slots[(name, bit)]
                        else:
                            vector[code].append((position - size, slots[(name, bit)]))
            elif line.startswith("$timescale"):
                match = re.match(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", line)
                if not match:
                    fail(f"{path}: unparsed time scale: {line.strip()}")
                unit_ps = int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0,
                                                  "fs": 1e-3}[match.group(2)]
            elif line.startswith("$enddefinitions"):
                break
        else:
            fail(f"{path} has no end of definitions")
        if unit_ps is None:
            fail(f"{path} has no time scale")
        missing = sorted((net for net in wanted if net not in declared), key=str)
        if missing:
            shown = ", ".join(name if bit is None else f"{name}[{bit}]" for name, bit in missing[:3])
            fail(f"{path} does not hold {len(missing)} of the nets needed, {shown}")

        # Values inside $dumpvars set the start and are not counted
        value = ["x"] * len(slots)
        rises = [0] * len(slots)
        changes = [0] * len(slots)
        initial = False
        first = None
        last = None
        for line in stream:
            head = line[0]
            if head == "#":
                last = int(line[1:])
                if first is None:
                    first = last
                continue
            if head in "01xzXZ":
                slot = scalar.get(line[1:-1])
                if slot is None:
                    continue
                old = value[slot]
                if old != head:
                    value[slot] = head
                    if not initial and old in "01" and head in "01":
                        changes[slot] += 1
                        if head == "1":
                            rises[slot] += 1
                continue
            if head == "b" or head == "B":
                fields = line[1:].split()
                if len(fields) != 2:
                    fail(f"{path}: unparsed line: {line.strip()}")
                bits = vector.get(fields[1])
                if bits is None:
                    continue
                for offset, slot in bits:
                    text = fields[0].rjust(-offset, "0" if fields[0][0] == "1" else fields[0][0])
                    new = text[offset]
                    old = value[slot]
                    if old != new:
                        value[slot] = new
                        if not initial and old in "01" and new in "01":
                            changes[slot] += 1
                            if new == "1":
                                rises[slot] += 1
                continue
            if head == "$":
                keyword = line.split()[0]
                if keyword == "$dumpvars":
                    initial = True
                elif keyword == "$end":
                    initial = False
                elif keyword not in ("$dumpall", "$dumpon", "$dumpoff", "$comment"):
                    fail(f"{path}: unparsed line: {line.strip()}")
                continue
            if head in "rR" or not line.strip():
                continue
            fail(f"{path}: unparsed line: {line.strip()[:80]}")
    if first is None or last <= first:
        fail(f"{path} covers no time")
    counts = {net: (rises[index], changes[index]) for net, index in slots.items()}
    return counts, (last - first) * unit_ps


# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------
def read_power(path):
    """Total power in W of each instance."""
    text = read_text(path)
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header {lines[0] if lines else '(empty)'}")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        try:
            power[fields[0]] = float(fields[5])
        except ValueError:
            fail(f"{path}:{number}: unparsed power: {line[:80]}")
    return power


def modes_figures(path):
    """Clock tree and register power in mW of each window of the modes check."""
    figures = {}
    for line in read_text(path).splitlines():
        match = re.match(r"check_modes_power: (\w+) in mW: clock tree ([\d.]+), registers ([\d.]+),", line)
        if match:
            figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return figures


# ------------------------------------------------------------------------------
#  Table
# ------------------------------------------------------------------------------
def percent(value):
    return "-" if value is None else f"{100.0 * value:.1f}"


def milliwatt(value):
    return f"{1e3 * value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--scan-power", required=True, help="instances.tsv of the frame scan")
    parser.add_argument("--peak-power", required=True, help="instances.tsv of the peak load")
    parser.add_argument("--scan-vcd", required=True, help="value changes over the frame scan")
    parser.add_argument("--peak-vcd", required=True, help="value changes over the peak load")
    parser.add_argument("--modes-log", help="log of the modes power check, for its register and clock tree figures")
    parser.add_argument("--rst", help="write the table as reStructuredText here")
    args = parser.parse_args()
    started = time.time()
    for path in (args.netlist, args.scan_power, args.peak_power, args.scan_vcd, args.peak_vcd, args.modes_log):
        try:
            if path is not None:
                open(path).close()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")

    # Registers and clock tree
    instances = read_netlist(args.netlist)
    endpoints, drivers, inputs = clock_tree(instances)
    flops = {}
    for name, net, kind in endpoints:
        if kind != "flop":
            continue
        cell, pins = instances[name]
        if net is None:
            fail(f"{args.netlist}: flop {name} has no clock net")
        if pins.get("Q") is None:
            fail(f"{args.netlist}: flop {name} has no Q net")
        flops[name] = (cell, net, pins["Q"])
    if not flops:
        fail(f"{args.netlist} holds no flops")

    groups = defaultdict(list)
    for name in flops:
        groups[register_group(name)[0]].append(name)
    owner = {}
    for group, members in groups.items():
        for name in members:
            owner[name] = group if len(members) >= MIN_FLOPS else "(groups under ten flops)"

    # Each tree cell is shared among the clock pins that it reaches
    roots = set()
    reach = defaultdict(lambda: defaultdict(int))
    gates = defaultdict(set)
    for name, net, kind in endpoints:
        if net is None:
            continue
        share = owner.get(name) if kind == "flop" else {"latch": "(latches)", "macro": "(SRAM clock pins)"}[kind]
        for tree_cell in cells_behind(net, drivers, inputs, roots):
            reach[tree_cell][share] += 1
            if kind == "flop" and GATE_CELL.match(instances[tree_cell][0]):
                gates[name].add(tree_cell)
    tree_cells = sorted(reach)
    latches = sorted({name for name, net, kind in endpoints if kind == "latch"})

    power = {"scan": read_power(args.scan_power), "peak": read_power(args.peak_power)}
    for window, table in power.items():
        absent = [name for name in list(flops) + latches + tree_cells if name not in table]
        if absent:
            fail(f"{window} power: {len(absent)} flops, latches or clock-tree cells have no power, {absent[0]}")

    # Activity
    wanted = {(CORE_CLOCK, None)}
    for cell, clock, data in flops.values():
        wanted.add(clock)
        wanted.add(data)
    windows = {}
    for window, path in (("scan", args.scan_vcd), ("peak", args.peak_vcd)):
        counts, span_ps = count_changes(path, wanted)
        cycles = counts[(CORE_CLOCK, None)][0]
        if cycles == 0:
            fail(f"{path}: no rising edge of {CORE_CLOCK}")
        clocked = sum(counts[clock][0] for cell, clock, data in flops.values())
        if clocked == 0:
            fail(f"{path}: no flop sees a clock edge")
        windows[window] = (counts, cycles, span_ps)

    # Rows
    rows = []
    shares = defaultdict(lambda: {"scan": 0.0, "peak": 0.0})
    for tree_cell, groups_reached in reach.items():
        pins = sum(groups_reached.values())
        for group, number in groups_reached.items():
            for window in ("scan", "peak"):
                shares[group][window] += power[window][tree_cell] * number / pins

    for group, members in groups.items():
        if len(members) < MIN_FLOPS:
            continue
        row = {"group": group, "flops": len(members),
               "copies": len({register_group(name)[1] for name in members}),
               "cells": ", ".join(sorted({flops[name][0].replace("sg13g2_", "") for name in members}))}
        for window, (counts, cycles, span_ps) in windows.items():
            edges = [counts[flops[name][1]][0] for name in members]
            ratios = [counts[flops[name][2]][1] / counts[flops[name][1]][0]
                      for name in members if counts[flops[name][1]][0] > 0]
            row[f"{window}_clocked"] = sum(edges) / len(edges) / cycles
            row[f"{window}_data"] = sum(ratios) / len(ratios) if ratios else None
            row[f"{window}_flop_w"] = sum(power[window][name] for name in members)
            row[f"{window}_tree_w"] = shares[group][window]
        behind = defaultdict(int)
        for name in members:
            for gate in gates[name]:
                behind[general_name(gate)] += 1
        row["gate"] = ", ".join(gate if number == len(members) else f"{gate} ({number} of {len(members)})"
                                for gate, number in sorted(behind.items())) or "none"
        # A group without clock edges in a window has nothing left to gate
        for window in windows:
            data = row[f"{window}_data"] if row[f"{window}_data"] is not None else 1.0
            row[f"{window}_saving_w"] = (row[f"{window}_flop_w"] + row[f"{window}_tree_w"]) * (1.0 - data)
        rows.append(row)
    rows.sort(key=lambda row: -row["scan_flop_w"])

    # Text table
    headings = ("register group", "copies", "flops", "cells", "scan clk %", "scan data %", "peak clk %",
                "peak data %", "scan reg mW", "peak reg mW", "scan tree mW", "peak tree mW", "scan saves mW",
                "peak saves mW", "clock gate in front")
    table = [[row["group"], str(row["copies"]), str(row["flops"]), row["cells"],
              percent(row["scan_clocked"]), percent(row["scan_data"]), percent(row["peak_clocked"]),
              percent(row["peak_data"]), milliwatt(row["scan_flop_w"]), milliwatt(row["peak_flop_w"]),
              milliwatt(row["scan_tree_w"]), milliwatt(row["peak_tree_w"]), milliwatt(row["scan_saving_w"]),
              milliwatt(row["peak_saving_w"]), row["gate"]]
             for row in rows]
    widths = [max(len(text) for text in column) for column in zip(headings, *table)]
    left = {0, 3, len(headings) - 1}

    def text_row(cells):
        return "  ".join(text.ljust(width) if index in left else text.rjust(width)
                         for index, (text, width) in enumerate(zip(cells, widths))).rstrip()

    for window, (counts, cycles, span_ps) in windows.items():
        print(f"gating_table: {window} window {span_ps / 1e3:.1f} ns, {cycles} rising edges of {CORE_CLOCK}")
    print(f"gating_table: clock roots {', '.join(sorted(name if bit is None else f'{name}[{bit}]' for name, bit in roots))}")
    print()
    print(text_row(headings))
    print(text_row(["-" * width for width in widths]))
    for cells in table:
        print(text_row(cells))
    print()

    # Totals
    modes = modes_figures(args.modes_log) if args.modes_log else {}
    if args.modes_log and not all(window in modes for window in ("scan", "peak")):
        fail(f"{args.modes_log} gives no register and clock tree figures of the scan and peak windows")
    for window in ("scan", "peak"):
        registers = sum(power[window][name] for name in list(flops) + latches)
        listed = sum(row[f"{window}_flop_w"] for row in rows)
        tree = sum(power[window][name] for name in tree_cells)
        gate_power = sum(power[window][name] for name in tree_cells if GATE_CELL.match(instances[name][0]))
        listed_tree = sum(row[f"{window}_tree_w"] for row in rows)
        text = (f"gating_table: {window}: {len(flops)} flops and {len(latches)} latches {milliwatt(registers)} mW, "
                f"of which the {len(rows)} groups above {milliwatt(listed)}; "
                f"{len(tree_cells)} clock-tree cells {milliwatt(tree)} mW (clock gates {milliwatt(gate_power)}), "
                f"of which behind the groups above {milliwatt(listed_tree)}")
        if window in modes:
            text += f"; the modes check gives registers {modes[window][1]:.2f}, clock tree {modes[window][0]:.2f} mW"
        print(text)
    saving = {window: sum(row[f"{window}_saving_w"] for row in rows) for window in windows}
    print(f"gating_table: saves is a first estimate of a gate on the group's own load, its register and "
          f"clock-tree power in the window times (1 - its data fraction there), {milliwatt(saving['scan'])} mW "
          f"in the scan and {milliwatt(saving['peak'])} mW in the peak load over all groups. It is an upper bound, "
          f"because the tree share includes the trunk above a new gate and the Q nets still switch where data changes.")
    for path, name in (("(groups under ten flops)", "groups under ten flops"), ("(latches)", "latches"),
                       ("(SRAM clock pins)", "SRAM clock pins")):
        print(f"gating_table: clock tree behind {name}: scan {milliwatt(shares[path]['scan'])}, "
              f"peak {milliwatt(shares[path]['peak'])} mW")

    # Specification table
    if args.rst:
        source = " ".join((args.netlist, args.scan_power, args.peak_power, args.scan_vcd, args.peak_vcd))
        rst_headings = ("Register group", "Copies", "Flops", "Cells", "Scan clocked (%)", "Scan data (%)", "Peak clocked (%)",
                        "Peak data (%)", "Scan (mW)", "Peak (mW)", "Scan tree (mW)", "Peak tree (mW)",
                        "Scan saves (mW)", "Peak saves (mW)", "Clock gate")
        rst_rows = [[f"``{row['group']}``", str(row["copies"]), str(row["flops"]), row["cells"],
                     percent(row["scan_clocked"]),
                     percent(row["scan_data"]), percent(row["peak_clocked"]), percent(row["peak_data"]),
                     milliwatt(row["scan_flop_w"]), milliwatt(row["peak_flop_w"]), milliwatt(row["scan_tree_w"]),
                     milliwatt(row["peak_tree_w"]), milliwatt(row["scan_saving_w"]), milliwatt(row["peak_saving_w"]),
                     "none" if row["gate"] == "none" else f"``{row['gate']}``"]
                    for row in rows]
        rst_widths = [max(len(text) for text in column) for column in zip(rst_headings, *rst_rows)]
        rule = "+" + "+".join("-" * (width + 2) for width in rst_widths) + "+"

        words = {0, 3, len(rst_headings) - 1}

        def rst_line(cells, numbers):
            return "| " + " | ".join(text.rjust(width) if numbers and index not in words else text.ljust(width)
                                     for index, (text, width) in enumerate(zip(cells, rst_widths))) + " |"

        output = [f".. Generated by scripts/gating_table.py from {source}", "",
                  rule, rst_line(rst_headings, False), rule.replace("-", "=")]
        for cells in rst_rows:
            output += [rst_line(cells, True), rule]
        try:
            with open(args.rst, "w") as stream:
                stream.write("\n".join(output) + "\n")
        except OSError as error:
            fail(f"cannot write {args.rst}: {error.strerror}")

    print(f"gating_table: PASS {len(rows)} groups of {MIN_FLOPS} flops or more, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
