#!/usr/bin/env python3
"""Hand-off collection"""

import argparse
import csv
import dataclasses
import hashlib
import json
import re
import shutil
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
MODE_NAMES = {
    "func": "the functional mode",
    "vecoff": "the mode with the vector row isolated",
    "shift": "the scan shift mode",
}
# Scripts for timing mode shift in plain OpenSTA, which ship at the top of the hand-off
SHIFT_SCRIPTS = (
    ("scripts/handoff_liberty.py", "Edit of the kit's clock gate model, without which mode shift leaves "
                                   "the vector tiles untimed in plain OpenSTA"),
    ("flow/handoff_shift_check.tcl", "Check in plain OpenSTA that mode shift leaves no endpoint of wiq_top "
                                     "untimed, with the kit's or the edited clock gate model"),
)
REPO_FILES = ("doc/pin_order.rst",) + tuple(name for name, _ in SHIFT_SCRIPTS)

# None of these may stand in a hand-off SDC, which must read without the project and the sign-off helper
SDC_FORBIDDEN = (
    (re.compile(r"^\s*source\b", re.M), "a source command"),
    (re.compile(r"/opt/"), "a path under /opt"),
    (re.compile(r"\b(?:build|constraints)/"), "a path into the project"),
    (re.compile(r"/work/|/var/cache/"), "an absolute path"),
    (re.compile(r"\b(?:at_mean_arrival|mean_clock_arrival)\b"), "a sign-off helper procedure"),
)


@dataclass(frozen=True)
class Level:
    design: str
    config: str
    release: str
    modes: tuple
    signoff: Path
    final_def: Path
    gds: Path
    lef: Path
    views: Path


@dataclass(frozen=True)
class Release:
    name: str
    levels: tuple
    folder: Path
    work: Path
    pin_order_fix: str
    copies: tuple = ()
    previous: str = ""
    summary: tuple = ()
    notes: tuple = ()
    signoffs: tuple = ()
    # Power intent that names the isolation signal as the release's top netlist does
    upf: str = "upf/wiq_top_1.0_to_1.4.upf"

    @property
    def top(self):
        return next(level for level in self.levels if level.design == "wiq_top")

    @property
    def repo_copy(self):
        return self.work / "repo"

    @property
    def commit_file(self):
        return self.repo_copy / "COMMIT"

    @property
    def sdc_dir(self):
        return self.work / "sdc"

    # Files that both releases share carry both names
    @property
    def shared(self):
        return f"{self.previous} and {self.name}" if self.previous else self.name

    # Every release after 1.0 names its release on each row of the manifest
    @property
    def labelled(self):
        return self.name != "1.0"


# Sources of each release
TILE = Level("wiq_tile", "wiq_tile", "1.0", ("func", "shift"), Path("build/signoff_tile"),
             Path("build/tile/9_final.def"), Path("build/tile/wiq_tile.gds"),
             Path("build/top/tile/wiq_tile.lef"), Path("build/tile/views"))
TOP = Level("wiq_top", "wiq_top", "1.0", ("func", "vecoff", "shift"), Path("build/signoff_top"),
            Path("build/top/10_final.def"), Path("build/top/wiq_top.gds"),
            Path("build/top/views/wiq_top.lef"), Path("build/top/views"))
ECO1_TOP = Level("wiq_top", "wiq_top-eco1", "1.1", ("func", "vecoff", "shift"), Path("build/signoff_eco1"),
                 Path("build/eco1/top/10_final.def"), Path("build/eco1/top/wiq_top.gds"),
                 Path("build/eco1/top/views/wiq_top.lef"), Path("build/eco1/top/views"))
GRADE_TILE = Level("wiq_tile", "wiq_tile-900", "1.2", ("func", "shift"), Path("build/g900/signoff_tile"),
                   Path("build/g900/tile/9_final.def"), Path("build/g900/tile/wiq_tile.gds"),
                   Path("build/g900/top/tile/wiq_tile.lef"), Path("build/g900/tile/views"))
GRADE_TOP = Level("wiq_top", "wiq_top-900", "1.2", ("func", "vecoff", "shift"), Path("build/g900/signoff_top"),
                  Path("build/g900/top/10_final.def"), Path("build/g900/top/wiq_top.gds"),
                  Path("build/g900/top/views/wiq_top.lef"), Path("build/g900/top/views"))
LP_TILE = Level("wiq_tile", "wiq_tile-lp", "1.3", ("func", "shift"), Path("build/lp/signoff_tile"),
                Path("build/lp/tile/9_final.def"), Path("build/lp/tile/wiq_tile.gds"),
                Path("build/lp/top/tile/wiq_tile.lef"), Path("build/lp/tile/views"))
