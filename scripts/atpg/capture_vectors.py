#!/usr/bin/env python3
# ==============================================================================
#  capture_vectors.py          Shift and capture vectors for capture_tb
# ==============================================================================

import argparse
import json
import sys

# Bit order of the testbench's input and output vectors, first bit leftmost
INPUT_ORDER = (["core_rst_n", "ev_valid"] + [f"ev_data[{i}]" for i in range(31, -1, -1)]
               + ["res_ready", "ring_rst_n", "ring_in_valid", "ring_in_first"]
               + [f"ring_in_data[{i}]" for i in range(7, -1, -1)]
               + ["scan_en", "test_mode"] + [f"scan_in[{i}]" for i in range(7, -1, -1)])
OUTPUT_ORDER = (["ev_ready", "res_valid"] + [f"res_data[{i}]" for i in range(63, -1, -1)]
                + ["ring_out_valid", "ring_out_first"] + [f"ring_out_data[{i}]" for i in range(7, -1, -1)]
                + [f"scan_out[{i}]" for i in range(7, -1, -1)])
CLOCKS = {"core_clk": "0", "ring_clk": "0", "test_clk": "1"}


def fail(text):
    print(f"capture_vectors: FAIL {text}")
    sys.exit(1)


def read_responses(path):
    patterns = []
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        if not line:
            continue
        key, _, value = line.partition(" ")
        if key == "pattern":
            patterns.append({})
        elif key in ("inputs", "state", "outputs", "next") and patterns:
            patterns[-1][key] = value
        else:
            fail(f"cannot read line {line[:40]!r} of {path}")
    if not patterns:
        fail(f"no patterns in {path}")
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--responses", required=True)
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--package", required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        design = json.load(handle)
    inputs, outputs, chains = design["inputs"], design["outputs"], design["chains"]
    if sorted(INPUT_ORDER + list(CLOCKS)) != sorted(inputs) or sorted(OUTPUT_ORDER) != sorted(outputs):
        fail("the ports of the netlist differ from the testbench's")
    patterns = read_responses(args.responses)
    flop_count = sum(len(chain["flops"]) for chain in chains)
    longest = max(len(chain["flops"]) for chain in chains)
    for pattern in patterns:
        if len(pattern.get("state", "")) != flop_count or len(pattern.get("next", "")) != flop_count \
                or len(pattern.get("inputs", "")) != len(inputs) or len(pattern.get("outputs", "")) != len(outputs):
            fail("a pattern does not fit the netlist")

    vectors = []
    compares = 0

    def vector(values, expected):
        nonlocal compares
        compares += sum(1 for bit in expected.values() if bit != "x")
        vectors.append("".join(values[name] for name in INPUT_ORDER) + "_"
                       + "".join(expected.get(name, "x") for name in OUTPUT_ORDER))

    # Each load also unloads the previous capture. The bit for flop k of a
    # chain enters k cycles before the end of the load, inverted as the
    # chain inverts it on the way.
    previous = None
    for pattern in patterns + [None]:
        base = dict(zip(inputs, pattern["inputs"])) if pattern else {name: "0" for name in inputs}
        base.update({"core_rst_n": "1", "ring_rst_n": "1", "test_mode": "1", "scan_en": "1"})
        for cycle in range(longest):
            values = dict(base)
            expected = {}
            for index, chain in enumerate(chains):
                length = len(chain["flops"])
                position = longest - 1 - cycle
                bit = "0"
                if pattern and position < length:
                    state = int(pattern["state"][chain["flops"][position]])
                    bit = str(state ^ chain["parity"][position])
                values[f"scan_in[{index}]"] = bit
                position = length - 1 - cycle
                if previous and position >= 0:
                    captured = previous["next"][chain["flops"][position]]
                    if captured != "x":
                        captured = str(int(captured) ^ chain["out_parity"] ^ chain["parity"][position])
                    expected[f"scan_out[{index}]"] = captured
            vector(values, expected)
        if pattern is None:
            break
        values = dict(zip(inputs, pattern["inputs"]))
        for name, value in CLOCKS.items():
            if values[name] != value:
                fail(f"the pattern drives {name} to {values[name]}")
        vector(values, dict(zip(outputs, pattern["outputs"])))
        previous = pattern

    with open(args.vectors, "w") as out:
        out.write("\n".join(vectors) + "\n")
    with open(args.package, "w") as out:
        out.write("`timescale 1ns/1ps\n\npackage capture_vectors;\n")
        out.write(f"  localparam int    VECTORS  = {len(vectors)};\n")
        out.write(f"  localparam int    COMPARES = {compares};\n")
        out.write(f"  localparam int    PATTERNS = {len(patterns)};\n")
        out.write(f"  localparam string FILE     = \"{args.vectors}\";\n")
        out.write("endpackage\n")
    print(f"capture_vectors: {len(patterns)} patterns, {len(vectors)} cycles, {compares} bits to compare")


if __name__ == "__main__":
    main()
