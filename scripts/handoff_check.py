#!/usr/bin/env python3
# ==============================================================================
#  handoff_check.py            Hand-off views against the routed block
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Library conditions that each corner's view must carry
CORNERS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

failures = []


def fail(text):
    # A swapped view differs at every arc, so only the first lines are printed.
    failures.append(text)
    if len(failures) <= 40:
        print(f"check_handoff: FAIL {text}")


def stop(text):
    print(f"check_handoff: FAIL {text}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


def pairs(values, option):
    result = {}
    for value in values:
        corner, _, path = value.partition("=")
        if corner not in CORNERS or not path:
            stop(f"{option} {value} is not CORNER=PATH with a corner of {', '.join(CORNERS)}")
        result[corner] = path
    if set(result) != set(CORNERS):
        stop(f"{option} must name each of {', '.join(CORNERS)}")
    return result


def rect(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def inside(inner, outer, margin=1e-6):
    return (outer[0] - margin <= inner[0] and outer[1] - margin <= inner[1]
            and inner[2] <= outer[2] + margin and inner[3] <= outer[3] + margin)


# ------------------------------------------------------------------------------
#  LEF abstract
# ------------------------------------------------------------------------------
def read_lef(path, design):
    text = read(path)
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        stop(f"{path} has no MACRO {design}")
    lines = [line.strip() for line in macro.group(1).splitlines() if line.strip() and not line.strip().startswith("#")]
    abstract = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": defaultdict(list)}
    pin = None
    section = None
    layer = None
    for line in lines:
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword == "SIZE":
            abstract["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            abstract["origin"] = (float(words[1]), float(words[2]))
        elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
            continue
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            abstract["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
            layer = None
        elif keyword == "PORT":
            section = "port"
            layer = None
        elif keyword == "END":
            section = {"port": "pin", "pin": None, "obs": None}.get(section)
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword.startswith("ANTENNA") or keyword in ("SHAPE", "CLASS"):
            continue
        elif keyword == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section in ("port", "obs") and layer and len(words) == 5:
            box = rect(*(float(word) for word in words[1:5]))
            if section == "port":
                pin["shapes"].append((layer, box))
            else:
                abstract["obstructions"][layer].append(box)
        else:
            stop(f"{path}: unparsed line in MACRO {design}: {line}")
    if abstract["size"] is None:
        stop(f"{path}: MACRO {design} has no SIZE")
    return abstract


# ------------------------------------------------------------------------------
#  DEF of the routed block
# ------------------------------------------------------------------------------
def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.S | re.M)
    if not found:
        stop(f"{path} has no {name} section")
    return found.group(1)


def statements(body):
    return [statement.split() for statement in re.split(r";\s*$", body, flags=re.M) if statement.strip()]


def points(words, start, scale):
    """Coordinates of '( x y )' groups from words[start] on, with '*' repeating the last value."""
    found = []
    index = start
    last = None
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        values = words[index + 1:end]
        x = last[0] if values[0] == "*" else float(values[0]) / scale
        y = last[1] if values[1] == "*" else float(values[1]) / scale
        last = (x, y)
        found.append(last)
        index = end + 1
    return found, index


def read_def(path):
    text = read(path)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        stop(f"{path} has no rectangular DIEAREA")
    layout = {"die": rect(*(float(value) / scale for value in die.groups())), "pins": {},
              "shapes": defaultdict(list), "layers": set()}

    # Pins, with the shape of each port placed
    for words in statements(section(text, "PINS", path)):
        if words[0] != "-":
            stop(f"{path}: unparsed pin statement {' '.join(words[:4])}")
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        layout["pins"][words[1]] = pin
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                (corner0, corner1), after = points(words, index + 2, scale)
                shapes.append((words[index + 1], corner0 + corner1))
                index = after - 1
            elif word in ("FIXED", "PLACED", "COVER"):
                (origin,), after = points(words, index + 1, scale)
                turn = ORIENTATIONS.get(words[after])
                if turn is None:
                    stop(f"{path}: pin {words[1]} has the orientation {words[after]}")
                for layer, (x0, y0, x1, y1) in shapes:
                    (a, b), (c, d) = turn(x0, y0), turn(x1, y1)
                    pin["shapes"].append((layer, rect(a + origin[0], b + origin[1], c + origin[0], d + origin[1])))
                shapes = []
                index = after
            elif word in ("POLYGON", "VIA"):
                stop(f"{path}: pin {words[1]} has a {word} shape")
            index += 1
        if shapes:
            stop(f"{path}: pin {words[1]} has a shape without a place")

    # Generated vias, as the extent of their metal on each layer
    vias = {}
    for words in statements(section(text, "VIAS", path)):
        name = words[1]
        fields = {}
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                end = index + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                fields[key] = words[index + 2:end]
                index = end
            else:
                index += 1
        if set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}:
            stop(f"{path}: via {name} has fields {sorted(fields)}")
        cut_x, cut_y = (float(value) / scale for value in fields["CUTSIZE"])
        space_x, space_y = (float(value) / scale for value in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (float(value) / scale for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields["ROWCOL"])
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        bottom, _, top = fields["LAYERS"]
        vias[name] = [(bottom, half_x + bottom_x, half_y + bottom_y), (top, half_x + top_x, half_y + top_y)]

    # Supply wiring
    for words in statements(section(text, "SPECIALNETS", path)):
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words) \
                    and words[index + 1] not in ("(", "+"):
                layer = words[index + 1]
                width = float(words[index + 2]) / scale
                index += 3
                if words[index:index + 2] == ["+", "SHAPE"]:
                    index += 3
                path_points, index = points(words, index, scale)
                if index < len(words) and words[index] in vias:
                    x, y = path_points[-1]
                    for via_layer, half_x, half_y in vias[words[index]]:
                        layout["shapes"][via_layer].append(rect(x - half_x, y - half_y, x + half_x, y + half_y))
                        layout["layers"].add(via_layer)
                    continue
                if len(path_points) < 2:
                    stop(f"{path}: unparsed supply wire near {' '.join(words[index - 5:index + 3])}")
                layout["layers"].add(layer)
                for (x0, y0), (x1, y1) in zip(path_points, path_points[1:]):
                    half = width / 2
                    if x0 == x1:
                        layout["shapes"][layer].append(rect(x0 - half, y0, x1 + half, y1))
                    elif y0 == y1:
                        layout["shapes"][layer].append(rect(x0, y0 - half, x1, y1 + half))
                    else:
                        stop(f"{path}: diagonal supply wire on {layer}")
                continue
            if words[index] in ("RECT", "POLYGON"):
                stop(f"{path}: supply {words[index]} shapes are not read")
            index += 1

    # Signal wiring, by its points; the wires are narrow against any margin
    for words in statements(section(text, "NETS", path)):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(words) and words[index + 1] != "(":
                layer = words[index + 1]
                layout["layers"].add(layer)
                found, _ = points(words, index + 2, scale)
                for x, y in found:
                    layout["shapes"][layer].append((x, y, x, y))
    return layout


# ------------------------------------------------------------------------------
#  Liberty header and figure files
# ------------------------------------------------------------------------------
def library_conditions(path):
    text = read(path)
    values = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"^\s*{key}\s*:\s*(-?[\d.]+)\s*;", text, re.M)
        if not found:
            stop(f"{path} has no {key}")
        values[key] = float(found.group(1))
    name = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    return (name.group(1) if name else None), values["nom_voltage"], values["nom_temperature"]


def read_figures(path, session):
    figures = {}
    notes = []
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if words and words[0] == "note":
            notes.append(" ".join(words[1:]))
            continue
        if len(words) != 4:
            stop(f"{path}:{number}: unparsed line {line!r}")
        value = None if words[3] == "none" else float(words[3])
        figures[tuple(words[:3])] = value
    kinds = {key[0] for key in figures}
    for kind in ("setup", "hold", "output_max", "output_min", "latency"):
        if kind not in kinds:
            stop(f"{path}: the {session} session gave no {kind} figure")
    return figures, notes


# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--liberty", action="append", required=True, help="CORNER=FILE")
parser.add_argument("--block", action="append", required=True, help="CORNER=FILE, figures of the routed block")
parser.add_argument("--view", action="append", required=True, help="CORNER=FILE, figures of the view")
parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
args = parser.parse_args()

libraries = pairs(args.liberty, "--liberty")
blocks = pairs(args.block, "--block")
views = pairs(args.view, "--view")

# Outline and pins
abstract = read_lef(args.lef, args.design)
layout = read_def(args.def_file)
die = layout["die"]
size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
if abstract["size"] != size or abstract["origin"] != (die[0], die[1]):
    fail(f"LEF size {abstract['size']} at {abstract['origin']}, DEF die {size} at {die[:2]}")

moved = []
for name in sorted(set(abstract["pins"]) | set(layout["pins"])):
    lef_pin = abstract["pins"].get(name)
    def_pin = layout["pins"].get(name)
    if lef_pin is None or def_pin is None:
        fail(f"pin {name} is only in the {'DEF' if lef_pin is None else 'LEF'}")
        continue
    if (lef_pin["direction"], lef_pin["use"]) != (def_pin["direction"], def_pin["use"]):
        fail(f"pin {name} is {lef_pin['direction']} {lef_pin['use']} in the LEF, "
             f"{def_pin['direction']} {def_pin['use']} in the DEF")
    lef_shapes = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in lef_pin["shapes"])
    def_shapes = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in def_pin["shapes"])
    if lef_shapes != def_shapes:
        offset = max((max(abs(a - b) for a, b in zip(lef_box, def_box))
                      for (_, lef_box), (_, def_box) in zip(lef_shapes, def_shapes)), default=0.0)
        layers = sorted({layer for layer, _ in lef_shapes} ^ {layer for layer, _ in def_shapes})
        if len(lef_shapes) != len(def_shapes):
            fail(f"pin {name} has {len(lef_shapes)} shapes in the LEF and {len(def_shapes)} in the DEF")
        elif layers:
            fail(f"pin {name} lies on {' '.join(layers)} in one of the LEF and the DEF")
        else:
            fail(f"pin {name} is up to {offset:.3f} um from its place in the DEF")
        moved.append(name)
