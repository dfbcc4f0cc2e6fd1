#!/usr/bin/env python3
"""Hand-off abstract with the keep-out open."""

import argparse
import re
import sys

OPEN_LAYERS = ("M1", "M2", "M3", "M4")
SUPPLY_LAYER = "M5"
SUPPLY_NETS = ("VDD", "VSS")
IMPLANT = re.compile(r"^(S?LVT|RVT)[NP]$")
METAL = re.compile(r"^M[0-9]+$")
KEEPOUT_PINS = [f"mon_ctrl_out[{bit}]" for bit in range(8)] + [f"mon_status_in[{bit}]" for bit in range(8)]
EDGE_PINS = [f"mon_ctrl_in[{bit}]" for bit in range(8)] + [f"mon_status_out[{bit}]" for bit in range(8)]


class AbstractError(Exception):
    pass


def to_units(text, dbu, where):
    try:
        value = float(text) * dbu
    except ValueError:
        raise AbstractError(f"{where}: not a number: {text}")
    if abs(value - round(value)) > 1e-6:
        raise AbstractError(f"{where}: {text} is off the {1.0 / dbu:g} um grid")
    return round(value)


def read_shapes(lines, start, dbu, closing, where):
    """Read LAYER and RECT statements up to the closing line; return (shapes, next index)."""
    shapes = []
    layer = None
    index = start
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words or words[0].startswith("#"):
            continue
        if words == closing:
            return shapes, index
        if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer is not None:
            box = tuple(to_units(word, dbu, f"{where}, line {index}") for word in words[1:5])
            if box[0] >= box[2] or box[1] >= box[3]:
                raise AbstractError(f"{where}, line {index}: empty rectangle")
            shapes.append((layer, box))
        else:
            raise AbstractError(f"{where}, line {index}: cannot read: {lines[index - 1].strip()}")
    raise AbstractError(f"{where}: no {' '.join(closing)} before the end of the file")


def read_lef(path):
    with open(path) as handle:
        lines = handle.read().splitlines()

    # Find the units and the one macro
    dbu = None
    macros = []
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4:
            dbu = int(words[2])
        if words[:1] == ["MACRO"] and len(words) == 2:
            macros.append((index, words[1]))
    if dbu is None:
        raise AbstractError(f"{path}: no DATABASE MICRONS")
    if len(macros) != 1:
        raise AbstractError(f"{path}: {len(macros)} macros, expected one")
    start, name = macros[0]

    # Read the pins and the obstructions
    pins = {}
    obstruction = None
    size = None
    index = start + 1
    while index < len(lines):
        words = lines[index].split()
        if words == ["END", name]:
            break
        if words[:1] == ["SIZE"]:
            size = (to_units(words[1], dbu, "SIZE"), to_units(words[3], dbu, "SIZE"))
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
            shapes = []
            index += 1
            while index < len(lines) and lines[index].split() != ["END", pin]:
                if lines[index].split() == ["PORT"]:
                    port, index = read_shapes(lines, index + 1, dbu, ["END"], f"{path}, pin {pin}")
                    shapes.extend(port)
                else:
                    index += 1
            if index >= len(lines):
                raise AbstractError(f"{path}: pin {pin} has no END")
            pins[pin] = shapes
        elif words == ["OBS"]:
            if obstruction is not None:
                raise AbstractError(f"{path}: two OBS sections")
            obs_start = index
            obstruction, index = read_shapes(lines, index + 1, dbu, ["END"], f"{path}, OBS")
            obs_end = index
            continue
        index += 1
    if index >= len(lines):
        raise AbstractError(f"{path}: macro {name} has no END")
    if size is None:
        raise AbstractError(f"{path}: macro {name} has no SIZE")
    if obstruction is None:
        raise AbstractError(f"{path}: macro {name} has no OBS section")
    return {"lines": lines, "dbu": dbu, "name": name, "size": size, "pins": pins,
            "obstruction": obstruction, "obs_span": (obs_start, obs_end)}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def subtract(box, hole):
    """Return box less hole as rectangles: the bands below and above, then left and right."""
    if not overlaps(box, hole):
        return [box]
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = max(hole[0], x0), max(hole[1], y0), min(hole[2], x1), min(hole[3], y1)
    pieces = [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, hy0, hx0, hy1), (hx1, hy0, x1, hy1)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def subtract_all(boxes, holes):
    for hole in holes:
        boxes = [piece for box in boxes for piece in subtract(box, hole)]
    return boxes