LP_TOP = Level("wiq_top", "wiq_top-lp", "1.3", ("func", "vecoff", "shift"), Path("build/lp/signoff_top"),
               Path("build/lp/top/10_final.def"), Path("build/lp/top/wiq_top.gds"),
               Path("build/lp/top/views/wiq_top.lef"), Path("build/lp/top/views"))
SP_TILE = Level("wiq_tile", "wiq_tile-sp", "1.4", ("func", "shift"), Path("build/sp/signoff_tile"),
                Path("build/sp/tile/9_final.def"), Path("build/sp/tile/wiq_tile.gds"),
                Path("build/sp/top/tile/wiq_tile.lef"), Path("build/sp/tile/views"))
SP_TOP = Level("wiq_top", "wiq_top-sp", "1.4", ("func", "vecoff", "shift"), Path("build/sp/signoff_top"),
               Path("build/sp/top/10_final.def"), Path("build/sp/top/wiq_top.gds"),
               Path("build/sp/top/views/wiq_top.lef"), Path("build/sp/top/views"))
RP_TOP = Level("wiq_top", "wiq_top-rp", "1.4.1", ("func", "vecoff", "shift"), Path("build/rp/signoff_top"),
               Path("build/rp/top/10_final.def"), Path("build/rp/top/wiq_top.gds"),
               Path("build/rp/top/views/wiq_top.lef"), Path("build/rp/top/views"))
RP900_TOP = Level("wiq_top", "wiq_top-rp900", "1.2.1", ("func", "vecoff", "shift"), Path("build/rp900/signoff_top"),
                  Path("build/rp900/top/10_final.def"), Path("build/rp900/top/wiq_top.gds"),
                  Path("build/rp900/top/views/wiq_top.lef"), Path("build/rp900/top/views"))

# Releases after 1.0 are signed off on patched copies of the sources, so each copy is held to the
# sign-off record as it stands, like a layout.
RELEASES = {
    "1.0": Release("1.0", (TILE, TOP), Path("build/handoff"), Path("build/handoff_work"),
                   "write it again with make top-pin-order"),
    "1.1": Release("1.1", (TILE, ECO1_TOP), Path("build/handoff_eco1"), Path("build/handoff_eco1_work"),
                   "ECO 1 must keep the pin order of release 1.0", copies=(Path("build/eco1/src"),),
                   previous="1.0"),
    "1.2": Release("1.2", (GRADE_TILE, GRADE_TOP), Path("build/handoff_900"), Path("build/handoff_900_work"),
                   "the 900 MHz grade must keep the pin order of release 1.0", copies=(Path("build/eco1/src"),),
                   summary=("Release 1.2 is the 900 MHz grade of release 1.1, both levels laid out again",
                            "at a clk period of 1.110 ns. Ports, pin order, outlines and UPF are those of release 1.1.")),
    "1.3": Release("1.3", (LP_TILE, LP_TOP), Path("build/handoff_lp"), Path("build/handoff_lp_work"),
                   "release 1.3 must keep the pin order of release 1.0", copies=(Path("build/lp/src"),),
                   summary=("Release 1.3 is release 1.1 with entry-slice wakeup gating in the tile, both levels",
                            "laid out again at a clk period of 1.176 ns for less power. Ports, pin order,",
                            "outlines and UPF are those of release 1.1.")),
    "1.3.1": Release("1.3.1", (LP_TILE, LP_TOP), Path("build/handoff_lp131"), Path("build/handoff_lp131_work"),
                     "release 1.3 must keep the pin order of release 1.0", copies=(Path("build/lp/src"),),
                     previous="1.3",
                     summary=("Release 1.3.1 is release 1.3 signed off again at its most active full-issue",
                              "workload, workload_busy, in which every wakeup slice holds a waiting source. The",
                              "layouts, netlists, views and constraints are those of release 1.3, and the",
                              "integration notes give the power of each workload."),
                     notes=(("doc/integration.rst", "Integration notes, with the power of each workload"),),
                     signoffs=(("wiq_tile-lp-busy", Path("build/lp/signoff_tile_busy")),
                               ("wiq_top-lp-busy", Path("build/lp/signoff_top_busy")))),
    "1.4": Release("1.4", (SP_TILE, SP_TOP), Path("build/handoff_sp"), Path("build/handoff_sp_work"),
                   "release 1.4 must keep the pin order of release 1.0", copies=(Path("build/lp/src"),),
                   summary=("Release 1.4 is release 1.3 laid out again at both levels with groups of spare cells",
                            "in the base layers for metal-only changes. Ports, pin order, outlines, bump map,",
                            "grid and UPF are those of release 1.3, and the scan chains are longer by the spare",
                            "flops, with the same count and inversion. The integration notes give the chain",
                            "lengths, the insertion delays and the power of each workload."),
                   notes=(("doc/integration.rst", "Integration notes, with the chains, insertion delays and power"),),
                   signoffs=(("wiq_tile-sp-busy", Path("build/sp/signoff_tile_busy")),
                             ("wiq_top-sp-busy", Path("build/sp/signoff_top_busy")))),
    "1.4.1": Release("1.4.1", (SP_TILE, RP_TOP), Path("build/handoff_rp"), Path("build/handoff_rp_work"),
                     "release 1.4.1 must keep the pin order of release 1.0", copies=(Path("build/rp/src"),),
                     summary=("Release 1.4.1 is release 1.4 with the register port's crossing mended in metal",
                              "alone on the top, on two gates of a spare group. The tile, ports, pin order,",
                              "outlines, bump map and grid are those of release 1.4. The power intent names",
                              "clamp_pass, the net that the top's netlist now gives the clamp enable."),
                     notes=(("doc/integration.rst", "Integration notes, with the chains, insertion delays and power"),),
                     signoffs=(("wiq_tile-sp-busy", Path("build/sp/signoff_tile_busy")),
                               ("wiq_top-rp-busy", Path("build/rp/signoff_top_busy"))),
                     upf="upf/wiq_top.upf"),
    "1.2.1": Release("1.2.1", (GRADE_TILE, RP900_TOP), Path("build/handoff_rp900"), Path("build/handoff_rp900_work"),
                     "release 1.2.1 must keep the pin order of release 1.0", copies=(Path("build/rp/src900"),),
                     summary=("Release 1.2.1 is the 900 MHz grade of release 1.2 with the register port's crossing",
                              "mended by two cells added to the routed top. The tile, ports, pin order, outlines",
                              "and grid are those of release 1.2. The power intent names clamp_pass, the net",
                              "that the top's netlist now gives the clamp enable."),
                     upf="upf/wiq_top.upf"),
}


