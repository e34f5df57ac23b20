#!/usr/bin/env python3
# ==============================================================================
#  swap_gate.py                Netlist copy with one register's gate swapped
# ==============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path


def fail(text):
    print(f"fault_coverage: FAIL {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
#  Liberty pins
# ------------------------------------------------------------------------------
# Direction and function of every pin, {cell: {pin: (direction, function)}}.
# The pins of a test_cell group repeat those of the cell and change nothing.
def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = {}
    starts = [(match.start(), match.group(1))
              for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M)]
    for index, (start, cell) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        places = [(match.end(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body)]
        for number, (position, pin) in enumerate(places):
            stop = places[number + 1][0] if number + 1 < len(places) else len(body)
            group = body[position:stop]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', group)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
            if direction:
                pins.setdefault(pin, (direction.group(1), function.group(1).strip() if function else None))
        cells[cell] = pins
    return cells


# ------------------------------------------------------------------------------
#  Netlist instances
# ------------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {pin: net[1:] if net.startswith("\\") else net
                for pin, net in CONNECTION.findall(match.group(3)) if net}
        instances[name] = (master, pins)
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--prefix", default="", help="instance prefix of the level, such as u_core.")
    args = parser.parse_args()

    stem = Path(args.case).stem
    try:
        with open(args.case, "rb") as handle:
            case = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{stem}: cannot read {args.case}: {error}")
    for key in ("register", "pin", "swap"):
        if key not in case:
            fail(f"{stem}: {args.case} names no {key}")
    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(f"{stem}: cannot read {args.netlist}: {error.strerror}")
    instances = read_instances(text)
    cells = read_pins(args.liberty)

    # Register, with or without the suffix that synthesis gives its flops
    register = args.prefix + case["register"]
    found = [name for name in instances if name == register or name.startswith(register + "$")]
    if len(found) != 1:
        fail(f"{stem}: {len(found)} registers named {register} in {args.netlist}")
    flop = found[0]
    master, pins = instances[flop]
    if case["pin"] not in pins:
        fail(f"{stem}: {flop} has no net on pin {case['pin']}")

    # Driver of the pin, through buffers
    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if cells.get(master, {}).get(pin, ("",))[0] == "output":
                drivers[net] = name
    net = pins[case["pin"]]
    while True:
        if net not in drivers:
            fail(f"{stem}: net {net} into {flop}/{case['pin']} has no cell driving it")
        gate = drivers[net]
        master, connections = instances[gate]
        inputs = [pin for pin, (direction, _) in cells[master].items() if direction == "input"]
        outputs = [function for direction, function in cells[master].values() if direction == "output"]
        if outputs != ["A"] or inputs != ["A"]:
            break
        net = connections["A"]

    # Swap to a cell of the same drive and pins
    family = re.fullmatch(r"sg13g2_(\w+?)_(\d+)", master)
    if not family or family.group(1) not in case["swap"]:
        fail(f"{stem}: {master} {gate} drives {flop}/{case['pin']}, and no swap is given for it")
    swapped = f"sg13g2_{case['swap'][family.group(1)]}_{family.group(2)}"
    if swapped not in cells:
        fail(f"{stem}: {swapped} is not in {args.liberty}")
    # A family whose counterpart names its pins otherwise gives the new name of
    # each pin under [pins]
    renames = case.get("pins", {}).get(family.group(1), {})
    if set(cells[swapped]) != {renames.get(pin, pin) for pin in cells[master]}:
        fail(f"{stem}: {swapped} has other pins than {master}")

    escaped = re.escape("\\" + gate) + r"\s" if not re.fullmatch(r"[A-Za-z_]\w*", gate) else re.escape(gate) + r"\b"
    statement = re.compile(r"^(\s*)" + re.escape(master) + r"(\s+" + escaped + r"[^;]*;)", re.M)
    found = statement.findall(text)
    if len(found) != 1:
        fail(f"{stem}: {len(found)} instances of {master} {gate} in {args.netlist}")

    def rebuild(match):
        body = re.sub(r"\.(\w+)(\s*\()", lambda pin: "." + renames.get(pin.group(1), pin.group(1)) + pin.group(2),
                      match.group(2))
        return match.group(1) + swapped + body

    text = statement.sub(rebuild, text)
    with open(args.output, "w") as out:
        out.write(text)
    print(f"swap_gate: {stem}: {master} {gate} built as {swapped}, driving {flop}/{case['pin']}")


if __name__ == "__main__":
    main()