def check_pins(lef, keepout):
    pins = lef["pins"]

    # Require the monitor's pins on both sides
    facing = [pin for pin in KEEPOUT_PINS if pins.get(pin)]
    if not facing:
        raise AbstractError("no keep-out-facing pins (mon_ctrl_out, mon_status_in)")
    missing = [pin for pin in KEEPOUT_PINS + EDGE_PINS if not pins.get(pin)]
    if missing:
        raise AbstractError(f"{len(missing)} monitor pins missing or without shapes: {' '.join(missing[:6])}")

    # Require each keep-out pin to touch the keep-out from outside
    for pin in KEEPOUT_PINS:
        for layer, box in pins[pin]:
            touches = (box[0] <= keepout[2] and box[2] >= keepout[0] and box[1] <= keepout[3] and box[3] >= keepout[1])
            if overlaps(box, keepout) or not touches:
                raise AbstractError(f"pin {pin} on {layer} at {box} does not stand on the keep-out's edge")

    # Allow no pin shape below the supply layer and no signal pin in the keep-out
    for pin, shapes in pins.items():
        for layer, box in shapes:
            if overlaps(box, keepout) and (layer in OPEN_LAYERS or pin not in SUPPLY_NETS):
                raise AbstractError(f"pin {pin} has a {layer} shape in the keep-out at {box}")

    # Collect the supply shapes over the keep-out
    supply = {}
    for net in SUPPLY_NETS:
        supply[net] = [box for layer, box in pins.get(net, []) if layer == SUPPLY_LAYER and inside(box, keepout)]
        if not supply[net]:
            raise AbstractError(f"no {net} shapes on {SUPPLY_LAYER} over the keep-out")
    return supply


def supply_holes(supply, spacing, keepout):
    """Return the openings of the supply layer: each shape widened on its long sides by the spacing."""
    holes = []
    for boxes in supply.values():
        for x0, y0, x1, y1 in boxes:
            if y1 - y0 >= x1 - x0:
                hole = (x0 - spacing, y0, x1 + spacing, y1)
            else:
                hole = (x0, y0 - spacing, x1, y1 + spacing)
            holes.append((max(hole[0], keepout[0]), max(hole[1], keepout[1]),
                          min(hole[2], keepout[2]), min(hole[3], keepout[3])))
    return sorted(holes)


def carve(lef, keepout, holes):
    layers = {}
    for layer, box in lef["obstruction"]:
        layers.setdefault(layer, []).append(box)
    for layer in OPEN_LAYERS:
        if layer not in layers:
            raise AbstractError(f"no {layer} obstruction to open")
    if SUPPLY_LAYER not in layers:
        raise AbstractError(f"no {SUPPLY_LAYER} obstruction")

    carved = {}
    for layer, boxes in layers.items():
        if layer in OPEN_LAYERS or IMPLANT.match(layer):
            carved[layer] = subtract_all(boxes, [keepout])
        elif layer == SUPPLY_LAYER:
            carved[layer] = subtract_all(boxes, holes)
        elif METAL.match(layer):
            carved[layer] = boxes
        else:
            raise AbstractError(f"obstruction on layer {layer}, which is neither metal nor implant")
    return carved


def units_text(value, dbu):
    digits = len(str(dbu)) - 1
    return f"{value / dbu:.{digits}f}".rstrip("0").rstrip(".") or "0"


def write_lef(lef, carved, source, path):
    dbu = lef["dbu"]
    obs_start, obs_end = lef["obs_span"]
    text = [f"# Generated by flow/abstract.py from {source}",
            "# M1 to M4 and the implant layers are open over the keep-out, and M5 over its supply pins"]
    text += lef["lines"][:obs_start + 1]
    for layer, boxes in carved.items():
        text.append(f"    LAYER {layer} ;")
        for box in boxes:
            text.append("     RECT  " + " ".join(units_text(value, dbu) for value in box) + " ;")
    text += lef["lines"][obs_end - 1:]
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Open the keep-out in a bloated abstract.")
    parser.add_argument("source", help="abstract with one obstruction over the block on every layer")
    parser.add_argument("output", help="hand-off abstract")
    parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="keep-out in um")
    parser.add_argument("--supply-spacing", type=float, required=True,
                        help="spacing in um that the supply layer asks beside a supply shape")
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.source)
        dbu = lef["dbu"]
        keepout = tuple(to_units(repr(value), dbu, "keep-out") for value in arguments.keepout)
        if not (0 <= keepout[0] < keepout[2] <= lef["size"][0] and 0 <= keepout[1] < keepout[3] <= lef["size"][1]):
            raise AbstractError(f"keep-out {arguments.keepout} does not lie in the block")
        spacing = to_units(repr(arguments.supply_spacing), dbu, "supply spacing")
        print(f"abstract: {lef['name']} from {arguments.source}, {len(lef['pins'])} pins, "
              f"{len(lef['obstruction'])} obstruction rectangles")

        supply = check_pins(lef, keepout)
        print(f"abstract: {len(KEEPOUT_PINS)} keep-out pins and {len(EDGE_PINS)} south-edge pins found")
        for net, boxes in supply.items():
            print(f"abstract: {net} has {len(boxes)} {SUPPLY_LAYER} shapes over the keep-out")

        holes = supply_holes(supply, spacing, keepout)
        carved = carve(lef, keepout, holes)
        for layer, boxes in carved.items():
            print(f"abstract: {layer} obstruction as {len(boxes)} rectangles")

        write_lef(lef, carved, arguments.source.split("/")[-1], arguments.output)
        print(f"abstract: wrote {arguments.output}")
    except (AbstractError, OSError) as error:
        print(f"abstract: ERROR {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
