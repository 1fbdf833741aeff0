#!/usr/bin/env python3
# Power by function class

import argparse
import json
import math
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import MissingInput, need, verdict  # noqa: E402
from slvt_classes import TILE_CLASSES, TOP_CLASSES, Cones, Kit, assign, part_rows, read_def  # noqa: E402

LIMIT_PCT = 2.0
BAD_POWER_SCALE = 1.03
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw")
PARTS = ("internal", "switching", "leakage", "total")


def say(text):
    print(f"metrics-power-classes: {text}", flush=True)


class Level:
    """Class and part row of every instance of one layout, by its unescaped name."""

    def __init__(self, level, path, kit):
        netlist = read_def(path, kit)
        cones = Cones(netlist, kit, level)
        self.level = level
        self.path = path
        self.masters = {}
        self.rows = {}
        self.blocks = set()
        self.physical = 0
        for cell, assigned in enumerate(assign(cones)):
            name = cones.names[cell]
            self.masters[name] = netlist.masters[cell]
            self.rows[name] = assigned
            if cones.kinds[cell] == "block":
                self.blocks.add(name)
            self.physical += cones.kinds[cell] == "physical"


def read_report(path, level):
    """Power figures, corner and status of the sign-off run's power check."""
    try:
        report = json.loads(need(path).read_text())
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise MissingInput(f"{path} cannot be parsed ({error})")
    if report.get("top") != f"wiq_{level}":
        raise MissingInput(f"{path} signs off {report.get('top')}, not wiq_{level}")
    figures = report.get("figures") or {}
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise MissingInput(f"{path} has no figure {', '.join(missing)}")
    if figures["power_mw"] <= 0:
        raise MissingInput(f"{path} gives power_mw {figures['power_mw']}")
    check = (report.get("checks") or {}).get("power") or {}
    total = next((item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"), "")
    corner = re.search(r"\bcorner (\w+)", total)
    if not corner:
        raise MissingInput(f"{path} names no corner in its power check")
    return {"name": report.get("name"), "figures": {name: figures[name] for name in FIGURES},
            "corner": corner[1], "status": check.get("status"), "text": total}


def read_instances(path):
    """Internal, switching, leakage and total power in W of each instance, with its cell."""
    instances = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise MissingInput(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise MissingInput(f"{path}:{number}: {len(fields)} fields of {len(HEADER)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise MissingInput(f"{path}:{number}: a power is no number")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise MissingInput(f"{path}:{number}: a power is negative or not finite")
            if fields[0] in instances:
                raise MissingInput(f"{path}:{number}: {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1], values)
    if not instances:
        raise MissingInput(f"{path} lists no instance")
    return instances


def match(level, instances, path):
    """Refuse a power table of another layout."""
    stray = [name for name in instances if name not in level.masters]
    if stray:
        raise MissingInput(f"{len(stray)} instances of {path} are not in {level.path}, such as {stray[0]}")
    missing = [name for name in level.masters if name not in instances and name not in level.blocks]
    if missing:
        raise MissingInput(f"{len(missing)} cells of {level.path} are not in {path}, such as {missing[0]}")
    swapped = [name for name, (cell, _) in instances.items() if cell != level.masters[name]]
    if swapped:
        name = swapped[0]
        raise MissingInput(f"{len(swapped)} instances of {path} have another cell than in {level.path}, such as "
                           f"{name} ({instances[name][0]}, {level.masters[name]} in the layout)")


def breakdown(level, instances):
    """Cells and mW of each class and part row, and the mW of the taps and fill."""
    classes = TILE_CLASSES if level.level == "tile" else TOP_CLASSES
    table = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in classes}
    parts = {key: [0, 0.0, 0.0, 0.0, 0.0] for key in part_rows(level.level)}
    physical = [level.physical, 0.0, 0.0, 0.0, 0.0]
    for name, (_, values) in instances.items():
        if name in level.blocks:
            continue
        assigned = level.rows[name]
        if assigned is None:
            rows = [physical]
        else:
            rows = [table[assigned[0]]] + ([parts[assigned]] if assigned[1] else [])
        for row in rows:
            row[0] += assigned is not None
            for index, value in enumerate(values, 1):
                row[index] += 1000 * value

    # Count taps and fill with other, so that the sum still holds if the kit ever gives them power
    for index in range(1, 5):
        table["other"][index] += physical[index]
    return table, {key: row for key, row in parts.items() if row[0]}, physical


def entry(name, row, whole):
    return {"class": name, "cells": row[0], **{f"{part}_mw": round(row[index], 6)
                                               for index, part in enumerate(PARTS, 1)},
            "share": round(row[4] / whole, 4) if whole else 0.0}


def line(name, row, whole, cells=True):
    count = f"{row[0]:7d}" if cells else f"{'':7}"
    powers = " ".join(f"{value:9.3f}" if value is not None else f"{'-':>9}" for value in row[1:])
    share = f"{100 * row[4] / whole:6.1f}%" if whole else ""
    return f"{name:<28} {count} {powers} {share}"


def judge(level, report, instances_path, json_path=None, show=True):
    """Print the table and return the failures of the agreement with the sign-off total."""
    instances = read_instances(instances_path)
    match(level, instances, instances_path)
    table, parts, physical = breakdown(level, instances)
    figures = report["figures"]
    own = [sum(row[index] for row in table.values()) for index in range(5)]
    tiles = figures["macro_power_mw"]
    whole = own[4] + tiles

    # Print the table
    show = say if show else (lambda text: None)
    show(f"{level.level} {level.path}: {own[0]} cells, {physical[0]} taps and fill drawing {physical[4]:.4f} mW, "
         f"power check {report['status']}: {report['text']}")
    show(f"{'class':<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>7}")
    rows = []
    for name, row in table.items():
        show(line(name, row, whole))
        rows.append(entry(name, row, whole))
        for (parent, part), part_row in parts.items():
            if parent == name:
                show(line("  " + part, part_row, whole))
                rows[-1].setdefault("parts", []).append(entry(part, part_row, whole))
    if level.level == "top":
        show(line("top's own logic", own, whole))
        show(line(f"{len(level.blocks)} tiles (macro power)", [len(level.blocks), None, None, None, tiles], whole))
        show(line("block total", [0, None, None, None, whole], whole, cells=False))
    else:
        show(line("level total", own, whole))

    # Hold the sum to the sign-off figures
    failures = []
    power = figures["power_mw"]
    apart = round(100 * (whole - power) / power, 4) + 0.0
    show(f"sum {whole:.4f} mW, sign-off power_mw {power:.4f} mW, {apart:+.3f}% apart (at most {LIMIT_PCT:g}%)")
    for index, part in enumerate(PARTS[:3], 1):
        figure = figures[f"{part}_power_mw"]
        show(f"  {part}: sum {own[index]:.4f} mW, sign-off {figure:.4f} mW")
    if not abs(apart) <= LIMIT_PCT:
        failures.append(f"the classes sum to {whole:.4f} mW, {apart:+.2f}% from the sign-off power_mw "
                        f"{power:.4f} mW of {report['name']} (at most {LIMIT_PCT:g}%)")

    # Write the report
    if json_path:
        result = {"level": level.level, "layout": str(level.path), "instances": str(instances_path),
                  "run": report["name"], "corner": report["corner"], "classes": rows,
                  "own": entry("own logic", own, whole), "tiles": {"count": len(level.blocks), "total_mw": tiles},
                  "total_mw": round(whole, 6), "signoff": figures, "apart_pct": round(apart, 4),
                  "limit_pct": LIMIT_PCT}
        Path(json_path).parent.mkdir(parents=True, exist_ok=True)
        Path(json_path).write_text(json.dumps(result, indent=2) + "\n")
        say(f"wrote {json_path}")
    return failures


def self_test(level, run, report, other, scratch):
    """Each bad input must fail, after the good one passes."""
    instances = run / "power" / "instances.tsv"
    if judge(level, report, instances, show=False):
        return ["the good input fails, so the bad ones prove nothing"]
    say(f"self-test: {instances} with its own layout and report passes")
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.mkdir(parents=True)

    # Cut the table in the name of an instance, then at a line's end
    text = instances.read_text()
    half = text.index("\n", len(text) // 2) + 1
    cut = scratch / "cut_in_line.tsv"
    cut.write_text(text[:half + 10])
    shortened = scratch / "cut_at_line.tsv"
    shortened.write_text(text[:half])

    # Give the instance of the last line another cell
    head, last = text.rstrip("\n").rsplit("\n", 1)
    fields = last.split("\t")
    fields[1] = "X" + fields[1]
    renamed = scratch / "other_cell.tsv"
    renamed.write_text(head + "\n" + "\t".join(fields) + "\n")

    # Raise the sign-off total by 3%
    raised = dict(report, figures=dict(report["figures"]))
    raised["figures"]["power_mw"] *= BAD_POWER_SCALE

    cases = [
        ("instances.tsv cut in a line", cut, report),
        ("instances.tsv cut after half its lines", shortened, report),
        (f"instances.tsv of {other}", other / "power" / "instances.tsv", report),
        (f"instances.tsv giving {fields[0]} the cell {fields[1]}", renamed, report),
        (f"report.json with power_mw times {BAD_POWER_SCALE}", instances, raised),
        ("instances.tsv missing", scratch / "instances.tsv", report),
    ]
    failures = []
    for name, path, case_report in cases:
        say(f"self-test: {name}")
        try:
            found = judge(level, case_report, path, show=False)
        except MissingInput as error:
            found = [str(error)]
        if found:
            say(f"self-test: {name} FAILS as it must: FAIL: {found[0]}")
        else:
            failures.append(f"{name} passes")
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Split one level's power by function class, with the classes of the SLVT report, from the "
                    "per-instance power of a sign-off run, and hold its sum to the run's total.")
    parser.add_argument("--level", required=True, choices=("tile", "top"))
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened block; repeat")
    parser.add_argument("--json", help="write the table here too")
    parser.add_argument("--self-test", metavar="FOLDER", help="run the bad inputs, written to FOLDER, instead")
    parser.add_argument("--other", help="sign-off run of another layout, for the self-test")
    args = parser.parse_args()
    if args.self_test and not args.other:
        parser.error("--self-test needs --other")

    # Read and classify the layout
    start = time.monotonic()
    run = Path(args.run)
    try:
        layout = need(run / "layout" / "final.def")
        report = read_report(run / "report.json", args.level)
        need(run / "power" / "instances.tsv")
        kit = Kit(args.block_lef)
        say(f"read {len(kit.masters)} LEF masters and {len(kit.functions)} Liberty cells")
        say(f"reading {layout}")
        level = Level(args.level, layout, kit)
        say(f"{len(level.masters)} instances, {len(level.blocks)} blocks, classified in "
            f"{time.monotonic() - start:.1f} s")
        if args.self_test:
            failures = self_test(level, run, report, Path(args.other), Path(args.self_test))
        else:
            failures = judge(level, report, run / "power" / "instances.tsv", args.json)
    except MissingInput as error:
        say(f"FAIL: {error}")
        return 1
    say(f"done in {time.monotonic() - start:.1f} s")
    return verdict(say, failures)


if __name__ == "__main__":
    sys.exit(main())
