#!/usr/bin/env python3
"""Spare group check"""

import argparse
import itertools
import json
import math
import re
import shutil
import sys
from collections import Counter, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spares  # noqa: E402

HEADER = ["group", "clock", "chain", "x", "y", "role"]
DESIGNS = {"tile": "wiq_tile", "top": "wiq_top"}
CLOCKS = ("clk", "reg_clk")
# Chains of the top's own flops by clock; chains 0 to 7 run through the tiles
TOP_CHAINS = {"clk": {8, 9}, "reg_clk": {10}}
SCAN_ENABLE = "scan_en"
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
BUFFER = re.compile(r"^(BUF|HB)")
COMBINATIONAL = re.compile(r"^(AND|OR|NAND|NOR|AO|OA|XOR|XNOR)\d")
# Longest run of buffers followed from a pin, and most nets searched for a chain's next flop
DEPTH = 32
SEARCH = 256
WORST_SHOWN = 5


class Verdict:
    def __init__(self):
        self.reasons = {}

    def fail(self, reason, text):
        print(f"spare_check: FAIL ({reason}) {text}")
        self.reasons.setdefault(reason, []).append(text)


def read_table(path, level, verdict):
    """Groups of a table by name, with clock, chain and the run's lower-left corner in um."""
    print(f"spare_check: reading {path}")
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        verdict.fail("input", f"cannot read {path}: {error.strerror}")
        return {}
    groups = {}
    header = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = [field.strip() for field in text.split(",", len(HEADER) - 1)]
        if not header:
            if fields != HEADER:
                verdict.fail("input", f"{path}:{number}: header '{text}', not '{','.join(HEADER)}'")
                return {}
            header = True
            continue
        try:
            group, clock, chain, x, y, role = fields
            entry = {"clock": clock, "chain": int(chain), "x": float(x), "y": float(y)}
        except ValueError:
            verdict.fail("input", f"{path}:{number}: cannot read '{text}'")
            continue
        if not re.fullmatch(r"\w+", group) or group in groups:
            verdict.fail("input", f"{path}:{number}: group name '{group}' is not a new word")
        elif clock not in CLOCKS:
            verdict.fail("input", f"{path}:{number}: clock '{clock}' is none of {', '.join(CLOCKS)}")
        elif level == "top" and entry["chain"] not in TOP_CHAINS[clock]:
            verdict.fail("input", f"{path}:{number}: chain {chain} is no top chain of {clock}")
        else:
            groups[group] = entry
    if not groups:
        verdict.fail("input", f"{path} lists no group")
    print(f"spare_check: {len(groups)} groups in {path}")
    return groups


def load(path, label, verdict):
    """Netlist of a DEF, or None when it cannot be read."""
    print(f"spare_check: reading the {label} DEF {path}")
    try:
        netlist = spares.Netlist(path)
        masters = {entry["master"] for entry in netlist.components.values()}
        for master in sorted(masters):
            spares.master_pins(master)
    except SystemExit as error:
        # The reader and the LEF lookup stop with a message of their own
        verdict.fail("input", f"{label}: {error}")
        return None
    except (OSError, ValueError, IndexError, KeyError) as error:
        verdict.fail("input", f"{label}: cannot read {path}: {error}")
        return None
    if not netlist.pins:
        verdict.fail("input", f"{label}: {path} has no PINS section")
        return None
    print(f"spare_check: {label}: {len(netlist.components)} components, {len(netlist.nets)} nets")
    return netlist


def upstream(netlist, net, passing):
    """Driver of a net past the cells that passing matches: (instance, pin), ("PIN", port) or None."""
    for _ in range(DEPTH):
        driver = netlist.driver(net) if net else None
        if driver is None or driver[0] == "PIN" or not passing.match(netlist.components[driver[0]]["master"]):
            return driver
        net = netlist.pin_net.get((driver[0], "A"))
    return None


