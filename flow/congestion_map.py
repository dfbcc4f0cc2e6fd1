#!/usr/bin/env python3
"""Routing congestion map of the global route."""

import os
import re

import numpy
import klayout.db as db
import klayout.lay as lay

# Usage classes, in legend order: upper bound of demand over capacity, colour
CLASSES = [
    (0.25, 0x2c4ba0, "under 25 %"),
    (0.50, 0x3b8bc2, "25 to 50 %"),
    (0.70, 0x7dc97f, "50 to 70 %"),
    (0.85, 0xf2d649, "70 to 85 %"),
    (1.00, 0xf28e2b, "85 to 100 %"),
    (float("inf"), 0xd62728, "over 100 %"),
]

# Gcells averaged along each side of one square of the map
BIN = 2


def read_directions(lef_path):
    directions = {}
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "DIRECTION":
                directions[layer] = words[1]
    return directions


def read_def(path, lef_paths):
    sizes = {}
    for lef_path in lef_paths:
        name = None
        with open(lef_path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    tracks = {}
    for match in re.finditer(r"TRACKS ([XY]) \S+ DO (\d+) STEP \d+ LAYER (\S+) ;", text):
        axis, count, layer = match.groups()
        tracks[(layer, axis)] = tracks.get((layer, axis), 0) + int(count)
    macros = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for match in re.finditer(r"- (\S+) (fake\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((float(x) / scale, float(y) / scale, width, height))
    keepouts = []
    blockages = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if blockages:
        for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages.group(1)):
            keepouts.append([float(v) / scale for v in match.groups()])
    return scale, die, tracks, macros, keepouts


def read_segments(path):
    """Yield (layer, x1, y1, x2, y2) of each wire segment, vias left out."""
    with open(path) as segments:
        for line in segments:
            words = line.split()
            if len(words) != 6:
                continue
            x1, y1, layer1, x2, y2, layer2 = words
            if layer1 == layer2:
                yield layer1, int(x1), int(y1), int(x2), int(y2)


def read_markers(path, scale):
    markers = []
    if not os.path.exists(path):
        return markers
    for match in re.finditer(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", open(path).read()):
        markers.append([float(v) for v in match.groups()])
    return markers


def main():
    platform = os.environ["PLATFORM_DIR"]
    adjustment = float(os.environ.get("MAP_ADJUSTMENT", "0.25"))
    directions = read_directions(f"{platform}/lef/asap7_tech_1x_201209.lef")
    macro_lefs = [f"{platform}/lef/{master}.lef" for master in ("fakeram7_64x256", "fakeram7_128x64", "fakeregfile_128x64")]
    scale, die, tracks, macros, keepouts = read_def(os.environ["MAP_DEF"], macro_lefs)
    width = die[2] - die[0]
    height = die[3] - die[1]

    # Find the gcell size from the segment ends, which sit at gcell centres
    layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
    segments = list(read_segments(os.environ["MAP_SEGMENTS"]))
    ends = numpy.array([segment[1] for segment in segments[:20000]])
    step = numpy.min(numpy.diff(numpy.unique(ends)))
    gcell = int(step)
    columns = int(numpy.ceil(die[2] * scale / gcell))
    rows = int(numpy.ceil(die[3] * scale / gcell))
    print(f"congestion map: {len(segments)} wire segments, gcell {gcell / scale:.3f} um, {columns} x {rows} gcells")

    # Add up demand by direction
    demand = {"HORIZONTAL": numpy.zeros((rows, columns)), "VERTICAL": numpy.zeros((rows, columns))}
    for layer, x1, y1, x2, y2 in segments:
        if layer not in layers:
            continue
        column1, column2 = sorted((x1 // gcell, x2 // gcell))
        row1, row2 = sorted((y1 // gcell, y2 // gcell))
        demand[directions[layer]][row1:row2 + 1, column1:column2 + 1] += 1

    # Capacity of one gcell by direction, from the tracks less the global router's adjustment
    capacity = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
    for layer in layers:
        if directions[layer] == "HORIZONTAL":
            count = tracks.get((layer, "Y"), 0)
            capacity["HORIZONTAL"] += count * gcell / (die[3] * scale) * (1.0 - adjustment)
        else:
            count = tracks.get((layer, "X"), 0)
            capacity["VERTICAL"] += count * gcell / (die[2] * scale) * (1.0 - adjustment)
    usage = numpy.maximum(demand["HORIZONTAL"] / capacity["HORIZONTAL"], demand["VERTICAL"] / capacity["VERTICAL"])
    print(f"congestion map: capacity {capacity['HORIZONTAL']:.1f} horizontal and {capacity['VERTICAL']:.1f} vertical tracks a gcell")

    # Average over bins of BIN x BIN gcells
    binned_rows = rows // BIN
    binned_columns = columns // BIN
    binned = usage[:binned_rows * BIN, :binned_columns * BIN].reshape(binned_rows, BIN, binned_columns, BIN).mean(axis=(1, 3))

    # Draw the usage, macros, keep-out and overflow markers
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("nampa_pbc")
    class_layers = [layout.layer(10 + index, 0) for index in range(len(CLASSES))]
    outline = layout.layer(1, 0)
    keepout_layer = layout.layer(2, 0)
    macro_layer = layout.layer(3, 0)
    marker_layer = layout.layer(4, 0)
    text_layer = layout.layer(5, 0)
    size = BIN * gcell / scale
    bounds = [bound for bound, colour, label in CLASSES]
    classes = numpy.searchsorted(bounds, binned, side="left")
    for row in range(binned_rows):
        for column in range(binned_columns):
            x = column * size
            y = row * size
            top.shapes(class_layers[classes[row, column]]).insert(db.DBox(x, y, x + size, y + size))
    top.shapes(outline).insert(db.DBox(*die))
    for box in keepouts:
        top.shapes(keepout_layer).insert(db.DBox(*box))
    for x, y, macro_width, macro_height in macros:
        top.shapes(macro_layer).insert(db.DBox(x, y, x + macro_width, y + macro_height))
    markers = read_markers(os.environ["MAP_REPORT"], scale)
    for box in markers:
        centre_x = (box[0] + box[2]) / 2.0
        centre_y = (box[1] + box[3]) / 2.0
        top.shapes(marker_layer).insert(db.DBox(centre_x - 1.0, centre_y - 1.0, centre_x + 1.0, centre_y + 1.0))
    print(f"congestion map: {len(markers)} overflow markers")

    # Write the legend east of the die
    # Usage is the global route's wire demand over the tracks that the router may fill.
    legend_x = width + 8.0
    spacing = height / (len(CLASSES) + 2)
    title = db.DText("track usage", db.DTrans(db.DVector(legend_x, height - 0.3 * spacing)))
    title.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(title)
    for index, (bound, colour, label) in enumerate(CLASSES):
        y = height - (index + 1) * spacing
        top.shapes(class_layers[index]).insert(db.DBox(legend_x, y, legend_x + 6.0, y + 6.0))
        text = db.DText(label, db.DTrans(db.DVector(legend_x + 9.0, y + 3.0)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
    y = height - (len(CLASSES) + 1) * spacing
    top.shapes(marker_layer).insert(db.DBox(legend_x + 2.0, y + 2.0, legend_x + 4.0, y + 4.0))
    text = db.DText("overflow", db.DTrans(db.DVector(legend_x + 9.0, y + 3.0)))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

    # Render the die and the east column
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "5")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(layer_number, fill, frame, dither, line_width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer_number}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = line_width
        view.insert_layer(view.end_layers(), node)

    for index, (bound, colour, label) in enumerate(CLASSES):
        show(10 + index, colour, colour, 0, 0)
    show(2, 0x000000, 0x000000, 5)
    show(3, 0xffffff, 0x000000, 1, 2)
    show(4, 0xff00ff, 0xff00ff, 0, 2)
    show(1, 0x000000, 0x000000, 1)
    show(5, 0x000000, 0x000000, 1)
    view.max_hier()

    target = db.DBox(-6.0, -6.0, width + 80.0, height + 6.0)
    pixels = 1200
    view.save_image_with_options(os.environ["MAP_PNG"], pixels, int(pixels * target.height() / target.width()),
                                 0, 1, 0, target, False)
    print(f"congestion map: wrote {os.environ['MAP_PNG']}")
    east = db.DBox(width - 110.0, -4.0, width + 80.0, height + 4.0)
    view.save_image_with_options(os.environ["MAP_EAST_PNG"], pixels, int(pixels * east.height() / east.width()),
                                 0, 1, 0, east, False)
    print(f"congestion map: wrote {os.environ['MAP_EAST_PNG']}")

    # Print the busiest bins of the east column
    east_columns = int((width - 110.0) / size)
    east_usage = binned[:, east_columns:]
    print(f"congestion map: east column mean {100.0 * east_usage.mean():.1f} %, busiest bin {100.0 * east_usage.max():.1f} %, "
          f"bins over 100 % {int((east_usage > 1.0).sum())}")

    # Print the monitor feedthroughs' south edge and corridor
    for name, (x0, y0, x1, y1) in (("south edge at the monitor pins", (50.0, 0.0, 80.0, 10.0)),
                                   ("monitor corridor", (65.0, 10.0, 90.0, 74.0))):
        window = binned[int(y0 / size):int(numpy.ceil(y1 / size)), int(x0 / size):int(numpy.ceil(x1 / size))]
        print(f"congestion map: {name} (x {x0:.0f} to {x1:.0f}, y {y0:.0f} to {y1:.0f} um) mean {100.0 * window.mean():.1f} %, "
              f"busiest bin {100.0 * window.max():.1f} %, bins over 100 % {int((window > 1.0).sum())}")


if __name__ == "__main__":
    main()
