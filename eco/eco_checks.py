#!/usr/bin/env python3
"""ECO checks against the frozen routed layout."""

import argparse
import collections
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_stream import DefError, component, skip_property, statements  # noqa: E402

MACRO_MASTERS = ("fakeram7_64x256", "fakeram7_128x64", "fakeregfile_128x64")
MACRO_COUNT = 19
SUPPLIES = ("VDD", "VSS")
LOW_LEVEL = 4
LEF_FILES = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef") + tuple(f"{master}.lef" for master in MACRO_MASTERS)
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
NET_VALUES = {"USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "NONDEFAULTRULE",
              "XTALK", "FREQUENCY", "SHIELDNET"}


# Library views

class Tech:
    def __init__(self):
        self.dbu = None
        self.layers = {}
        self.vias = {}
        self.sites = {}
        self.masters = {}

    def level(self, layer):
        found = self.layers.get(layer)
        return found[1] if found and found[0] == "ROUTING" else None


def read_lef(paths, tech):
    """Routing layers with their widths, vias, sites and cell sizes, in database units."""
    routing = sum(1 for kind, _, _ in tech.layers.values() if kind == "ROUTING")
    for path in paths:
        try:
            text = Path(path).read_text(encoding="latin-1")
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}")
        text = re.sub(r'"[^"]*"', lambda string: '""' + "\n" * string.group().count("\n"), text)
        block = None
        inner = []
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                    block = [words[0], words[1], None, None, []]
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                    block = [words[0], words[0], None, None, []]
                continue
            kind, name = block[0], block[1]
            if words[0] == "END" and not inner and words[1:] == [name]:
                if kind == "LAYER":
                    layer_type = block[2]
                    if layer_type == "ROUTING":
                        routing += 1
                        if block[3] is None:
                            raise DefError(f"{where}: routing layer {name} has no WIDTH")
                    tech.layers[name] = (layer_type, routing if layer_type == "ROUTING" else None, block[3])
                elif kind == "VIA":
                    tech.vias[name] = block[4]
                elif kind == "SITE":
                    if block[3] is None:
                        raise DefError(f"{where}: site {name} has no SIZE")
                    tech.sites[name] = block[3]
                elif kind == "MACRO":
                    tech.masters[name] = (block[2], block[3])
                block = None
                continue
            if kind == "MACRO":
                if words[0] in ("PIN", "OBS"):
                    inner.append(words[1] if words[0] == "PIN" else "")
                elif words[0] == "END" and inner and words[1:] == ([inner[-1]] if inner[-1] else []):
                    inner.pop()
                elif not inner and words[0] == "CLASS" and block[2] is None:
                    block[2] = words[1]
                elif not inner and words[0] == "SIZE":
                    block[3] = lef_size(tech, words, where)
            elif kind == "LAYER":
                if words[0] == "TYPE":
                    block[2] = words[1]
                elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
                    block[3] = lef_units(tech, words[1], where)
            elif kind == "VIA":
                if words[0] == "LAYER":
                    block[2] = words[1]
                elif words[0] == "RECT":
                    values = [word for word in words[1:] if word != ";"]
                    if values and values[0] == "MASK":
                        values = values[2:]
                    if len(values) != 4 or block[2] is None:
                        raise DefError(f"{where}: cannot read the via rectangle")
                    x0, y0, x1, y1 = (lef_units(tech, value, where) for value in values)
                    block[4].append((block[2], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif kind == "SITE" and words[0] == "SIZE":
                block[3] = lef_size(tech, words, where)
            elif kind == "UNITS" and words[:2] == ["DATABASE", "MICRONS"]:
                tech.dbu = int(words[2])
        if block is not None:
            raise DefError(f"{path}: {block[0]} {block[1]} is not closed")


def lef_units(tech, value, where):
    if tech.dbu is None:
        raise DefError(f"{where}: a size before the technology's UNITS")
    try:
        return round(float(value) * tech.dbu)
    except ValueError:
        raise DefError(f"{where}: cannot read the number '{value}'")


def lef_size(tech, words, where):
    if len(words) < 4 or words[2] != "BY":
        raise DefError(f"{where}: cannot read SIZE")
    return lef_units(tech, words[1], where), lef_units(tech, words[3].rstrip(";"), where)


# Geometry

def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def numbers(tokens, start, count, where):
    try:
        return [int(value) for value in tokens[start:start + count]]
    except ValueError:
        raise DefError(f"{where}: expected {count} numbers at '{' '.join(tokens[start:start + count])}'")


def rect_points(tokens, index, where):
    """Two points '( x y ) ( x y )' from index; the box and the index after them."""
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 5] != [")", "("] or tokens[index + 7:index + 8] != [")"]:
        raise DefError(f"{where}: expected two points at '{' '.join(tokens[index:index + 8])}'")
    x0, y0 = numbers(tokens, index + 1, 2, where)
    x1, y1 = numbers(tokens, index + 5, 2, where)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), index + 8


