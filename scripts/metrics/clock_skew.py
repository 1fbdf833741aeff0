#!/usr/bin/env python3
# Clock skew and insertion per level

import argparse
import sys
import tomllib
from pathlib import Path

SKEW_SHARE = 0.05
SCENES = ("func_ss", "func_ff")
LEVELS = {"tile": ("clk",), "top": ("clk", "reg_clk")}


def say(text):
    print(f"metrics-clock: {text}", flush=True)


def read_figures(path):
    path = Path(path)
    if not path.is_file():
        raise FileNotFoundError(f"missing figures {path}")
    figures = {}
    for line in path.read_text().splitlines():
        if line.strip():
            name, value = line.split(None, 1)
            figures[name] = value.strip()
    return figures


def periods(limits_path):
    """Longest period in ps of each named clock in mode func, from the level's limits."""
    limits = tomllib.loads(Path(limits_path).read_text())
    found = {}
    for entry in limits.get("timing", {}).get("clock", []):
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if "period_ns" in entry and "func" in entry.get("modes", ["func"]):
            for name in names:
                found.setdefault(name, 1000.0 * entry["period_ns"])
    return found


def main():
    parser = argparse.ArgumentParser(description="Judge the clock skew of each level and record its insertion delay.")
    parser.add_argument("--tile", required=True, help="figures of the tile")
    parser.add_argument("--top", required=True, help="figures of the top")
    parser.add_argument("--limits", default="signoff", help="folder of the limits files")
    args = parser.parse_args()

    failures = []
    levels = {}
    for level, path in (("tile", args.tile), ("top", args.top)):
        try:
            levels[level] = read_figures(path)
            levels[level]["periods"] = periods(Path(args.limits) / f"wiq_{level}.limits.toml")
        except (OSError, tomllib.TOMLDecodeError) as error:
            failures.append(str(error))

    # Judge the skew of each clock at each corner
    say("times in ps, skew without derates and spread with them")
    say(f"{'level':<5} {'clock':<8} {'scene':<8} {'registers':>9} {'insertion':>9} {'skew':>7} "
        f"{'limit':>6} {'spread':>7} {'fanout':>6}")
    for level, figures in levels.items():
        for clock in LEVELS[level]:
            period = figures["periods"].get(clock)
            if period is None:
                failures.append(f"{level}: no period for {clock} in the limits")
                continue
            limit = SKEW_SHARE * period
            fanout = figures.get(f"{clock}.leaf_fanout", "?")
            for scene in SCENES:
                key = f"{clock}.{scene}"
                try:
                    registers = int(figures[f"{key}.registers"])
                    mean = float(figures[f"{key}.mean"])
                    skew = float(figures[f"{key}.skew"])
                    spread = float(figures[f"{key}.spread"])
                except KeyError:
                    failures.append(f"{level}: no figures for {clock} in {scene}")
                    continue
                verdict = "" if skew <= limit else "  over"
                say(f"{level:<5} {clock:<8} {scene:<8} {registers:9d} {mean:9.1f} {skew:7.1f} {limit:6.1f} "
                    f"{spread:7.1f} {fanout:>6}{verdict}")
                if registers == 0:
                    failures.append(f"{level}: {clock} reaches no register in {scene}")
                if skew > limit:
                    failures.append(f"{level}: {clock} skew {skew:.1f} ps in {scene} is over {limit:.1f} ps")
        say(f"{level}: parasitics {figures.get('parasitics', 'unknown')}")

    # Record how far the tiles' registers sit from the top's
    if "tile" in levels and "top" in levels:
        for scene in SCENES:
            try:
                pins = float(levels["top"][f"clk.{scene}.tile_pins.mean"])
                inside = float(levels["tile"][f"clk.{scene}.mean"])
                top = float(levels["top"][f"clk.{scene}.mean"])
            except KeyError:
                failures.append(f"no tile pin arrival or insertion for {scene}")
                continue
            say(f"{scene}: tile pins at {pins:.1f} ps and {inside:.1f} ps inside put the tiles' registers "
                f"{pins + inside - top:+.1f} ps from the top's mean of {top:.1f} ps (recorded)")

    for failure in failures:
        say(f"  {failure}")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