def downstream(netlist, instance, pin):
    """The one pin that an output reaches through buffers of one load each, or (None, why)."""
    for _ in range(DEPTH):
        net = netlist.pin_net.get((instance, pin))
        if net is None:
            return None, f"{instance} {pin} is on no net"
        others = [connection for connection in netlist.nets[net] if connection != (instance, pin)]
        if len(others) != 1:
            shown = ", ".join(" ".join(connection) for connection in others[:4])
            return None, f"net {net} has {len(others)} loads" + (f" ({shown}{', ...' if len(others) > 4 else ''})"
                                                                  if others else "")
        load = others[0]
        if load[0] == "PIN" or load[1] != "A" or not BUFFER.match(netlist.components[load[0]]["master"]):
            return load, None
        instance, pin = load[0], "Y"
    return None, f"more than {DEPTH} buffers after {instance}"


def describe(netlist, net):
    if net is None:
        return "no net"
    driver = netlist.driver(net)
    if driver is None:
        return f"net {net} with no driver"
    return f"net {net} of {' '.join(driver)}"


def register_clocks(netlist, label, verdict):
    """Clock port of every register but the spare flops."""
    clocks = {}
    for name, component in netlist.components.items():
        if name.startswith("spare_") or not spares.REGISTER.match(component["master"]):
            continue
        port, gated = spares.clock_root(netlist, name)
        if port is None:
            verdict.fail("input", f"{label}: register {name} has no clock port ({gated})")
        else:
            clocks[name] = port
    if not clocks:
        verdict.fail("input", f"{label}: no register")
    return clocks


def next_in_chain(netlist, instance):
    """Scan flop or scan_out port that follows a flop's QN, or None if not one.

    Timing repair may move an SI behind a pair of inverters on a logic net, so the search passes
    inverters as well as buffers."""
    found = set()
    nets = deque([netlist.pin_net.get((instance, "QN"))])
    seen = set()
    while nets and len(seen) < SEARCH:
        net = nets.popleft()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.nets[net]:
            if load == "PIN":
                if SCAN_OUT.match(pin):
                    found.add(("PIN", pin))
            elif pin == "SI":
                found.add(load)
            elif pin == "A" and spares.REPEATER.match(netlist.components[load]["master"]):
                nets.append(netlist.pin_net.get((load, "Y")))
    return found.pop() if len(found) == 1 else None


def chain_of(netlist, instance, chains):
    """Number of the scan_out port that a flop's chain ends on, or None; fills chains on the way."""
    path = []
    step = instance
    end = None
    while step not in chains:
        if step in path:
            break
        path.append(step)
        step = next_in_chain(netlist, step)
        if step is None:
            break
        if step[0] == "PIN":
            end = int(SCAN_OUT.match(step[1]).group(1))
            break
    else:
        end = chains[step]
    for name in path:
        chains[name] = end
    return end


def group_corners(netlist, groups):
    """Lower-left corner (dbu) of each group's cells as placed."""
    corners = {}
    for group in groups:
        places = [netlist.origin(f"spare_{group}_{suffix}") for suffix, cell, ties in spares.GROUP_CELLS
                  if f"spare_{group}_{suffix}" in netlist.components]
        if places:
            corners[group] = (min(x for x, y in places), min(y for x, y in places))
    return corners


def nearest(netlist, groups, corners, clocks, skip=None):
    """Distance (um) from each register to the nearest group of its clock, largest first."""
    centres = {}
    for group, (x, y) in corners.items():
        if group != skip:
            centres.setdefault(groups[group]["clock"], []).append(spares.group_center(x, y, netlist))
    distances = []
    for name, port in clocks.items():
        x, y = netlist.origin(name)
        best = min((abs(x - cx) + abs(y - cy) for cx, cy in centres.get(port, [])), default=math.inf)
        distances.append((best / netlist.units, name, port))
    return sorted(distances, reverse=True)


