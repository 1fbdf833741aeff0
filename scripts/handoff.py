#!/usr/bin/env python3
"""Hand-off collection"""

import argparse
import csv
import hashlib
import json
import re
import shutil
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

HANDOFF = Path("build/handoff")
WORK = Path("build/handoff_work")
REPO_COPY = WORK / "repo"
COMMIT_FILE = REPO_COPY / "COMMIT"
SDC_DIR = WORK / "sdc"
CORNERS = ("ss", "tt", "ff")
MODES = {
    "wiq_tile": ("func", "shift"),
    "wiq_top": ("func", "vecoff", "shift"),
}
MODE_NAMES = {
    "func": "the functional mode",
    "vecoff": "the mode with the vector row isolated",
    "shift": "the scan shift mode",
}
SIGNOFF = {"wiq_tile": Path("build/signoff_tile"), "wiq_top": Path("build/signoff_top")}
FINAL_DEF = {"wiq_tile": Path("build/tile/9_final.def"), "wiq_top": Path("build/top/10_final.def")}
GDS = {"wiq_tile": Path("build/tile/wiq_tile.gds"), "wiq_top": Path("build/top/wiq_top.gds")}
LEF = {"wiq_tile": Path("build/top/tile/wiq_tile.lef"), "wiq_top": Path("build/top/views/wiq_top.lef")}
VIEWS = {"wiq_tile": Path("build/tile/views"), "wiq_top": Path("build/top/views")}
REPO_FILES = ("upf/wiq_top.upf", "doc/pin_order.rst")

# None of these may stand in a hand-off SDC, which must read without the project and the sign-off helper
SDC_FORBIDDEN = (
    (re.compile(r"^\s*source\b", re.M), "a source command"),
    (re.compile(r"/opt/"), "a path under /opt"),
    (re.compile(r"\b(?:build|constraints)/"), "a path into the project"),
    (re.compile(r"/work/|/var/cache/"), "an absolute path"),
    (re.compile(r"\b(?:at_mean_arrival|mean_clock_arrival)\b"), "a sign-off helper procedure"),
)


@dataclass
class Item:
    target: str
    source: Path
    purpose: str


def say(text):
    print(f"handoff: {text}", flush=True)