def def_via(tokens, tech, where):
    """Metal layers and box of a via defined in the DEF's VIAS section."""
    options = {}
    rects = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{where}: cannot read via {tokens[1]} at '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key == "RECT":
            layer = tokens[index]
            index += 1
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            box, index = rect_points(tokens, index, where)
            rects.append((layer, box))
        else:
            width = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                     "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key)
            if width is None:
                raise DefError(f"{where}: unknown via option + {key} on {tokens[1]}")
            options[key] = tokens[index:index + width]
            index += width
    if "VIARULE" in options:
        cut_x, cut_y = numbers(options["CUTSIZE"], 0, 2, where)
        space_x, space_y = numbers(options["CUTSPACING"], 0, 2, where)
        rows, columns = numbers(options["ROWCOL"], 0, 2, where)
        bottom_x, bottom_y, top_x, top_y = numbers(options["ENCLOSURE"], 0, 4, where)
        origin_x, origin_y = numbers(options.get("ORIGIN", ["0", "0"]), 0, 2, where)
        offset = numbers(options.get("OFFSET", ["0"] * 4), 0, 4, where)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        left, low = origin_x - width // 2, origin_y - height // 2
        bottom, cut, top = options["LAYERS"]
        rects = [(bottom, (left - bottom_x + offset[0], low - bottom_y + offset[1],
                           left + width + bottom_x + offset[0], low + height + bottom_y + offset[1])),
                 (cut, (left, low, left + width, low + height)),
                 (top, (left - top_x + offset[2], low - top_y + offset[3],
                        left + width + top_x + offset[2], low + height + top_y + offset[3]))]
    return via_shape(rects, tech, where)


def via_shape(rects, tech, where):
    if not rects:
        raise DefError(f"{where}: via without shapes")
    metals = sorted({layer for layer, _ in rects if tech.level(layer)}, key=tech.level)
    if not metals:
        raise DefError(f"{where}: via on no routing layer")
    return tuple(metals), union([box for _, box in rects])


# DEF reading

class Design:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.rows = collections.Counter()
        self.row_boxes = []
        self.pins = {}
        self.blockages = collections.Counter()
        self.blockage_list = []
        self.vias = {}
        self.via_cache = {}
        self.rules = {}
        self.components = 0
        self.masters = collections.Counter()
        self.macros = {}
        self.inside = []
        self.unplaced = []
        self.no_view = collections.Counter()
        self.special = {}
        self.supply_inside = []
        self.signal_inside = []
        self.routed = 0
        self.sections = set()


