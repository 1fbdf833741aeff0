#!/usr/bin/env python3
"""Tile abstract with open pins"""

import argparse
import re
import sys

import klayout.db as db

TILE = "wiq_tile"
PIN_LAYER = "M3"
LAYER_NUMBER = {"M3": 30}
DRAWN_DATATYPE = 0
PIN_DATATYPE = 251


def pin_rects(lef, layer):
    """Rectangles of every signal pin on the layer, in microns."""
    rects = []
    for pin in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", lef, re.S):
        if "USE SIGNAL" not in pin.group(2):
            continue
        for port in re.finditer(rf"LAYER {layer} ;\s*((?:RECT[^;]*;\s*)+)", pin.group(2)):
            for numbers in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", port.group(1)):
                rects.append(tuple(float(value) for value in numbers))
    return rects


def main():
    parser = argparse.ArgumentParser(description="Open the pins of the tile's abstract to routing from outside.")
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("output")
    args = parser.parse_args()
    lef = open(args.lef).read()

    # Find the obstruction of the pin layer and the pins that it covers
    obstruction = re.search(rf"(\n    LAYER {PIN_LAYER} ;\n)((?:\s*RECT[^;]*;)+)", lef[lef.index("\n  OBS"):])
    if obstruction is None:
        sys.exit(f"tile_abstract: {args.lef} has no {PIN_LAYER} obstruction")
    boxes = [tuple(float(value) for value in numbers)
             for numbers in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", obstruction.group(2))]
    pins = pin_rects(lef, PIN_LAYER)
    if len(boxes) != 1 or not pins:
        sys.exit(f"tile_abstract: expected one {PIN_LAYER} obstruction over the pins, found {len(boxes)} and {len(pins)} pins")
    left, bottom, right, top = boxes[0]
    covered = [pin for pin in pins if pin[0] >= left and pin[2] <= right and pin[1] >= bottom and pin[3] <= top]
    print(f"tile_abstract: {len(covered)} of {len(pins)} {PIN_LAYER} pins lie under the obstruction")
    if not covered:
        sys.exit("tile_abstract: no pin is covered, so nothing needs opening")
    if any(pin[3] < top - 0.1 for pin in covered):
        sys.exit("tile_abstract: the pins are not all on the top edge")
    cut = min(pin[1] for pin in covered)

    # Take the tile's own metal above the cut, less the pins, from its GDS
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(TILE)
    if cell is None:
        sys.exit(f"tile_abstract: {args.gds} has no cell {TILE}")
    unit = layout.dbu
    metal = db.Region(cell.begin_shapes_rec(layout.layer(LAYER_NUMBER[PIN_LAYER], DRAWN_DATATYPE)))
    pin_metal = db.Region(cell.begin_shapes_rec(layout.layer(LAYER_NUMBER[PIN_LAYER], PIN_DATATYPE)))
    band = db.Region(db.Box(round(left / unit), round(cut / unit), round(right / unit), round((top + 1.0) / unit)))
    rest = ((metal & band) - pin_metal).merged()
    shapes = [polygon.bbox() for polygon in rest.each() if polygon.bbox().width() > 0 and polygon.bbox().height() > 0]
    print(f"tile_abstract: {PIN_LAYER} obstruction cut back from {top:.3f} to {cut:.3f} um, "
          f"{len(shapes)} shapes of the tile kept above it")

    # Write the copy
    lines = [f"     RECT  {left:.3f} {bottom:.3f} {right:.3f} {cut:.3f} ;"]
    lines += [f"     RECT  {box.left * unit:.3f} {box.bottom * unit:.3f} {box.right * unit:.3f} {box.top * unit:.3f} ;"
              for box in shapes]
    start = lef.index("\n  OBS") + obstruction.start(2)
    end = lef.index("\n  OBS") + obstruction.end(2)
    text = lef[:start] + "\n".join(lines) + lef[end:]
    with open(args.output, "w") as output:
        output.write(text)
    print(f"tile_abstract: wrote {args.output}")


if __name__ == "__main__":
    main()