def check_def(netlist, label, level, groups, near, verdict, taken=frozenset()):
    """Check the spare groups of one DEF and return its figures."""
    units = netlist.units

    # Design and ports
    if netlist.design != DESIGNS[level]:
        verdict.fail("input", f"{label}: design {netlist.design}, not the {level} {DESIGNS[level]}")
    for port in sorted({entry["clock"] for entry in groups.values()} | {SCAN_ENABLE}):
        if netlist.pins.get(port, {}).get("direction") != "INPUT":
            verdict.fail("input", f"{label}: no input port {port}")
    outputs = {int(SCAN_OUT.match(port).group(1)) for port, pin in netlist.pins.items()
               if SCAN_OUT.match(port) and pin["direction"] == "OUTPUT"}
    domain_chains = {clock: outputs for clock in CLOCKS} if level == "tile" else TOP_CHAINS
    missing = sorted(set().union(*domain_chains.values()) - outputs)
    if not outputs or missing:
        verdict.fail("input", f"{label}: scan_out ports {sorted(outputs)}, missing {missing or 'all'}")

    # Cells, masters and sites of each group
    print(f"spare_check: {label}: cells and sites of {len(groups)} groups")
    expected = {}
    for group in groups:
        for suffix, cell, ties in spares.GROUP_CELLS:
            expected[f"spare_{group}_{suffix}"] = group
    for name, component in netlist.components.items():
        if name.startswith("spare_") and name not in expected:
            verdict.fail("cells", f"{label}: {name} ({component['master']}) is in no group of the table")
    cells = 0
    area = 0.0
    for group, entry in groups.items():
        names = [f"spare_{group}_{suffix}" for suffix, cell, ties in spares.GROUP_CELLS]
        if not any(name in netlist.components for name in names):
            verdict.fail("cells", f"{label}: group {group} has no instance at all")
            continue
        x = round(entry["x"] * units)
        y = round(entry["y"] * units)
        misplaced = []
        for name, (suffix, cell, ties) in zip(names, spares.GROUP_CELLS):
            master = cell + spares.VT_SUFFIX
            component = netlist.components.get(name)
            if component is None:
                verdict.fail("cells", f"{label}: {name} ({master}) is missing")
            elif component["master"] != master:
                verdict.fail("cells", f"{label}: {name} is {component['master']}, not {master}")
            else:
                cells += 1
                area += spares.master_area(master)
                if (component["x"], component["y"]) != (x, y):
                    misplaced.append(f"{name} at ({component['x'] / units:.3f}, {component['y'] / units:.3f})")
            x += netlist.width(master)
        if misplaced:
            verdict.fail("site", f"{label}: group {group} is off its run from ({entry['x']:.3f}, {entry['y']:.3f}) "
                                 f"um: {', '.join(misplaced[:3])}{', ...' if len(misplaced) > 3 else ''}")

    # Registers and their clocks
    clocks = register_clocks(netlist, label, verdict)

    # Ties and open outputs of the gates, pin by pin
    print(f"spare_check: {label}: pins of the spare gates and flops")
    chains = {}
    flops = Counter()
    for group, entry in groups.items():
        ties_of = {"lo": (f"spare_{group}_tielo", "L"), "hi": (f"spare_{group}_tiehi", "H")}
        for tie, (name, pin) in ties_of.items():
            net = netlist.pin_net.get((name, pin))
            strangers = [" ".join(connection) for connection in netlist.nets.get(net, [])
                         if connection[0] not in expected]
            if strangers:
                verdict.fail("tie", f"{label}: the {tie} tie net {net} of {name} reaches {', '.join(strangers[:4])}")
        for suffix, cell, ties in spares.GROUP_CELLS:
            name = f"spare_{group}_{suffix}"
            if cell == spares.FLOP or netlist.components.get(name, {}).get("master") != cell + spares.VT_SUFFIX:
                continue
            tied = [pin for pin, tie in ties.items()
                    if (netlist.driver(netlist.pin_net.get((name, pin))) if netlist.pin_net.get((name, pin))
                        else None) == ties_of[tie]]
            output = spares.GATE_OUTPUTS.get(cell)
            net = netlist.pin_net.get((name, output))
            others = [" ".join(connection) for connection in netlist.nets.get(net, []) if connection != (name, output)]

            # A gate taken by a change in metal keeps its cell and site, and must really be in use
            if name in taken:
                if len(tied) == len(ties) and not others:
                    verdict.fail("taken", f"{label}: {name} is listed as taken but is still tied and open")
                continue
            for pin, tie in ties.items():
                if pin not in tied:
                    net_in = netlist.pin_net.get((name, pin))
                    verdict.fail("tie", f"{label}: {name} {pin} is on {describe(netlist, net_in)}, "
                                        f"not on the {tie} tie of {ties_of[tie][0]}")
            if others:
                verdict.fail("output", f"{label}: {name} {output} reaches {', '.join(others[:4])} on net {net}")

        # Data, clock, enable and scan pins of the flops
        for suffix in [suffix for suffix, cell, ties in spares.GROUP_CELLS if cell == spares.FLOP]:
            name = f"spare_{group}_{suffix}"
            if netlist.components.get(name, {}).get("master") != spares.FLOP + spares.VT_SUFFIX:
                continue
            net = netlist.pin_net.get((name, "D"))
            if (netlist.driver(net) if net else None) != ties_of["lo"]:
                verdict.fail("data", f"{label}: {name} D is on {describe(netlist, net)}, not on {ties_of['lo'][0]}")

            port, why = spares.clock_root(netlist, name, "CLK", through_gates=False)
            if port != entry["clock"]:
                verdict.fail("clock", f"{label}: {name} CLK " + (f"is clocked from {port}" if port else why)
                             + f", not from the ungated tree of {entry['clock']}")

            driver = upstream(netlist, netlist.pin_net.get((name, "SE")), BUFFER)
            if driver != ("PIN", SCAN_ENABLE):
                verdict.fail("enable", f"{label}: {name} SE comes from {' '.join(driver) if driver else 'nothing'}, "
                                       f"not from {SCAN_ENABLE}")

            driver = upstream(netlist, netlist.pin_net.get((name, "SI")), spares.REPEATER)
            if not driver or not (SCAN_IN.match(driver[1]) if driver[0] == "PIN" else driver[1] == "QN"):
                verdict.fail("scan", f"{label}: {name} SI comes from {' '.join(driver) if driver else 'nothing'}, "
                                     f"not from a scan_in port or a flop's QN")

            load, why = downstream(netlist, name, "QN")
            if load is None:
                verdict.fail("scan", f"{label}: {name} QN reaches no single load: {why}")
            elif load[0] == "PIN":
                number = SCAN_OUT.match(load[1])
                if not number or int(number.group(1)) not in domain_chains[entry["clock"]]:
                    verdict.fail("scan", f"{label}: {name} QN reaches port {load[1]}, "
                                         f"not a scan_out port of {entry['clock']}")
            else:
                other = load[0]
                domain = groups[expected[other]]["clock"] if other in expected else clocks.get(other)
                if load[1] != "SI" or domain != entry["clock"]:
                    verdict.fail("scan", f"{label}: {name} QN reaches {other} {load[1]} "
                                         f"({netlist.components[other]['master']}, clock {domain}), "
                                         f"not the SI of a scan flop of {entry['clock']}")

            chain = chain_of(netlist, name, chains)
            flops[chain] += 1
            if chain != entry["chain"]:
                verdict.fail("scan", f"{label}: {name} is in the chain to "
                                     f"{'no scan_out port' if chain is None else f'scan_out[{chain}]'}, "
                                     f"not in chain {entry['chain']}")

    # Distance from each register to the nearest group of its clock
    limit = spares.DISTANCE[level]
    print(f"spare_check: {label}: distance of {len(clocks)} registers to a group of their clock")
    corners = group_corners(netlist, groups)
    distances = nearest(netlist, groups, corners, clocks)
    far = [entry for entry in distances if entry[0] > limit]
    if far:
        worst = ", ".join(f"{name} ({port}) " + (f"{distance:.2f} um" if distance < math.inf else "with no group")
                          for distance, name, port in far[:WORST_SHOWN])
        verdict.fail("distance", f"{label}: {len(far)} registers lie farther than {limit} um from every group "
                                 f"of their clock; worst {worst}")
    farthest = distances[0] if distances else (None, None, None)

    # Distance from the named register to each group
    near_distances = {}
    if near:
        if near not in netlist.components:
            verdict.fail("input", f"{label}: no register {near}")
        else:
            x, y = netlist.origin(near)
            for group, (gx, gy) in corners.items():
                cx, cy = spares.group_center(gx, gy, netlist)
                near_distances[group] = round((abs(x - cx) + abs(y - cy)) / units, 3)
            closest = min(near_distances, key=near_distances.get, default=None)
            if closest:
                print(f"spare_check: {label}: {near} lies {near_distances[closest]:.2f} um from group {closest}")

    return {
        "def": str(netlist.path),
        "groups": len(corners),
        "cells": cells,
        "area_um2": round(area, 4),
        "flops_per_chain": {str(chain): flops[chain] for chain in sorted(flops, key=lambda key: (key is None, key))},
        "farthest_register": farthest[1],
        "farthest_register_um": None if farthest[0] in (None, math.inf) else round(farthest[0], 3),
        "limit_um": limit,
        "near_register": near,
        "near_um": near_distances,
    }


