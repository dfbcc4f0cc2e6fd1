#!/usr/bin/env python3
# Layout picture

import os
import re

import klayout.db as db
import klayout.lay as lay

# Unit colors in legend order
UNITS = [
    ("ingress", r"^u_ingress\.", 0x1f77b4),
    ("union", r"^u_union\.", 0xff7f0e),
    ("prefix sum", r"^u_prefix_sum\.", 0x8c564b),
    ("broadcast", r"^u_broadcast\.", 0xe377c2),
    ("lanes 0-3", r"^gen_lane\[[0-3]\]\.", 0x2ca02c),
    ("lanes 4-7", r"^gen_lane\[[4-7]\]\.", 0x98df8a),
    ("gather", r"^u_gather\.", 0xd62728),
    ("arbiter", r"^u_arbiter\.", 0x9467bd),
    ("frame alloc", r"^u_frame_alloc\.", 0x17becf),
    ("regs, cdc, reset", r"^u_(regs|cdc|reset_sync)\.", 0xbcbd22),
    ("other cells", r".", 0xd0d0d0),
]

# Macro labels as the floorplan names them
MACRO_LABELS = [
    (r"^gen_frame\[(\d)\]\.u_vertex_ram\.", "V{}"),
    (r"^gen_frame\[(\d)\]\.u_triangle_ram\.", "T{}"),
    (r"^gen_fifo_bank\[(\d)\]\.u_fifo_ram\.", "O{}"),
    (r"^u_keep_ram\.", "K"),
]


# Read cell sizes from the views
def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# Read outline, instances, keep-out and pins from the placed design
def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, float(x) / scale, float(y) / scale, orient))
    keepouts = []
    blockages = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if blockages:
        for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages.group(1)):
            keepouts.append([float(v) / scale for v in match.groups()])
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if section:
        for match in re.finditer(r"- (\S+) \+ NET \S+(?:(?!\n    - ).)*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1), re.S):
            pins.append((match.group(1), float(match.group(2)) / scale, float(match.group(3)) / scale))
    return die, components, keepouts, pins


def main():
    # Read the placed design
    platform = os.environ["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef", f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
    lefs += [f"{platform}/lef/{master}.lef" for master in ("fakeram7_64x256", "fakeram7_128x64", "fakeregfile_128x64")]
    sizes = read_sizes(lefs)
    die, components, keepouts, pins = read_def(os.environ["PICTURE_DEF"])
    print(f"picture: {len(components)} instances, {len(pins)} pins")

    # Make one layer for each unit
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("nampa_pbc")
    outline = layout.layer(1, 0)
    keepout = layout.layer(2, 0)
    macros = layout.layer(3, 0)
    labels = layout.layer(4, 0)
    pin_layer = layout.layer(5, 0)
    unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]
    patterns = [re.compile(unit[1]) for unit in UNITS]
    label_patterns = [(re.compile(pattern), form) for pattern, form in MACRO_LABELS]

    # Draw the outline and keep-out
    width = die[2] - die[0]
    height = die[3] - die[1]
    top.shapes(outline).insert(db.DBox(*die))
    for box in keepouts:
        top.shapes(keepout).insert(db.DBox(*box))

    # Draw instances, taps and fill left out
    for name, master, x, y, orient in components:
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.DBox(x, y, x + w, y + h)
        if master.startswith("fake"):
            top.shapes(macros).insert(box)
            for pattern, form in label_patterns:
                found = pattern.match(name)
                if found:
                    text = form.format(*found.groups())
                    label = db.DText(text, db.DTrans(box.center()))
                    label.halign = db.HAlign.HAlignCenter
                    label.valign = db.VAlign.VAlignCenter
                    top.shapes(labels).insert(label)
            continue
        for index, pattern in enumerate(patterns):
            if pattern.match(name):
                top.shapes(unit_layers[index]).insert(box)
                break

    # Mark the pins
    for name, x, y in pins:
        if name in ("VDD", "VSS"):
            continue
        top.shapes(pin_layer).insert(db.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))

    # Write the legend east of the die
    legend_x = width + 8.0
    step = height / (len(UNITS) + 1)
    for index, unit in enumerate(UNITS):
        y = height - (index + 1) * step
        top.shapes(unit_layers[index]).insert(db.DBox(legend_x, y, legend_x + 6.0, y + 6.0))
        label = db.DText(unit[0], db.DTrans(db.DVector(legend_x + 9.0, y + 3.0)))
        label.valign = db.VAlign.VAlignCenter
        top.shapes(labels).insert(label)

    # Render the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "5")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(layer_number, fill, frame, dither, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer_number}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for index, unit in enumerate(UNITS):
        show(10 + index, unit[2], unit[2], 0)
    show(2, 0x404040, 0x000000, 5)
    show(3, 0xd8d8d8, 0x404040, 0)
    show(5, 0x000000, 0x000000, 0)
    show(1, 0x000000, 0x000000, 1)
    show(4, 0x000000, 0x000000, 1)

    view.max_hier()
    target = db.DBox(-6.0, -6.0, width + 80.0, height + 6.0)
    pixels = 900
    view.save_image_with_options(os.environ["PICTURE_PNG"], pixels, int(pixels * target.height() / target.width()),
                                 0, 1, 0, target, False)
    print(f"picture: wrote {os.environ['PICTURE_PNG']}")


if __name__ == "__main__":
    main()
