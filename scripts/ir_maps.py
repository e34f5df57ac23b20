#!/usr/bin/env python3
# ==============================================================================
#  ir_maps.py                  IR drop map of each rail
# ==============================================================================

import argparse
import csv
import sys
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np

SUPPLY = 1.2
RAILS = ("VDD", "VSS")
TILE_UM = 20.0


def fail(text):
    print(f"ir_maps: FAIL {text}")
    sys.exit(1)


def read_rail(path, rail):
    if not path.is_file():
        fail(f"{path} is missing")
    xs, ys, drops = [], [], []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        for column in ("Voltage", "X location", "Y location"):
            if column not in (reader.fieldnames or []):
                fail(f"{path} has no column {column}")
        for row in reader:
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (TypeError, ValueError):
                fail(f"{path}: unparsed line {reader.line_num}")
            xs.append(x)
            ys.append(y)
            drops.append(1e3 * (SUPPLY - volts if rail == "VDD" else volts))
    if not drops:
        fail(f"{path} holds no pins")
    return np.array(xs), np.array(ys), np.array(drops)


def draw(rail, xs, ys, drops, output):
    # Worst drop of each tile, so that a single hot pin stays visible
    columns = max(1, int(np.ceil((xs.max() - xs.min()) / TILE_UM)))
    rows = max(1, int(np.ceil((ys.max() - ys.min()) / TILE_UM)))
    column = np.minimum(((xs - xs.min()) / TILE_UM).astype(int), columns - 1)
    row = np.minimum(((ys - ys.min()) / TILE_UM).astype(int), rows - 1)
    tiles = np.full((rows, columns), np.nan)
    np.fmax.at(tiles, (row, column), drops)

    figure, axes = plt.subplots(figsize=(8, 4.6), dpi=100)
    extent = (xs.min(), xs.min() + columns * TILE_UM, ys.min(), ys.min() + rows * TILE_UM)
    image = axes.imshow(tiles, origin="lower", extent=extent, cmap="inferno", interpolation="nearest",
                        vmin=0.0, vmax=max(drops.max(), 1e-3))
    worst = int(np.argmax(drops))
    axes.plot(xs[worst], ys[worst], marker="+", color="cyan", markersize=12)
    axes.set_title(f"serow_rue {rail}: static drop, worst {drops.max():.2f} mV "
                   f"({100 * drops.max() / (1e3 * SUPPLY):.2f}% of {SUPPLY} V)")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_aspect("equal")
    bar = figure.colorbar(image, ax=axes, shrink=0.8)
    bar.set_label("drop (mV)")
    figure.tight_layout()
    figure.savefig(output)
    plt.close(figure)
    return drops.max()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder of NET.voltage.csv")
    parser.add_argument("--output", required=True, help="folder for the pictures")
    args = parser.parse_args()

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    words = []
    for rail in RAILS:
        xs, ys, drops = read_rail(Path(args.ir) / f"{rail}.voltage.csv", rail)
        worst = draw(rail, xs, ys, drops, output / f"ir_{rail}.png")
        words.append(f"{rail} worst {worst:.2f} mV")
    print(f"ir_maps: {', '.join(words)}, pictures in {output}")


if __name__ == "__main__":
    main()