def compare(placed, final, verdict):
    """Fail each spare cell that the final DEF resized, moved, turned, dropped or added."""
    print("spare_check: spare cells of the placed DEF against the final DEF")
    names = sorted({name for name in placed.components if name.startswith("spare_")}
                   | {name for name in final.components if name.startswith("spare_")})
    for name in names:
        before = placed.components.get(name)
        after = final.components.get(name)
        if before is None or after is None:
            verdict.fail("frozen", f"{name} is {'missing from' if after is None else 'new in'} the final DEF")
            continue
        changes = []
        if before["master"] != after["master"]:
            changes.append(f"master {before['master']} -> {after['master']}")
        for key in ("x", "y"):
            if before[key] * final.units != after[key] * placed.units:
                changes.append(f"{key} {before[key] / placed.units:.3f} -> {after[key] / final.units:.3f} um")
        if before["orient"] != after["orient"]:
            changes.append(f"orient {before['orient']} -> {after['orient']}")
        if changes:
            verdict.fail("frozen", f"{name}: {', '.join(changes)} in the final DEF")


def summary(label, figures):
    chains = " ".join(f"{chain}:{count}" for chain, count in figures["flops_per_chain"].items()) or "none"
    distance = figures["farthest_register_um"]
    farthest = (f"{figures['farthest_register']} at {distance:.2f} um" if distance is not None
                else f"{figures['farthest_register']} out of reach")
    print(f"spare_check: {label} {figures['def']}: {figures['groups']} groups, {figures['cells']} cells, "
          f"{figures['area_um2']:.2f} um2, spare flops per chain {chains}, farthest register {farthest} "
          f"(limit {figures['limit_um']} um)")