pin_shapes = sum(len(pin["shapes"]) for pin in layout["pins"].values())

# Obstructions: every layer the block draws on, covering all but its pins
routing_layers = {layer for layer in layout["layers"] if not re.match(r"^(Via|TopVia|Cont)", layer)}
obstructed = set(abstract["obstructions"])
if obstructed != routing_layers:
    fail(f"obstructions on {' '.join(sorted(obstructed))}, the DEF draws on {' '.join(sorted(routing_layers))}")
uncovered = {}
for layer in sorted(obstructed & routing_layers):
    covers = abstract["obstructions"][layer]
    pins_here = [box for pin in layout["pins"].values() for pin_layer, box in pin["shapes"] if pin_layer == layer]
    outside = [box for box in layout["shapes"][layer]
               if not any(inside(box, cover) for cover in covers) and not any(inside(box, pin) for pin in pins_here)]
    if outside:
        uncovered[layer] = len(outside)
        fail(f"{len(outside)} shapes on {layer} lie outside its obstruction, such as {outside[0]}")
open_layers = [layer for layer in sorted(obstructed)
               if not any(inside(die, cover) for cover in abstract["obstructions"][layer])]
print(f"check_handoff: LEF {size[0]} x {size[1]} um, {len(layout['pins'])} pins with {pin_shapes} shapes against "
      f"the DEF, {len(moved)} differ; obstructions on {len(obstructed)} layers, "
      f"{sum(len(layout['shapes'][layer]) for layer in obstructed)} shapes checked; "
      f"open outside the grid on {', '.join(open_layers) or 'no layer'}")
