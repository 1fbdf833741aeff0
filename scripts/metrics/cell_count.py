#!/usr/bin/env python3
# Placed instances of both levels

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import KIT_LEFS, Layout, MissingInput, masters_of, need, read_lefs, verdict  # noqa: E402

TILES_IN_BLOCK = 8
MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\S+)\s+\S+\s*\(", re.M)
KIT_SUFFIX = re.compile(r"_ASAP7_75t_\w+$")


def say(text):
    print(f"metrics-cells: {text}", flush=True)


def placed(path, masters):
    """Logic cells, taps, fill and hardened tiles of one final layout."""
    layout = Layout(path)
    masters_of(layout, masters)
    counts = {"cells": 0, "taps": 0, "fill": 0, "tiles": 0}
    for component in layout.components:
        master = masters[component.master]
        if master.kind == "BLOCK":
            counts["tiles"] += 1
        elif master.filler:
            counts["fill"] += 1
        elif master.kind == "CORE WELLTAP":
            counts["taps"] += 1
        elif master.kind.startswith("CORE") and not master.physical_only:
            counts["cells"] += 1
        else:
            raise MissingInput(f"{path}: {component.name} is a {master.kind or 'masterless'} {component.master}")
    if not counts["cells"]:
        raise MissingInput(f"{path} holds no standard cell")
    return counts


def synthesized(path, top):
    """Kit cells and tiles under the top module of a synthesized netlist, wrappers expanded."""
    modules = {name: INSTANCE.findall(body) for name, body in MODULE.findall(need(path).read_text())}
    if top not in modules:
        raise MissingInput(f"{path} has no module {top}")

    def expand(name):
        cells = tiles = 0
        for master in modules[name]:
            if KIT_SUFFIX.search(master):
                cells += 1
            elif master == "wiq_tile":
                tiles += 1
            elif master in modules:
                inner = expand(master)
                cells += inner[0]
                tiles += inner[1]
        return cells, tiles

    cells, tiles = expand(top)
    if not cells:
        raise MissingInput(f"{path} holds no kit cell")
    return cells, tiles


def main():
    parser = argparse.ArgumentParser(description="Count the placed instances of each level and of the block.")
    parser.add_argument("--tile", required=True, help="the tile's final DEF")
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--tile-synth", required=True, help="the tile's synthesized netlist")
    parser.add_argument("--top-synth", required=True, help="the top's synthesized netlist")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract")
    parser.add_argument("--kit-lef", nargs="*", default=KIT_LEFS)
    args = parser.parse_args()

    try:
        masters = read_lefs([*args.kit_lef, args.tile_lef])
        tile = placed(args.tile, masters)
        top = placed(args.top, masters)
        tile_synth, _ = synthesized(args.tile_synth, "wiq_tile")
        top_synth, top_synth_tiles = synthesized(args.top_synth, "wiq_top")
    except (MissingInput, OSError) as error:
        say(f"FAIL: {error}")
        return 1

    # Count each level, then the block as eight tiles and the top
    failures = []
    if top["tiles"] != TILES_IN_BLOCK or top_synth_tiles != TILES_IN_BLOCK:
        failures.append(f"the top holds {top['tiles']} placed and {top_synth_tiles} synthesized tiles, not {TILES_IN_BLOCK}")
    say(f"{'level':<8} {'synthesized':>12} {'placed':>10} {'with taps':>10} {'taps':>7} {'fill':>7}")
    for name, counts, synth in (("tile", tile, tile_synth), ("top", top, top_synth)):
        say(f"{name:<8} {synth:>12,} {counts['cells']:>10,} {counts['cells'] + counts['taps']:>10,} "
            f"{counts['taps']:>7,} {counts['fill']:>7,}")
    block_synth = TILES_IN_BLOCK * tile_synth + top_synth
    block_cells = TILES_IN_BLOCK * tile["cells"] + top["cells"]
    block_taps = TILES_IN_BLOCK * tile["taps"] + top["taps"]
    say(f"{'block':<8} {block_synth:>12,} {block_cells:>10,} {block_cells + block_taps:>10,} {block_taps:>7,}")
    print(f"FIGURE tile_placed_cells {tile['cells']}")
    print(f"FIGURE top_placed_cells {top['cells']}")
    print(f"FIGURE block_placed_cells {block_cells}")
    print(f"FIGURE block_placed_cells_with_taps {block_cells + block_taps}")
    print(f"FIGURE block_synth_cells {block_synth}")
    return verdict(say, failures)


if __name__ == "__main__":
    sys.exit(main())
