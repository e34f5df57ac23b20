#!/usr/bin/env python3
# ==============================================================================
#  ir_maps.py                  IR drop map of each rail
# ==============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Rectangle

SUPPLY = 1.2
RAILS = {"VDD": "POWER", "VSS": "GROUND"}
TILE_UM = 20.0
HOT_SPOTS = 3
HOT_SPOT_APART_UM = 200.0
FILL_PREFIX = "FILLER"


def fail(text):
    print(f"ir_maps: FAIL {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
#  Layout: die, macros and supply taps
# ------------------------------------------------------------------------------
def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body, re.M)
            if re.search(r"^\s*CLASS\s+BLOCK", body, re.M) and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"no block macro in {', '.join(paths)}")
    return sizes


def read_layout(path, sizes):
    """Die box, macro boxes by instance and supply tap boxes by net, in um."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())

    macros = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            components.group(1) if components else "", re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / scale, int(y) / scale
            macros[name.replace("\\", "")] = (x0, y0, x0 + width, y0 + height)
    if not macros:
        fail(f"no placed macro in {path}")

    taps = {rail: [] for rail in RAILS}
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for pin in re.split(r"\n\s*-\s+", pins.group(1) if pins else ""):
        net = re.search(r"\+\s+NET\s+(\S+)", pin)
        use = re.search(r"\+\s+USE\s+(\S+)", pin)
        if not net or net.group(1) not in RAILS or not use or use.group(1) != RAILS[net.group(1)]:
            continue
        for dx0, dy0, dx1, dy1, x, y in re.findall(
                r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pin):
            taps[net.group(1)].append(((int(x) + int(dx0)) / scale, (int(y) + int(dy0)) / scale,
                                       (int(x) + int(dx1)) / scale, (int(y) + int(dy1)) / scale))
    for rail, boxes in taps.items():
        if not boxes:
            fail(f"{path} has no supply tap of {rail}")
    return die_box, macros, taps


# ------------------------------------------------------------------------------
#  Pin voltages
# ------------------------------------------------------------------------------
def read_rail(path, rail, macros):
    """Drops in mV of the cell pins, and of each macro terminal by macro."""
    if not path.is_file():
        fail(f"{path} is missing")
    cells = []
    terminals = {}
    with open(path) as stream:
        reader = csv.DictReader(stream)
        for column in ("Instance", "Terminal", "Voltage", "X location", "Y location"):
            if column not in (reader.fieldnames or []):
                fail(f"{path} has no column {column}")
        for row in reader:
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (TypeError, ValueError):
                fail(f"{path}: unparsed line {reader.line_num}")
            drop = 1e3 * (SUPPLY - volts if rail == "VDD" else volts)
            name = row["Instance"].replace("\\", "")
            if name in macros:
                terminals.setdefault(name, {})[row["Terminal"]] = drop
            else:
                cells.append((x, y, drop, name))
    if not cells:
        fail(f"{path} holds no cell pins")
    missing = sorted(set(macros) - set(terminals))
    if missing:
        fail(f"{path} has no voltage for {len(missing)} macros, {missing[0]} first")
    return cells, terminals


def tap_currents(path, boxes):
    """Current in mA into each tap: the sum over the grid segments that join a
    node on the tap's TopMetal2 pin to a node off it."""
    if not path.is_file():
        fail(f"{path} is missing")

    def tap_of(layer, x, y):
        if layer == "TopMetal2":
            for index, (x0, y0, x1, y1) in enumerate(boxes):
                if x0 <= x <= x1 and y0 <= y <= y1:
                    return index
        return None

    currents = [0.0] * len(boxes)
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, [])
        if len(header) != 7 or header[-1] != "Current":
            fail(f"{path}: unexpected header {','.join(header)}")
        for fields in reader:
            try:
                first = tap_of(fields[0], float(fields[1]), float(fields[2]))
                second = tap_of(fields[3], float(fields[4]), float(fields[5]))
                amperes = float(fields[6])
            except (IndexError, ValueError):
                fail(f"{path}: unparsed line {reader.line_num}")
            if (first is None) != (second is None):
                currents[first if first is not None else second] += 1e3 * amperes
    return currents


def hot_spots(cells):
    """Worst pins of cells that draw current, each at least HOT_SPOT_APART_UM
    from a worse one."""
    spots = []
    for x, y, drop, name in sorted(cells, key=lambda cell: -cell[2]):
        if name.startswith(FILL_PREFIX):
            continue
        if all(np.hypot(x - other[0], y - other[1]) >= HOT_SPOT_APART_UM for other in spots):
            spots.append((x, y, drop, name))
            if len(spots) == HOT_SPOTS:
                break
    return spots


# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------
def draw(design, rail, cells, terminals, die, macros, taps, currents, label, output):
    xs = np.array([cell[0] for cell in cells])
    ys = np.array([cell[1] for cell in cells])
    drops = np.array([cell[2] for cell in cells])
    worst = max(drops.max(), max(max(values.values()) for values in terminals.values()))
    least = np.floor(10 * min(drops.min(), min(min(values.values()) for values in terminals.values()))) / 10

    # Worst drop of each tile, so that a single hot pin stays visible
    columns = max(1, int(np.ceil((die[2] - die[0]) / TILE_UM)))
    rows = max(1, int(np.ceil((die[3] - die[1]) / TILE_UM)))
    column = np.clip(((xs - die[0]) / TILE_UM).astype(int), 0, columns - 1)
    row = np.clip(((ys - die[1]) / TILE_UM).astype(int), 0, rows - 1)
    tiles = np.full((rows, columns), np.nan)
    np.fmax.at(tiles, (row, column), drops)

    figure, axes = plt.subplots(figsize=(12, 6.8), dpi=100)
    colours = plt.get_cmap("inferno")
    image = axes.imshow(tiles, origin="lower", cmap=colours, interpolation="nearest", vmin=least, vmax=worst,
                        extent=(die[0], die[0] + columns * TILE_UM, die[1], die[1] + rows * TILE_UM))

    # Macros filled with their worst terminal, the drop of each terminal written on them
    for name, (x0, y0, x1, y1) in macros.items():
        values = terminals[name]
        shade = (max(values.values()) - least) / (worst - least)
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor=colours(shade), edgecolor="white",
                                 linewidth=0.8))
        bank = re.search(r"g_bank\[(\d+)\]", name)
        title = f"bank {bank.group(1)}" if bank else name
        text = "\n".join([title] + [f"{terminal} {drop:.2f} mV" for terminal, drop in sorted(values.items())])
        axes.text((x0 + x1) / 2, (y0 + y1) / 2, text, ha="center", va="center", fontsize=6.5,
                  color="black" if shade > 0.6 else "white")

    # Supply taps of this rail, labelled outside the die
    margin = 0.06 * (die[3] - die[1])
    for (x0, y0, x1, y1), current in zip(taps[rail], currents):
        north = y0 > (die[1] + die[3]) / 2
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor="cyan", edgecolor="black", linewidth=0.6))
        axes.plot((x0 + x1) / 2, die[3] + margin / 3 if north else die[1] - margin / 3, marker="v" if north else "^",
                  markersize=8, color="tab:blue", clip_on=False)
        axes.text((x0 + x1) / 2, die[3] + 0.75 * margin if north else die[1] - 0.75 * margin,
                  f"tap x {(x0 + x1) / 2:.0f}, {current:.2f} mA", ha="center", va="center", fontsize=7,
                  color="tab:blue")

    # Hot spots, numbered from the worst
    spots = hot_spots(cells)
    for number, (x, y, drop, name) in enumerate(spots, 1):
        axes.plot(x, y, marker="o", markersize=9, markerfacecolor="none", markeredgecolor="lime", markeredgewidth=1.5)
        axes.annotate(f"{number}: {drop:.2f} mV", (x, y), xytext=(8, 8), textcoords="offset points", fontsize=7.5,
                      color="lime")

    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1] - margin, die[3] + margin)
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, edgecolor="black",
                             linewidth=0.8))
    heading = (f"{design} {rail}: static drop at the peak load, worst {worst:.2f} mV "
               f"({100 * worst / (1e3 * SUPPLY):.2f}% of {SUPPLY} V)")
    axes.set_title(heading + (f"\n{label}" if label else ""), fontsize=10)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_aspect("equal")
    bar = figure.colorbar(image, ax=axes, shrink=0.7)
    bar.set_label("drop (mV)")
    figure.tight_layout()
    figure.savefig(output)
    plt.close(figure)
    return worst, spots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder of NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the macros")
    parser.add_argument("--label", default="", help="second title line, the run that made the voltages")
    parser.add_argument("--output", required=True, help="folder for the pictures")
    parser.add_argument("--design", default="serow_rue", help="level named in the titles")
    args = parser.parse_args()

    die, macros, taps = read_layout(args.def_file, read_macro_sizes(args.lef))
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for rail in RAILS:
        cells, terminals = read_rail(Path(args.ir) / f"{rail}.voltage.csv", rail, macros)
        currents = tap_currents(Path(args.ir) / f"{rail}.current.csv", taps[rail])
        worst, spots = draw(args.design, rail, cells, terminals, die, macros, taps, currents, args.label,
                            output / f"ir_{rail}.png")
        print(f"ir_maps: {rail} worst {worst:.2f} mV ({100 * worst / (1e3 * SUPPLY):.2f}%), "
              f"{len(macros)} macros, {len(taps[rail])} taps carrying {sum(currents):.2f} mA: "
              + ", ".join(f"{current:.2f} at x {(box[0] + box[2]) / 2:.0f}" for box, current in zip(taps[rail], currents)))
        for number, (x, y, drop, name) in enumerate(spots, 1):
            print(f"ir_maps: {rail} hot spot {number}: {drop:.2f} mV at ({x:.1f}, {y:.1f}) {name}")
        for terminal in sorted({terminal for values in terminals.values() for terminal in values}):
            drops = {name: values[terminal] for name, values in terminals.items() if terminal in values}
            hottest = max(drops, key=drops.get)
            print(f"ir_maps: {rail} macro pins {terminal}: {min(drops.values()):.2f} to {drops[hottest]:.2f} mV, "
                  f"worst {hottest}")
    print(f"ir_maps: pictures in {output}")


if __name__ == "__main__":
    main()