def check(level, groups, placed, final, near, verdict, taken=frozenset()):
    """Check the given netlists and return the figures of each."""
    figures = {}
    for label, netlist in (("placed", placed), ("final", final)):
        if netlist is not None:
            figures[label] = check_def(netlist, label, level, groups, near, verdict,
                                       taken if label == "final" else frozenset())
    if placed is not None and final is not None:
        compare(placed, final, verdict)
    return figures


class DefEdit:
    """Text of a DEF, edited one statement at a time."""

    def __init__(self, text):
        self.text = text

    def _section(self, keyword):
        start = re.search(rf"(?m)^{keyword} \d+ ;\n", self.text)
        end = re.search(rf"(?m)^END {keyword}$", self.text)
        if not start or not end:
            raise ValueError(f"no {keyword} section")
        return start.end(), end.start()

    def _replace(self, keyword, pattern, replacement):
        start, end = self._section(keyword)
        body = self.text[start:end]
        matches = list(itertools.islice(re.finditer(pattern, body), 2))
        if len(matches) != 1:
            raise ValueError(f"{len(matches) or 'no'} matches of {pattern} in {keyword}")
        match = matches[0]
        self.text = (self.text[:start] + body[:match.start()] + replacement(match) + body[match.end():]
                     + self.text[end:])

    def _count(self, keyword, change):
        self.text = re.sub(rf"(?m)^{keyword} (\d+) ;$", lambda match: f"{keyword} {int(match.group(1)) + change} ;",
                           self.text, count=1)

    def detach(self, instance, pin):
        self._replace("NETS", rf"\( {re.escape(instance)} {re.escape(pin)} \) ?", lambda match: "")

    def attach(self, net, instance, pin):
        self._replace("NETS", rf"(?m)^ *- {re.escape(net)}(?= )",
                      lambda match: f"{match.group(0)} ( {instance} {pin} )")

    def add_net(self, net, connections):
        start, end = self._section("NETS")
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        self.text = self.text[:end] + f"    - {net} {pins} + USE SIGNAL ;\n" + self.text[end:]
        self._count("NETS", 1)

    def remove(self, netlist, instance):
        for name, pin in [key for key in netlist.pin_net if key[0] == instance]:
            self.detach(name, pin)
        self._replace("COMPONENTS", rf"(?m)^ *- {re.escape(instance)} [^\n]*\n", lambda match: "")
        self._count("COMPONENTS", -1)

    def change(self, instance, master=None, shift=(0, 0)):
        def rewrite(match):
            words = match.group(0).split(" ")
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    words[index + 2] = str(int(words[index + 2]) + shift[0])
                    words[index + 3] = str(int(words[index + 3]) + shift[1])
            if master:
                words[words.index(instance) + 1] = master
            return " ".join(words)
        self._replace("COMPONENTS", rf"(?m)^ *- {re.escape(instance)} [^\n]*$", rewrite)


