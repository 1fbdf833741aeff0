#!/usr/bin/env python3
"""ECO cone extraction

Finds the fan-in cone of each changed register in the patched synthesis, back
to the first nets whose function the frozen layout already computes, and
writes the cells to add as JSON for the layout's ECO stage.

Functions are compared by simulating both netlists on the same random words
at every register output, port and block output. A patched net whose word
equals a layout net's word is taken from the layout. The final netlist is
proved against the patched synthesis by the sign-off equivalence check, so a
false match cannot pass unseen.
"""

import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1
CHANCES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
BLOCKS = ("wiq_tile",)
BLOCK_OUTPUTS = ("iss_", "rpt_", "scan_out")
KIT_FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")


def read_functions(lib_dir):
    """Output pins and Boolean functions of every kit cell, by name without the threshold suffix."""
    functions = {}
    outputs = {}
    for family in KIT_FAMILIES:
        for path in sorted(Path(lib_dir).glob(f"asap7sc7p5t_{family}_LVT_SS_nldm_*.lib*")):
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as channel:
                text = channel.read()
            for cell_match in re.finditer(r"\bcell\s*\(\s*(\w+)\s*\)\s*\{", text):
                name = base_name(cell_match.group(1))
                end = text.find("\n  cell (", cell_match.end())
                body = text[cell_match.end(): end if end > 0 else len(text)]
                for pin_match in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", body, flags=re.S):
                    pin, pin_body = pin_match.groups()
                    if re.search(r"direction\s*:\s*output", pin_body):
                        outputs.setdefault(name, set()).add(pin)
                        function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_body)
                        if function:
                            functions[(name, pin)] = python_expression(function.group(1))
    print(f"eco_cone: {len(functions)} cell functions read from {lib_dir}")
    return functions, outputs


