#!/usr/bin/env python3
# Flat timing against the budgets

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SESSIONS = {"func_ss": ("setup", "hold"), "vecoff_ss": ("setup", "hold"), "func_ff": ("hold",), "vecoff_ff": ("hold",)}
GROUPS = ("wakeup", "issue", "write_port", "age", "issue_report", "dispatch", "credits")
CROSSING = ("wakeup", "issue", "write_port", "age", "issue_report")


def say(text):
    print(f"metrics-flat: {text}", flush=True)


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        if line.strip():
            name, value = line.split(None, 1)
            figures[name] = value.strip()
    return figures


def number(figures, name, failures, session):
    if name not in figures:
        failures.append(f"{session}: the figure {name} is missing")
        return None
    return float(figures[name])


def signoff_slack(report_path, failures):
    """Setup and hold slack in ps that a level's own sign-off reported."""
    path = Path(report_path)
    if not path.is_file():
        failures.append(f"no sign-off report at {path} to compare with")
        return None, None
    figures = json.loads(path.read_text()).get("figures", {})
    setup = figures.get("setup_slack_ns")
    hold = figures.get("hold_slack_ns")
    if setup is None or hold is None:
        failures.append(f"{path} has no setup_slack_ns or hold_slack_ns")
        return None, None
    return 1000.0 * setup, 1000.0 * hold


def dispatch_before_setup(period):
    """Time left after the dispatch port's 45% and the uncertainty, less a flop's setup of about 15 ps."""
    return 0.55 * period - 35.0 - 15.0


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions and compare them with sign-off.")
    parser.add_argument("folder", help="folder of the sessions' figures")
    parser.add_argument("--signoff", required=True, help="the top's sign-off report.json")
    parser.add_argument("--tile-signoff", help="the tile's sign-off report.json, recorded only")
    parser.add_argument("--period-ps", type=float, default=1176.0, help="the clk period of the constraints")
    parser.add_argument("--setup-margin-ps", type=float, default=0.0,
                        help="the least setup slack that the release keeps flat")
    parser.add_argument("--self-test", metavar="DIR",
                        help="expect a failure on a copy of the figures whose setup lies under the margin")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args)

    failures = []
    folder = Path(args.folder)
    sessions = {}
    for session in SESSIONS:
        path = folder / f"{session}.fig"
        if path.is_file():
            sessions[session] = read_figures(path)
        else:
            failures.append(f"{session}: no figures at {path}")

    # Note how the sessions were clocked and annotated
    for session, figures in sessions.items():
        if figures.get("unannotated") != "0":
            failures.append(f"{session}: {figures.get('unannotated', 'an unknown number of')} loaded drivers "
                            "have no parasitics")
        if figures.get("clocks") != "propagated":
            failures.append(f"{session}: clocks were {figures.get('clocks', 'unknown')}, not propagated")
    if sessions:
        first = next(iter(sessions.values()))
        say(f"{first.get('registers', '?')} registers, clocks {first.get('clocks', '?')}")

    # Judge setup and hold over the whole design
    say(f"{'session':<10} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'tile hold':>10}")
    worst = {"setup": None, "hold": None}
    for session, checks in SESSIONS.items():
        if session not in sessions:
            continue
        figures = sessions[session]
        row = {}
        for name in (["setup_wns", "setup_tns"] if "setup" in checks else []) + ["hold_wns", "hold_tiles_slack"]:
            row[name] = number(figures, name, failures, session)
        text = [f"{row[name]:10.1f}" if row.get(name) is not None else f"{'-':>10}"
                for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tiles_slack")]
        say(f"{session:<10} {' '.join(text)}")
        for kind, floor in (("setup", args.setup_margin_ps), ("hold", 0.0)):
            value = row.get(f"{kind}_wns")
            if value is not None:
                worst[kind] = value if worst[kind] is None else min(worst[kind], value)
                if value < floor:
                    failures.append(f"{session}: {kind} WNS {value:.1f} ps, under the margin of {floor:.1f} ps")

    # Judge the paths across the tile boundary and at the top's ports
    say(f"{'group':<13} {'session':<10} {'slack':>7} {'used':>7} {'budget':>7}  endpoint")
    for group in GROUPS:
        for session in ("func_ss", "vecoff_ss"):
            if session not in sessions:
                continue
            figures = sessions[session]
            slack = number(figures, f"setup_{group}_slack", failures, session)
            used = number(figures, f"setup_{group}_used", failures, session)
            if slack is None or used is None:
                continue
            say(f"{group:<13} {session:<10} {slack:7.1f} {used:7.1f} {used + slack:7.1f}  "
                f"{figures.get(f'setup_{group}_endpoint', '?')}")
            if slack < 0:
                failures.append(f"{session}: {group} is {-slack:.1f} ps over its budget of {used + slack:.1f} ps")
    for session in ("func_ss", "vecoff_ss"):
        inside = sessions.get(session, {}).get("setup_dispatch_inside")
        if inside is not None:
            say(f"dispatch      {session:<10} arrives {float(inside):.1f} ps after the port, about "
                f"{dispatch_before_setup(args.period_ps):.0f} ps are free before setup (recorded)")

    # Record hold across the boundary
    for session in SESSIONS:
        figures = sessions.get(session, {})
        values = [f"{group} {float(figures[f'hold_{group}_slack']):.1f}" for group in CROSSING
                  if f"hold_{group}_slack" in figures]
        if values:
            say(f"hold {session:<10} {', '.join(values)}")

    # Compare with each level's own sign-off
    setup, hold = signoff_slack(args.signoff, failures)
    if setup is not None:
        say(f"top sign-off  setup {setup:.1f} ps, hold {hold:.1f} ps")
    if args.tile_signoff:
        notes = []
        setup, hold = signoff_slack(args.tile_signoff, notes)
        if setup is not None:
            say(f"tile sign-off setup {setup:.1f} ps, hold {hold:.1f} ps")
        for note in notes:
            say(note)
    if worst["setup"] is not None:
        say(f"flat          setup {worst['setup']:.1f} ps against a margin of {args.setup_margin_ps:.1f} ps, "
            f"hold {worst['hold']:.1f} ps")

    for failure in failures:
        say(f"  {failure}")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


def self_test(args):
    """Judges a copy of the figures with func_ss setup set halfway under the margin, which must fail."""
    copy = Path(args.self_test)
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(args.folder, copy)
    figures = copy / "func_ss.fig"
    if not figures.is_file() or args.setup_margin_ps <= 0:
        say(f"self-test: FAIL, needs {figures} and a margin above 0")
        return 1
    low = args.setup_margin_ps / 2
    lines = [f"setup_wns {low:.1f}" if line.split(None, 1)[:1] == ["setup_wns"] else line
             for line in figures.read_text().splitlines()]
    figures.write_text("\n".join(lines) + "\n")
    say(f"self-test: func_ss setup WNS set to {low:.1f} ps in {copy}")
    command = [sys.executable, __file__, str(copy), "--signoff", args.signoff, "--period-ps", str(args.period_ps),
               "--setup-margin-ps", str(args.setup_margin_ps)]
    result = subprocess.run(command, capture_output=True, text=True)
    expected = f"func_ss: setup WNS {low:.1f} ps, under the margin"
    found = [line for line in result.stdout.splitlines() if expected in line]
    if result.returncode == 1 and found:
        say(f"self-test: FAIL as expected: {found[0].strip()}")
        say("self-test: PASS")
        return 0
    say(f"self-test: FAIL, the copy exited {result.returncode} without '{expected}'")
    return 1


if __name__ == "__main__":
    sys.exit(main())