def edits(netlist, level, groups, verdict):
    """Edited cases of one netlist: (case, faults expected, edit of a DefEdit)."""
    names = list(groups)
    group = next((name for name in names if f"spare_{name}_ff0" in netlist.components), names[0])
    other = next(name for name in names if name != group)
    flop = f"spare_{group}_ff0"
    hi = netlist.pin_net[(f"spare_{group}_tiehi", "H")]
    other_hi = netlist.pin_net[(f"spare_{other}_tiehi", "H")]
    scan_net = netlist.pin_net[(flop, "QN")]
    scan_load = next(connection for connection in netlist.nets[scan_net] if connection != (flop, "QN"))

    # Find a net between logic gates, away from clocks and chains
    def is_logic(instance):
        return instance in netlist.components and not instance.startswith("spare_") \
            and COMBINATIONAL.match(netlist.components[instance]["master"])
    logic_net = logic_load = None
    for net, connections in netlist.nets.items():
        driver = netlist.driver(net)
        loads = [connection for connection in connections if connection != driver and is_logic(connection[0])]
        if driver and is_logic(driver[0]) and len(loads) > 1:
            logic_net, logic_load = net, loads[0]
            break
    if logic_net is None:
        raise ValueError("no net between logic gates")

    # Find a clock gate's output net
    gated = next((netlist.pin_net[(name, "GCLK")] for name, component in netlist.components.items()
                  if spares.CLOCK_GATE.match(component["master"]) and (name, "GCLK") in netlist.pin_net), None)

    # Pick the group whose loss leaves the most registers out of reach, and its farthest corner
    clocks = register_clocks(netlist, "self-test", verdict)
    corners = group_corners(netlist, groups)
    limit = spares.DISTANCE[level]
    uncovered = {name: sum(distance > limit for distance, register, port in
                           nearest(netlist, groups, corners, clocks, skip=name)) for name in corners}
    lost = max(uncovered, key=uncovered.get)
    if not uncovered[lost]:
        raise ValueError(f"every register lies within {limit} um of two groups of its clock")
    x, y = corners[lost]
    x1, y1, x2, y2 = netlist.die
    run = spares.GROUP_SITES * netlist.site_width
    target_x = x1 if x - x1 > x2 - x else x2 - run
    target_x -= (target_x - x) % netlist.site_width

    # Keep the run's orientation by moving it an even number of rows
    pair = 2 * netlist.row_height
    target_y = y + round(((y1 if y - y1 > y2 - y else y2) - y) / pair) * pair
    while target_y < y1:
        target_y += pair
    while target_y + netlist.row_height > y2:
        target_y -= pair
    print(f"self-test: moving group {lost} leaves {uncovered[lost]} registers beyond {limit} um")

    def move_group(edit):
        for suffix, cell, ties in spares.GROUP_CELLS:
            edit.change(f"spare_{lost}_{suffix}", shift=(target_x - x, target_y - y))

    def open_output(edit):
        if (f"spare_{group}_inv0", "Y") in netlist.pin_net:
            edit.detach(f"spare_{group}_inv0", "Y")
        edit.detach(*logic_load)
        edit.add_net("spare_check_driven", [(f"spare_{group}_inv0", "Y"), logic_load])

    def second_load(edit):
        edit.detach(*logic_load)
        edit.attach(scan_net, *logic_load)

    def move(pin, net):
        return lambda edit: (edit.detach(flop, pin), edit.attach(net, flop, pin))

    cases = [
        ("(1) cell removed", {"cells"}, lambda edit: edit.remove(netlist, f"spare_{group}_nor1")),
        ("(2) gate input on another group's tie", {"tie"},
         lambda edit: (edit.detach(f"spare_{group}_nand0", "A"), edit.attach(other_hi, f"spare_{group}_nand0", "A"))),
        ("(3) gate output driving a load", {"output"}, open_output),
        ("(4) flop D on TIEHI", {"data"}, move("D", hi)),
        ("(5) flop CLK on a logic net", {"clock"}, move("CLK", logic_net)),
        ("(6) flop SE on a logic net", {"enable"}, move("SE", logic_net)),
        ("(7) flop QN with a second load", {"scan"}, second_load),
        ("(7) flop QN without its SI load", {"scan"}, lambda edit: edit.detach(*scan_load)),
        ("(9) group moved to a far corner", {"site", "distance"}, move_group),
    ]
    if gated:
        cases.insert(5, ("(5) flop CLK on a clock gate's output", {"clock"}, move("CLK", gated)))
    return cases


