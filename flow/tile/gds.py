#!/usr/bin/env python3
"""Tile GDS merge"""

import argparse
import os
import sys

import klayout.db as db

DESIGN = "wiq_tile"
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def platform_files():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    gds = []
    for vt in ("L", "SL", "R"):
        lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
        gds.append(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    return os.path.join(platform, "KLayout", "asap7.lyt"), lefs, gds


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the kit's cell layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()
    technology_file, lefs, libraries = platform_files()

    # Read the cell layouts
    cells = []
    for path in libraries:
        library = db.Layout()
        library.read(path)
        cells.append(library)
        print(f"gds: {library.cells()} cells from {path}")

    # Read the DEF with the platform's layer map, taking each cell from the kit's GDS.
    # The LEF files are named in full, because the technology file names them relative to the DEF.
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_layouts = cells
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(DESIGN)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {DESIGN}")
    print(f"gds: read {args.def_file}")

    # Check that every placed cell has its layout
    empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {', '.join(empty[:10])}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        sys.exit(f"gds: top cells {tops}, expected {DESIGN} alone")

    # Copy the pin shapes onto the drawn metal, so that a wire of the top that ends on a pin
    # joins it in the layers that the decks read
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        shapes = top.shapes(index)
        top.shapes(drawn).insert(shapes)
        copied += shapes.size()
    if copied == 0:
        sys.exit("gds: the DEF gave no pin shapes")
    print(f"gds: copied {copied} pin shapes to datatype {DRAWN_DATATYPE}")

    layout.write(args.gds_file)
    print(f"gds: wrote {args.gds_file}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
