#!/usr/bin/env python3
# Check lines of a sign-off run

import argparse
import json
import sys
from pathlib import Path

LABELS = {"pass": "PASS", "fail": "FAIL", "n/a": "N/A", "na": "N/A", "open": "OPEN"}


def main():
    parser = argparse.ArgumentParser(description="Print the check lines of a sign-off run from its report.json.")
    parser.add_argument("run", type=Path, help="the run's folder")
    parser.add_argument("--title", required=True, help="first line of the excerpt")
    parser.add_argument("--items", default="", help="checks whose every item is printed, separated by commas")
    args = parser.parse_args()
    path = args.run / "report.json"
    try:
        report = json.loads(path.read_text())
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"signoff_lines: FAIL: {path} is unreadable: {error}", file=sys.stderr)
        return 1

    # Print one line a check with its notes, then the verdict
    print(args.title)
    print(f"(written by scripts/metrics/signoff_lines.py from {path.name} of the run)")
    print()
    for name, check in checks.items():
        status = LABELS.get(str(check.get("status")).lower(), str(check.get("status")).upper())
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        notes = list(check.get("notes", []))
        if items:
            text = f"{passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s"
        else:
            text = notes.pop(0) if notes else ""
        print(f"{status:<5} {name:<12} {text}".rstrip())
        for note in notes:
            print(f"        note: {note}")
        for item in items:
            if item.get("status") != "pass" or name in args.items.split(","):
                print(f"        {item.get('status')}: {item.get('name')}: {item.get('text')}")
    not_run = report.get("not_run") or []
    figures = report.get("figures", {})
    shown = ("bench_issue_rate", "bench_live_groups", "power_mw", "ir_drop_pct", "setup_slack_ns", "hold_slack_ns",
             "mutants_percent")
    print("figures: " + " ".join(f"{name}={figures[name]:.6g}" for name in shown if name in figures))
    print(f"SIGNOFF {verdict} {report.get('name')}" + (f"; not run: {', '.join(not_run)}" if not_run else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