def far_count(verdict):
    """Largest count of registers out of reach that a verdict names."""
    counts = [int(match.group(1)) for text in verdict.reasons.get("distance", [])
              for match in [re.search(r": (\d+) registers lie farther", text)] if match]
    return max(counts, default=0)


def self_test(work, level, table, placed_path, final_path, near):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # Clean inputs
    print("self-test: clean input")
    verdict = Verdict()
    groups = read_table(table, level, verdict)
    placed = load(placed_path, "placed", verdict)
    final = load(final_path, "final", verdict) if final_path else None
    figures = check(level, groups, placed, final, near, verdict)
    for label, entry in figures.items():
        summary(label, entry)
    if placed is None or set(verdict.reasons) - {"distance"}:
        print(f"self-test: FAIL, the clean input fails for {', '.join(sorted(verdict.reasons))}")
        return 1

    # A clean input that misses the distance alone is a known miss, so each case must add its own
    # fault to it, and a case of distance must leave more registers out of reach
    baseline = far_count(verdict)
    known = {"distance"} if baseline else set()
    if known:
        print(f"self-test: the clean input fails for distance alone ({baseline} registers out of reach), "
              "so each case must add its own fault")
    else:
        print("self-test: clean input PASSES as expected")
    results = []

    # Input that cannot be read
    verdict = Verdict()
    bad_table = work / f"{level}_bad_table.csv"
    bad_table.write_text(Path(table).read_text() + "r9c9,clk,one,1.0,2.0,unreadable chain\n")
    check(level, read_table(bad_table, level, verdict), placed, None, near, verdict)
    results.append(("table line unreadable", {"input"} | known, set(verdict.reasons) | known))
    verdict = Verdict()
    text = Path(placed_path).read_text()
    cut = work / f"{level}_placed_no_nets.def"
    cut.write_text(text[:text.index("\nNETS ")] + "\nEND DESIGN\n")
    load(cut, "placed", verdict)
    results.append(("placed DEF without NETS", {"input"} | known, set(verdict.reasons) | known))
    print(f"self-test: {results[-2][0]} and {results[-1][0]} done")

    # Edited copies of each DEF
    sources = [("placed", placed_path, placed)] + ([("final", final_path, final)] if final else [])
    for label, path, netlist in sources:
        text = Path(path).read_text()
        try:
            cases = edits(netlist, level, groups, Verdict())
        except (StopIteration, KeyError, ValueError) as error:
            print(f"self-test: FAIL, no cases can be made of the {label} DEF: {error!r}")
            return 1
        if label == "final":
            spare = f"spare_{next(iter(groups))}_inv0"
            cases[-1:-1] = [
                ("(8) spare moved by 5 sites", {"frozen", "site"},
                 lambda edit: edit.change(spare, shift=(5 * netlist.site_width, 0))),
                ("(8) spare resized", {"frozen", "cells"},
                 lambda edit: edit.change(spare, master="INVx3" + spares.VT_SUFFIX)),
            ]
        for case, expected, apply in cases:
            print(f"self-test: {label} {case}")
            if label == "final" and case.startswith(("(1)", "(9)")):
                expected = expected | {"frozen"}
            verdict = Verdict()
            edit = DefEdit(text)
            try:
                apply(edit)
            except ValueError as error:
                print(f"self-test: {label} {case} cannot be written: {error}")
                results.append((f"{label} {case}", expected, {"edit"}))
                continue
            slug = re.sub(r"\W+", "_", case).strip("_").lower()
            copy = work / f"{level}_{label}_{slug}.def"
            copy.write_text(edit.text)
            edited = load(copy, label, verdict)
            if label == "placed":
                check(level, groups, edited, None, near, verdict)
            else:
                check(level, groups, placed, edited, near, verdict)
            found = set(verdict.reasons)
            if "distance" in expected and known and far_count(verdict) <= baseline:
                found.discard("distance")
            results.append((f"{label} {case}", expected | known, found | known))

    # Verdicts of the cases
    failed = []
    for case, expected, found in results:
        if found == expected:
            print(f"self-test: {case} FAILS as expected ({', '.join(sorted(found))})")
        else:
            print(f"self-test: {case} fails for {', '.join(sorted(found)) or 'nothing'}, "
                  f"not for {', '.join(sorted(expected))} alone")
            failed.append(case)
    if failed:
        print(f"self-test: FAIL, {len(failed)} of {len(results)} cases not as expected")
        return 1
    print(f"self-test: PASS, each of {len(results)} bad inputs fails for its own fault")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description="Check the spare groups of a placed and a final DEF.")
    parser.add_argument("--level", choices=sorted(DESIGNS), required=True)
    parser.add_argument("--table", type=Path, required=True, help="table of the level's group sites")
    parser.add_argument("--placed", type=Path, required=True, help="DEF as placed, with the spares")
    parser.add_argument("--final", type=Path, help="final DEF, checked too and compared with the placed one")
    parser.add_argument("--block-lef", type=Path, action="append", default=[], help="abstract of a block")
    parser.add_argument("--near", help="register whose distance to each group goes into the JSON")
    parser.add_argument("--json", type=Path, help="write the figures here")
    parser.add_argument("--self-test", type=Path, metavar="FOLDER", help="check edited copies written here")
    parser.add_argument("--taken", action="append", default=[],
                        help="spare gate of the final DEF that a change in metal has put to use")
    args = parser.parse_args(argv[1:])

    # Block abstracts
    verdict = Verdict()
    for path in args.block_lef:
        print(f"spare_check: reading {path}")
        try:
            spares.add_block_lef(path)
        except OSError as error:
            verdict.fail("input", f"cannot read {path}: {error.strerror}")
    if verdict.reasons:
        print("spare_check: FAIL")
        return 1

    if args.self_test:
        return self_test(args.self_test, args.level, args.table, args.placed, args.final, args.near)

    # Table and DEFs
    groups = read_table(args.table, args.level, verdict)
    placed = load(args.placed, "placed", verdict)
    final = load(args.final, "final", verdict) if args.final else None
    gates = {f"spare_{group}_{suffix}" for group in groups for suffix, cell, ties in spares.GROUP_CELLS
             if cell != spares.FLOP and ties}
    for name in args.taken:
        if name not in gates:
            verdict.fail("taken", f"{name} is no spare gate of the table")
    if args.taken:
        print(f"spare_check: {len(args.taken)} gates taken by a change in metal: {' '.join(args.taken)}")
    figures = check(args.level, groups, placed, final, args.near, verdict, frozenset(args.taken))

    # Summary and records
    for label, entry in figures.items():
        summary(label, entry)
    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps({
            "level": args.level,
            "table": str(args.table),
            "verdict": "FAIL" if verdict.reasons else "PASS",
            "faults": {reason: len(texts) for reason, texts in sorted(verdict.reasons.items())},
            "defs": figures,
        }, indent=2) + "\n")
        print(f"spare_check: figures in {args.json}")
    if verdict.reasons:
        counts = ", ".join(f"{len(texts)} {reason}" for reason, texts in sorted(verdict.reasons.items()))
        print(f"spare_check: {counts}")
        print("spare_check: FAIL")
        return 1
    print("spare_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