def read_design(path, tech, keepout=None):
    """Read one DEF; with a keep-out, also test its cells, rows and low metal against it."""
    design = Design(path)
    for section, line, tokens in statements(path):
        where = f"{path}:{line}"
        try:
            read_statement(design, section, tokens, tech, keepout, where)
        except (IndexError, KeyError, ValueError):
            raise DefError(f"{where}: cannot read the statement '{' '.join(tokens[:8])} ...'")
    for needed in ("DIEAREA", "ROW", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        if needed not in design.sections:
            raise DefError(f"{path}: no {needed} section")
    if "UNITS" not in design.header or design.header["UNITS"][-1] != str(tech.dbu):
        raise DefError(f"{path}: DEF units {design.header.get('UNITS')} differ from the LEF's {tech.dbu} per micron")
    return design


def read_statement(design, section, tokens, tech, keepout, where):
    """File one statement by its section."""
    if section is None:
        key = tokens[0]
        design.sections.add(key)
        if key == "ROW":
            design.rows[tuple(tokens[1:])] += 1
            if keepout:
                design.row_boxes.append((tokens[1], row_box(tokens, tech, where)))
        elif key in ("DIEAREA", "UNITS", "DESIGN"):
            design.header[key] = tuple(tokens[1:])
    elif section == "COMPONENTS":
        read_component(design, tokens, tech, keepout, where)
    elif section == "NETS":
        if keepout:
            read_net(design, tokens, tech, keepout, where, special=False)
    elif section == "SPECIALNETS":
        read_net(design, tokens, tech, keepout, where, special=True)
    elif section == "PINS":
        design.pins[tokens[1]] = tuple(tokens[2:])
    elif section == "BLOCKAGES":
        design.blockages[tuple(tokens[1:])] += 1
        design.blockage_list.append(read_blockage(tokens, where))
    elif section == "VIAS":
        design.vias[tokens[1]] = (tuple(tokens[2:]), def_via(tokens, tech, where))
    elif section == "NONDEFAULTRULES":
        design.rules[tokens[1]] = read_rule(tokens, where)


def row_box(tokens, tech, where):
    if len(tokens) < 6 or tokens[2] not in tech.sites:
        raise DefError(f"{where}: row on an unknown site")
    x, y = numbers(tokens, 3, 2, where)
    width, height = tech.sites[tokens[2]]
    if tokens[5] in TURNED:
        width, height = height, width
    count_x, count_y, step_x, step_y = 1, 1, 0, 0
    if len(tokens) > 6:
        if tokens[6] != "DO" or tokens[8] != "BY":
            raise DefError(f"{where}: cannot read the row")
        count_x, count_y = int(tokens[7]), int(tokens[9])
        if len(tokens) > 10:
            if tokens[10] != "STEP":
                raise DefError(f"{where}: cannot read the row step")
            step_x, step_y = numbers(tokens, 11, 2, where)
    return (x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height)


def read_component(design, tokens, tech, keepout, where):
    name, master, status, x, y, orient = component(tokens, where)
    design.components += 1
    design.masters[master] += 1
    view = tech.masters.get(master)
    if master in MACRO_MASTERS or (view and view[0] == "BLOCK"):
        design.macros[name] = (master, status, x, y, orient)
    if not keepout:
        return
    if status == "UNPLACED":
        design.unplaced.append(name)
        return
    if view is None or view[1] is None:
        design.no_view[master] += 1
        return
    if orient not in ORIENTS:
        raise DefError(f"{where}: unknown orientation {orient}")
    width, height = view[1]
    if orient in TURNED:
        width, height = height, width
    if overlaps((x, y, x + width, y + height), keepout):
        design.inside.append(name)


def read_blockage(tokens, where):
    """Kind, layer, softness and rectangles of a BLOCKAGES statement."""
    index = 1
    kind = tokens[index]
    layer = None
    if kind == "LAYER":
        layer = tokens[index + 1]
        index += 2
    elif kind == "PLACEMENT":
        index += 1
    else:
        raise DefError(f"{where}: unknown blockage {kind}")
    soft = False
    boxes = []
    while index < len(tokens):
        word = tokens[index]
        if word == "+":
            key = tokens[index + 1]
            index += 2
            if key in ("SOFT", "PARTIAL"):
                soft = True
                index += key == "PARTIAL"
            elif key in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                index += 1
            elif key not in ("PUSHDOWN", "EXCEPTPGNET", "FILLS", "SLOTS"):
                raise DefError(f"{where}: unknown blockage option + {key}")
        elif word == "RECT":
            box, index = rect_points(tokens, index + 1, where)
            boxes.append(box)
        else:
            raise DefError(f"{where}: cannot read the blockage at '{word}'")
    if not boxes:
        raise DefError(f"{where}: blockage without a rectangle")
    return kind, layer, soft, boxes


def read_rule(tokens, where):
    widths = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{where}: cannot read rule {tokens[1]}")
        if tokens[index + 1] == "LAYER":
            layer = tokens[index + 2]
            index += 3
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] == "WIDTH":
                    widths[layer] = int(tokens[index + 1])
                index += 2 if tokens[index] in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH") else 1
        else:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    return widths


