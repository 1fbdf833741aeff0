#!/usr/bin/env python3
# Pin positions of a layout

import argparse
import hashlib
import re
import sys
from pathlib import Path


def say(text):
    print(f"pin_positions: {text}", flush=True)


def read_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = []
    for entry in section.split("\n    - ")[1:]:
        if "+ SPECIAL" in entry.split("\n")[0]:
            continue
        name = entry.split()[0]
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not placed:
            sys.exit(f"pin_positions: FAIL, {name} in {path} has {len(shapes)} shapes and "
                     f"{'a' if placed else 'no'} placement, where one placed shape is expected")
        if placed.group(3) != "N":
            sys.exit(f"pin_positions: FAIL, {name} in {path} is placed {placed.group(3)}, not N")
        layer, *box = shapes[0]
        x, y = int(placed.group(1)), int(placed.group(2))
        left, bottom, right, top = (int(value) for value in box)
        pins.append((name, layer, x + left, y + bottom, x + right, y + top))
    return units, pins


def main():
    parser = argparse.ArgumentParser(description="Write the signal pins of a DEF as a table of boxes.")
    parser.add_argument("def_file", help="DEF with placed pins")
    parser.add_argument("-o", "--output", required=True, help="table to write")
    parser.add_argument("--title", required=True, help="what the layout is, for the table's first line")
    args = parser.parse_args()

    # Read the pins and name their source by content
    units, pins = read_pins(args.def_file)
    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    say(f"{len(pins)} signal pins in {args.def_file}, {units} units a micron")

    # Write one box a pin in the DEF's units
    lines = [
        f"# Pin boxes of {args.title}, written by flow/pin_positions.py",
        f"# from a DEF with SHA-256 {digest}",
        f"units,{units}",
        "pin,layer,x_low,y_low,x_high,y_high",
    ]
    lines += [",".join(str(value) for value in pin) for pin in sorted(pins)]
    Path(args.output).write_text("\n".join(lines) + "\n")
    say(f"wrote {args.output}")


if __name__ == "__main__":
    main()
