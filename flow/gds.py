#!/usr/bin/env python3
"""GDS of the finished layout: the DEF's wiring with the cells' own layout."""

import os
import re
import sys

import klayout.db as db

TOP = "nampa_pbc"

# Macros that the kit ships without layout stay empty cells
ALLOW_EMPTY = re.compile(r"fake(ram|regfile).*")


def main():
    platform = os.environ["PLATFORM_DIR"]
    def_path = os.path.abspath(os.environ["GDS_DEF"])
    out_path = os.path.abspath(os.environ["GDS_OUT"])

    # Take the layer map from the platform's technology
    # The LEF files are given with full paths, since a technology's own paths count from the DEF's folder.
    technology = db.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [
        f"{platform}/lef/asap7_tech_1x_201209.lef",
        f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
        f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
        f"{platform}/lef/fakeram7_64x256.lef",
        f"{platform}/lef/fakeram7_128x64.lef",
        f"{platform}/lef/fakeregfile_128x64.lef",
    ]
    lefdef.read_lef_with_def = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    # Read the DEF
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"gds: no cell {TOP} in {def_path}")
    print(f"gds: read {def_path}")

    # Empty the cells that the DEF made from LEF views, so that the library layout replaces them
    # The cells that hold the DEF's vias keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the cell layout
    for gds in (f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds", f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds"):
        layout.read(gds)
        print(f"gds: read {gds}")

    # Keep the design's own tree, cells as instances
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(TOP)
    merged_top.copy_tree(top)

    # Check for cells without layout
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if ALLOW_EMPTY.match(cell.name):
                print(f"gds: {cell.name} has no layout in the kit and stays empty")
            else:
                print(f"gds: ERROR {cell.name} has no layout")
                errors += 1
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: ERROR {cell.name} is not placed in {TOP}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, nothing written")

    merged.write(out_path)
    print(f"gds: wrote {out_path} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
