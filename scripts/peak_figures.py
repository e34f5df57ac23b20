#!/usr/bin/env python3
# ==============================================================================
#  peak_figures.py             Activity and power of the peak-load window
# ==============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

CLOCK_PIN = "core_clk"
BANKS = 12

# Bank datapath pins by group, matched on the netlist's flat pin names
DATAPATH = (
    ("SRAM read data (A_DOUT)", r"g_bank\[\d+\]\.u_hist_bank\.u_sram\.u_macro\.A_DOUT\[\d+\]"),
    ("read data register (rd_data)", r"g_bank\[\d+\]\.u_hist_bank\.rd_data\[\d+\]\$_DFF_P_\.Q"),
    ("increment (new_count)", r"g_bank\[\d+\]\.u_hist_bank\.forward_count\[\d+\]\$_DFF_P_\.D"),
    ("SRAM write data (A_DIN)", r"g_bank\[\d+\]\.u_hist_bank\.u_sram\.u_macro\.A_DIN\[\d+\]"),
    ("SRAM address (A_ADDR)", r"g_bank\[\d+\]\.u_hist_bank\.u_sram\.u_macro\.A_ADDR\[\d+\]"),
)


def fail(text):
    print(f"peak_figures: FAIL {text}")
    sys.exit(1)


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_activity(path):
    """Transitions a second of each pin, by its flat name."""
    rates = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            match = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', line.strip())
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        fail(f"{path} holds no pin activity")
    if CLOCK_PIN not in rates or rates[CLOCK_PIN] <= 0:
        fail(f"{path} gives no activity of {CLOCK_PIN}")
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off command's output folder of the design")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the added macro power")
    parser.add_argument("--prefix", default="", help="instance prefix of the level, such as u_core.")
    args = parser.parse_args()
    prefix = re.escape(args.prefix)
    folder = Path(args.signoff)

    # Window, as the power check counted it. A run with --only power,ir has no
    # bench figures, and the rate is then left out.
    try:
        report = json.loads("\n".join(read_lines(folder / "report.json")))
        figures = report["figures"]
        notes = report["checks"]["power"]["notes"]
    except (ValueError, KeyError) as error:
        fail(f"cannot read the figures of {folder / 'report.json'}: {error}")
    wanted = ("workload_ns", "power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "leakage_power_mw")
    missing = [name for name in wanted if name not in figures]
    if missing:
        fail(f"report.json has no {', '.join(missing)}")
    window = next((match.groups() for match in (re.search(r"activity is counted from (\S+) to (\S+) ns", note)
                                                for note in notes) if match), None)
    if "bench_power_from_ns" in figures and "bench_power_to_ns" in figures:
        window = (figures["bench_power_from_ns"], figures["bench_power_to_ns"])
    if not window:
        fail(f"the power check of {folder / 'report.json'} gives no window")
    rates = read_activity(folder / "activity" / "activity.tcl")
    period_ns = 2e9 / rates[CLOCK_PIN]
    cycles = figures["workload_ns"] / period_ns
    rate = (f"the run takes {figures['bench_events_per_kcycle']:.0f} events per 1,000 cycles over its frames"
            if "bench_events_per_kcycle" in figures else "the bench check was not run")
    print(f"peak_figures: window {float(window[0]):.0f} to {float(window[1]):.0f} ns, "
          f"{cycles:.0f} cycles of {period_ns:.3f} ns; {rate}")

    # Annotation
    pins = re.search(r"^PINS (\d+)", "\n".join(read_lines(folder / "power" / "power.log")), re.M)
    if not pins:
        fail(f"{folder / 'power' / 'power.log'} gives no pin count")
    unannotated = sum(1 for line in read_lines(folder / "power" / "unannotated.txt") if line.strip())
    total = int(pins.group(1))
    print(f"peak_figures: {total - unannotated} of {total} cell pins annotated "
          f"({100.0 * (total - unannotated) / total:.1f}%)")

    # Bank datapath against the clock
    for title, pattern in DATAPATH:
        found = [rate for name, rate in rates.items() if re.fullmatch(prefix + pattern, name)]
        if not found:
            fail(f"no pin of the {title} in the activity ({args.prefix}{pattern})")
        per_cycle = [rate * period_ns * 1e-9 for rate in found]
        moving = [value for value in per_cycle if value > 0]
        mean = sum(per_cycle) / len(per_cycle)
        print(f"peak_figures: {title}: {len(found)} pins, {len(moving)} toggle; "
              f"{mean:.3f} transitions a pin a cycle, {mean * BANKS:.2f} an event of its bank, "
              f"at most {max(per_cycle) * BANKS:.2f}")

    # Power by group
    try:
        config = tomllib.loads("\n".join(read_lines(args.config)))
    except ValueError as error:
        fail(f"cannot read {args.config}: {error}")
    added = config.get("power", {}).get("macro_mw", {})
    cells = {}
    bank_mw = 0.0
    count_mw = 0.0
    bank_cells = 0
    for line in read_lines(folder / "power" / "instances.tsv")[1:]:
        fields = line.split("\t")
        cells[fields[1]] = cells.get(fields[1], 0) + 1
        if fields[1] not in added and re.match(prefix + r"g_bank\[\d+\]\.", fields[0]):
            bank_cells += 1
            bank_mw += 1e3 * float(fields[-1])
            if re.match(prefix + r"g_bank\[\d+\]\.u_hist_bank\.(rd_data|forward_count)\[", fields[0]):
                count_mw += 1e3 * float(fields[-1])
    if not bank_cells:
        fail(f"no instance of a bank ({args.prefix}g_bank[N]) in {folder / 'power' / 'instances.tsv'}")
    added_mw = sum(value * cells.get(name, 0) for name, value in added.items())
    print(f"peak_figures: power {figures['power_mw']:.2f} mW: clock tree {figures['clock_power_mw']:.2f}, "
          f"registers {figures['sequential_power_mw']:.2f}, logic {figures['combinational_power_mw']:.2f}, "
          f"SRAMs {figures['macro_power_mw']:.2f} (timer {figures['macro_power_mw'] - added_mw:.2f}, "
          f"added by the configuration {added_mw:.2f}); leakage {figures['leakage_power_mw']:.3f}")
    print(f"peak_figures: bank cells {bank_mw:.2f} mW, of which the count registers (rd_data, forward_count) "
          f"{count_mw:.2f} mW")
    print(f"peak_figures: {figures['power_mw'] / 1.2:.2f} mA a rail at 1.2 V, "
          f"{1.25 * figures['power_mw']:.2f} mW at 1.25 times")


if __name__ == "__main__":
    main()
