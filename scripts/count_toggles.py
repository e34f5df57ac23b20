#!/usr/bin/env python3
# ==============================================================================
#  count_toggles.py            Toggles of the bank count bits in a dump
# ==============================================================================

import argparse
import re
import sys

COUNT_BITS = 16
UPPER_FROM = 9
BANKS = 12

# Group, pattern of the full name of a signal (bank, then the bit where the
# name holds one), and its width in bits
GROUPS = [
    ("Macro read data (A_DOUT)", r"g_bank\[(\d+)\]\.u_hist_bank\.u_sram\.u_macro\.A_DOUT$", 64),
    ("Macro write data (A_DIN)", r"g_bank\[(\d+)\]\.u_hist_bank\.u_sram\.u_macro\.A_DIN$", 64),
    ("Read data register (rd_data)", r"g_bank\[(\d+)\]\.u_hist_bank\.rd_data(?:\[(\d+)\]\$_DFF_P_\.Q)?$", 64),
    ("Increment register (forward_count)",
     r"g_bank\[(\d+)\]\.u_hist_bank\.forward_count(?:\[(\d+)\]\$_DFF_P_\.Q)?$", 16),
]


def fail(text):
    print(f"count_toggles: FAIL {text}")
    sys.exit(1)


def read_dump(path):
    """Transitions of each bit of each group, keyed by group, bank and bit,
    and the dumped time in the dump's unit with that unit in ns."""
    patterns = [(name, re.compile(pattern), width) for name, pattern, width in GROUPS]
    signals = {}
    scope = []
    unit_ns = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    for line in stream:
        if line.startswith("$scope"):
            scope.append(line.split()[2].replace("\\", ""))
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            fields = line.split()
            size = int(fields[2])
            full = ".".join(scope + [fields[4].replace("\\", "")])
            for name, pattern, width in patterns:
                match = pattern.search(full)
                if not match:
                    continue
                bank = int(match.group(1))
                if match.lastindex == 2 and match.group(2) is not None:
                    bits = [int(match.group(2))]
                elif size == width:
                    bits = list(range(width))
                else:
                    fail(f"{full} has {size} bits, not {width}")
                signals.setdefault(fields[3], []).append((name, bank, bits))
        elif line.startswith("$timescale"):
            match = re.match(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", line)
            if not match:
                fail(f"{path}: unparsed time scale: {line.strip()}")
            unit_ns = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
        elif line.startswith("$enddefinitions"):
            break
    if unit_ns is None:
        fail(f"{path} has no time scale")

    toggles = {}
    for entries in signals.values():
        for name, bank, bits in entries:
            for bit in bits:
                toggles[(name, bank, bit)] = 0
    values = {}
    first = None
    last = None
    for line in stream:
        if line.startswith("$dumpoff"):
            break
        if line.startswith("#"):
            time = int(line[1:])
            first = time if first is None else first
            last = time
            continue
        if line[0] in "bB":
            value, code = line[1:].split()
        elif line[0] in "01xzXZ":
            value, code = line[0], line[1:].strip()
        else:
            continue
        if code not in signals:
            continue
        old = values.get(code)
        values[code] = value
        if old is None:
            continue
        for name, bank, bits in signals[code]:
            width = len(bits)
            new_bits = value.rjust(width, "x" if value[0] in "xXzZ" else "0")[::-1]
            old_bits = old.rjust(width, "x" if old[0] in "xXzZ" else "0")[::-1]
            for index, bit in enumerate(bits):
                if new_bits[index] in "01" and old_bits[index] in "01" and new_bits[index] != old_bits[index]:
                    toggles[(name, bank, bit)] += 1
    if first is None or last <= first:
        fail(f"{path} covers no time")
    return toggles, (last - first) * unit_ns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--least-per-event", type=float, default=0.5)
    parser.add_argument("--gated", action="append", default=[],
                        help="register of a group loaded through a gate of its own, reported but not held to the rule")
    args = parser.parse_args()
    unknown = [register for register in args.gated if not any(f"({register})" in name for name, _, _ in GROUPS)]
    if unknown:
        fail(f"no group of the register {', '.join(unknown)}")

    toggles, window_ns = read_dump(args.vcd)
    cycles = window_ns / args.period_ns
    print(f"count_toggles: {args.vcd}, {window_ns:.1f} ns, {cycles:.0f} cycles")

    # Each pin of every count must toggle, and each part of a group as a
    # whole at the rate given
    failures = []
    for name, _, width in GROUPS:
        for part, low, high in (("upper", UPPER_FROM, COUNT_BITS), ("lower", 0, UPPER_FROM)):
            pins = [(bank, bit) for bank in range(BANKS) for bit in range(width) if low <= bit % COUNT_BITS < high]
            missing = [pin for pin in pins if (name, *pin) not in toggles]
            if missing:
                failures.append(f"{name}: {len(missing)} pins of its {part} bits are not in the dump")
                continue
            counts = [toggles[(name, *pin)] for pin in pins]
            toggling = sum(1 for count in counts if count)
            print(f"count_toggles: {name}, {part} bits {low} to {high - 1}: {len(pins)} pins, {toggling} toggling, "
                  f"{sum(counts)} transitions, {sum(counts) / len(pins) / cycles:.3f} a pin a cycle, "
                  f"{BANKS * sum(counts) / len(pins) / cycles:.2f} a pin an event")
            per_event = BANKS * sum(counts) / len(pins) / cycles
            if any(f"({register})" in name for register in args.gated):
                continue
            if toggling < len(pins):
                static = sorted({bank for (bank, bit), count in zip(pins, counts) if not count})
                failures.append(f"{name}: {len(pins) - toggling} of {len(pins)} pins of the {part} bits never toggle "
                                f"(banks {', '.join(str(bank) for bank in static)})")
            elif per_event < args.least_per_event:
                failures.append(f"{name}: the {part} bits make {per_event:.2f} transitions a pin an event, "
                                f"fewer than {args.least_per_event}")
    if failures:
        fail("; ".join(failures))
    left_out = f", {', '.join(args.gated)} left out as gated" if args.gated else ""
    print(f"count_toggles: PASS every pin of every count toggles, "
          f"{args.least_per_event} transitions a pin an event or more{left_out}")


if __name__ == "__main__":
    main()
