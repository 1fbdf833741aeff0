#!/usr/bin/env python3
"""ECO 1 testbench on the RTL of release 1.0"""

import argparse
import json
import re
import shlex
import sys
from pathlib import Path


def log_name(plusargs):
    """File name of a run's log, as the sign-off command names it."""
    words = [word.lstrip("+") for word in shlex.split(plusargs)]
    return f"run.{','.join(words)}.log"


def one_free_cycle(events):
    for line in events.read_text().splitlines():
        word = line.split()
        if word and word[0] == "one_free_group":
            return int(word[1])
    return None


# Release 1.0 raises cred_hold while fewer than two groups are free, and ECO 1 only while none
# is. Both give the same outputs up to the first cycle with exactly one group free outside reset,
# so each run that has such a cycle must stop there with cred_hold expected 0 and got 1, and every
# other run must pass.
def main(argv):
    parser = argparse.ArgumentParser(description="Check the ECO 1 testbench on the RTL of release 1.0.")
    parser.add_argument("--design", type=Path, required=True, help="design JSON whose bench runs are read")
    parser.add_argument("--logs", type=Path, required=True, help="folder of the run logs")
    parser.add_argument("--vectors", type=Path, required=True, help="vector folder with the events files")
    parser.add_argument("--must-fail", nargs="+", default=[], help="runs that must fail (tb run names)")
    args = parser.parse_args(argv[1:])

    plusargs = json.loads(args.design.read_text())["bench"]["plusargs"]
    problems = []
    failed = set()
    seen = set()
    for entry in plusargs:
        log = args.logs / log_name(entry)
        if not log.is_file():
            problems.append(f"no log {log}")
            continue
        lines = log.read_text(errors="replace").splitlines()
        names = [m.group(1) for m in (re.match(r"run (\S+): ", line) for line in lines) if m]
        if not names:
            problems.append(f"{log}: no run line")
            continue
        run = names[0]
        seen.add(run)
        events = args.vectors / f"{run}.events"
        if not events.is_file():
            problems.append(f"{run}: no events file {events}")
            continue
        cycle = one_free_cycle(events)
        passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines
        if cycle is None:
            if passed:
                print(f"eco1-bench-release: {run} passes, as it never has one group free")
            else:
                problems.append(f"{run}: never has one group free, yet did not pass")
            continue
        expected = f"run {run}: clk cycle {cycle}: cred_hold expected 0, got 1"
        if "BENCH FAIL" not in lines:
            problems.append(f"{run}: has one group free from clk cycle {cycle}, yet did not fail")
            continue
        # The bench stops at its first mismatch and prints it just before BENCH FAIL.
        at = lines.index("BENCH FAIL")
        first = lines[at - 1] if at else "nothing"
        if first != expected:
            problems.append(f"{run}: expected '{expected}' before BENCH FAIL, got '{first}'")
            continue
        failed.add(run)
        print(f"eco1-bench-release: {run} FAILS as it must: {expected}")

    for run in args.must_fail:
        if run not in seen:
            problems.append(f"{run}: no log of this run")
        elif run not in failed:
            problems.append(f"{run}: must fail on the RTL of release 1.0, and did not")
    for problem in problems:
        print(f"eco1-bench-release: FAIL: {problem}")
    print(f"eco1-bench-release: {len(seen)} runs read, {len(failed)} failed at their first cycle with one "
          f"group free, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
