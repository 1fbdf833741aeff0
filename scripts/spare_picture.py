#!/usr/bin/env python3
# Spare group picture

import argparse
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spares  # noqa: E402

# Layer, fill colour and frame colour of each kind of shape
KINDS = {
    "outline": (5, 0x000000, 0xc0c0c0),
    "cell": (1, 0x505050, 0x606060),
    "register": (2, 0x3070c0, 0x3070c0),
    "block": (3, 0x203040, 0x8090a0),
    "spare": (4, 0xff3030, 0xffff00),
}


def main():
    parser = argparse.ArgumentParser(description="Draw a level's cells with the spare groups marked.")
    parser.add_argument("def_path", help="placed or final DEF")
    parser.add_argument("png")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a block")
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    # Read the layout's cells
    for path in args.block_lef:
        spares.add_block_lef(path)
    netlist = spares.Netlist(args.def_path)
    layout = kdb.Layout()
    layout.dbu = 1.0 / netlist.units
    top = layout.create_cell(netlist.design)
    layers = {kind: layout.layer(number, 0) for kind, (number, fill, frame) in KINDS.items()}
    x0, y0, x1, y1 = netlist.die
    top.shapes(layers["outline"]).insert(kdb.Box(x0, y0, x1, y1))

    # Draw every placed instance by its kind, spares last so that they stay on top
    counts = dict.fromkeys(KINDS, 0)
    for name, entry in netlist.components.items():
        if entry["status"] == "UNPLACED":
            continue
        master = entry["master"]
        if master in spares._BLOCK_SIZES:
            width, height = (round(size * netlist.units) for size in spares._BLOCK_SIZES[master])
            kind = "block"
        else:
            width, height = netlist.width(master), netlist.row_height
            if width is None:
                raise SystemExit(f"spare_picture: no LEF for {master}")
            kind = "spare" if name.startswith("spare_") else "register" if spares.REGISTER.match(master) else "cell"
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layers[kind]).insert(kdb.Box(entry["x"], entry["y"], entry["x"] + width, entry["y"] + height))
        counts[kind] += 1
    print(f"spare_picture: {counts['spare']} spare cells, {counts['register']} registers, "
          f"{counts['cell']} other cells, {counts['block']} blocks")
    if counts["spare"] == 0:
        raise SystemExit(f"spare_picture: {args.def_path} holds no spare cell")

    # Render with the spares in solid red
    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for kind in ("outline", "block", "cell", "register", "spare"):
        number, fill, frame = KINDS[kind]
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if kind == "outline" else 0
        properties.width = 2 if kind == "spare" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.png, args.width, height)
    print(f"spare_picture: wrote {args.png}")


if __name__ == "__main__":
    main()
