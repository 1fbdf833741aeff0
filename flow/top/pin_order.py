#!/usr/bin/env python3
# wiq_top pin order table

import argparse
import re
import sys
from pathlib import Path

EDGES = (
    ("north", "west to east"),
    ("south", "west to east"),
    ("west", "south to north"),
    ("east", "south to north"),
)

INTRO = """\
Pin order of wiq_top
====================

The signal ports of ``wiq_top`` sit on the die edges as the interface asks:
dispatch and credits on the north edge above their column, issue on the
south edge below it, the wakeup buses in the middle of the south edge, the
register port, clocks, resets and isolation on the west edge, and scan on
the east edge. Each bus keeps its bits together in ascending order. Within
an edge span the pin placer orders the buses for short wires, so the order
below is the one the layout has, not a rule.

This page is written from the layout by ``flow/top/pin_order.py`` (make
target ``top-pin-order``). You should write it again whenever the pins
move, and hand the new tables to the package and to the blocks around the
scheduler.

Each row is a run of adjacent pins of one bus. Positions are pin centres in
microns from the die's lower left corner, along the edge. The die is
{width:.3f} x {height:.3f} um. Vertical pins are on {vertical}, horizontal
pins on {horizontal}.
"""

def read_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = []
    for entry in section.split("\n    - ")[1:]:
        if "+ SPECIAL" in entry.split("\n")[0]:
            continue
        name = entry.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not placed:
            raise SystemExit(f"pin_order: {name} is not placed in {path}")
        x, y = (int(v) for v in placed.groups())
        pins.append((name, layer.group(1), x, y))
    return units, die, pins


def edge_of(x, y, die):
    distances = {
        "west": x - die[0],
        "east": die[2] - x,
        "south": y - die[1],
        "north": die[3] - y,
    }
    return min(distances, key=distances.get)


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def runs(pins):
    grouped = []
    for name, layer, position in pins:
        base, bit = split_name(name)
        last = grouped[-1] if grouped else None
        if (last and bit is not None and last["base"] == base and last["layer"] == layer
                and abs(bit - last["bits"][-1]) == 1):
            last["bits"].append(bit)
            last["end"] = position
            continue
        grouped.append({"base": base, "bits": [bit] if bit is not None else [],
                        "layer": layer, "start": position, "end": position})
    return grouped


def label(run):
    if not run["bits"]:
        return f"``{run['base']}``"
    first, last = run["bits"][0], run["bits"][-1]
    if first == last:
        return f"``{run['base']}[{first}]``"
    return f"``{run['base']}[{first}:{last}]``"


def table(rows):
    headers = ("From (um)", "To (um)", "Ports", "Pins", "Layer")
    cells = [headers] + rows
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of wiq_top as RST.")
    parser.add_argument("def_file", help="DEF with placed pins")
    parser.add_argument("-o", "--output", default="doc/pin_order.rst")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    by_edge = {edge: [] for edge, _ in EDGES}
    for name, layer, x, y in pins:
        edge = edge_of(x, y, die)
        along = x if edge in ("north", "south") else y
        by_edge[edge].append((along, name, layer))

    layers = {edge: {layer for _, _, layer in entries} for edge, entries in by_edge.items()}
    text = [INTRO.format(
        width=(die[2] - die[0]) / units, height=(die[3] - die[1]) / units,
        vertical=", ".join(sorted(layers["north"] | layers["south"])) or "no layer",
        horizontal=", ".join(sorted(layers["west"] | layers["east"])) or "no layer")]
    for edge, direction in EDGES:
        entries = sorted(by_edge[edge])
        rows = []
        for run in runs([(name, layer, along) for along, name, layer in entries]):
            count = max(len(run["bits"]), 1)
            rows.append((f"{run['start'] / units:.3f}", f"{run['end'] / units:.3f}",
                         label(run), str(count), run["layer"]))
        heading = f"{edge.capitalize()} edge"
        text.append(f"{heading}\n{'-' * len(heading)}\n\n"
                    f"{len(entries)} pins, listed {direction}.\n\n{table(rows)}\n")
    Path(args.output).write_text("\n".join(text))
    print(f"pin_order: {len(pins)} pins on "
          + ", ".join(f"{edge} {len(by_edge[edge])}" for edge, _ in EDGES)
          + f", written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
