#!/usr/bin/env python3
# Power of the spare cells

import argparse
import json
import os
import re
import shutil
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import MissingInput, need, verdict  # noqa: E402
from power_classes import LIMIT_PCT, PARTS, read_instances, read_report  # noqa: E402
from slvt_classes import Cones, Kit, read_def  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
GROUP_CELLS = 15
SPARE_NAME = re.compile(r"spare_(\w+)_[a-z]+\d*$")
CLOCK_PORTS = {"tile": ("clk",), "top": ("clk", "reg_clk")}
TILE_REPORT = re.compile(r"(^|/)signoff_tile[^/]*/report\.json$")
TILE_LEF = re.compile(r"(^|/)wiq_tile\.lef$")
BAD_POWER_SCALE = 1.03


def say(text):
    print(f"spare-power: {text}", flush=True)


class Tree:
    """Buffers, inverters and clock gates carrying one clock port, and the clock pins they reach."""

    def __init__(self, cones, port):
        net = cones.netlist.port_nets.get(port)
        if net is None:
            raise MissingInput(f"{cones.netlist.path} has no net on the clock port {port}")
        self.port = port
        self.sinks = Counter()
        self.spare_sinks = 0
        self.stray = 0
        above = {}
        below = defaultdict(lambda: [0, 0])

        # Walk forward from the port, noting the tree cell that drives each cell and clock pin
        queue = [(net, None)]
        while queue:
            net, driver = queue.pop()
            for kind, owner, pin in cones.loads.get(net, ()):
                if kind != "cell":
                    self.stray += 1
                    continue
                cell_kind = cones.kinds[owner]
                function = cones.kit.functions.get(cones.netlist.masters[owner])
                clocked = function is not None and pin in function.clock_pins
                passes = cell_kind in ("buffer", "inverter") or (cell_kind == "clock gate" and clocked)
                if (cell_kind in ("register", "clock gate") and clocked) or cell_kind == "block":
                    spare = cell_kind == "register" and cones.names[owner].startswith("spare_")
                    self.sinks[cell_kind] += 1
                    self.spare_sinks += spare
                    cell = driver
                    while cell is not None:
                        below[cell][0] += 1
                        below[cell][1] += spare
                        cell = above[cell]
                elif not passes:
                    self.stray += 1
                if passes and owner not in above:
                    above[owner] = driver
                    queue.extend((output, owner) for output in cones.outputs[owner])

        # Keep the buffers and inverters that reach a clock pin, with the spare share of the pins below each
        self.cells = {}
        self.dead = 0
        self.gates = 0
        for cell in above:
            if cones.kinds[cell] == "clock gate":
                self.gates += 1
            elif cones.names[cell].startswith("spare_"):
                continue
            elif below[cell][0]:
                self.cells[cones.names[cell]] = below[cell][1] / below[cell][0]
            else:
                self.dead += 1

    @property
    def pins(self):
        return sum(self.sinks.values())


class Design:
    """Cells of one layout by name, with its clock trees."""

    def __init__(self, path, kit, level):
        netlist = read_def(path, kit)
        cones = Cones(netlist, kit, level)
        self.path = path
        self.masters = dict(zip(cones.names, netlist.masters))
        self.kinds = dict(zip(cones.names, cones.kinds))
        self.trees = [Tree(cones, port) for port in CLOCK_PORTS[level]]


def read_whole_report(path, level):
    """Figures of a sign-off report, and the inputs it names."""
    try:
        report = read_report(path, level)
        inputs = json.loads(path.read_text()).get("inputs") or {}
    except (AttributeError, TypeError) as error:
        raise MissingInput(f"{path} is no sign-off report ({error})")
    if not isinstance(inputs, dict):
        raise MissingInput(f"{path} lists its inputs as no table")
    return report, inputs


def named_input(path, inputs, pattern, what):
    """The one input of a report whose path fits pattern, from the project's root, or None."""
    named = [key for key in inputs if pattern.search(key)]
    if len(named) > 1:
        raise MissingInput(f"{path} names {len(named)} {what}s: {', '.join(named)}")
    return Path(os.path.relpath(ROOT / named[0])) if named else None


