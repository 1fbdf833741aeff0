#!/usr/bin/env python3
# Waiting workload check

import argparse
import re
import shutil
import sys
from pathlib import Path

TILES = 8
SLICES = 5
WINDOW_CYCLES = 1000
MIN_ISSUE_RATE = 8.0
MAX_GATED = 0.02
INFO_WORDS = 16
LINE_DIGITS = 128
BUS_LOW = 360
BUS_BITS = 12 + 120
BUS_MASK = ((1 << BUS_BITS) - 1) << BUS_LOW
ASSERTION = "wakeup gating: slice"

RUN_LINE = re.compile(r"run (\S+): ")
RATE_LINE = re.compile(r"FIGURE issue_rate (.*)$")
NUMBER = re.compile(r"\d+(\.\d+)?")
WINDOW_LINE = re.compile(r"gated_window: (\S+) cycles (\d+) from (-?\d+) to (-?\d+) "
                         r"gated slice-cycles (\d+) of (\d+) slices((?: \d+)+)$")
SHARE_LINE = re.compile(r"gated_share: (\S+) cycles (\d+) gated slice-cycles (\d+) of (\d+) slices((?: \d+)+)$")
TILE_NAME = re.compile(r"\.u_tile(\d+)\.")
HEX_WORD = re.compile(r"[0-9a-fA-F]+")


class Verdict:
    def __init__(self):
        self.reasons = {}

    def fail(self, reason, text):
        print(f"busy_check: FAIL ({reason}) {text}")
        self.reasons.setdefault(reason, []).append(text)


class Run:
    def __init__(self, case):
        self.case = case
        self.rate = None
        self.window = {}
        self.share = {}


def tile_of(instance):
    match = TILE_NAME.search(instance)
    return int(match.group(1)) if match else None


def counts(text):
    return [int(word) for word in text.split()]


def read_log(path, case, verdict):
    print(f"busy_check: reading {case} from {path}")
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError as error:
        verdict.fail("log", f"{case}: cannot read {path}: {error.strerror}")
        return None
    run = Run(case)

    # Name, verdict and figure of the bench
    names = {match.group(1) for match in (RUN_LINE.match(line) for line in lines) if match}
    if names != {case}:
        verdict.fail("log", f"{path} holds runs {sorted(names) or 'none'}, not {case} alone")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
        verdict.fail("log", f"{case}: bench verdicts {verdicts or 'none'}, not BENCH PASS alone")
    if any(ASSERTION in line for line in lines):
        verdict.fail("log", f"{case}: the gating assertion fired")
    rates = [match.group(1) for match in (RATE_LINE.match(line) for line in lines) if match]
    try:
        if len(rates) != 1 or not NUMBER.fullmatch(rates[0]):
            raise ValueError
        run.rate = float(rates[0])
    except ValueError:
        verdict.fail("log", f"{case}: {len(rates)} FIGURE issue_rate lines {rates}, one number expected")

    # Window and since-reset counts of each tile
    kinds = (("gated_window:", WINDOW_LINE, run.window), ("gated_share:", SHARE_LINE, run.share))
    for line in lines:
        for prefix, pattern, found in kinds:
            if not line.startswith(prefix):
                continue
            match = pattern.match(line)
            tile = tile_of(match.group(1)) if match else None
            if tile is None or tile in found:
                verdict.fail("log", f"{case}: unparsed or repeated line: {line}")
                continue
            *numbers, slices = match.groups()[1:]
            found[tile] = tuple(int(number) for number in numbers) + (counts(slices),)
    for kind, found in (("gated_window", run.window), ("gated_share", run.share)):
        if sorted(found) != list(range(TILES)):
            verdict.fail("log", f"{case}: {kind} lines from tiles {sorted(found)}, one from each of tiles 0 to "
                                f"{TILES - 1} expected")
    return run


def check_window(run, verdict, info_window=None):
    for tile, (cycles, start, end, gated, total, slices) in sorted(run.window.items()):
        if len(slices) != SLICES or sum(slices) != gated or total != cycles * SLICES:
            verdict.fail("log", f"{run.case}: tile {tile} counts {gated} of {total} do not add up over slices {slices}")
        if cycles != WINDOW_CYCLES or end - start != WINDOW_CYCLES:
            verdict.fail("window", f"{run.case}: tile {tile} counted {cycles} cycles from {start} to {end}, "
                                   f"{WINDOW_CYCLES} expected")
        if info_window and (start, end) != info_window:
            verdict.fail("window", f"{run.case}: tile {tile} window {start} to {end} differs from the vectors' "
                                   f"{info_window[0]} to {info_window[1]}")


def share(gated, total):
    return 100.0 * gated / total if total else 0.0