def fail(problems):
    for problem in problems:
        say(f"FAIL, {problem}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def items():
    found = []
    for design, modes in MODES.items():
        signoff = SIGNOFF[design]
        found.append(Item(f"{design}/{design}.gds", GDS[design],
                          "Layout, with the kit's cells" + (" and the tiles' layout" if design == "wiq_top" else "")))
        found.append(Item(f"{design}/{design}.lef", LEF[design],
                          "Abstract with open M3 pins, as the top is routed and signed off against it"
                          if design == "wiq_tile" else "Abstract for placing and routing the core"))
        for corner in CORNERS:
            found.append(Item(f"{design}/{design}_{corner}.lib", VIEWS[design] / f"{design}_{corner}.lib",
                              f"Timing model at the {corner.upper()} corner"))
        found.append(Item(f"{design}/{design}.v", signoff / "layout/final.v",
                          "Netlist of the final layout, as sign-off read it"))
        for corner in CORNERS:
            found.append(Item(f"{design}/{design}_{corner}.spef", signoff / f"parasitics/{corner.upper()}.spef",
                              f"Parasitics of the final layout for the {corner.upper()} corner"))
        for mode in modes:
            found.append(Item(f"{design}/{design}_{mode}.sdc", SDC_DIR / f"{design}_{mode}.sdc",
                              f"Constraints of {MODE_NAMES[mode]}, with propagated clocks"))
    found.append(Item("wiq_top.upf", REPO_COPY / "upf/wiq_top.upf", "Power intent of the core"))
    found.append(Item("pin_order.rst", REPO_COPY / "doc/pin_order.rst", "Pin order of the core on each die edge"))
    return found


def missing(paths):
    problems = []
    for path in paths:
        if not path.is_file():
            problems.append(f"{path} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{path} is empty")
    return problems


def read_report(design):
    path = SIGNOFF[design] / "report.json"
    if not path.is_file():
        return None, [f"{path} is missing, so {design} has no sign-off"]
    report = json.loads(path.read_text())
    if report.get("verdict") != "PASS":
        return report, [f"{path} gives the verdict {report.get('verdict')}, not PASS"]
    return report, []


# Write a file only when its content changes, so that make sees the date move only then
def write_if_changed(path, data):
    if path.is_file() and path.read_bytes() == data:
        return False
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(data)
    return True


def committed(revision, name):
    result = subprocess.run(["git", "show", f"{revision}:{name}"], capture_output=True)
    return result.stdout if result.returncode == 0 else None


def export_repo_files(revision):
    names = git("ls-tree", "-r", "--name-only", revision, "constraints").split() + list(REPO_FILES)
    changed = 0
    for name in names:
        data = committed(revision, name)
        if data is None:
            fail([f"{name} is not in commit {revision}"])
        changed += write_if_changed(REPO_COPY / name, data)
    say(f"exported {len(names)} files of {revision[:12]} into {REPO_COPY}, {changed} changed")


# Check that the layouts drawn on and the commit's sources are those that sign-off recorded
def signed_off_inputs(reports, revision):
    layout = drawn_sources() | set(FINAL_DEF.values())
    problems = []
    checked = 0
    for design, report in reports.items():
        for name, recorded in report["inputs"].items():
            if name.startswith("build/"):
                if Path(name) not in layout:
                    continue
                digest = sha256(name) if Path(name).is_file() else None
                where = name
            else:
                data = committed(revision, name)
                digest = hashlib.sha256(data).hexdigest() if data is not None else None
                where = f"{name} at {revision[:12]}"
            checked += 1
            if digest is None:
                problems.append(f"{where} is missing")
            elif digest != recorded:
                problems.append(f"{where} differs from the file that {design} was signed off with")
    say(f"{checked} inputs compared with the sign-off records")
    return problems


def drawn_sources():
    return {item.source for item in items() if not item.source.is_relative_to(WORK)}


# The commit, marked dirty where it is HEAD and the work tree has changes
def describe(revision):
    sha = git("rev-parse", "--verify", f"{revision}^{{commit}}").strip()
    dirty = sha == git("rev-parse", "HEAD").strip() and git("status", "--porcelain").strip()
    return sha, sha + ("-dirty" if dirty else "")


def prepare(revision):
    reports = {}
    problems = []
    for design in MODES:
        report, found = read_report(design)
        problems += found
        if report is not None:
            reports[design] = report
    sources = sorted(drawn_sources() | set(FINAL_DEF.values()), key=str)
    sources += [path.with_suffix(".odb") for path in FINAL_DEF.values()]
    problems += missing(sources)
    if problems:
        fail(problems)
    say(f"{len(sources)} files of the layouts and their sign-off present, sign-off PASS at both levels")

    sha, version = describe(revision)
    problems = signed_off_inputs(reports, sha)
    if problems:
        fail(problems)
    export_repo_files(sha)
    problems = pin_order_current()
    if problems:
        fail(problems)
    write_if_changed(COMMIT_FILE, (version + "\n").encode())
    say(f"sources ready at commit {version}")


def pin_order_current():
    """The committed pin order must be the one that the final top layout gives."""
    written = WORK / "pin_order_from_layout.rst"
    command = [sys.executable, "flow/top/pin_order.py", str(FINAL_DEF["wiq_top"]), "-o", str(written)]
    if subprocess.run(command, stdout=subprocess.DEVNULL).returncode != 0 or not written.is_file():
        return [f"the pin order could not be written from {FINAL_DEF['wiq_top']}"]
    if written.read_bytes() != (REPO_COPY / "doc/pin_order.rst").read_bytes():
        return [f"doc/pin_order.rst differs from the pin order of {FINAL_DEF['wiq_top']}; write it again with make top-pin-order"]
    say(f"doc/pin_order.rst equals the pin order of {FINAL_DEF['wiq_top']}")
    return []


def instances(netlist):
    names = set()
    for match in re.finditer(r"^\s*\w+\s+\\?(\S+)\s*\(", netlist.read_text(), re.M):
        names.add(match.group(1))
    return names


def check_sdc(path, netlist_names):
    problems = []
    text = path.read_text()
    for pattern, what in SDC_FORBIDDEN:
        line = next((line for line in text.splitlines() if pattern.search(line)), None)
        if line is not None:
            problems.append(f"{path} holds {what}: {line.strip()[:80]}")
    for command in ("set_units", "create_clock", "set_input_delay", "set_output_delay"):
        if not re.search(rf"^{command}\b", text, re.M):
            problems.append(f"{path} has no {command}")
    pins = set(re.findall(r"get_pins \{([^}]+)\}", text))
    unknown = sorted(pin for pin in pins if pin.rsplit("/", 1)[0] not in netlist_names)
    if unknown:
        problems.append(f"{path} names {len(unknown)} pins on no instance of the netlist, first {unknown[0]}")
    return problems, len(pins)


def collect():
    entries = items()
    problems = missing([item.source for item in entries] + [COMMIT_FILE])
    if problems:
        fail(problems)

    # Check the constraints against the netlists that go with them
    for design, modes in MODES.items():
        netlist_names = instances(SIGNOFF[design] / "layout/final.v")
        for mode in modes:
            path = SDC_DIR / f"{design}_{mode}.sdc"
            found, pins = check_sdc(path, netlist_names)
            problems += found
            if not found:
                say(f"{path.name} stands alone, and the netlist has all {pins} of its pin names")
    if problems:
        fail(problems)

    # Copy into a fresh folder
    if HANDOFF.exists():
        shutil.rmtree(HANDOFF)
    version = COMMIT_FILE.read_text().strip()
    rows = []
    for item in entries:
        target = HANDOFF / item.target
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(item.source, target)
        digest = sha256(target)
        if digest != sha256(item.source):
            fail([f"{target} differs from {item.source} after the copy"])
        rows.append({"file": item.target, "size_bytes": target.stat().st_size, "sha256": digest,
                     "commit": version, "source": str(item.source), "purpose": item.purpose})
        say(f"copied {item.source} to {target}")

    # Write the manifest in both forms
    with open(HANDOFF / "MANIFEST.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    width = max(len(row["file"]) for row in rows)
    lines = [
        "Whirligig-IQ hand-off",
        "",
        f"Commit: {version}",
        f"Files: {len(rows)}, {sum(row['size_bytes'] for row in rows)} bytes",
        "",
    ]
    for row in rows:
        lines.append(f"{row['file']:<{width}}  {row['size_bytes']:>11}  {row['sha256']}")
        lines.append(f"{'':<{width}}  {row['purpose']} (from {row['source']})")
    (HANDOFF / "MANIFEST.txt").write_text("\n".join(lines) + "\n")

    # Read the manifest back against the copies
    problems = verify(HANDOFF)
    if problems:
        fail(problems)
    say(f"PASS, {len(rows)} files in {HANDOFF}, commit {version}")


def verify(folder):
    problems = []
    manifest = folder / "MANIFEST.csv"
    if not manifest.is_file():
        return [f"{manifest} is missing"]
    with open(manifest, newline="") as stream:
        rows = list(csv.DictReader(stream))
    expected = {item.target for item in items()}
    listed = {row["file"] for row in rows}
    problems += [f"{name} is not in {manifest}" for name in sorted(expected - listed)]
    problems += [f"{name} in {manifest} is not expected" for name in sorted(listed - expected)]
    for row in rows:
        path = folder / row["file"]
        if not path.is_file():
            problems.append(f"{path} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{path} is empty")
        elif path.stat().st_size != int(row["size_bytes"]) or sha256(path) != row["sha256"]:
            problems.append(f"{path} does not match {manifest}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views of both levels with a manifest.")
    parser.add_argument("step", choices=("prepare", "collect", "verify"),
                        help="prepare: check and export the sources; collect: copy and write the manifest; "
                             "verify: check a hand-off folder against its manifest")
    parser.add_argument("--commit", default="HEAD", help="commit whose sources were signed off, for prepare")
    parser.add_argument("--folder", type=Path, default=HANDOFF, help="hand-off folder for verify")
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args.commit)
        elif args.step == "collect":
            collect()
        else:
            problems = verify(args.folder)
            if problems:
                fail(problems)
            say(f"PASS, {args.folder} matches its manifest")
    except subprocess.CalledProcessError as error:
        fail([f"git {' '.join(error.cmd[1:])} stopped: {error.stderr.strip()}"])
    except (OSError, ValueError, KeyError) as error:
        fail([f"{args.step} stopped: {error!r}"])


if __name__ == "__main__":
    main()