def conditions(report, path):
    text = report["text"].partition(" mW ")[2]
    if not text:
        raise MissingInput(f"{path} gives no run and corner in its power check: {report['text']}")
    return text


def sums(instances, names):
    """Internal, switching, leakage and total mW of the named instances."""
    totals = [0.0] * 4
    for name in names:
        for index, value in enumerate(instances[name][1]):
            totals[index] += 1000 * value
    return totals


def read_run(folder, level, kit, designs):
    """Report, instance power and layout of one sign-off run, held to each other."""
    folder = Path(folder)
    report, inputs = read_whole_report(folder / "report.json", level)
    layout = need(folder / "layout" / "final.def")
    try:
        instances = read_instances(folder / "power" / "instances.tsv")
        key = layout.resolve()
        if key not in designs:
            say(f"reading {layout}")
            designs[key] = Design(layout, kit, level)
    except UnicodeDecodeError as error:
        raise MissingInput(f"{folder} holds a file that is no text ({error})")
    design = designs[key]

    # Hold the instance table to the layout, taps and fill aside
    table = folder / "power" / "instances.tsv"
    stray = [name for name, (cell, _) in instances.items()
             if name not in design.masters and not (cell in kit.masters and kit.masters[cell].physical_only)]
    if stray:
        raise MissingInput(f"{len(stray)} instances of {table} are not in {layout}, such as {stray[0]}")
    missing = [name for name, kind in design.kinds.items() if kind != "physical" and name not in instances]
    if missing:
        raise MissingInput(f"{len(missing)} cells of {layout} are not in {table}, such as {missing[0]}")
    swapped = [name for name, (cell, _) in instances.items()
               if name in design.masters and cell != design.masters[name]]
    if swapped:
        raise MissingInput(f"{len(swapped)} instances of {table} have another cell than in {layout}, "
                           f"such as {swapped[0]}")

    # Hold the level's own sum to the sign-off total without the tiles
    own = [name for name in instances if design.kinds.get(name) != "block"]
    total = sums(instances, own)[3]
    figures = report["figures"]
    expected = figures["power_mw"] - figures["macro_power_mw"]
    apart = 100 * (total - expected) / expected if expected > 0 else float("inf")
    if not abs(apart) <= LIMIT_PCT:
        raise MissingInput(f"the instances of {table} sum to {total:.4f} mW, {apart:+.2f}% from power_mw less "
                           f"macro_power_mw, {expected:.4f} mW, of {folder}/report.json (at most {LIMIT_PCT:g}%)")
    say(f"{folder}: {len(own)} instances sum to {total:.4f} mW, {apart:+.3f}% from the report's "
        f"{expected:.4f} mW")
    return {"folder": folder, "report": report, "inputs": inputs, "instances": instances, "design": design,
            "conditions": conditions(report, folder / "report.json")}


def level_power(report):
    figures = report["figures"]
    return [figures[f"{part}_power_mw"] for part in PARTS[:3]] + [figures["power_mw"] - figures["macro_power_mw"]]


def tile_change(top, top_reference, tile_runs):
    """Change of each tile's power from the reference's tile run to the run's, both held to the top's."""
    changes = []
    for top_run, option, fallback in ((top, "--tile-run", tile_runs[0]),
                                      (top_reference, "--tile-reference", tile_runs[1])):
        path = top_run["folder"] / "report.json"
        tile = named_input(path, top_run["inputs"], TILE_REPORT, "tile run") or fallback
        if tile is None:
            raise MissingInput(f"{path} names no tile run; give {option}")
        tile = Path(tile).parent if Path(tile).name == "report.json" else Path(tile)
        report = read_report(tile / "report.json", "tile")
        ran = conditions(report, tile / "report.json")
        if ran != top_run["conditions"]:
            raise MissingInput(f"{tile} ran {ran}, and {top_run['folder']} {top_run['conditions']}")

        # Refuse a tile run other than the one the top counted for each tile
        blocks = sum(kind == "block" for kind in top_run["design"].kinds.values())
        macro = top_run["report"]["figures"]["macro_power_mw"]
        tiles = blocks * report["figures"]["power_mw"]
        if not blocks or abs(tiles - macro) > LIMIT_PCT / 100 * macro:
            raise MissingInput(f"{blocks} tiles of {tile} draw {tiles:.4f} mW, and {top_run['folder']} counts "
                               f"{macro:.4f} mW of macro power")
        say(f"{top_run['folder']}: {blocks} tiles of {tile} at {report['figures']['power_mw']:.4f} mW each")
        changes.append((tile, blocks, report["figures"]["power_mw"]))
    (tile, blocks, power), (tile_reference, _, reference_power) = changes
    return {"tile_run": str(tile), "tile_reference": str(tile_reference), "tiles": blocks,
            "tile_change_mw": power - reference_power, "tiles_change_mw": blocks * (power - reference_power)}