def print_tiles(run):
    print(f"busy_check: {run.case} gated slice-cycles per tile and slice over the figure window")
    print(f"  {'tile':<6}{'gated':>7}{'of':>7}{'share':>9}" + "".join(f"{'s' + str(s):>7}" for s in range(SLICES))
          + f"{'since reset':>14}")
    for tile, (cycles, start, end, gated, total, slices) in sorted(run.window.items()):
        reset = run.share.get(tile)
        since = f"{share(reset[1], reset[2]):.2f}%" if reset else "none"
        print(f"  {tile:<6}{gated:>7}{total:>7}{share(gated, total):>8.2f}%" + "".join(f"{n:>7}" for n in slices)
              + f"{since:>14}")
    if run.window:
        sums = [sum(slices[s] for *_, slices in run.window.values() if len(slices) == SLICES) for s in range(SLICES)]
        cycles = sum(window[0] for window in run.window.values())
        print("  slice shares over all tiles: "
              + ", ".join(f"s{s} {share(sums[s], cycles):.2f}%" for s in range(SLICES)))


def read_vectors(folder, case, verdict):
    """Return the figure window and the tag-bus toggles inside it, or None."""
    info_path = folder / f"{case}.info.hex"
    clk_path = folder / f"{case}.clk_in.hex"
    print(f"busy_check: counting tag-bus toggles of {case} in {folder}")
    try:
        info = info_path.read_text().split()
        lines = clk_path.read_text().splitlines()
    except OSError as error:
        verdict.fail("vectors", f"{case}: cannot read {error.filename}: {error.strerror}")
        return None
    if len(info) < INFO_WORDS or not all(len(word) == 8 and HEX_WORD.fullmatch(word) for word in info):
        verdict.fail("vectors", f"{info_path}: {len(info)} words, {INFO_WORDS} words of 8 hex digits expected")
        return None
    clk_cycles, start, end = (int(info[index], 16) for index in (1, 8, 9))

    # Take every line the bench loads, so that a cut file fails wherever it was cut
    if len(lines) != clk_cycles:
        verdict.fail("vectors", f"{clk_path}: {len(lines)} lines, where the header gives {clk_cycles} clk cycles")
        return None
    for number, line in enumerate(lines):
        if len(line) != LINE_DIGITS or not HEX_WORD.fullmatch(line):
            verdict.fail("vectors", f"{clk_path}: line {number + 1} is not {LINE_DIGITS} hex digits")
            return None
    if not 0 <= start < end - 1 < clk_cycles:
        verdict.fail("vectors", f"{info_path}: window {start} to {end} does not fit {clk_cycles} clk cycles")
        return None

    # Count between consecutive lines inside the window
    words = [int(line, 16) & BUS_MASK for line in lines[start:end]]
    toggles = sum(bin(before ^ after).count("1") for before, after in zip(words, words[1:]))
    pairs = len(words) - 1
    print(f"busy_check: {case} window {start} to {end}: {toggles} tag-bus toggles over {pairs} cycle pairs, "
          f"{toggles / pairs:.3f} a cycle")
    return (start, end), toggles / pairs


def check(log, case, vectors, reference, reference_vectors, mix=None):
    verdict = Verdict()

    # Issue rate and gating of the case
    run = read_log(log, case, verdict)
    found = read_vectors(vectors, case, verdict)
    if run:
        check_window(run, verdict, found[0] if found else None)
        if run.rate is not None:
            print(f"busy_check: {case} issue rate {run.rate:.3f}, at least {MIN_ISSUE_RATE:.3f} expected")
            if run.rate < MIN_ISSUE_RATE:
                verdict.fail("rate", f"{case} issues {run.rate:.3f} ops a cycle, under {MIN_ISSUE_RATE:.3f}")
        print_tiles(run)
        for tile, (cycles, start, end, gated, total, slices) in sorted(run.window.items()):
            if not total or gated > MAX_GATED * total:
                verdict.fail("gated", f"{case} tile {tile} gates {gated} of {total} window slice-cycles "
                                      f"({share(gated, total):.2f}%), at most {100 * MAX_GATED:.0f}% allowed")

    # Tag-bus activity against the reference case
    base = read_vectors(reference_vectors, reference, verdict)
    if found and base:
        print(f"busy_check: tag-bus toggles a cycle: {case} {found[1]:.3f}, {reference} {base[1]:.3f}")
        if found[1] < base[1]:
            verdict.fail("toggles", f"{case} toggles {found[1]:.3f} tag-bus bits a cycle, fewer than {reference}'s "
                                    f"{base[1]:.3f}")

    # The mix case for the record, held to its log alone
    if mix:
        mixed = read_log(mix, "workload_mix", verdict)
        if mixed:
            check_window(mixed, verdict)
            rate = f"{mixed.rate:.3f}" if mixed.rate is not None else "none"
            print(f"busy_check: workload_mix issue rate {rate}, for the record")
            print_tiles(mixed)
    return verdict


