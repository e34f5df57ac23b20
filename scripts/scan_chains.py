#!/usr/bin/env python3
# ==============================================================================
#  scan_chains.py              Scan chains traced through a netlist
# ==============================================================================

import argparse
import re
import sys

CHAINS = 8

# Cells a chain may pass through between two scan flops
PASS_PINS = {
    "sg13g2_buf_": ("A", 0),
    "sg13g2_dlygate": ("A", 0),
    "sg13g2_inv_": ("A", 1),
    "sg13g2_dllrq_": ("D", 0),
}
FLOP_PREFIX = "sg13g2_sdfrbpq_"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(text):
    print(f"check_scan: FAIL {text}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    module = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        fail(f"no module {top} in {path}")

    drivers = {}
    cells = {}
    for master, name, body in INSTANCE.findall(module.group(1)):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells[net_name(name)] = (master, pins)
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = net_name(name)
    if not cells:
        fail(f"no cells read from {path}")
    return cells, drivers


def trace(chain, cells, drivers):
    """Walk back from scan_out to scan_in: flops counted, inversions noted."""
    net = f"scan_out[{chain}]"
    flops = 0
    invert = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            fail(f"chain {chain} loops at net {net}")
        seen.add(net)
        name = drivers.get(net)
        if name is None:
            fail(f"chain {chain} has no driver on net {net}")
        master, pins = cells[name]
        if master.startswith(FLOP_PREFIX):
            flops += 1
            net = pins.get("SCD")
        else:
            step = next((value for prefix, value in PASS_PINS.items() if master.startswith(prefix)), None)
            if step is None:
                fail(f"chain {chain} passes through {master} {name} at net {net}")
            net = pins.get(step[0])
            invert ^= step[1]
        if net is None:
            fail(f"chain {chain} stops at {master} {name}, which has no scan input")
    return flops, invert


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="serow_rue", help="module of the level")
    parser.add_argument("--package", help="SystemVerilog package of the chain lengths to write")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist, args.top)
    flops_total = sum(1 for master, _ in cells.values() if master.startswith(FLOP_PREFIX))

    lengths = []
    inverts = []
    for chain in range(CHAINS):
        length, invert = trace(chain, cells, drivers)
        lengths.append(length)
        inverts.append(invert)

    if sum(lengths) != flops_total:
        fail(f"chains hold {sum(lengths)} of {flops_total} scan flops")

    if args.package:
        with open(args.package, "w") as out:
            out.write("package scan_chain_lengths;\n")
            out.write("  localparam int LENGTH [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, lengths))))
            out.write("  localparam bit INVERT [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, inverts))))
            out.write("endpackage\n")

    print("check_scan: traced %d flops in %d chains of %s" % (flops_total, CHAINS, ", ".join(map(str, lengths))))


if __name__ == "__main__":
    main()
