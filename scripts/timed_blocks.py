# ==============================================================================
#  timed_blocks.py             Transitions and power of each block, two dumps
# ==============================================================================
"""Count the transitions of every net in a timed and a zero-delay dump of one
window, and split both counts and the timer's instance power by block."""

import argparse
import collections
import re
import sys

# ------------------------------------------------------------------------------
#  Blocks by instance name
# ------------------------------------------------------------------------------
# The first pattern that matches names the block. Cells that the layout flow
# inserted carry no hierarchy and are placed by their loads (see flow_cell).
BLOCKS = [
    ("bank datapath", r"g_bank\[\d+\]\.u_hist_bank\."),
    ("ingress", r"u_ingress\."),
    ("filter lanes", r"g_lane\[\d+\]\.u_filter_lane\."),
    ("peak pickers", r"g_lane\[\d+\]\.u_peak_picker\."),
    ("pairing", r"u_pairing\."),
    ("egress", r"u_egress\."),
]
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|macro_clock_)")
CLOCK_UNITS = r"(u_core_clock_mux|u_ring_clock_mux)\."
CLOCK_CELLS = re.compile(r"^sg13g2_slgcp")
FLOW_CELL = r"^(rebuffer|hold|load_slew|remap|fanout|input|output|max_cap|clone)\d*$"
ORDER = ["bank datapath", "ingress", "filter lanes", "peak pickers", "pairing", "egress", "clock tree", "rest"]


def named_block(name, cell, prefix):
    if CLOCK_CELLS.match(cell) or CLOCK_NAMES.match(name) or re.match(prefix + CLOCK_UNITS, name):
        return "clock tree"
    for block, pattern in BLOCKS:
        if re.match(prefix + pattern, name):
            return block
    return None


# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------
def output_pins(models):
    """Output pins of each kit cell, from its Verilog model."""
    outputs = {}
    text = "".join(open(path).read() for path in models)
    for module, body in re.findall(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        names = set()
        for declaration in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            names.update(name.strip() for name in declaration.split(","))
        outputs[module] = names
    return outputs


def net_names(text):
    return [name.strip().lstrip("\\").strip() for name in re.split(r",(?![^\[]*\])", text.strip("{} \n")) if name.strip()]


def read_netlist(path, outputs):
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    text = open(path).read()
    instance = re.compile(r"^\s*((?:sg13g2|RM)_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)
    for cell, name, body in instance.findall(text):
        name = name.lstrip("\\")
        cells[name] = cell
        for pin_name, net in pin.findall(body):
            for bit in net_names(net):
                if pin_name in outputs.get(cell, ()):
                    drivers[bit] = name
                else:
                    loads[bit].append(name)
    return cells, drivers, loads


def place_cells(cells, drivers, loads, prefix):
    """Block of every instance. A cell of the layout flow takes the block
    that most of its loads belong to, through further such cells, or else
    that of its driver."""
    blocks = {name: named_block(name, cell, prefix) for name, cell in cells.items()}
    flow_cell = re.compile(FLOW_CELL + "|^" + prefix + r"_\d+_$")
    outputs = collections.defaultdict(list)
    for net, name in drivers.items():
        outputs[name].append(net)
    inputs = collections.defaultdict(list)
    for net, names in loads.items():
        for name in names:
            inputs[name].append(net)

    def downstream(name, seen):
        votes = collections.Counter()
        for net in outputs[name]:
            for load in loads.get(net, ()):
                if load in seen:
                    continue
                seen.add(load)
                if blocks.get(load):
                    votes[blocks[load]] += 1
                elif flow_cell.match(load):
                    votes.update(downstream(load, seen))
        return votes

    def upstream(name, seen):
        for net in inputs[name]:
            driver = drivers.get(net)
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            if blocks.get(driver):
                return blocks[driver]
            if flow_cell.match(driver):
                found = upstream(driver, seen)
                if found:
                    return found
        return None

    sys.setrecursionlimit(100000)
    for name in cells:
        if blocks[name] is None and flow_cell.match(name):
            votes = downstream(name, {name})
            if votes:
                blocks[name] = votes.most_common(1)[0][0]
            else:
                blocks[name] = upstream(name, {name})
    return {name: block or "rest" for name, block in blocks.items()}


# ------------------------------------------------------------------------------
#  Transitions of the nets in a dump
# ------------------------------------------------------------------------------
def count_transitions(path, scope):
    """0-1 and 1-0 changes of every bit declared in the scope itself, and
    changes into or out of an unknown value."""
    depth_path = scope.split(".")
    stack = []
    identifiers = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                if stack == depth_path:
                    parts = line.split()
                    width = int(parts[2])
                    identifiers.setdefault(parts[3], (parts[4].lstrip("\\"), width))
            elif line.startswith("$enddefinitions"):
                break

        names = {}
        for identifier, (name, width) in identifiers.items():
            names[identifier] = [name] if width == 1 else [f"{name}[{width - 1 - bit}]" for bit in range(width)]
        last = {}
        toggles = collections.Counter()
        unknown = 0
        first_time = None
        last_time = 0
        for line in stream:
            head = line[0]
            if head == "#":
                last_time = int(line[1:])
                if first_time is None:
                    first_time = last_time
                continue
            if head in "01xzXZ":
                identifier = line[1:].rstrip("\n")
                values = head
            elif head == "b":
                values, identifier = line[1:].split()
            else:
                continue
            if identifier not in names:
                continue
            bits = names[identifier]
            values = values.rjust(len(bits), "0" if values[0] in "01" else values[0])
            for bit, value in zip(bits, values):
                before = last.get(bit)
                last[bit] = value
                if before is None or before == value:
                    continue
                if before in "01" and value in "01":
                    toggles[bit] += 1
                else:
                    unknown += 1
    return toggles, unknown, len(last), (first_time or 0, last_time)


# ------------------------------------------------------------------------------
#  Instance power from the timer
# ------------------------------------------------------------------------------
def read_power(path):
    power = {}
    with open(path) as stream:
        stream.readline()
        for line in stream:
            name, cell, watts = line.rstrip("\n").split("\t")
            # The layout names escape their brackets
            power[name.replace("\\", "")] = (cell, float(watts))
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--timed", required=True, help="dump with delays")
    parser.add_argument("--zero", required=True, help="dump without delays")
    parser.add_argument("--timed-power", required=True)
    parser.add_argument("--zero-power", required=True)
    parser.add_argument("--nets", help="write the transitions of each net")
    parser.add_argument("--prefix", default="", help="instance prefix of the level, such as u_core.")
    arguments = parser.parse_args()

    outputs = output_pins(arguments.models)
    cells, drivers, loads = read_netlist(arguments.netlist, outputs)
    if len(cells) < 1000 or len(drivers) < 1000:
        print(f"timed_blocks: FAIL {arguments.netlist} gave {len(cells)} cells and {len(drivers)} driven nets")
        return 1
    prefix = re.escape(arguments.prefix)
    blocks = place_cells(cells, drivers, loads, prefix)
    empty = [block for block, pattern in BLOCKS if block not in blocks.values()]
    if empty:
        print(f"timed_blocks: FAIL no instance of {', '.join(empty)} under the prefix '{arguments.prefix}'")
        return 1

    def net_block(net):
        driver = drivers.get(net)
        return blocks.get(driver, "rest") if driver else "rest"

    counts = {}
    for kind, path in (("timed", arguments.timed), ("zero", arguments.zero)):
        toggles, unknown, bits, span = count_transitions(path, arguments.scope)
        if bits < 0.9 * len(drivers):
            print(f"timed_blocks: FAIL {path} holds {bits} nets of the scope {arguments.scope}, "
                  f"the netlist drives {len(drivers)}")
            return 1
        counts[kind] = (toggles, unknown, bits, span)

    spans = {kind: counts[kind][3] for kind in counts}
    if abs((spans["timed"][1] - spans["timed"][0]) - (spans["zero"][1] - spans["zero"][0])) > 10000:
        print(f"timed_blocks: FAIL the dumps span different times: {spans}")
        return 1

    # Transitions by block
    table = {block: {"timed": 0, "zero": 0, "nets": 0, "glitching": 0} for block in ORDER}
    nets = set(counts["timed"][0]) | set(counts["zero"][0])
    for net in nets:
        row = table[net_block(net)]
        timed = counts["timed"][0].get(net, 0)
        zero = counts["zero"][0].get(net, 0)
        row["timed"] += timed
        row["zero"] += zero
        row["nets"] += 1
        row["glitching"] += timed > zero

    # Power by block
    power = {kind: read_power(path) for kind, path in (("timed", arguments.timed_power),
                                                         ("zero", arguments.zero_power))}
    for block in ORDER:
        table[block]["timed_mw"] = 0.0
        table[block]["zero_mw"] = 0.0
    missing = 0
    for kind in power:
        for name, (cell, watts) in power[kind].items():
            if cell.startswith("RM_"):
                continue
            block = blocks.get(name)
            if block is None:
                missing += 1
                block = "rest"
            table[block][f"{kind}_mw"] += 1e3 * watts

    if arguments.nets:
        with open(arguments.nets, "w") as stream:
            for net in sorted(nets):
                stream.write(f"{net}\t{net_block(net)}\t{counts['zero'][0].get(net, 0)}\t{counts['timed'][0].get(net, 0)}\n")

    window = arguments.window
    total = {"timed": 0, "zero": 0, "timed_mw": 0.0, "zero_mw": 0.0}
    for block in ORDER:
        row = table[block]
        for key in total:
            total[key] += row[key]
        extra = row["timed"] - row["zero"]
        extra_mw = row["timed_mw"] - row["zero_mw"]
        print(f"timed_blocks: {window} {block}: transitions {row['zero']} zero-delay, {row['timed']} timed, "
              f"glitch share {100.0 * extra / max(row['timed'], 1):.1f}%; cells {row['zero_mw']:.3f} mW zero-delay, "
              f"{row['timed_mw']:.3f} mW timed, glitch share {100.0 * extra_mw / max(row['timed_mw'], 1e-9):.1f}%; "
              f"{row['glitching']} of {row['nets']} nets glitch")
    print(f"timed_blocks: {window} all cells: transitions {total['zero']} zero-delay, {total['timed']} timed, "
          f"glitch share {100.0 * (total['timed'] - total['zero']) / max(total['timed'], 1):.1f}%; "
          f"cells {total['zero_mw']:.3f} mW zero-delay, {total['timed_mw']:.3f} mW timed, "
          f"glitch share {100.0 * (total['timed_mw'] - total['zero_mw']) / max(total['timed_mw'], 1e-9):.1f}%; "
          f"unknown changes {counts['zero'][1]} zero-delay, {counts['timed'][1]} timed; "
          f"{missing} priced instances outside the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