def split(level, folder, reference_folder, kit, designs, tile_runs):
    """Spares' own power, their pro-rata share of each clock tree and the rest of the change."""
    run = read_run(folder, level, kit, designs)
    reference = read_run(reference_folder, level, kit, designs)
    if run["conditions"] != reference["conditions"]:
        raise MissingInput(f"{folder} ran {run['conditions']}, and {reference_folder} {reference['conditions']}")

    # Count the spare cells by group
    spares = [name for name in run["instances"] if name.startswith("spare_")]
    if not spares:
        raise MissingInput(f"{folder} has no spare_* instance, so it has no spare power to split")
    unnamed = [name for name in spares if not SPARE_NAME.match(name)]
    if unnamed:
        raise MissingInput(f"{len(unnamed)} spare instances of {folder} name no group, such as {unnamed[0]}")
    groups = Counter(SPARE_NAME.match(name)[1] for name in spares)
    uneven = {group: count for group, count in groups.items() if count != GROUP_CELLS}
    if len(spares) % GROUP_CELLS or uneven:
        raise MissingInput(f"{len(spares)} spare instances of {folder} are no whole number of {GROUP_CELLS}-cell "
                           f"groups: {', '.join(f'{group} has {count}' for group, count in sorted(uneven.items()))}")

    # Refuse a reference with spares of its own
    leftover = [name for name in reference["instances"] if name.startswith("spare_")]
    if leftover:
        raise MissingInput(f"the reference {reference_folder} has {len(leftover)} spare instances, such as "
                           f"{leftover[0]}, and must have none")
    flops = sum(run["design"].kinds[name] == "register" for name in spares)
    own = sums(run["instances"], spares)

    # Share out each clock tree's buffers and inverters by the spare flops' share of its clock pins
    trees = []
    for tree in run["design"].trees:
        if not tree.pins:
            raise MissingInput(f"the clock {tree.port} of {run['design'].path} reaches no clock pin")
        power = sums(run["instances"], tree.cells)
        share = tree.spare_sinks / tree.pins
        matching = next(item for item in reference["design"].trees if item.port == tree.port)
        branch = sum(1000 * run["instances"][name][1][3] * fraction for name, fraction in tree.cells.items())
        trees.append({"clock": tree.port, "cells": len(tree.cells), "clock_gates": tree.gates,
                      "dead_ends": tree.dead, "other_loads": tree.stray, "pins": tree.pins,
                      "register_pins": tree.sinks["register"], "clock_gate_pins": tree.sinks["clock gate"],
                      "block_pins": tree.sinks["block"], "spare_pins": tree.spare_sinks, "share": share,
                      "power_mw": power, "share_mw": [value * share for value in power], "by_branch_mw": branch,
                      "reference_cells": len(matching.cells),
                      "reference_power_mw": sums(reference["instances"], matching.cells)[3]})
    tree_share = [sum(tree["share_mw"][index] for tree in trees) for index in range(4)]

    # Take the rest of the change from the sign-off figures
    before, after = level_power(reference["report"]), level_power(run["report"])
    change = [new - old for new, old in zip(after, before)]
    result = {"level": level, "run": str(folder), "reference": str(reference_folder),
              "conditions": run["conditions"], "spare_cells": len(spares), "groups": len(groups),
              "spare_flops": flops, "spare_flops_on_trees": sum(tree["spare_pins"] for tree in trees),
              "reference_power_mw": reference["report"]["figures"]["power_mw"],
              "run_power_mw": run["report"]["figures"]["power_mw"],
              "reference_level_mw": before, "run_level_mw": after, "change_mw": change, "spares_mw": own,
              "clock_trees": trees, "tree_share_mw": tree_share,
              "tree_share_method": "pro rata: the tree's buffer and inverter power in the run times the spare "
                                   "flops' share of its clock pins",
              "rest_mw": [change[index] - own[index] - tree_share[index] for index in range(4)]}
    if level == "top":
        result.update(tile_change(run, reference, tile_runs))
        result["block_change_mw"] = result["run_power_mw"] - result["reference_power_mw"]
    return result


