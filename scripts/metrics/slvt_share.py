#!/usr/bin/env python3
# SLVT share of cells

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import KIT_LEFS, Layout, MissingInput, masters_of, read_lefs  # noqa: E402

SLVT_SUFFIX = "_ASAP7_75t_SL"
SHARE_MAX = 0.32


def say(text):
    print(f"metrics-slvt: {text}", flush=True)


def count(path, masters):
    """Logic cells, SLVT cells and hardened tiles of one level. Taps and fillers are not cells here."""
    layout = Layout(path)
    masters_of(layout, masters)
    cells = slvt = 0
    tiles = []
    for component in layout.components:
        master = masters[component.master]
        if master.kind == "BLOCK":
            tiles.append(component.master)
        elif master.kind.startswith("CORE") and not master.physical_only:
            cells += 1
            slvt += component.master.endswith(SLVT_SUFFIX)
    if not cells:
        raise MissingInput(f"{path} holds no standard cell")
    return cells, slvt, tiles


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT share of cells per level and for the block.")
    parser.add_argument("--tile", required=True, help="the tile's final DEF")
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract")
    args = parser.parse_args()

    failures = []
    rows = []
    try:
        masters = read_lefs(KIT_LEFS + [Path(args.tile_lef)])
        tile_cells, tile_slvt, _ = count(args.tile, masters)
        top_cells, top_slvt, tiles = count(args.top, masters)
        if set(tiles) != {"wiq_tile"}:
            raise MissingInput(f"{args.top} places {len(tiles)} blocks ({sorted(set(tiles))}), expected wiq_tile")
        copies = len(tiles)
        rows = [
            ("wiq_tile", args.tile, tile_cells, tile_slvt),
            ("wiq_top", args.top, top_cells, top_slvt),
            (f"block (top and {copies} tiles)", "", top_cells + copies * tile_cells, top_slvt + copies * tile_slvt),
        ]
    except MissingInput as error:
        failures.append(str(error))

    for level, path, cells, slvt in rows:
        share = slvt / cells
        say(f"{level:<26} {slvt:7d} SLVT of {cells:7d} cells, {100 * share:5.1f}%, limit {100 * SHARE_MAX:.0f}%"
            + (f"  ({path})" if path else ""))
        if share > SHARE_MAX:
            failures.append(f"{level} has {100 * share:.1f}% SLVT cells")

    for failure in failures:
        say(f"  {failure}")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
