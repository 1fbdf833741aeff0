#!/usr/bin/env python3
# Static drop at each tile, both levels added

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import MissingInput, verdict  # noqa: E402

TOP_SHARE = 1.9
TILE_SHARE = 0.5
VECTOR_KEEP = 0.15
LIMIT_PCT = 3.0
POWER_SCALE = 1.25
VECTOR_TILES = ("u_tile4", "u_tile5", "u_tile6", "u_tile7")
SOUTH_TILES = ("u_tile0", "u_tile1", "u_tile2", "u_tile3")


def say(text):
    print(f"metrics-ir: {text}", flush=True)


def supply_volts(run, net):
    script = run / "ir" / f"{net}.tcl"
    if not script.is_file():
        raise MissingInput(f"missing input {script}")
    found = re.search(r'set ::so::volts "([0-9.]+)"', script.read_text())
    if not found:
        raise MissingInput(f"{script} states no supply voltage")
    return float(found[1])


def worst_drop(run, net, instances=None):
    """Worst drop in volts on a net, over all pins or over the pins of the named instances."""
    path = run / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        raise MissingInput(f"missing input {path}")
    volts = supply_volts(run, net)
    ground = net == "VSS"
    worst = {}
    with path.open() as table:
        for row in csv.DictReader(table):
            name = row["Instance"]
            if instances is not None and name not in instances:
                continue
            drop = float(row["Voltage"]) if ground else volts - float(row["Voltage"])
            worst[name] = max(worst.get(name, drop), drop)
    if not worst:
        raise MissingInput(f"{path} has no pin of {', '.join(instances) if instances else 'any cell'}")
    return worst, volts


def corner_of(run):
    path = run / "power" / "clocks.tcl"
    found = re.search(r'"SIGNOFF_CORNER" "(\w+)"', path.read_text()) if path.is_file() else None
    if not found:
        raise MissingInput(f"{path} names no corner")
    return found[1]


def main():
    parser = argparse.ArgumentParser(description="Add the top's drop at each tile pin to the tile's own worst drop.")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--tile", required=True, help="the tile's sign-off folder")
    args = parser.parse_args()
    top, tile = Path(args.top), Path(args.tile)

    try:
        corner = corner_of(top)
        tile_corner = corner_of(tile)
        inner = {net: worst_drop(tile, net) for net in ("VDD", "VSS")}
        outer = {net: worst_drop(top, net, set(VECTOR_TILES + SOUTH_TILES)) for net in ("VDD", "VDD_VEC", "VSS")}
        report = json.loads((top / "report.json").read_text())
        power = report["figures"]["power_mw"]
        notes = " ".join(report["checks"]["power"].get("notes", []))
        tile_power = json.loads((tile / "report.json").read_text())["figures"]["power_mw"]
    except (MissingInput, OSError, ValueError, KeyError) as error:
        say(f"FAIL: {error}")
        return 1
    if corner != tile_corner:
        say(f"FAIL: the top was analysed at {corner} and the tile at {tile_corner}")
        return 1

    # The tiles draw the power of the tile's own run, or the top's drop leaves them out
    counted = re.search(r"each wiq_tile counts with the ([0-9.]+) mW of its own run", notes)
    if not counted or abs(float(counted[1]) - tile_power) > 0.001 * tile_power + 0.001:
        say(f"FAIL: the top's power does not count each tile with the {tile_power:.4g} mW of {tile}")
        return 1
    say(f"corner {corner}, block power {power:.1f} mW with {tile_power:.3f} mW a tile, top {top}, tile {tile}")

    # Add the tile's worst drop to the top's drop at each tile's supply pin
    failures = []
    tile_worst = {net: max(values.values()) / volts * 100 for net, (values, volts) in inner.items()}
    say(f"{'tile':<8} {'net':<8} {'top %':>7} {'tile %':>7} {'sum %':>7} {'x1.25 %':>8}")
    for net, (values, volts) in outer.items():
        for name in sorted(values):
            top_pct = values[name] / volts * 100
            tile_pct = tile_worst["VSS" if net == "VSS" else "VDD"]
            total = top_pct + tile_pct
            say(f"{name:<8} {net:<8} {top_pct:>7.3f} {tile_pct:>7.3f} {total:>7.3f} {total * POWER_SCALE:>8.3f}")
            share = TOP_SHARE * (1 - VECTOR_KEEP) if net == "VDD_VEC" else TOP_SHARE
            if top_pct > share:
                failures.append(f"{name} {net} drops {top_pct:.3f}% at the top, over {share:.3f}%")
            if total * POWER_SCALE > LIMIT_PCT:
                failures.append(f"{name} {net} drops {total * POWER_SCALE:.3f}% at 1.25 times the power, over {LIMIT_PCT}%")
            print(f"FIGURE ir_{corner}_{name}_{net}_pct {top_pct:.4f}")

    # Add the top's worst point anywhere to the tile's worst point, rail by rail
    say(f"{'rail':<8} {'top %':>7} {'tile %':>7} {'sum %':>7} {'x1.25 %':>8}  worst top point")
    for net in ("VDD", "VDD_VEC", "VSS"):
        try:
            values, volts = worst_drop(top, net)
        except MissingInput as error:
            say(f"FAIL: {error}")
            return 1
        where = max(values, key=values.get)
        top_pct = values[where] / volts * 100
        tile_pct = tile_worst["VSS" if net == "VSS" else "VDD"]
        total = top_pct + tile_pct
        say(f"{net:<8} {top_pct:>7.3f} {tile_pct:>7.3f} {total:>7.3f} {total * POWER_SCALE:>8.3f}  {where}")
        if total * POWER_SCALE > LIMIT_PCT:
            failures.append(f"{net} drops {total * POWER_SCALE:.3f}% from bump to cell at 1.25 times the power, "
                            f"over {LIMIT_PCT}%")
        print(f"FIGURE ir_{corner}_worst_{net}_pct {top_pct:.4f}")
        print(f"FIGURE ir_{corner}_sum_{net}_scaled_pct {total * POWER_SCALE:.4f}")
    for net, pct in tile_worst.items():
        if pct > TILE_SHARE:
            failures.append(f"the tile's {net} drops {pct:.3f}%, over {TILE_SHARE}%")
        print(f"FIGURE ir_{corner}_tile_{net}_pct {pct:.4f}")
    return verdict(say, failures)


if __name__ == "__main__":
    sys.exit(main())