def via_info(design, tech, name, where):
    """Key, metal layers and box of a via, from the DEF's VIAS or the technology."""
    cached = design.via_cache.get(name)
    if cached:
        return cached
    found = design.vias.get(name)
    if found:
        cached = ("VIAS",) + found[0], found[1][0], found[1][1]
    elif name in tech.vias:
        cached = (("LEF", name),) + via_shape(tech.vias[name], tech, where)
    else:
        raise DefError(f"{where}: via {name} is defined nowhere")
    design.via_cache[name] = cached
    return cached


def read_net(design, tokens, tech, keepout, where, special):
    """Walk one net; special nets keep every shape, and low shapes in the keep-out are listed."""
    name = tokens[1]
    index = 2
    count = len(tokens)
    block_pins = []
    instance_pins = 0
    while index < count and tokens[index] == "(":
        end = tokens.index(")", index)
        if end - index < 3:
            raise DefError(f"{where}: cannot read a connection of net {name}")
        if tokens[index + 1] in ("PIN", "*"):
            block_pins.append(tuple(tokens[index + 1:end]))
        else:
            instance_pins += 1
        index = end + 1
    shapes = collections.Counter() if special else None
    values = []
    rule = None
    if not special and "NONDEFAULTRULE" in tokens:
        rule = design.rules.get(tokens[tokens.index("NONDEFAULTRULE") + 1])
        if rule is None:
            raise DefError(f"{where}: net {name} has an undefined rule")
    inside = design.supply_inside if special else design.signal_inside
    routed = False

    def keep(layer_level, box, label):
        if keepout and layer_level is not None and layer_level <= LOW_LEVEL and overlaps(box, keepout):
            inside.append((name, label, box))

    while index < count:
        if tokens[index] != "+" or index + 1 >= count:
            raise DefError(f"{where}: cannot read net {name} at '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in WIRING and (special or key != "SHIELD"):
            status = key
            if key == "SHIELD":
                status = f"SHIELD {tokens[index]}"
                index += 1
            routed = True
            index = read_wiring(design, tech, tokens, index, where, special, status, rule, shapes, keep)
        elif special and key == "RECT":
            layer = tokens[index]
            index += 1
            box, index = rect_points(tokens, index, where)
            shapes[("rect", "RECT", layer, (), box)] += 1
            keep(tech.level(layer), box, layer)
        elif key in NET_VALUES:
            values.append((key, tokens[index]))
            index += 1
        elif key == "FIXEDBUMP":
            values.append((key,))
        elif key == "PROPERTY":
            after = skip_property(tokens, index, where)
            values.append(tuple(tokens[index - 1:after]))
            index = after
        else:
            raise DefError(f"{where}: unknown net option + {key} on {name}")
    if special:
        if name in design.special:
            raise DefError(f"{where}: special net {name} twice")
        design.special[name] = (tuple(sorted(block_pins)), instance_pins, tuple(sorted(values)), shapes)
    else:
        design.routed += routed


def read_wiring(design, tech, tokens, index, where, special, status, rule, shapes, keep):
    """Walk the NEW-separated paths of one wiring statement and return the index after it."""
    count = len(tokens)
    while True:
        layer = tokens[index]
        index += 1
        level = tech.level(layer)
        if level is None:
            raise DefError(f"{where}: wire on unknown layer {layer}")
        if special:
            width = int(tokens[index])
            index += 1
        else:
            width = rule.get(layer, tech.layers[layer][2]) if rule else tech.layers[layer][2]
        options = []
        while index < count:
            if tokens[index] == "+" and index + 2 < count and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                options.append((tokens[index + 1], tokens[index + 2]))
                index += 3
            elif not special and tokens[index] == "TAPER":
                width = tech.layers[layer][2]
                index += 1
            else:
                break
        options = tuple(options)
        last = None
        drawn = False
        while index < count and tokens[index] not in ("NEW", "+"):
            word = tokens[index]

            # Point, with '*' for the coordinate of the point before
            if word == "(":
                closing = index + 3 if tokens[index + 3] == ")" else index + 4
                values = tokens[index + 1:closing]
                if tokens[closing] != ")" or (last is None and "*" in values):
                    raise DefError(f"{where}: cannot read a point at '{' '.join(tokens[index:index + 5])}'")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y, int(values[2]) if len(values) == 3 else None)
                if last is not None:
                    segment(layer, level, width, special, status, options, last, point, shapes, keep, where)
                    drawn = True
                last = point
                index = closing + 1

            # Patch beside the point
            elif word == "RECT":
                if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError(f"{where}: cannot read a RECT")
                x0, y0, x1, y1 = numbers(tokens, index + 2, 4, where)
                box = (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)
                if shapes is not None:
                    shapes[("rect", status, layer, options, box)] += 1
                keep(level, box, layer)
                drawn = True
                index += 7

            # Via at the point, after which the path goes on at its other metal
            else:
                if last is None:
                    raise DefError(f"{where}: via {word} before any point")
                key, metals, box = via_info(design, tech, word, where)
                if shapes is not None:
                    shapes[("via", status, key, last[:2], options)] += 1
                keep(tech.level(metals[0]), (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]), word)
                layer = metals[-1] if layer == metals[0] else metals[0]
                level = tech.level(layer)
                drawn = True
                index += 1
        if not drawn:
            if last is None:
                raise DefError(f"{where}: path on {layer} without a point")
            segment(layer, level, width, special, status, options, last, last, shapes, keep, where)
        if index < count and tokens[index] == "NEW":
            index += 1
            continue
        return index