def base_name(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return compile(text, function, "eval")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


def parse_modules(path):
    """Every module of a structural netlist: ports, instances with their pin nets, and assigns."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        widths = {}
        for kind, msb, lsb, names in re.findall(r"\b(input|output)\s+(?:\[(\d+):(\d+)\])?\s*([^;]+);", body):
            for port in names.split(","):
                ports[clean(port)] = kind
                if msb:
                    widths[clean(port)] = (int(msb), int(lsb))
        instances = []
        for cell, inst, pins in re.findall(
            r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((\s*\..*?)\);", body, flags=re.S | re.M
        ):
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                else:
                    connections[pin] = clean(net)
            instances.append((cell, clean(inst), connections))
        assigns = [(clean(a), clean(b)) for a, b in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body)]
        modules[name] = {"ports": ports, "widths": widths, "instances": instances, "assigns": assigns}
    return modules


class Netlist:
    """A flat view of the top: each net's driver and loads, with kept modules taken apart."""

    def __init__(self, path, top, outputs):
        modules = parse_modules(path)
        if top not in modules:
            sys.exit(f"eco_cone: no module {top} in {path}")
        self.outputs = outputs
        self.ports = modules[top]["ports"]
        self.cells = {}
        self.alias = {}
        self.flatten(modules, modules[top], "", {})
        self.driver = {}
        self.loads = {}
        for inst, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if self.is_output(cell, pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        print(f"eco_cone: {len(self.cells)} cells in {path}")

    def flatten(self, modules, module, prefix, port_nets):
        def net_name(net):
            if not prefix:
                return net
            if net in port_nets:
                return port_nets[net]
            if re.fullmatch(r"1'b[01]", net):
                return net
            return prefix + net

        for left, right in module["assigns"]:
            self.alias[net_name(left)] = net_name(right)
        for cell, inst, pins in module["instances"]:
            if cell in modules and cell not in BLOCKS:
                inner = {}
                for port, net in pins.items():
                    width = modules[cell]["widths"].get(port)
                    if width and "[" not in port and not net.endswith("]"):
                        for index in range(min(width), max(width) + 1):
                            inner[f"{port}[{index}]"] = net_name(f"{net}[{index}]")
                    else:
                        inner[port] = net_name(net)
                self.flatten(modules, modules[cell], prefix + inst + "/", inner)
            else:
                self.cells[prefix + inst] = (cell, {pin: net_name(net) for pin, net in pins.items()})

    def is_output(self, cell, pin):
        if cell in BLOCKS:
            return pin.startswith(BLOCK_OUTPUTS)
        return pin in self.outputs.get(base_name(cell), ())

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def leaf_word(key):
    """A word of 64-bit slices, each with its own chance of a one, so that wide ANDs and ORs
    of leaves take both values. Bits of one register share the chance of each slice."""
    draw = random.Random(key)
    stem = re.sub(r"\[\d+\]|\$\S*?(?=:)", "", key)
    word = 0
    for index in range(WIDTH // 64):
        chance = CHANCES[random.Random(f"{stem}/{index}").randrange(len(CHANCES))]
        slice_bits = 0
        for bit in range(64):
            if draw.random() < chance:
                slice_bits |= 1 << bit
        word = (word << 64) | slice_bits
    return word


class Simulator:
    """Random words for every net, the same at each named leaf in both netlists."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.words = {}

    def word(self, net):
        net = self.netlist.resolve(net)
        if net in self.words:
            return self.words[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            value, pending = self.evaluate(current)
            if pending:
                stack.extend(pending)
                continue
            self.words[current] = value
            stack.pop()
        return self.words[net]

    def evaluate(self, net):
        if net in ("1'b0", "1'b1"):
            return (MASK if net.endswith("1") else 0), None
        if net not in self.netlist.driver:
            return leaf_word("port:" + net), None
        inst, pin = self.netlist.driver[net]
        cell, pins = self.netlist.cells[inst]
        if cell in BLOCKS or SEQUENTIAL.match(cell):
            return leaf_word(f"leaf:{inst}:{pin}"), None
        function = self.functions.get((base_name(cell), pin))
        if function is None:
            sys.exit(f"eco_cone: no function for {cell}/{pin} at {inst}")
        values = {}
        pending = []
        for other, other_net in pins.items():
            if other == pin or self.netlist.is_output(cell, other):
                continue
            resolved = self.netlist.resolve(other_net)
            if resolved in self.words:
                values[other] = self.words[resolved]
            else:
                pending.append(resolved)
        if pending:
            return None, pending
        return eval(function, {}, {"v": values}) & MASK, None


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{{{key}}} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    return "{" + str(value) + "}"


def tcl_text(result):
    """The cone as a Tcl dictionary, for a layout tool without a JSON reader."""
    lines = ["# written by scripts/eco_cone.py", "registers {"]
    lines += ["  " + tcl_value(register) for register in result["registers"]]
    lines += ["}", "cells {"]
    lines += ["  " + tcl_value(cell) for cell in result["cells"]]
    lines += ["}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the cone of a changed register for the layout ECO.")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the frozen layout")
    parser.add_argument("--libs", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--register", action="append", required=True, help="instance name of a changed register")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--top", default="wiq_top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true",
                        help="only compare: fail unless every register's next state already matches")
    args = parser.parse_args()

    functions, outputs = read_functions(args.libs)
    patched = Netlist(args.patched, args.top, outputs)
    layout = Netlist(args.layout, args.top, outputs)
    patched_words = Simulator(patched, functions)
    layout_words = Simulator(layout, functions)

    # Index the layout's nets by word, leaving out nets that must keep their loads
    usable = {}
    for net, (inst, pin) in layout.driver.items():
        cell = layout.cells[inst][0]
        if cell in BLOCKS or "u_stage1" in inst:
            continue
        word = layout_words.word(net)
        rank = 1 if BUFFER.match(cell) else 0
        if word not in usable or rank < usable[word][0]:
            usable[word] = (rank, net)
    for port, kind in layout.ports.items():
        if kind != "input":
            continue
        for inst, pin in layout.loads.get(port, []):
            cell, pins = layout.cells[inst]
            if BUFFER.match(cell):
                buffered = pins["Y"]
                usable.setdefault(layout_words.word(buffered), (0, buffered))
    print(f"eco_cone: {len(usable)} distinct functions in the layout")

    cells = []
    nets = {}
    reused = {}

    def place(net):
        """Return the layout net that carries this patched net, adding cells where needed."""
        net = patched.resolve(net)
        if net in nets:
            return nets[net]
        if net in ("1'b0", "1'b1"):
            nets[net] = {"tie": int(net[-1])}
            return nets[net]
        word = patched_words.word(net)
        if word in usable:
            target = usable[word][1]
            nets[net] = {"existing": target}
            reused[net] = target
            return nets[net]
        if net not in patched.driver:
            sys.exit(f"eco_cone: input {net} of the patched netlist has no buffered net in the layout")
        inst, pin = patched.driver[net]
        cell, pins = patched.cells[inst]
        if cell in BLOCKS or SEQUENTIAL.match(cell):
            sys.exit(f"eco_cone: {inst}/{pin} of the patched netlist has no net of its function in the layout")
        tag = re.sub(r"[^A-Za-z0-9]+", "_", inst).strip("_")
        new_net = args.prefix + "n" + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")
        nets[net] = {"new": new_net}
        connections = {pin: {"new": new_net}}
        for other, other_net in pins.items():
            if other != pin:
                connections[other] = place(other_net)
        cells.append({"name": args.prefix + tag, "master": cell, "source": inst, "pins": connections})
        return nets[net]

    registers = []
    for register in args.register:
        if register not in patched.cells or register not in layout.cells:
            sys.exit(f"eco_cone: register {register} is missing from one of the netlists")
        d_patched = patched.cells[register][1]["D"]
        d_layout = layout.cells[register][1]["D"]
        same = patched_words.word(d_patched) == layout_words.word(d_layout)
        print(f"eco_cone: {register}: next state {'unchanged' if same else 'changed'}")
        if same or args.check:
            if not same:
                registers.append({"name": register, "pin": "D", "net": None})
            continue
        registers.append({"name": register, "pin": "D", "net": place(d_patched)})

    # Find the other registers whose next state the patch changed
    changed = []
    for inst, (cell, pins) in patched.cells.items():
        if SEQUENTIAL.match(cell) and "D" in pins and inst in layout.cells and inst not in args.register:
            if patched_words.word(pins["D"]) != layout_words.word(layout.cells[inst][1]["D"]):
                changed.append(inst)
    print(f"eco_cone: {len(changed)} other registers with a changed next state")
    for inst in changed[:20]:
        print(f"eco_cone:   {inst}")

    result = {"registers": registers, "cells": cells, "reused": reused, "other_changed": changed}
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    Path(args.out).with_suffix(".tcl").write_text(tcl_text(result))
    masters = {}
    for cell in cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"eco_cone: {len(cells)} cells to add, {len(reused)} nets taken from the layout")
    for master, count in sorted(masters.items()):
        print(f"eco_cone:   {count:4d} {master}")
    print(f"eco_cone: wrote {args.out}")
    if args.check:
        differ = len(changed) + len(registers)
        print(f"eco_cone: check {'FAIL' if differ else 'PASS'}, {differ} registers whose next state differs")
        return 1 if differ else 0
    return 1 if changed else 0


if __name__ == "__main__":
    sys.exit(main())
