#!/usr/bin/env python3
"""wiq_top GDS merge"""

import argparse
import os
import sys

import klayout.db as db

DESIGN = "wiq_top"
TILE = "wiq_tile"
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def platform_files():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    cells = []
    for vt in ("L", "SL", "R"):
        lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
        cells.append(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    return os.path.join(platform, "KLayout", "asap7.lyt"), lefs, cells


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    print(f"gds: {layout.cells()} cells from {path}")
    return layout


def main():
    parser = argparse.ArgumentParser(description="Stream the routed top with the kit's cells and the tile's GDS.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-gds", help="the tile's GDS; without it the tile stays an empty cell")
    args = parser.parse_args()
    technology_file, lefs, cell_files = platform_files()

    # Read the kit's cell layouts and the tile's
    layouts = [read_layout(path) for path in cell_files]
    if args.tile_gds:
        tile = read_layout(args.tile_gds)
        if tile.cell(TILE) is None or [cell.name for cell in tile.top_cells()] != [TILE]:
            sys.exit(f"gds: {args.tile_gds} does not have {TILE} as its only top cell")
        layouts.append(tile)
    else:
        print(f"gds: note: no GDS of {TILE} given, so each tile is an empty cell in this GDS")

    # Read the DEF with the platform's layer map, taking each cell from the layouts above.
    # The LEF files are named in full, because the technology file names them relative to the DEF.
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs + [os.path.abspath(args.tile_lef)]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_layouts = layouts
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(DESIGN)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {DESIGN}")
    print(f"gds: read {args.def_file}")

    # Check that every placed cell has its layout, the tile only if its GDS was given
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty()
                   and (cell.name != TILE or args.tile_gds))
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {', '.join(empty[:10])}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        sys.exit(f"gds: top cells {tops}, expected {DESIGN} alone")
    tile_cell = layout.cell(TILE)
    if tile_cell is None:
        sys.exit(f"gds: the DEF places no {TILE}")
    placements = sum(1 for instance in top.each_inst() if instance.cell_index == tile_cell.cell_index())
    print(f"gds: {placements} placements of {TILE}, {tile_cell.child_cells()} cells inside it")

    # Copy the top's pin shapes onto the drawn metal, so that a wire from outside that ends on a
    # pin joins it in the layers that the decks read
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        shapes = top.shapes(index)
        top.shapes(layout.layer(info.layer, DRAWN_DATATYPE)).insert(shapes)
        copied += shapes.size()
    if copied == 0:
        sys.exit("gds: the DEF gave no pin shapes")
    print(f"gds: copied {copied} pin shapes to datatype {DRAWN_DATATYPE}")

    layout.write(args.gds_file)
    print(f"gds: wrote {args.gds_file}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