def show(result):
    reference = result["reference_power_mw"]

    def line(name, values, cells=""):
        powers = " ".join(f"{value:10.4f}" if value is not None else f"{'':10}" for value in values)
        return f"{name:<38} {cells:>6} {powers} {100 * values[3] / reference:+8.3f}%"

    # Print the trees
    say(f"{result['level']} {result['run']} against {result['reference']}, {result['conditions']}")
    say(f"{result['spare_cells']} spare cells in {result['groups']} groups of {GROUP_CELLS}, "
        f"{result['spare_flops']} spare flops, {result['spare_flops_on_trees']} of them on the clock trees")
    for tree in result["clock_trees"]:
        say(f"clock {tree['clock']}: {tree['cells']} buffers and inverters ({tree['reference_cells']} in the "
            f"reference), through {tree['clock_gates']} clock gates, to {tree['pins']} clock pins "
            f"({tree['register_pins']} of registers, {tree['clock_gate_pins']} of clock gates, "
            f"{tree['block_pins']} of tiles), {tree['spare_pins']} of spare flops: {100 * tree['share']:.3f}%")
        if tree["dead_ends"] or tree["other_loads"]:
            say(f"clock {tree['clock']}: {tree['dead_ends']} buffers reach no clock pin and "
                f"{tree['other_loads']} other loads take the clock; neither counts")

    # Print the split
    say(f"{'mW':<38} {'cells':>6} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} "
        f"{'of ref':>9}")
    say(line("reference, level's own", result["reference_level_mw"]))
    say(line("run, level's own", result["run_level_mw"]))
    say(line("change, level's own", result["change_mw"]))
    say(line("  spares' own power", result["spares_mw"], result["spare_cells"]))
    for tree in result["clock_trees"]:
        say(line(f"  clock tree {tree['clock']} share, pro rata", tree["share_mw"], tree["cells"]))
    say(line("  rest", result["rest_mw"]))
    for tree in result["clock_trees"]:
        say(line(f"clock tree {tree['clock']}, run", [None] * 3 + [tree["power_mw"][3]], tree["cells"]))
        say(line(f"clock tree {tree['clock']}, change", [None] * 3 +
                 [tree["power_mw"][3] - tree["reference_power_mw"]]))
        say(line(f"clock tree {tree['clock']} share, by branch", [None] * 3 + [tree["by_branch_mw"]]))
    if result["level"] == "top":
        say(line(f"tiles, {result['tiles']} x tile change", [None] * 3 + [result["tiles_change_mw"]],
                 result["tiles"]))
        say(line("block change (power_mw)", [None] * 3 + [result["block_change_mw"]]))
    say("the clock tree share is a pro-rata estimate: the power of the tree's buffers and inverters in the run "
        "times the spare flops' share of its clock pins; the by-branch line shares each buffer by the pins below it")
    say(f"percentages are of the reference's power_mw, {reference:.4f} mW")


def bad_copy(folder, source, report=None, instances=None):
    """A run folder that links to the source run's files, with the report or instance table given instead."""
    for part, text in (("report.json", report), ("power/instances.tsv", instances), ("layout/final.def", None)):
        path = folder / part
        path.parent.mkdir(parents=True, exist_ok=True)
        if text is None:
            path.symlink_to((source / part).resolve())
        else:
            path.write_text(text)
    return folder


