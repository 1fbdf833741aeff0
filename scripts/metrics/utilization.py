#!/usr/bin/env python3
# Tile utilization and top channels

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import KIT_LEFS, Layout, MissingInput, masters_of, read_lefs, row_height  # noqa: E402

START_TARGET = 0.52
START_TOLERANCE = 0.01
CHANNEL_MAX_UM = 12.0
ROW_NAMES = ("south row", "vector row")


def say(text):
    print(f"metrics-util: {text}", flush=True)


def tile_utilization(path, masters):
    layout = Layout(path)
    masters_of(layout, masters)
    height = row_height(layout, masters)
    cells = sum(masters[c.master].area for c in layout.components if not masters[c.master].filler)
    core = layout.row_area(height)
    if core <= 0:
        raise MissingInput(f"{path} has no rows")
    return cells, core


def top_channels(path, masters, failures):
    layout = Layout(path)
    masters_of(layout, masters)
    height = row_height(layout, masters)
    units = layout.units
    tiles = [c for c in layout.components if masters[c.master].kind == "BLOCK"]
    if not tiles:
        raise MissingInput(f"{path} places no hardened tile")
    unplaced = [c.name for c in tiles if not c.placed]
    if unplaced:
        raise MissingInput(f"{path}: {unplaced[0]} is not placed")
    say(f"{path}: {len(tiles)} tiles of {tiles[0].master}")

    # Group the tiles into rows by their lower edge
    boxes = {}
    for tile in tiles:
        master = masters[tile.master]
        boxes[tile.name] = (tile.x, tile.y, tile.x + round(master.width * units), tile.y + round(master.height * units))
    rows = {}
    for name, box in boxes.items():
        rows.setdefault(box[1], []).append(box)
    levels = sorted(rows)
    names = ROW_NAMES if len(levels) == len(ROW_NAMES) else [f"tile row {index}" for index in range(len(levels))]

    # Measure the gaps beside, between and around the tile rows
    x1, y1, x2, y2 = layout.die
    gaps = []
    for index, y in enumerate(levels):
        row = sorted(rows[y])
        gaps.append((f"{names[index]} west margin", row[0][0] - x1))
        for left, right in zip(row, row[1:]):
            gaps.append((f"{names[index]} channels", right[0] - left[2]))
        gaps.append((f"{names[index]} east margin", x2 - row[-1][2]))
    bottoms = list(levels)
    tops = [max(box[3] for box in rows[y]) for y in levels]
    gaps.append(("south band", bottoms[0] - y1))
    for index in range(1, len(levels)):
        gaps.append(("middle band" if index == 1 else f"band {index}", bottoms[index] - tops[index - 1]))
    gaps.append(("north margin", y2 - tops[-1]))

    widest = max(gap for _, gap in gaps)
    for label in dict.fromkeys(label for label, _ in gaps):
        widths = sorted({layout.um(gap) for name, gap in gaps if name == label})
        say(f"  {label:<22} {', '.join(f'{width:.3f}' for width in widths)} um")
    say(f"widest channel {layout.um(widest):.3f} um, limit {CHANNEL_MAX_UM:.1f} um")
    if layout.um(widest) > CHANNEL_MAX_UM + 1e-9:
        failures.append(f"a channel of {layout.um(widest):.3f} um is over {CHANNEL_MAX_UM} um")
    negative = [label for label, gap in gaps if gap < 0]
    if negative:
        failures.append(f"tiles overlap or leave the die ({negative[0]})")

    # Sum cells and rows in each band and in the channels of each tile row
    def region(x, y):
        if y < bottoms[0]:
            return "south band"
        for index, bottom in enumerate(bottoms):
            if bottom <= y < tops[index]:
                return f"{names[index]} channels"
            if index + 1 < len(bottoms) and tops[index] <= y < bottoms[index + 1]:
                return "middle band" if index == 0 else f"band {index + 1}"
        return "north margin"

    rows_area = {}
    for x, y, sites, step in layout.rows:
        rows_area[region(x, y)] = rows_area.get(region(x, y), 0.0) + layout.um(sites * step) * height
    cells_area = {}
    for component in layout.components:
        master = masters[component.master]
        if master.kind == "BLOCK" or master.filler or not component.placed:
            continue
        name = region(component.x, component.y)
        cells_area[name] = cells_area.get(name, 0.0) + master.area
    for name in ("south band", "middle band"):
        if rows_area.get(name, 0.0) <= 0:
            failures.append(f"no rows in the {name}")
    for name in sorted(rows_area, key=lambda label: (label != "south band", label)):
        share = cells_area.get(name, 0.0) / rows_area[name]
        say(f"  {name:<22} {cells_area.get(name, 0.0):9.1f} um2 of cells in {rows_area[name]:9.1f} um2 of rows, "
            f"utilization {100 * share:.1f}%")
    stray = sorted(set(cells_area) - set(rows_area))
    if stray:
        failures.append(f"cells stand outside every row, in the {stray[0]}")


def main():
    parser = argparse.ArgumentParser(description="Measure the tile's utilization and the top's channels from DEF.")
    parser.add_argument("--tile-start", required=True, help="the tile's floorplan DEF")
    parser.add_argument("--tile-final", help="the tile's final DEF, recorded only")
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract")
    args = parser.parse_args()

    failures = []
    try:
        masters = read_lefs(KIT_LEFS + [Path(args.tile_lef)])

        # Judge the tile's starting utilization
        cells, core = tile_utilization(args.tile_start, masters)
        start = cells / core
        say(f"{args.tile_start}: cells and taps {cells:.1f} um2 over a core of {core:.1f} um2, "
            f"utilization {100 * start:.1f}%, target {100 * START_TARGET:.0f}% within {100 * START_TOLERANCE:.0f} point")
        if abs(start - START_TARGET) > START_TOLERANCE + 1e-9:
            failures.append(f"tile starting utilization {100 * start:.1f}% is off the "
                            f"{100 * START_TARGET:.0f}% target by more than {100 * START_TOLERANCE:.0f} point")

        # Record the tile's final utilization
        if args.tile_final:
            cells, core = tile_utilization(args.tile_final, masters)
            say(f"{args.tile_final}: cells and taps {cells:.1f} um2, utilization {100 * cells / core:.1f}% (recorded)")

        top_channels(args.top, masters, failures)
    except MissingInput as error:
        failures.append(str(error))

    for failure in failures:
        say(f"  {failure}")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
