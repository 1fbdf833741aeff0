#!/usr/bin/env python3
"""Top abstract with open pins"""

import argparse
import re
import sys

import klayout.db as db

UNIT = 1000
RECT = r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;"


def box(numbers):
    left, bottom, right, top = (round(float(value) * UNIT) for value in numbers)
    return db.Box(left, bottom, right, top)


def pin_boxes(lef):
    """Every pin shape, signal and supply, by layer."""
    found = {}
    for pin in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", lef, re.S):
        layer = None
        for line in pin.group(2).splitlines():
            name = re.match(r"\s*LAYER (\S+) ;", line)
            if name:
                layer = name.group(1)
            rect = re.search(RECT, line)
            if rect and layer:
                found.setdefault(layer, db.Region()).insert(box(rect.groups()))
    return found


def main():
    parser = argparse.ArgumentParser(description="Cut the pins out of an abstract whose obstructions cover each layer whole.")
    parser.add_argument("lef")
    parser.add_argument("output")
    args = parser.parse_args()
    lef = open(args.lef).read()
    pins = pin_boxes(lef)
    start = lef.index("\n  OBS\n")
    end = lef.index("\n  END\n", start)

    # Take each layer's obstruction less the pins on it
    lines = ["\n  OBS"]
    opened = 0
    for block in re.finditer(r"    LAYER (\S+) ;\n((?:\s*RECT[^;]*;\n?)+)", lef[start:end]):
        layer = block.group(1)
        region = db.Region([box(numbers) for numbers in re.findall(RECT, block.group(2))])
        if layer in pins:
            region -= pins[layer]
            opened += pins[layer].count()
        lines.append(f"    LAYER {layer} ;")
        for shape in region.decompose_trapezoids_to_region().each():
            rect = shape.bbox()
            lines.append(f"     RECT  {rect.left / UNIT:.3f} {rect.bottom / UNIT:.3f} "
                         f"{rect.right / UNIT:.3f} {rect.top / UNIT:.3f} ;")
    if not opened:
        sys.exit(f"open_pins: no pin of {args.lef} lies on an obstructed layer")
    print(f"open_pins: {opened} pin shapes cut out of the obstructions")

    with open(args.output, "w") as output:
        output.write(lef[:start] + "\n".join(lines) + lef[end:])
    print(f"open_pins: wrote {args.output}")


if __name__ == "__main__":
    main()