for layer in open_layers:
    boxes = " ".join("({:.2f} {:.2f}) ({:.2f} {:.2f})".format(*box) for box in abstract["obstructions"][layer])
    print(f"check_handoff: {layer} obstructed over {boxes}")

# Library conditions
for corner, path in libraries.items():
    name, voltage, temperature = library_conditions(path)
    wanted = CORNERS[corner]
    if (voltage, temperature) != wanted or name != f"{args.design}_{corner}":
        fail(f"{corner} view {path} is library {name} at {voltage} V and {temperature} C, "
             f"not {args.design}_{corner} at {wanted[0]} V and {wanted[1]} C")

# Arcs and clock tree paths of each view against the block's own timing
view_figures = {}
for corner in CORNERS:
    block, notes = read_figures(blocks[corner], "block")
    view, _ = read_figures(views[corner], "view")
    view_figures[corner] = view
    worst = {}
    for key in sorted(set(block) | set(view)):
        if key not in block or key not in view:
            fail(f"{corner}: {' '.join(key)} only from the {'view' if key in view else 'block'}")
            continue
        if (block[key] is None) != (view[key] is None):
            fail(f"{corner}: {' '.join(key)} is {block[key]} in the block and {view[key]} in the view")
            continue
        if block[key] is None:
            continue
        difference = view[key] - block[key]
        if abs(difference) > args.tolerance:
            fail(f"{corner}: {' '.join(key)} is {view[key]:.5f} ns in the view and {block[key]:.5f} in the block")
        if key[0] not in worst or abs(difference) > abs(worst[key[0]][0]):
            worst[key[0]] = (difference, key)
    counts = defaultdict(int)
    for key, value in block.items():
        if value is not None:
            counts[key[0]] += 1
    print(f"check_handoff: {corner} view against the block: "
          + ", ".join(f"{kind} {counts[kind]} worst {round(1e3 * difference, 1) + 0.0:+.1f} ps ({key[1]} {key[2]})"
                      for kind, (difference, key) in sorted(worst.items())))
    for note in notes:
        print(f"check_handoff: {corner} block {note}")

# Fast view faster than the slow one at every output and clock tree path
slower = [key for key, value in view_figures["fast"].items()
          if key[0] in ("output_max", "output_min", "latency") and value is not None
          and view_figures["slow"].get(key) is not None and value >= view_figures["slow"][key]]
if slower:
    key = slower[0]
    fail(f"the fast view is not faster at {len(slower)} arcs, such as {' '.join(key)}: "
         f"{view_figures['fast'][key]:.5f} ns against {view_figures['slow'][key]:.5f} ns at slow")
else:
    key = ("output_max", "res_valid", "rise")
    if key in view_figures["fast"] and view_figures["fast"][key] is not None:
        print(f"check_handoff: fast view faster at every output and clock tree path, "
              f"res_valid {view_figures['fast'][key]:.3f} ns against {view_figures['slow'][key]:.3f} ns")

if failures:
    print(f"check_handoff: FAIL {len(failures)} difference{'s' if len(failures) > 1 else ''}, the first: {failures[0]}")
    sys.exit(1)
print(f"check_handoff: PASS views of {args.design} agree with the routed block within "
      f"{1e3 * args.tolerance:.0f} ps and with its DEF exactly")
