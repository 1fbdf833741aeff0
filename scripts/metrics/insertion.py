#!/usr/bin/env python3
# Clock insertion delay against a reference release

import argparse
import json
import sys
from pathlib import Path

CLOCKS = {"tile": ("clk",), "top": ("clk", "reg_clk")}
CORNERS = ("ss", "tt", "ff")


def say(text):
    print(f"metrics-insertion: {text}", flush=True)


def read_folder(folder):
    """Registers and mean insertion in ps of each level, clock and corner, from metrics-clock."""
    found = {}
    for level, clocks in CLOCKS.items():
        path = Path(folder) / f"{level}.fig"
        if not path.is_file():
            raise SystemExit(f"metrics-insertion: FAIL, missing figures {path}")
        figures = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if line.strip():
                words = line.split(None, 1)
                if len(words) != 2:
                    raise SystemExit(f"metrics-insertion: FAIL, {path}:{number} cannot be read")
                figures[words[0]] = words[1].strip()
        for clock in clocks:
            for corner in CORNERS:
                try:
                    registers = int(figures[f"{clock}.func_{corner}.registers"])
                    mean = float(figures[f"{clock}.func_{corner}.mean"])
                except (KeyError, ValueError):
                    raise SystemExit(f"metrics-insertion: FAIL, {path} has no {clock} insertion at {corner}")
                found[f"{level} {clock} {corner}"] = {"registers": registers, "insertion_ps": round(mean, 1)}
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare each level's mean clock insertion delay with a reference.")
    parser.add_argument("--run", required=True, help="folder of the release's clock figures")
    parser.add_argument("--reference", help="folder of the reference release's clock figures")
    parser.add_argument("--reference-json", help="the reference's figures as recorded")
    parser.add_argument("--write-reference", help="record the run's figures for later comparisons")
    parser.add_argument("--json")
    args = parser.parse_args()

    run = read_folder(args.run)
    if args.write_reference:
        record = {"written_by": f"scripts/metrics/insertion.py --write-reference from {args.run}", "figures": run}
        Path(args.write_reference).write_text(json.dumps(record, indent=1) + "\n")
        say(f"recorded {len(run)} figures in {args.write_reference}")
    if args.reference:
        reference = read_folder(args.reference)
    elif args.reference_json:
        reference = json.loads(Path(args.reference_json).read_text()).get("figures", {})
    else:
        return 0

    # Print each figure beside the reference's
    rows = []
    say("level clock    corner registers  reference  insertion  change (ps)")
    for key, figure in run.items():
        if key not in reference:
            raise SystemExit(f"metrics-insertion: FAIL, the reference has no figure for {key}")
        level, clock, corner = key.split()
        change = figure["insertion_ps"] - reference[key]["insertion_ps"]
        say(f"{level:5} {clock:8} {corner:6} {figure['registers']:9d} {reference[key]['insertion_ps']:10.1f} "
            f"{figure['insertion_ps']:10.1f} {change:+8.1f}")
        rows.append({"level": level, "clock": clock, "corner": corner, "registers": figure["registers"],
                     "reference_registers": reference[key]["registers"],
                     "reference_ps": reference[key]["insertion_ps"], "insertion_ps": figure["insertion_ps"],
                     "change_ps": round(change, 1)})
    if args.json:
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        Path(args.json).write_text(json.dumps(rows, indent=1) + "\n")
    say("PASS, every insertion recorded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
