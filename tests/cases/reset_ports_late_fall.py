# ==============================================================================
#  reset_ports_late_fall.py    The fall of res_valid 3 ns late
# ==============================================================================
# expect: res_valid
"""Add 3 ns to the falling delay of the cell that drives the port res_valid.

The driver is found through the wire that ends at the port, so the case holds
for any instance names of a new synthesis.
"""

import argparse
import re
import sys

PORT = "res_valid"
LATE_NS = 3.0
PATH = re.compile(r"\(IOPATH (\S+) (\S+) \(([^()]*)\) \(([^()]*)\)\)")


def later(triple):
    return ":".join(f"{float(value) + LATE_NS:.4f}" if value else "" for value in triple.split(":"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.input) as stream:
        lines = stream.readlines()

    # Driver pin of the port's wire
    wire = re.compile(r"\s*\(INTERCONNECT (\S+) " + re.escape(PORT) + r" ")
    sources = [found.group(1) for found in map(wire.match, lines) if found]
    if len(sources) != 1 or "/" not in sources[0]:
        sys.exit(f"reset_ports_late_fall: FAIL {len(sources)} wires end at {PORT}")
    instance, pin = sources[0].rsplit("/", 1)

    # Falling delays of every arc to that pin
    changed = []
    inside = False
    for index, line in enumerate(lines):
        if line.lstrip().startswith("(INSTANCE"):
            inside = line.strip() == f"(INSTANCE {instance})"
        if not inside:
            continue
        for found in PATH.finditer(line):
            if found.group(2) == pin and found.group(4):
                arc = f"(IOPATH {found.group(1)} {pin} ({found.group(3)}) ({later(found.group(4))}))"
                line = line.replace(found.group(0), arc)
                changed.append(found.group(1))
        lines[index] = line
    if not changed:
        sys.exit(f"reset_ports_late_fall: FAIL no falling arc to {sources[0]}")

    with open(arguments.output, "w") as stream:
        stream.writelines(lines)
    print(f"{instance}, the driver of {PORT}, falls {LATE_NS:.3f} ns later at {pin} from {', '.join(changed)}")


if __name__ == "__main__":
    main()