@dataclass
class Item:
    target: str
    source: Path
    purpose: str
    release: str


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


def items(release):
    found = []
    for level in release.levels:
        design = level.design
        signoff = level.signoff

        def add(target, source, purpose):
            found.append(Item(f"{design}/{target}", source, purpose, level.release))

        add(f"{design}.gds", level.gds,
            "Layout, with the kit's cells" + (" and the tiles' layout" if design == "wiq_top" else ""))
        add(f"{design}.lef", level.lef,
            "Abstract with open M3 pins, as the top is routed and signed off against it"
            if design == "wiq_tile" else "Abstract for placing and routing the core")
        for corner in CORNERS:
            add(f"{design}_{corner}.lib", level.views / f"{design}_{corner}.lib",
                f"Timing model at the {corner.upper()} corner")
        add(f"{design}.v", signoff / "layout/final.v", "Netlist of the final layout, as sign-off read it")
        for corner in CORNERS:
            add(f"{design}_{corner}.spef", signoff / f"parasitics/{corner.upper()}.spef",
                f"Parasitics of the final layout for the {corner.upper()} corner")
        for mode in level.modes:
            add(f"{design}_{mode}.sdc", release.sdc_dir / f"{design}_{mode}.sdc",
                f"Constraints of {MODE_NAMES[mode]}, with propagated clocks")
    found.append(Item("wiq_top.upf", release.repo_copy / release.upf, "Power intent of the core",
                      release.shared))
    found.append(Item("pin_order.rst", release.repo_copy / "doc/pin_order.rst",
                      "Pin order of the core on each die edge", release.shared))
    for name, purpose in SHIFT_SCRIPTS:
        found.append(Item(Path(name).name, release.repo_copy / name, purpose, release.shared))
    for name, purpose in release.notes:
        found.append(Item(Path(name).name, release.repo_copy / name, purpose, release.name))
    return found


def missing(paths):
    problems = []
    for path in paths:
        if not path.is_file():
            problems.append(f"{path} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{path} is empty")
    return problems


def read_report(config, signoff):
    path = signoff / "report.json"
    if not path.is_file():
        return None, [f"{path} is missing, so {config} has no sign-off"]
    report = json.loads(path.read_text())
    if report.get("name") != config:
        return report, [f"{path} is the sign-off of {report.get('name')}, not of {config}"]
    if report.get("verdict") != "PASS":
        return report, [f"{path} gives the verdict {report.get('verdict')}, not PASS"]
    return report, []