def self_test(level, folder, reference_folder, kit, designs, tile_runs, scratch):
    """Each bad run must fail for its own reason, after the real pair passes."""
    # Pass the real pair first
    split(level, folder, reference_folder, kit, designs, tile_runs)
    say(f"self-test: {folder} against {reference_folder} passes")
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.mkdir(parents=True)

    # Write the bad runs
    report_text = (folder / "report.json").read_text()
    instances_text = (folder / "power" / "instances.tsv").read_text()
    half = instances_text.index("\n", len(instances_text) // 2) + 1
    other = json.loads(report_text)
    other["top"] = "wiq_top" if level == "tile" else "wiq_tile"
    lines = instances_text.splitlines(keepends=True)
    spare = next(index for index, text in enumerate(lines) if text.startswith("spare_"))
    raised = json.loads(report_text)
    raised["figures"]["power_mw"] *= BAD_POWER_SCALE
    cases = [
        ("instances.tsv cut after half its lines", "are not in",
         bad_copy(scratch / "truncated", folder, instances=instances_text[:half])),
        (f"report.json of {other['top']}", "signs off",
         bad_copy(scratch / "other_level", folder, report=json.dumps(other, indent=1))),
        (f"instances.tsv with the line of {lines[spare].split()[0]} twice", "listed twice",
         bad_copy(scratch / "doubled_spare", folder, instances="".join(lines[:spare + 1] + lines[spare:]))),
        (f"the reference {reference_folder} as the run, without spares", "no spare",
         bad_copy(scratch / "no_spares", reference_folder)),
        (f"report.json with power_mw times {BAD_POWER_SCALE}", "from power_mw",
         bad_copy(scratch / "power_raised", folder, report=json.dumps(raised, indent=1))),
    ]

    # Run each and hold its failure to the reason
    failures = []
    for name, reason, bad in cases:
        try:
            split(level, bad, reference_folder, kit, designs, tile_runs)
            failures.append(f"self-test: {name} passes")
        except MissingInput as error:
            if reason in str(error):
                say(f"self-test: {name}: FAIL as it must: {error}")
            else:
                failures.append(f"self-test: {name} fails for another reason: {error}")
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Split the power change of a level from a reference run without spare cells to a run with "
                    "them into the spares' own power, their pro-rata share of the clock trees and the rest.")
    parser.add_argument("--level", required=True, choices=("tile", "top"))
    parser.add_argument("--run", required=True, help="sign-off run folder with the spare cells")
    parser.add_argument("--reference", required=True, help="sign-off run folder of the same netlist without them")
    parser.add_argument("--tile-run", help="tile run counted by the top run, if its report names none")
    parser.add_argument("--tile-reference", help="tile run counted by the top reference, if its report names none")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened block; repeat")
    parser.add_argument("--json", help="write the figures here too")
    parser.add_argument("--self-test", metavar="FOLDER", help="run bad copies, written to FOLDER, instead")
    args = parser.parse_args()

    start = time.monotonic()
    folder, reference_folder = Path(args.run), Path(args.reference)
    try:
        # Read the kit with the tile abstracts the top runs name
        lefs = list(args.block_lef)
        if args.level == "top":
            for run in (folder, reference_folder):
                path = run / "report.json"
                lef = named_input(path, read_whole_report(path, "top")[1], TILE_LEF, "tile abstract")
                if lef is not None and str(lef) not in lefs:
                    lefs.append(str(lef))
        kit = Kit(lefs)
        say(f"read {len(kit.masters)} LEF masters and {len(kit.functions)} Liberty cells")

        # Split the pair, or run its bad copies
        designs = {}
        tile_runs = (args.tile_run, args.tile_reference)
        if args.self_test:
            failures = self_test(args.level, folder, reference_folder, kit, designs, tile_runs,
                                 Path(args.self_test))
        else:
            result = split(args.level, folder, reference_folder, kit, designs, tile_runs)
            show(result)
            failures = []
            if args.json:
                Path(args.json).parent.mkdir(parents=True, exist_ok=True)
                Path(args.json).write_text(json.dumps(result, indent=2) + "\n")
                say(f"wrote {args.json}")
    except MissingInput as error:
        say(f"FAIL: {error}")
        return 1
    say(f"done in {time.monotonic() - start:.1f} s")
    return verdict(say, failures)


if __name__ == "__main__":
    sys.exit(main())