def segment(layer, level, width, special, status, options, start, end, shapes, keep, where):
    # Special wires end at their points, and signal wires run half their width past them.
    (x0, y0, e0), (x1, y1, e1) = sorted((start, end), key=lambda point: (point[0], point[1]))
    if shapes is not None:
        shapes[("wire", status, layer, width, options, (x0, y0, e0), (x1, y1, e1))] += 1
    if level > LOW_LEVEL:
        return
    half = width // 2
    default = 0 if special else half
    e0 = default if e0 is None else e0
    e1 = default if e1 is None else e1
    if x0 == x1:
        box = (x0 - half, y0 - e0, x0 - half + width, y1 + e1)
    elif y0 == y1:
        box = (x0 - e0, y0 - half, x1 + e1, y0 - half + width)
    else:
        raise DefError(f"{where}: diagonal wire on {layer}")
    keep(level, box, layer)


# Items

def result(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL':<5} {item:<16} {detail}", flush=True)
    return 0 if passed else 1


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def box_text(box):
    return f"( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )"


def few(names, limit=3):
    names = list(names)
    shown = ", ".join(str(name) for name in names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def place_text(entry):
    master, status, x, y, orient = entry
    return f"{master} {status} ( {x} {y} ) {orient}"


def check_banned(eco, banned):
    found = sorted(((count, master) for master, count in eco.masters.items() if master in banned), reverse=True)
    total = sum(count for count, _ in found)
    if not total:
        return result("banned", True, f"no instance of the {len(banned)} banned masters among {eco.components} components")
    return result("banned", False, f"{total} banned instances: " + ", ".join(f"{master} {count}" for count, master in found))


def check_macros(frozen, eco):
    faults = []
    if len(frozen.macros) != MACRO_COUNT:
        faults.append(f"the frozen DEF holds {len(frozen.macros)} macros, not {MACRO_COUNT}")
    for name in sorted(frozen.macros.keys() - eco.macros.keys()):
        faults.append(f"{name} removed")
    for name in sorted(eco.macros.keys() - frozen.macros.keys()):
        faults.append(f"{name} added ({place_text(eco.macros[name])})")
    for name in sorted(frozen.macros.keys() & eco.macros.keys()):
        if frozen.macros[name] != eco.macros[name]:
            faults.append(f"{name} {place_text(frozen.macros[name])} is now {place_text(eco.macros[name])}")
    if faults:
        return result("macros", False, "; ".join(faults[:4]) + (f"; {len(faults) - 4} more" if len(faults) > 4 else ""))
    return result("macros", True, f"{len(eco.macros)} macros with the frozen names, masters, status, origins and orientations")


def shape_text(shape, names):
    if shape[0] == "via":
        key = shape[2]
        name = names.get(key, key[1] if key[0] == "LEF" else "?")
        return f"{shape[1]} via {name} at ( {shape[3][0]} {shape[3][1]} )"
    if shape[0] == "wire":
        return f"{shape[1]} {shape[2]} width {shape[3]} ( {shape[5][0]} {shape[5][1]} ) ( {shape[6][0]} {shape[6][1]} )"
    return f"{shape[1]} {shape[2]} rectangle {box_text(shape[-1])}"


def check_power(frozen, eco):
    faults = [f"the frozen DEF has no special net {net}" for net in SUPPLIES if net not in frozen.special]
    if frozen.special.keys() != eco.special.keys():
        faults.append(f"special nets {sorted(frozen.special)} are now {sorted(eco.special)}")
    names = {}
    for design in (frozen, eco):
        for name, (definition, _) in design.vias.items():
            names.setdefault(("VIAS",) + definition, name)
    counts = []
    for net in sorted(frozen.special.keys() & eco.special.keys()):
        old_pins, _, old_values, old_shapes = frozen.special[net]
        new_pins, _, new_values, new_shapes = eco.special[net]
        if old_pins != new_pins:
            faults.append(f"{net} connects {old_pins}, now {new_pins}")
        if old_values != new_values:
            faults.append(f"{net} attributes {old_values}, now {new_values}")
        missing = old_shapes - new_shapes
        added = new_shapes - old_shapes
        if missing or added:
            example = []
            if missing:
                example.append("missing " + shape_text(next(iter(missing)), names))
            if added:
                example.append("added " + shape_text(next(iter(added)), names))
            faults.append(f"{net}: {counted(sum(missing.values()), 'frozen shape')} missing, {sum(added.values())} added "
                          f"({'; '.join(example)})")
        counts.append(f"{net} {sum(old_shapes.values())}")
    if faults:
        return result("power-grid", False, "; ".join(faults))
    connections = ", ".join(" ".join(f"( {' '.join(pin)} )" for pin in eco.special[net][0]) for net in sorted(eco.special))
    listed = sum(entry[1] for entry in eco.special.values())
    return result("power-grid", True, f"every wire and via as frozen ({', '.join(counts)}), connections {connections}"
                  + (f", {listed} instance pins listed by name and not compared" if listed else ""))


def keepout_of(design):
    """The last hard placement blockage, as the floorplan check takes it."""
    keepout = None
    for kind, _, soft, boxes in design.blockage_list:
        if kind == "PLACEMENT" and not soft:
            keepout = union(boxes)
    return keepout


def notched_cover(design, layer, keepout, dbu):
    """Whether a layer's blockages cover the keep-out but for notches above the monitor's stubs.

    Each notch is at most one M3 pitch deep (36 nm) and 90 nm wide, along the keep-out's south edge."""
    depth = round(0.036 * dbu)
    width = round(0.090 * dbu)
    boxes = [box for kind, name, _, found in design.blockage_list if kind == "LAYER" and name == layer for box in found]
    upper = any(box[0] <= keepout[0] and box[1] <= keepout[1] + depth and box[2] >= keepout[2] and box[3] >= keepout[3]
                for box in boxes)
    strip = sorted((box[0], box[2]) for box in boxes if box[1] <= keepout[1] and box[3] >= keepout[1] + depth)
    if not upper or not strip:
        return False
    reach = keepout[0]
    for start, end in strip:
        if start - reach > width:
            return False
        reach = max(reach, end)
    return keepout[2] - reach <= width


def check_keepout(frozen, eco, keepout, dbu):
    faults = []
    if keepout is None:
        faults.append("the frozen DEF has no hard placement blockage")
    missing = frozen.blockages - eco.blockages
    added = eco.blockages - frozen.blockages
    if missing or added:
        faults.append(f"{sum(missing.values())} frozen blockages missing, {sum(added.values())} added"
                      + (f" (missing {' '.join(next(iter(missing)))})" if missing else "")
                      + (f" (added {' '.join(next(iter(added)))})" if added else ""))
    if keepout_of(eco) != keepout:
        faults.append(f"hard placement blockage {keepout_of(eco)}, frozen {keepout}")
    if keepout is not None:
        covered = {layer for kind, layer, _, boxes in eco.blockage_list if kind == "LAYER"
                   for box in boxes if box[0] <= keepout[0] and box[1] <= keepout[1]
                   and box[2] >= keepout[2] and box[3] >= keepout[3]}
        covered |= {layer for layer in ("M3",) if notched_cover(eco, layer, keepout, dbu)}
        bare = [f"M{level}" for level in range(1, LOW_LEVEL + 1) if f"M{level}" not in covered]
        if bare:
            faults.append(f"routing blockages missing on {' '.join(bare)}")
    if faults:
        return result("keep-out", False, "; ".join(faults))
    return result("keep-out", True, f"( {keepout[0]} {keepout[1]} ) ( {keepout[2]} {keepout[3]} ) blocked for placement "
                  f"and M1 to M4, {sum(eco.blockages.values())} blockages as frozen")


def check_keepout_cells(eco):
    faults = []
    if eco.inside:
        faults.append(f"{counted(len(eco.inside), 'instance')} inside: {few(eco.inside)}")
    if eco.unplaced:
        faults.append(f"{counted(len(eco.unplaced), 'unplaced instance')}: {few(eco.unplaced)}")
    if eco.no_view:
        faults.append(f"{sum(eco.no_view.values())} instances of masters without a LEF view: {few(sorted(eco.no_view))}")
    if faults:
        return result("keep-out-cells", False, "; ".join(faults))
    return result("keep-out-cells", True, f"none of {eco.components} instances inside")


def check_keepout_rows(eco, keepout):
    inside = [name for name, box in eco.row_boxes if overlaps(box, keepout)]
    return result("keep-out-rows", not inside, f"{counted(len(inside), 'row')} inside {few(inside)}".rstrip())


def check_keepout_metal(eco):
    detail = (f"{counted(len(eco.supply_inside), 'supply shape')} and {counted(len(eco.signal_inside), 'signal shape')} "
              f"on M1 to M4 inside ({eco.routed} nets routed)")
    found = eco.supply_inside + eco.signal_inside
    if found:
        detail += ": " + few(f"{net} {label} {box_text(box)}" for net, label, box in found)
    return result("keep-out-metal", not found, detail)


def check_outline(frozen, eco):
    faults = [f"{key} {' '.join(frozen.header.get(key, ()))} is now {' '.join(eco.header.get(key, ()))}"
              for key in ("DESIGN", "UNITS", "DIEAREA") if frozen.header.get(key) != eco.header.get(key)]
    if faults:
        return result("outline", False, "; ".join(faults))
    return result("outline", True, f"die {' '.join(eco.header['DIEAREA'])} as frozen")


def check_rows(frozen, eco):
    missing = frozen.rows - eco.rows
    added = eco.rows - frozen.rows
    if missing or added:
        detail = f"{sum(missing.values())} frozen rows missing or changed, {sum(added.values())} new"
        if missing:
            detail += f" (frozen {' '.join(next(iter(missing)))})"
        if added:
            detail += f" (new {' '.join(next(iter(added)))})"
        return result("rows", False, detail)
    return result("rows", True, f"{sum(eco.rows.values())} rows as frozen")


def option_text(tokens, other):
    """The '+' option in which a statement first differs from another."""
    first = 0
    while first < min(len(tokens), len(other)) and tokens[first] == other[first]:
        first += 1
    if first >= len(tokens):
        return "nothing more"
    start = max([index for index in range(first + 1) if tokens[index] == "+"], default=0)
    end = next((index for index in range(first + 1, len(tokens)) if tokens[index] == "+"), len(tokens))
    return " ".join(tokens[start:end])


def check_pins(frozen, eco):
    faults = [f"{name} removed" for name in sorted(frozen.pins.keys() - eco.pins.keys())]
    faults += [f"{name} added" for name in sorted(eco.pins.keys() - frozen.pins.keys())]
    for name in sorted(frozen.pins.keys() & eco.pins.keys()):
        old, new = frozen.pins[name], eco.pins[name]
        if old != new:
            faults.append(f"{name} '{option_text(old, new)}' is now '{option_text(new, old)}'")
    if faults:
        return result("pins", False, f"{counted(len(faults), 'pin')} changed: " + "; ".join(faults[:3]))
    return result("pins", True, f"{len(eco.pins)} pins with the frozen nets, layers, shapes and places")


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO's routed DEF with the frozen one.")
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("--banned", required=True, help="banned masters, one a line")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    parser.add_argument("--platform", default=platform, help="platform folder whose lef/ holds the views")
    args = parser.parse_args()

    try:
        # Read the views and the banned list
        tech = Tech()
        read_lef([Path(args.platform) / "lef" / name for name in LEF_FILES], tech)
        try:
            banned = {line.strip() for line in Path(args.banned).read_text().splitlines() if line.strip()}
        except OSError as error:
            raise DefError(f"{args.banned}: {error.strerror}")
        if not banned:
            raise DefError(f"{args.banned}: no banned master listed")
        print(f"views: {len(tech.masters)} masters, {sum(1 for kind, _, _ in tech.layers.values() if kind == 'ROUTING')} "
              f"routing layers; {len(banned)} banned masters", flush=True)

        # Read the frozen DEF, then the ECO's against the frozen keep-out
        start = time.time()
        frozen = read_design(args.frozen, tech)
        keepout = keepout_of(frozen)
        print(f"read {args.frozen}: {frozen.components} components, {len(frozen.pins)} pins "
              f"({time.time() - start:.0f} s)", flush=True)
        start = time.time()
        eco = read_design(args.eco, tech, keepout or (0, 0, 0, 0))
        print(f"read {args.eco}: {eco.components} components, {eco.routed} routed nets ({time.time() - start:.0f} s)",
              flush=True)
    except DefError as error:
        print(f"FAIL  read             {error}")
        print("eco checks: could not read the inputs")
        return 2

    failures = check_banned(eco, banned)
    failures += check_macros(frozen, eco)
    failures += check_power(frozen, eco)
    failures += check_keepout(frozen, eco, keepout, tech.dbu)
    if keepout is None:
        failures += result("keep-out-cells", False, "no keep-out to test against")
        failures += result("keep-out-rows", False, "no keep-out to test against")
        failures += result("keep-out-metal", False, "no keep-out to test against")
    else:
        failures += check_keepout_cells(eco)
        failures += check_keepout_rows(eco, keepout)
        failures += check_keepout_metal(eco)
    failures += check_outline(frozen, eco)
    failures += check_rows(frozen, eco)
    failures += check_pins(frozen, eco)
    print(f"eco checks: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