def expect(verdict, reason):
    """Pass only when the check failed for the named reason alone."""
    found = sorted(verdict.reasons)
    if found == [reason]:
        print(f"busy_check: PASS, the check fails for {reason} alone, as expected")
        return 0
    print(f"busy_check: FAIL, the check was to fail for {reason} alone and failed for {found or 'nothing'}")
    return 1


def self_test(work, log, vectors, reference):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    case = "workload_busy"
    try:
        text = log.read_text()
        info = (vectors / f"{case}.info.hex").read_text()
        lines = (vectors / f"{case}.clk_in.hex").read_text().splitlines()
        start, end = (int(word, 16) for word in info.split()[8:10])
    except (OSError, ValueError) as error:
        print(f"busy_check: FAIL, self-test inputs unreadable: {error}")
        return 1

    # Logs with a low issue rate and with tile 3's window line taken out
    slow = work / "rate.log"
    slow.write_text(re.sub(r"(?m)^FIGURE issue_rate \S+$", "FIGURE issue_rate 7.999", text))
    short = work / "tile.log"
    short.write_text("".join(line for line in text.splitlines(keepends=True)
                             if not (line.startswith("gated_window:") and ".u_tile3." in line)))

    # Vectors with the tag buses held in the window, and vectors cut inside it
    held = work / "held"
    held.mkdir()
    (held / f"{case}.info.hex").write_text(info)
    hold = int(lines[start], 16) & BUS_MASK
    (held / f"{case}.clk_in.hex").write_text("".join(
        (f"{(int(line, 16) & ~BUS_MASK) | hold:0{LINE_DIGITS}x}" if start <= number < end else line) + "\n"
        for number, line in enumerate(lines)))
    cut = work / "cut"
    cut.mkdir()
    (cut / f"{case}.info.hex").write_text(info)
    middle = (start + end) // 2
    (cut / f"{case}.clk_in.hex").write_text("\n".join(lines[:middle]) + "\n" + lines[middle][:LINE_DIGITS // 2])

    # Compare the logs' cases with the busy vectors themselves, so that only the log can fail them
    cases = [
        ("clean inputs", log, vectors, (case, vectors), None),
        ("issue rate 7.999", slow, vectors, (case, vectors), "rate"),
        ("tile 3's window line missing", short, vectors, (case, vectors), "log"),
        ("tag buses held in the window", log, held, (reference, vectors), "toggles"),
        ("clk_in cut in the window", log, cut, (reference, vectors), "vectors"),
    ]
    failed = []
    for name, case_log, case_vectors, (base, base_vectors), reason in cases:
        print(f"busy_check: self-test case {name}, expecting {'a pass' if reason is None else 'a fail for ' + reason}")
        verdict = check(case_log, case, case_vectors, base, base_vectors)
        found = sorted(verdict.reasons)
        if found != ([reason] if reason else []):
            print(f"busy_check: self-test case {name} failed for {found or 'nothing'}")
            failed.append(name)
        else:
            print(f"busy_check: self-test case {name} ends as expected")
    if failed:
        print(f"busy_check: FAIL, self-test cases not ending as expected: {', '.join(failed)}")
        return 1
    print(f"busy_check: PASS, each of {len(cases) - 1} bad inputs fails for its own reason")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description="Check workload_busy's issue rate, gating and tag-bus activity.")
    parser.add_argument("--log", type=Path, required=True, help="bench log of the case")
    parser.add_argument("--case", default="workload_busy", help="run name of the case")
    parser.add_argument("--vectors", type=Path, default=Path("build/eco1/vectors"), help="vector folder")
    parser.add_argument("--reference", default="workload", help="case whose tag-bus toggles are the floor")
    parser.add_argument("--mix", type=Path, help="workload_mix log, printed for the record")
    parser.add_argument("--expect", help="pass only when the check fails for this reason alone")
    parser.add_argument("--self-test", type=Path, metavar="FOLDER", help="feed the check bad inputs written here")
    args = parser.parse_args(argv[1:])

    if args.self_test:
        return self_test(args.self_test, args.log, args.vectors, args.reference)
    verdict = check(args.log, args.case, args.vectors, args.reference, args.vectors, args.mix)
    if args.expect:
        return expect(verdict, args.expect)
    if verdict.reasons:
        print(f"busy_check: FAIL, {args.case} fails for {', '.join(sorted(verdict.reasons))}")
        return 1
    print(f"busy_check: PASS, {args.case} issues at full rate, gates at most {100 * MAX_GATED:.0f}% in each tile "
          f"and toggles its tag buses at least as often as {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