# Every sign-off that the release names, its levels' own first
def signoffs(release):
    return [(level.config, level.signoff) for level in release.levels] + list(release.signoffs)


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


def export_repo_files(release, revision):
    names = git("ls-tree", "-r", "--name-only", revision, "constraints").split() + list(REPO_FILES) + [release.upf]
    names += [name for name, _ in release.notes]
    changed = 0
    for name in names:
        data = committed(revision, name)
        if data is None:
            fail([f"{name} is not in commit {revision}"])
        changed += write_if_changed(release.repo_copy / name, data)
    say(f"exported {len(names)} files of {revision[:12]} into {release.repo_copy}, {changed} changed")


# Check that the layouts drawn on and the commit's sources are those that sign-off recorded
def signed_off_inputs(release, reports, revision):
    layout = drawn_sources(release) | final_defs(release)
    problems = []
    checked = 0
    for config, _ in signoffs(release):
        for name, recorded in reports[config]["inputs"].items():
            if name.startswith("build/"):
                path = Path(name)
                if path not in layout and not any(path.is_relative_to(copy) for copy in release.copies):
                    continue
                digest = sha256(name) if path.is_file() else None
                where = name
            else:
                data = committed(revision, name)
                digest = hashlib.sha256(data).hexdigest() if data is not None else None
                where = f"{name} at {revision[:12]}"
            checked += 1
            if digest is None:
                problems.append(f"{where} is missing")
            elif digest != recorded:
                problems.append(f"{where} differs from the file that {config} was signed off with")
    say(f"{checked} inputs compared with the sign-off records")
    return problems


def drawn_sources(release):
    return {item.source for item in items(release) if not item.source.is_relative_to(release.work)}


def final_defs(release):
    return {level.final_def for level in release.levels}


# The commit, marked dirty where it is HEAD and the work tree has changes
def describe(revision):
    sha = git("rev-parse", "--verify", f"{revision}^{{commit}}").strip()
    dirty = sha == git("rev-parse", "HEAD").strip() and git("status", "--porcelain").strip()
    return sha, sha + ("-dirty" if dirty else "")


def prepare(release, revision):
    reports = {}
    problems = []
    for config, signoff in signoffs(release):
        report, found = read_report(config, signoff)
        problems += found
        if report is not None:
            reports[config] = report
    sources = sorted(drawn_sources(release) | final_defs(release), key=str)
    sources += [level.final_def.with_suffix(".odb") for level in release.levels]
    problems += missing(sources)
    if problems:
        fail(problems)
    say(f"{len(sources)} files of the layouts and their sign-off present, sign-off PASS for "
        f"{', '.join(config for config, _ in signoffs(release))}")

    sha, version = describe(revision)
    problems = signed_off_inputs(release, reports, sha)
    if problems:
        fail(problems)
    export_repo_files(release, sha)
    problems = pin_order_current(release)
    if problems:
        fail(problems)
    write_if_changed(release.commit_file, (version + "\n").encode())
    say(f"sources ready at commit {version}")


def pin_order_current(release):
    """The committed pin order must be the one that the final top layout gives."""
    final_def = release.top.final_def
    written = release.work / "pin_order_from_layout.rst"
    command = [sys.executable, "flow/top/pin_order.py", str(final_def), "-o", str(written)]
    if subprocess.run(command, stdout=subprocess.DEVNULL).returncode != 0 or not written.is_file():
        return [f"the pin order could not be written from {final_def}"]
    if written.read_bytes() != (release.repo_copy / "doc/pin_order.rst").read_bytes():
        return [f"doc/pin_order.rst differs from the pin order of {final_def}; {release.pin_order_fix}"]
    say(f"doc/pin_order.rst equals the pin order of {final_def}")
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


