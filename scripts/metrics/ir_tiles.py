#!/usr/bin/env python3
# Static drop at each tile, both levels added

import argparse
import csv
import json
import re
import shutil
import subprocess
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
RAILS = ("VDD", "VDD_VEC", "VSS")
BAD_ESTIMATE_PCT = 1.1 * LIMIT_PCT
CASE_SECONDS = 300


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


def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise MissingInput(f"missing input {path}")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise MissingInput(f"{path} is unreadable: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise MissingInput(f"{path} is unreadable: it holds no figures")
    return report


def figure(report, run, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise MissingInput(f"{run / 'report.json'} gives no {name}")
    return float(value)


def rail_power(top, tile):
    """Power in mW on each rail and of one tile, from the top's report and the tile's own run."""
    report = read_report(top)
    total = figure(report, top, "power_mw")
    macros = figure(report, top, "macro_power_mw")
    tile_power = figure(read_report(tile), tile, "power_mw")
    tiles = len(SOUTH_TILES + VECTOR_TILES)
    if tile_power <= 0 or abs(macros - tiles * tile_power) > 0.001 * tiles * tile_power:
        raise MissingInput(f"the {macros:.3f} mW of macros in {top} are not {tiles} tiles of the "
                           f"{tile_power:.3f} mW of {tile}")
    own = total - macros
    if own <= 0:
        raise MissingInput(f"{top} leaves no power to the top's own logic")
    south = len(SOUTH_TILES) * tile_power
    vector = len(VECTOR_TILES) * tile_power
    return {"VDD": own + south, "VDD_VEC": vector, "VSS": own + south + vector, "tile": tile_power}


def read_reference(top, tile, reference_top, reference_tile, corner):
    """Ratio of the reference power to the power under test, per rail and for the tile."""
    for run in (reference_top, reference_tile):
        if corner_of(run) != corner:
            raise MissingInput(f"{run} was analysed at {corner_of(run)}, not at {corner}")
    notes = " ".join(read_report(reference_top).get("checks", {}).get("power", {}).get("notes", []))
    counted = re.search(r"each wiq_tile counts with the ([0-9.]+) mW of its own run", notes)
    reference_tile_power = figure(read_report(reference_tile), reference_tile, "power_mw")
    if not counted or abs(float(counted[1]) - reference_tile_power) > 0.001 * reference_tile_power + 0.001:
        raise MissingInput(f"{reference_top} does not count each tile with the {reference_tile_power:.4g} mW "
                           f"of {reference_tile}")
    tested = rail_power(top, tile)
    reference = rail_power(reference_top, reference_tile)
    return tested, reference, {net: reference[net] / tested[net] for net in tested}


def reference_from_file(path, top, tile, corner):
    """Ratio of the reference power recorded in a file to the power under test."""
    try:
        recorded = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise MissingInput(f"{path} is unreadable: {error}")
    entry = recorded.get("corners", {}).get(corner) if isinstance(recorded, dict) else None
    if not isinstance(entry, dict) or not all(isinstance(entry.get(name), (int, float))
                                              for name in ("power_mw", "macro_power_mw", "tile_power_mw")):
        raise MissingInput(f"{path} records no power_mw, macro_power_mw and tile_power_mw at {corner}")
    own = entry["power_mw"] - entry["macro_power_mw"]
    tile_power = entry["tile_power_mw"]
    tiles = len(SOUTH_TILES + VECTOR_TILES)
    if own <= 0 or tile_power <= 0 or abs(entry["macro_power_mw"] - tiles * tile_power) > 0.001 * tiles * tile_power:
        raise MissingInput(f"{path} at {corner}: the macros are not {tiles} tiles of {tile_power} mW")
    south = len(SOUTH_TILES) * tile_power
    reference = {"VDD": own + south, "VDD_VEC": len(VECTOR_TILES) * tile_power, "VSS": own + tiles * tile_power,
                 "tile": tile_power}
    tested = rail_power(top, tile)
    return tested, reference, {net: reference[net] / tested[net] for net in tested}


def write_reference(path, reference_top, reference_tile):
    """Record the reference runs' power at their corner, beside the corners already in the file."""
    corner = corner_of(reference_top)
    if corner_of(reference_tile) != corner:
        raise MissingInput(f"{reference_tile} was analysed at {corner_of(reference_tile)}, not at {corner}")
    top_report, tile_report = read_report(reference_top), read_report(reference_tile)
    path = Path(path)
    recorded = json.loads(path.read_text()) if path.is_file() else {}
    recorded["generated_by"] = "scripts/metrics/ir_tiles.py --write-reference-power"
    recorded.setdefault("corners", {})[corner] = {
        "power_mw": figure(top_report, reference_top, "power_mw"),
        "macro_power_mw": figure(top_report, reference_top, "macro_power_mw"),
        "tile_power_mw": figure(tile_report, reference_tile, "power_mw"),
        "top": top_report.get("name"), "tile": tile_report.get("name")}
    path.write_text(json.dumps(recorded, indent=2, sort_keys=True) + "\n")
    say(f"wrote the power of {reference_top} and {reference_tile} at {corner} to {path}")


def estimate(corner, rails, tiles, tested, reference, ratios, reference_top, reference_tile):
    """Scale each rail's worst sums to the reference power and hold them to the limit at 1.25 times."""
    say(f"ESTIMATE of the drop at the power of reference top {reference_top}, tile {reference_tile}")
    say(f"{'rail':<8} {'test mW':>8} {'reference mW':>13} {'ratio':>7}")
    for net in RAILS + ("tile",):
        say(f"{net:<8} {tested[net]:>8.3f} {reference[net]:>13.3f} {ratios[net]:>7.3f}")
        print(f"FIGURE ir_{corner}_ratio_{net} {ratios[net]:.4f}")

    # Scale the two parts of each tile's sum apart
    say("the top's part of a sum is scaled by its rail's ratio, the tile's own part by the tile ratio")
    failures = []
    say(f"{'rail':<8} {'worst tile':<10} {'sum %':>7} {'x1.25 %':>8} {'scaled sum %':>13} {'ESTIMATE x1.25 %':>17}")
    for net in RAILS:
        scaled = {name: top_pct * ratios[net] + tile_pct * ratios["tile"]
                  for name, (top_pct, tile_pct) in tiles[net].items()}
        name = max(scaled, key=scaled.get)
        top_pct, tile_pct = tiles[net][name]
        say(f"{net:<8} {name:<10} {top_pct + tile_pct:>7.3f} {(top_pct + tile_pct) * POWER_SCALE:>8.3f} "
            f"{scaled[name]:>13.3f} {scaled[name] * POWER_SCALE:>17.3f}")
        print(f"FIGURE ir_{corner}_tiles_{net}_estimate_pct {scaled[name] * POWER_SCALE:.4f}")
        if scaled[name] * POWER_SCALE > LIMIT_PCT:
            failures.append(f"{name} {net} drops an estimated {scaled[name] * POWER_SCALE:.3f}% at 1.25 times the "
                            f"reference power, over {LIMIT_PCT}%")

    # Scale the worst top point anywhere and the worst tile point the same way
    say("worst top point anywhere plus worst tile point, scaled the same way:")
    say(f"{'rail':<8} {'sum %':>7} {'x1.25 %':>8} {'scaled top %':>13} {'scaled tile %':>14} {'scaled sum %':>13} "
        f"{'ESTIMATE x1.25 %':>17}")
    worst = None
    for net in RAILS:
        top_pct, tile_pct = rails[net]
        top_scaled = top_pct * ratios[net]
        tile_scaled = tile_pct * ratios["tile"]
        total = top_scaled + tile_scaled
        say(f"{net:<8} {top_pct + tile_pct:>7.3f} {(top_pct + tile_pct) * POWER_SCALE:>8.3f} {top_scaled:>13.3f} "
            f"{tile_scaled:>14.3f} {total:>13.3f} {total * POWER_SCALE:>17.3f}")
        print(f"FIGURE ir_{corner}_sum_{net}_estimate_pct {total * POWER_SCALE:.4f}")
        # The worst top point need not carry the rail's current, so this bound is printed and not held
        if total * POWER_SCALE > LIMIT_PCT:
            say(f"note: {net}'s bound of {total * POWER_SCALE:.3f}% at 1.25 times the reference power is over "
                f"{LIMIT_PCT}%, and is not held")
        if worst is None or total > worst[1]:
            worst = (net, total)
    say(f"ESTIMATE: the worst scaled sum is {worst[1] * POWER_SCALE:.3f}% at 1.25 times on {worst[0]}, "
        f"limit {LIMIT_PCT}%")
    return failures


def run_check(top, tile, reference_top, reference_tile):
    command = [sys.executable, str(Path(__file__).resolve()), "--top", str(top), "--tile", str(tile)]
    if reference_top:
        command += ["--reference-top", str(reference_top)]
    if reference_tile:
        command += ["--reference-tile", str(reference_tile)]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=CASE_SECONDS)
    except subprocess.TimeoutExpired:
        return None, ""
    return done.returncode, done.stdout + done.stderr


def expect_failure(label, name, top, tile, reference_top, reference_tile, reason):
    """Run one bad case, which must fail for its own reason; give the problem if it does not."""
    say(f"{label}: {name}")
    status, output = run_check(top, tile, reference_top, reference_tile)
    lines = [line for line in output.splitlines() if line.startswith("metrics-ir: FAIL: ") and reason in line]
    if status == 1 and lines:
        say(f"{label}: {name} FAILS as it must: {lines[0][len('metrics-ir: '):]}")
        return None
    return f"{name} exits with {status} and no failure that says '{reason}'"


def figures_of(output):
    return {words[1]: float(words[2]) for words in (line.split() for line in output.splitlines())
            if len(words) == 3 and words[0] == "FIGURE"}


def copy_reference(run, folder, report):
    (folder / "power").mkdir(parents=True)
    shutil.copy(run / "power" / "clocks.tcl", folder / "power" / "clocks.tcl")
    if report is not None:
        (folder / "report.json").write_text(json.dumps(report, indent=2) + "\n")
    return folder


def self_test(top, tile, scratch):
    """The runs under test must give ratios of 1 as their own reference, and each bad reference must fail."""
    say(f"self-test: {top} and {tile} as their own reference")
    plain_status, _ = run_check(top, tile, None, None)
    status, output = run_check(top, tile, top, tile)
    found = figures_of(output)
    corner = corner_of(top)
    if status is None or status != plain_status or status not in (0, 1):
        say(f"FAIL: self-test: the baseline exits with {status}, the plain check with {plain_status}")
        print(output, end="")
        return 1
    problems = []
    for net in RAILS + ("tile",):
        if abs(found.get(f"ir_{corner}_ratio_{net}", 0.0) - 1.0) > 1e-4:
            problems.append(f"the ratio of {net} is not 1")
    for net in RAILS:
        scaled = found.get(f"ir_{corner}_sum_{net}_estimate_pct")
        if scaled is None or abs(scaled - found.get(f"ir_{corner}_sum_{net}_scaled_pct", -1.0)) > 2e-4:
            problems.append(f"the estimate of {net} differs from its unscaled sum")
    if problems:
        for problem in problems:
            say(f"FAIL: self-test: {problem}")
        return 1
    worst = max(found[f"ir_{corner}_sum_{net}_estimate_pct"] for net in RAILS)
    say(f"self-test: baseline gives ratios of 1 and estimates equal to the sums, worst {worst:.3f}% at x1.25")
    held = [found.get(f"ir_{corner}_tiles_{net}_estimate_pct") for net in RAILS]
    if None in held:
        say("FAIL: self-test: the baseline gives no estimate of the tiles' sums on every rail")
        return 1
    say(f"self-test: the worst of the tiles' sums, which the estimate holds, is {max(held):.3f}% at x1.25")

    # Raise every power of the reference so the worst held estimate, the tiles' sums, lands above the limit
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.mkdir(parents=True)
    factor = BAD_ESTIMATE_PCT / max(held)
    top_report = read_report(top)
    tile_report = read_report(tile)
    tile_power = figure(tile_report, tile, "power_mw")
    raised_top = json.loads(json.dumps(top_report))
    raised_tile = json.loads(json.dumps(tile_report))
    raised_tile["figures"]["power_mw"] = tile_power * factor
    for name in ("power_mw", "macro_power_mw"):
        raised_top["figures"][name] *= factor
    raised_top["checks"]["power"]["notes"] = [
        re.sub(r"counts with the [0-9.]+ mW", f"counts with the {tile_power * factor:.3f} mW", note)
        for note in raised_top["checks"]["power"].get("notes", [])]

    # Count the tiles with another tile's power
    other_top = json.loads(json.dumps(top_report))
    other_top["checks"]["power"]["notes"] = [
        re.sub(r"counts with the [0-9.]+ mW", f"counts with the {tile_power * 2:.3f} mW", note)
        for note in other_top["checks"]["power"].get("notes", [])]

    # Write each case's reference pair
    other_corner = "TT" if corner != "TT" else "SS"
    cases = []
    case = scratch / "raised"
    cases.append((f"reference power times {factor:.3f}", copy_reference(top, case / "top", raised_top),
                  copy_reference(tile, case / "tile", raised_tile), "drops an estimated"))
    case = scratch / "no_tile_report"
    cases.append(("reference tile without report.json", copy_reference(top, case / "top", top_report),
                  copy_reference(tile, case / "tile", None), "missing input"))
    case = scratch / "cut_report"
    cut_tile = copy_reference(tile, case / "tile", tile_report)
    text = (cut_tile / "report.json").read_text()
    (cut_tile / "report.json").write_text(text[:len(text) // 2])
    cases.append(("reference tile report.json cut in half", copy_reference(top, case / "top", top_report),
                  cut_tile, "is unreadable"))
    case = scratch / "other_corner"
    corner_top = copy_reference(top, case / "top", top_report)
    clocks = corner_top / "power" / "clocks.tcl"
    clocks.write_text(clocks.read_text().replace(f'"SIGNOFF_CORNER" "{corner}"',
                                                 f'"SIGNOFF_CORNER" "{other_corner}"'))
    cases.append((f"reference top at {other_corner}", corner_top, copy_reference(tile, case / "tile", tile_report),
                  f"not at {corner}"))
    case = scratch / "other_tile"
    cases.append(("reference top counting each tile at twice the power", copy_reference(top, case / "top", other_top),
                  copy_reference(tile, case / "tile", tile_report), "does not count each tile"))
    cases.append(("reference top without reference tile", top, None, "go together"))

    # Run every case and look for its own reason
    failures = [expect_failure("self-test", name, top, tile, reference_top, reference_tile, reason)
                for name, reference_top, reference_tile, reason in cases]
    return verdict(say, [failure for failure in failures if failure])


def copy_measured(run, folder, scale=None):
    """Copy what the measured check reads of a run, with each named rail's drop multiplied."""
    (folder / "ir").mkdir(parents=True)
    (folder / "power").mkdir()
    shutil.copy(run / "report.json", folder / "report.json")
    shutil.copy(run / "power" / "clocks.tcl", folder / "power" / "clocks.tcl")
    for script in (run / "ir").glob("*.tcl"):
        shutil.copy(script, folder / "ir" / script.name)
    for table in (run / "ir").glob("*.voltage.csv"):
        net = table.name.split(".")[0]
        factor = (scale or {}).get(net)
        if factor is None:
            shutil.copy(table, folder / "ir" / table.name)
            continue
        volts = supply_volts(run, net)
        with table.open() as source, (folder / "ir" / table.name).open("w", newline="") as target:
            reader = csv.DictReader(source)
            writer = csv.DictWriter(target, fieldnames=reader.fieldnames)
            writer.writeheader()
            for row in reader:
                value = float(row["Voltage"])
                row["Voltage"] = f"{value * factor:.6f}" if net == "VSS" else f"{volts - (volts - value) * factor:.6f}"
                writer.writerow(row)
    return folder


def measured_self_test(top, tile, scratch):
    """The measured check must pass the runs under test and fail each raised drop for its own reason."""
    say(f"measured self-test: {top} and {tile} as they are")
    status, output = run_check(top, tile, None, None)
    found = figures_of(output)
    corner = corner_of(top)
    if status != 0:
        say(f"FAIL: measured self-test: the runs under test exit with {status}, so no bad case can be told apart")
        print(output, end="")
        return 1

    # Raise each drop just past its limit, from the worst figure of the runs under test
    top_vec = found[f"ir_{corner}_worst_VDD_VEC_pct"]
    top_vss = found[f"ir_{corner}_worst_VSS_pct"]
    tile_vdd = found[f"ir_{corner}_tile_VDD_pct"]
    vec_limit = TOP_SHARE * (1 - VECTOR_KEEP)
    vec_factor = (vec_limit + TOP_SHARE) / 2 / top_vec
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.mkdir(parents=True)
    cases = [
        (f"the tile's VDD drop times {1.2 * TILE_SHARE / tile_vdd:.2f}", {}, {"VDD": 1.2 * TILE_SHARE / tile_vdd},
         f"the tile's VDD drops"),
        (f"the top's VDD_VEC drop times {vec_factor:.2f}, between {vec_limit:.3f}% and {TOP_SHARE}%",
         {"VDD_VEC": vec_factor}, {}, f"over {vec_limit:.3f}%"),
        (f"the top's VSS drop times {1.2 * TOP_SHARE / top_vss:.2f}", {"VSS": 1.2 * TOP_SHARE / top_vss}, {},
         "from bump to cell at 1.25 times"),
        (f"the top's VDD_VEC drop times {2.5 / top_vec:.2f}", {"VDD_VEC": 2.5 / top_vec}, {},
         "% at 1.25 times the power, over"),
        ("the top's VDD_VEC voltages missing", None, {}, "missing input"),
    ]
    failures = []
    for index, (name, top_scale, tile_scale, reason) in enumerate(cases):
        case = scratch / f"case{index}"
        bad_top = copy_measured(top, case / "top", top_scale or {})
        if top_scale is None:
            (bad_top / "ir" / "VDD_VEC.voltage.csv").unlink()
        bad_tile = copy_measured(tile, case / "tile", tile_scale)
        failures.append(expect_failure("measured self-test", name, bad_top, bad_tile, None, None, reason))
    return verdict(say, [failure for failure in failures if failure])


def main():
    parser = argparse.ArgumentParser(description="Add the top's drop at each tile pin to the tile's own worst drop.")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--tile", required=True, help="the tile's sign-off folder")
    parser.add_argument("--reference-top", help="sign-off folder of the reference top, at the same corner")
    parser.add_argument("--reference-tile", help="sign-off folder of the reference tile, at the same corner")
    parser.add_argument("--reference-power", metavar="FILE",
                        help="reference power per corner, as --write-reference-power records it")
    parser.add_argument("--write-reference-power", metavar="FILE",
                        help="record the power of --reference-top and --reference-tile in FILE, and check nothing")
    parser.add_argument("--self-test", metavar="FOLDER",
                        help="run the bad references, written to FOLDER, against the runs under test instead")
    parser.add_argument("--measured-self-test", metavar="FOLDER",
                        help="run copies of the runs with raised drops, written to FOLDER, through the check instead")
    args = parser.parse_args()
    top, tile = Path(args.top), Path(args.tile)
    tests = [(args.measured_self_test, measured_self_test, "measured self-test"),
             (args.self_test, self_test, "self-test")]
    for folder, test, label in tests:
        if folder:
            try:
                return test(top, tile, Path(folder))
            except (MissingInput, OSError, ValueError, KeyError) as error:
                say(f"FAIL: {label}: {error}")
                return 1
    if args.write_reference_power:
        if not (args.reference_top and args.reference_tile):
            say("FAIL: --write-reference-power needs --reference-top and --reference-tile")
            return 1
        try:
            write_reference(args.write_reference_power, Path(args.reference_top), Path(args.reference_tile))
        except (MissingInput, OSError, ValueError, KeyError) as error:
            say(f"FAIL: {error}")
            return 1
        return 0
    if args.reference_power and args.reference_top:
        say("FAIL: --reference-power and --reference-top name two references")
        return 1
    if bool(args.reference_top) != bool(args.reference_tile):
        say("FAIL: --reference-top and --reference-tile go together")
        return 1

    try:
        corner = corner_of(top)
        tile_corner = corner_of(tile)
        if args.reference_top:
            reference_top, reference_tile = Path(args.reference_top), Path(args.reference_tile)
            tested, reference, ratios = read_reference(top, tile, reference_top, reference_tile, corner)
        elif args.reference_power:
            reference_top, reference_tile = Path(args.reference_power), Path(args.reference_power)
            tested, reference, ratios = reference_from_file(args.reference_power, top, tile, corner)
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
    tiles = {net: {} for net in RAILS}
    tile_worst = {net: max(values.values()) / volts * 100 for net, (values, volts) in inner.items()}
    say(f"{'tile':<8} {'net':<8} {'top %':>7} {'tile %':>7} {'sum %':>7} {'x1.25 %':>8}")
    for net, (values, volts) in outer.items():
        for name in sorted(values):
            top_pct = values[name] / volts * 100
            tile_pct = tile_worst["VSS" if net == "VSS" else "VDD"]
            total = top_pct + tile_pct
            tiles[net][name] = (top_pct, tile_pct)
            say(f"{name:<8} {net:<8} {top_pct:>7.3f} {tile_pct:>7.3f} {total:>7.3f} {total * POWER_SCALE:>8.3f}")
            share = TOP_SHARE * (1 - VECTOR_KEEP) if net == "VDD_VEC" else TOP_SHARE
            if top_pct > share:
                failures.append(f"{name} {net} drops {top_pct:.3f}% at the top, over {share:.3f}%")
            if total * POWER_SCALE > LIMIT_PCT:
                failures.append(f"{name} {net} drops {total * POWER_SCALE:.3f}% at 1.25 times the power, over {LIMIT_PCT}%")
            print(f"FIGURE ir_{corner}_{name}_{net}_pct {top_pct:.4f}")

    # Add the top's worst point anywhere to the tile's worst point, rail by rail
    say(f"{'rail':<8} {'top %':>7} {'tile %':>7} {'sum %':>7} {'x1.25 %':>8}  worst top point")
    rails = {}
    for net in RAILS:
        try:
            values, volts = worst_drop(top, net)
        except MissingInput as error:
            say(f"FAIL: {error}")
            return 1
        where = max(values, key=values.get)
        top_pct = values[where] / volts * 100
        tile_pct = tile_worst["VSS" if net == "VSS" else "VDD"]
        total = top_pct + tile_pct
        rails[net] = (top_pct, tile_pct)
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
    if args.reference_top or args.reference_power:
        failures += estimate(corner, rails, tiles, tested, reference, ratios, reference_top, reference_tile)
    return verdict(say, failures)


if __name__ == "__main__":
    sys.exit(main())
