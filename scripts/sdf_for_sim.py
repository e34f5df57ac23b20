# ==============================================================================
#  sdf_for_sim.py              Timer SDF fitted to the kit's simulation models
# ==============================================================================
"""Rewrite the timer's SDF so that the kit's Verilog models take all of it.

The SRAM model checks its data, mask and address buses without a condition on
the data side and its mask on writes alone, and its read data has a second path
from A_BIST_CLK, which the Liberty view does not time. Negative check limits are
raised to zero, and wires to the block's output ports that round to no time at
all are raised to 1 ps (see tools/README.rst, section 7).
"""

import argparse
import re
import sys

CHECK = re.compile(r"^(\s*\((?:SETUP|HOLD|RECOVERY|REMOVAL|SETUPHOLD|RECREM) .*)$")
DATA_CONDITION = re.compile(r"\((SETUP|HOLD) \(COND \S+ \(((?:pos|neg)edge [^()]+)\)\) ")
MASK_CHECK = re.compile(r"\((SETUP|HOLD) \(((?:pos|neg)edge A_(BIST_)?BM\[\d+\])\) \(COND A_(BIST_)?RW_ACCESS ")
READ_PATH = re.compile(r"^(\s*)\(IOPATH A_CLK (A_DOUT\[\d+\]) (.*)$")
LIMIT = re.compile(r"\((-?[0-9.]*):(-?[0-9.]*):(-?[0-9.]*)\)")
PORT_WIRE = re.compile(r"^(\s*\(INTERCONNECT \S+ [^\s/]+ )(.*)$")
PORT_WIRE_LEAST = 0.0005


def raise_negative(match):
    values = [value if not value.startswith("-") else "0.0000" for value in match.groups()]
    return "(" + ":".join(values) + ")"


def raise_short(match):
    values = [value if not value or float(value) >= PORT_WIRE_LEAST else "0.0010" for value in match.groups()]
    return "(" + ":".join(values) + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--cell", default="RM_IHPSG13_1P_256x64_c2_bm_bist", help="SRAM master of the level")
    arguments = parser.parse_args()

    counts = dict.fromkeys(["data_conditions", "mask_conditions", "read_paths", "limits_raised", "port_wires_raised"], 0)
    cell_type = None
    lines = []
    with open(arguments.input) as stream:
        for line in stream:
            found = re.match(r'\s*\(CELLTYPE "([^"]+)"\)', line)
            if found:
                cell_type = found.group(1)

            # SRAM checks and read paths
            if cell_type == arguments.cell:
                line, changed = DATA_CONDITION.subn(r"(\1 (\2) ", line)
                counts["data_conditions"] += changed
                line, changed = MASK_CHECK.subn(
                    lambda m: f"({m.group(1)} ({m.group(2)}) (COND A_{m.group(3) or ''}W_ACCESS ", line)
                counts["mask_conditions"] += changed
                path = READ_PATH.match(line)
                if path:
                    lines.append(line)
                    line = f"{path.group(1)}(IOPATH A_BIST_CLK {path.group(2)} {path.group(3)}\n"
                    counts["read_paths"] += 1

            # Wires to output ports under half a picosecond, which the
            # simulator drops as no delay and counts as not applied
            wire = PORT_WIRE.match(line)
            if wire:
                raised = wire.group(1) + LIMIT.sub(raise_short, wire.group(2)) + "\n"
                if raised != line:
                    counts["port_wires_raised"] += 1
                line = raised

            # Negative limits
            if CHECK.match(line):
                raised = LIMIT.sub(raise_negative, line)
                if raised != line:
                    counts["limits_raised"] += 1
                line = raised

            lines.append(line)

    if not counts["read_paths"] or not counts["data_conditions"]:
        print(f"sdf_for_sim: FAIL no {arguments.cell} entries in {arguments.input}")
        return 1
    with open(arguments.output, "w") as stream:
        stream.writelines(lines)
    print("sdf_for_sim: " + ", ".join(f"{name.replace('_', ' ')} {count}" for name, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