def collect(release):
    entries = items(release)
    problems = missing([item.source for item in entries] + [release.commit_file])
    if problems:
        fail(problems)

    # Check the constraints against the netlists that go with them
    for level in release.levels:
        netlist_names = instances(level.signoff / "layout/final.v")
        for mode in level.modes:
            path = release.sdc_dir / f"{level.design}_{mode}.sdc"
            found, pins = check_sdc(path, netlist_names)
            problems += found
            if not found:
                say(f"{path.name} stands alone, and the netlist has all {pins} of its pin names")
    if problems:
        fail(problems)

    # Copy into a fresh folder
    folder = release.folder
    if folder.exists():
        shutil.rmtree(folder)
    version = release.commit_file.read_text().strip()
    rows = []
    for item in entries:
        target = folder / item.target
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(item.source, target)
        digest = sha256(target)
        if digest != sha256(item.source):
            fail([f"{target} differs from {item.source} after the copy"])
        row = {"file": item.target, "size_bytes": target.stat().st_size, "sha256": digest, "commit": version}
        if release.labelled:
            row["release"] = item.release
        row.update({"source": str(item.source), "purpose": item.purpose})
        rows.append(row)
        say(f"copied {item.source} to {target}")

    # Write the manifest in both forms
    with open(folder / "MANIFEST.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    width = max(len(row["file"]) for row in rows)
    lines = ["Whirligig-IQ hand-off" + (f", release {release.name}" if release.labelled else ""), ""]
    if release.summary:
        lines += [*release.summary, ""]
    elif release.previous:
        lines += [
            f"Release {release.name} changes only wiq_top. The files of wiq_tile are those of",
            f"release {release.previous}, and the UPF and pin order are the same in both releases.",
            "",
        ]
    lines += [
        f"Commit: {version}",
        f"Files: {len(rows)}, {sum(row['size_bytes'] for row in rows)} bytes",
        "",
    ]
    for row in rows:
        origin = "from "
        if release.labelled:
            origin = ("releases " if release.previous and row["release"] == release.shared else "release ") + f"{row['release']}, from "
        lines.append(f"{row['file']:<{width}}  {row['size_bytes']:>11}  {row['sha256']}")
        lines.append(f"{'':<{width}}  {row['purpose']} ({origin}{row['source']})")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")

    # Read the manifest back against the copies
    problems = verify(folder, release)
    if problems:
        fail(problems)
    say(f"PASS, {len(rows)} files in {folder}, commit {version}")


# A manifest without a release column is one of release 1.0
def manifest_release(rows, fields):
    if "release" not in fields:
        return RELEASES["1.0"]
    labels = {row["release"] for row in rows}
    named = [release for release in RELEASES.values() if release.labelled and release.name in labels]
    return named[-1] if named else None


def verify(folder, release=None):
    problems = []
    manifest = folder / "MANIFEST.csv"
    if not manifest.is_file():
        return [f"{manifest} is missing"]
    with open(manifest, newline="") as stream:
        reader = csv.DictReader(stream)
        rows = list(reader)
        fields = reader.fieldnames or []
    if release is None:
        release = manifest_release(rows, fields)
        if release is None:
            return [f"{manifest} names no release of the hand-off"]
    expected = {item.target: item.release for item in items(release)}
    listed = {row["file"] for row in rows}

    # A hand-off collected before the shift scripts shipped lists neither of them
    scripts = {Path(name).name for name, _ in SHIFT_SCRIPTS}
    if not listed & scripts:
        expected = {target: label for target, label in expected.items() if target not in scripts}

    problems += [f"{name} is not in {manifest}" for name in sorted(expected.keys() - listed)]
    problems += [f"{name} in {manifest} is not expected" for name in sorted(listed - expected.keys())]
    if release.labelled:
        if "release" not in fields:
            problems.append(f"{manifest} has no release column")
        else:
            problems += [f"{row['file']} in {manifest} is of release {row['release']}, not {expected[row['file']]}"
                         for row in rows if row["file"] in expected and row["release"] != expected[row["file"]]]
    elif "release" in fields:
        problems.append(f"{manifest} has a release column, which the hand-off of release {release.name} has not")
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
    parser.add_argument("--release", choices=sorted(RELEASES),
                        help="release to prepare or collect, 1.0 unless given; verify reads it from the manifest")
    parser.add_argument("--commit", default="HEAD", help="commit whose sources were signed off, for prepare")
    parser.add_argument("--work", type=Path, help="work folder of prepare and collect, by default the release's own")
    parser.add_argument("--folder", type=Path,
                        help="hand-off folder that collect writes and verify checks, by default the release's own")
    args = parser.parse_args()

    release = RELEASES[args.release or "1.0"]
    if args.work:
        release = dataclasses.replace(release, work=args.work)
    if args.folder:
        release = dataclasses.replace(release, folder=args.folder)
    try:
        if args.step == "prepare":
            prepare(release, args.commit)
        elif args.step == "collect":
            collect(release)
        else:
            problems = verify(release.folder, RELEASES[args.release] if args.release else None)
            if problems:
                fail(problems)
            say(f"PASS, {release.folder} matches its manifest")
    except subprocess.CalledProcessError as error:
        fail([f"git {' '.join(error.cmd[1:])} stopped: {error.stderr.strip()}"])
    except (OSError, ValueError, KeyError) as error:
        fail([f"{args.step} stopped: {error!r}"])


if __name__ == "__main__":
    main()
