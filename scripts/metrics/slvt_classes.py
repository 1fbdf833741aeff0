#!/usr/bin/env python3
# SLVT cells by function

import argparse
import gzip
import json
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import KIT, KIT_LEFS, Layout, MissingInput, need, read_lefs  # noqa: E402

SLVT_SUFFIX = "_ASAP7_75t_SL"
LIBERTY_DIR = KIT.parent / "lib" / "NLDM"
LIBERTY_NAME = re.compile(r"asap7sc7p5t_\w+?_(LVT|SLVT|RVT)_TT_nldm_\w+\.lib(\.gz)?$")
COMPARE_LEVELS = 3
SCAN_PINS = {"SE", "SI"}

# Labels of launch and capture points
TILE_REGISTERS = [
    (r"^u_select\.grant", "grant"),
    (r"\.src[01]_ready_q", "ready"),
    (r"\.src[01]_tag_q", "source tag"),
    (r"\.valid_q", "valid"),
    (r"\.group_q", "group"),
    (r"^age_q", "age"),
    (r"^u_alloc\.", "allocation"),
    (r"^u_readout\.", "readout"),
    (r"^rst_q", "reset"),
    (r"^g_entry", "entry field"),
]
TILE_PORTS = [
    (r"^wk_(tag|valid)\b", "wakeup port"),
    (r"^wr_", "write port"),
    (r"^clk$", "clock port"),
    (r"^scan_(en|mode|in)\b", "scan port"),
    (r"^scan_out\b", "scan"),
    (r"^rst$", "reset port"),
    (r"^age_upper\b", "age port"),
    (r"^iss_", "issue port"),
    (r"^rpt_", "report port"),
]
TOP_REGISTERS = [
    (r"^u_dispatch", "dispatch"),
    (r"^u_group_alloc", "group alloc"),
    (r"^u_group_count", "group count"),
    (r"^u_credit", "credit"),
    (r"^u_regport", "regport"),
    (r"^u_vec_ctrl", "vector row"),
    (r"^u_(reg_)?rst_", "reset"),
]
TOP_PORTS = [
    (r"^wk_(tag|valid)\b", "wakeup port"),
    (r"^disp_", "dispatch port"),
    (r"^cred_return\b", "credit port"),
    (r"^cred_hold$", "cred_hold port"),
    (r"^cred_vec_hold$", "vector row port"),
    (r"^pwr_vec_iso$", "vector row port"),
    (r"^iss_", "issue port"),
    (r"^(reg_)?clk$", "clock port"),
    (r"^(reg_)?rst_n$", "reset port"),
    (r"^reg_", "register port"),
    (r"^scan_(en|mode|in)\b", "scan port"),
    (r"^scan_out\b", "scan"),
]
BLOCK_PINS = [
    (r"^wk_(tag|valid)\b", "tile wakeup"),
    (r"^wr_", "tile write"),
    (r"^age_upper\b", "tile age"),
    (r"^clk$", "clock"),
    (r"^rst$", "tile reset"),
    (r"^scan_(en|mode|in)\b", "scan"),
    (r"^scan_out\b", "tile scan"),
    (r"^iss_", "tile issue"),
    (r"^rpt_", "tile report"),
]

# Classes of each level, in the order they are tried
TILE_CLASSES = [
    "select tree", "wakeup bus buffer", "comparator", "bus OR and ready merge",
    "write port", "readout", "allocation", "clock and scan", "other",
]
TILE_RULES = [
    ("clock and scan", "clock gate, or output reaching only clock and scan pins, or input holding only clk and scan ports"),
    ("wakeup bus buffer", "slice gate and its enable (part rows below)"),
    ("wakeup bus buffer", "buffer or inverter whose input traces back through buffers and inverters only to a wk_* port"),
    ("comparator", f"gate with a wk_* port and a src*_tag_q flop each within {COMPARE_LEVELS} gate levels, buffers "
                   "not counted, and the ports of one bus only; or buffer or inverter rooted at a src*_tag_q flop"),
    ("other", "reset tree: input holding only rst, rst_q and scan ports"),
    ("select tree", "output cone reaching a u_select.grant* D pin, input cone holding no wk_* port"),
    ("bus OR and ready merge", "output cone reaching a src*_ready_q D pin, input cone holding a wk_* port"),
    ("allocation", "output cone reaching a u_alloc.* or valid_q D pin"),
    ("write port", "input cone holding a wr_* port"),
    ("readout", "output cone reaching a u_readout.* D pin or an iss_* or rpt_* port"),
    ("other", "anything else: age copy, ties, reset flops"),
]
TILE_PARTS = [
    ("bus OR and ready merge", "written tags' compare", "part whose input holds wr_* ports and no src*_tag_q or "
                                                        "src*_ready_q flop"),
    ("wakeup bus buffer", "slice gates", "two-input gate taking a wk_tag bit through buffers and a cone of valid_q "
                                         "and src*_ready_q flops, and the buffers after it that feed only comparators"),
    ("wakeup bus buffer", "slice enables", "cell of that cone of valid_q and src*_ready_q flops that feeds only slice "
                                           "gates"),
]
TILE_REGISTER_CLASSES = {
    "grant": "select tree", "ready": "bus OR and ready merge", "source tag": "write port",
    "entry field": "write port", "group": "write port", "valid": "allocation",
    "allocation": "allocation", "readout": "readout",
}

TOP_CLASSES = [
    "wakeup repeaters", "dispatch", "group logic and cred_hold", "counts and credits",
    "issue", "register port", "clock and scan", "other",
]
TOP_PREFIXES = [
    (r"^u_dispatch", "dispatch"),
    (r"^u_group_alloc", "group logic and cred_hold"),
    (r"^u_(group_count|credit)", "counts and credits"),
    (r"^u_regport", "register port"),
    (r"^u_clamp", "issue"),
    (r"^u_(vec_ctrl|rst_|reg_rst_)", "other"),
]
TOP_RULES = [
    ("clock and scan", "clock gate, or output reaching only clock and scan pins, or input holding only clock and scan ports"),
    ("wakeup repeaters", "buffer or inverter rooted through buffers at a wk_* port whose output reaches a u_tile*/wk_* pin"),
    ("by name", "cells keeping u_dispatch*, u_group_alloc*, u_group_count*/u_credit*, u_regport*, u_clamp* "
                "(issue), u_vec_ctrl*/u_rst_* (other)"),
    ("other", "reset tree: input holding only reset ports, reset synchronizers and scan ports"),
    ("dispatch", "output cone reaching a u_dispatch* D pin or a u_tile*/wr_* pin"),
    ("group logic and cred_hold", "output cone reaching a u_group_alloc* D pin, cred_hold or a u_tile*/age_upper pin"),
    ("counts and credits", "output cone reaching a u_group_count* or u_credit* D pin or cred_return"),
    ("issue", "output cone reaching an iss_* port"),
    ("register port", "output cone reaching a u_regport* D pin or a reg_* port"),
    ("other", "anything else"),
]


def say(text):
    print(f"metrics-slvt-classes: {text}", flush=True)


def label_of(name, table, default):
    for pattern, label in table:
        if re.search(pattern, name):
            return label
    return default


def unescape(name):
    return name.replace("\\", "")


# Kit views

class Function:
    __slots__ = ("kind", "clock_pins", "scan_pins")

    def __init__(self):
        self.kind = "logic"
        self.clock_pins = set()
        self.scan_pins = set()


LIBERTY_TOKEN = re.compile(
    r"\b(cell|pin|pg_pin|bus|ff|latch|statetable)\s*\(\s*\"?([^)\"]*)\"?\s*\)"
    r"|\b(direction|function|clock|clock_gating_integrated_cell|clock_gate_test_pin)"
    r"\s*:\s*\"?([^;\"]*)\"?\s*;")


def read_liberty(directory):
    """Function of each kit cell from the typical corner's Liberty of the three Vt flavours."""
    paths = sorted(path for path in Path(directory).glob("*") if LIBERTY_NAME.match(path.name))
    if not paths:
        raise MissingInput(f"no Liberty of the typical corner under {directory}")
    cells = {}
    for path in paths:
        try:
            text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
        except OSError as error:
            raise MissingInput(f"{path} cannot be read ({error})")
        cell = pin = None
        inputs, outputs = [], {}
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                if cell is not None:
                    settle(cell, inputs, outputs)
                cell = cells.setdefault(name.strip(), Function())
                pin, inputs, outputs = None, [], {}
            elif cell is None:
                continue
            elif group == "pin":
                pin = name.strip()
            elif group in ("pg_pin", "bus"):
                pin = None
            elif group in ("ff", "latch") and cell.kind != "clock gate":
                cell.kind = "register"
            elif attribute == "clock_gating_integrated_cell":
                cell.kind = "clock gate"
            elif pin is None:
                continue
            elif attribute == "direction":
                if value.strip() == "input":
                    inputs.append(pin)
                elif value.strip() == "output":
                    outputs.setdefault(pin, "")
            elif attribute == "function":
                outputs[pin] = re.sub(r"[\s()]", "", value)
            elif attribute == "clock" and value.strip() == "true":
                cell.clock_pins.add(pin)
            elif attribute == "clock_gate_test_pin" and value.strip() == "true":
                cell.scan_pins.add(pin)
        if cell is not None:
            settle(cell, inputs, outputs)
    return cells


def settle(cell, inputs, outputs):
    # Name the scan pins of the flops, since the kit's Liberty has no test_cell groups to tell them
    if cell.kind == "register":
        cell.scan_pins.update(SCAN_PINS & set(inputs))

    # Tell buffers and inverters by their one function
    if cell.kind != "logic" or len(inputs) != 1 or len(outputs) != 1:
        return
    function = next(iter(outputs.values()))
    if function == inputs[0]:
        cell.kind = "buffer"
    elif function == "!" + inputs[0]:
        cell.kind = "inverter"


def read_pin_directions(paths):
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in need(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return pins


class Kit:
    def __init__(self, block_lefs):
        lefs = KIT_LEFS + [Path(path) for path in block_lefs]
        self.masters = read_lefs(lefs)
        self.pins = read_pin_directions(lefs)
        self.functions = read_liberty(LIBERTY_DIR)

    def check(self, source, masters):
        """Refuse masters that neither view explains."""
        for master in sorted(set(masters)):
            view = self.masters.get(master)
            if view is None:
                raise MissingInput(f"{source}: master {master} is in no LEF read")
            if view.kind == "BLOCK" or view.physical_only:
                continue
            if not view.kind.startswith("CORE"):
                raise MissingInput(f"{source}: master {master} is a {view.kind or 'classless'} macro")
            if master not in self.functions:
                raise MissingInput(f"{source}: master {master} has no Liberty function")
            if not self.pins.get(master):
                raise MissingInput(f"{source}: master {master} has no pin in its LEF")


# Netlists

class Netlist:
    """Cells with their pin connections, and the level's ports."""

    def __init__(self, path):
        self.path = path
        self.cells = []
        self.masters = []
        self.connections = []
        self.ports = {}
        self.port_nets = {}

    def add(self, name, master, connections):
        self.cells.append(name)
        self.masters.append(master)
        self.connections.append(connections)


VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+)|(\d+)|(\S)")
VERILOG_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class VerilogReader:
    def __init__(self, path):
        self.path = need(path)
        try:
            text = self.path.read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise MissingInput(f"{self.path} cannot be read ({error})")
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(VERILOG_COMMENT.sub(" ", text)):
            escaped, word, literal, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(("id", escaped))
            elif word is not None:
                self.tokens.append(("id", word))
            elif literal is not None:
                self.tokens.append(("literal", literal))
            elif number is not None:
                self.tokens.append(("number", number))
            else:
                self.tokens.append(("symbol", symbol))
        self.position = 0
        self.modules = {}
        try:
            while self.position < len(self.tokens):
                self.module()
        except (ValueError, IndexError) as error:
            self.fail(f"cannot be parsed ({error})")
        if not self.modules:
            raise MissingInput(f"{self.path} holds no module")

    def fail(self, what):
        line = "end of file" if self.position >= len(self.tokens) else f"token {self.position}"
        raise MissingInput(f"{self.path}: {what} at {line}")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail(f"expected {expected or 'more'}")
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.declaration(module, self.take(), header=True)
                    continue
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.fail(f"module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout"):
                self.declaration(module, self.take())
            elif word in ("wire", "tri", "supply0", "supply1", "reg"):
                self.take()
                self.declaration(module, None)
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    module.assigns.append((left, self.expression()))
                    if self.peek() != ",":
                        self.take(";")
                        break
                    self.take(",")
            else:
                self.instance(module)
        self.modules[module.name] = module

    def declaration(self, module, direction, header=False):
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            module.ranges[name] = span
            if direction:
                module.directions[name] = direction
                if header:
                    module.ports.append(name)
            if self.peek() != ",":
                break
            self.take(",")
            if header and self.peek() in ("input", "output", "inout", ")"):
                return
        if not header:
            self.take(";")

    def range(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    def expression(self):
        """The parts of an expression, most significant first, as (kind, name, range)."""
        word = self.peek()
        if word == "{":
            self.take("{")
            if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        kind = self.tokens[self.position][0] if self.position < len(self.tokens) else None
        if kind == "literal":
            return constant_bits(self.take())
        if kind != "id":
            self.fail(f"unexpected '{word}' in an expression")
        name = self.take()
        if self.peek() == "[":
            return [("select", name, self.range())]
        return [("whole", name, None)]

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = []
        while self.peek() != ")":
            if self.peek() == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression()
                self.take(")")
                pins.append((pin, bits))
            else:
                pins.append((None, self.expression()))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)


def constant_bits(literal):
    width, _, rest = literal.partition("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest.lstrip("sS")[0].lower()]
    digits = rest.lstrip("sS")[1:].replace("_", "")
    value = int(re.sub("[xXzZ]", "0", digits), base)
    width = int(width) if width else max(1, value.bit_length())
    return [("constant", str((value >> bit) & 1), None) for bit in reversed(range(width))]


def read_verilog(path, top, kit):
    reader = VerilogReader(path)
    modules = reader.modules
    if top not in modules:
        raise MissingInput(f"{path} has no module {top}")
    netlist = Netlist(reader.path)
    aliases = {}

    def find(net):
        while aliases.get(net, net) != net:
            net = aliases[net]
        return net

    def bits_of(module, prefix, binding, bits):
        nets = []
        for kind, name, span in bits:
            if kind == "constant":
                nets.append("'" + name)
                continue
            if kind == "select":
                high, low = span
                step = -1 if high >= low else 1
                names = [f"{name}[{index}]" for index in range(high, low + step, step)]
            elif module.ranges.get(name):
                high, low = module.ranges[name]
                step = -1 if high >= low else 1
                names = [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                names = [name]
            nets.extend(binding.get(bit, prefix + bit) for bit in names)
        return nets

    def port_bits(module, port):
        span = module.ranges.get(port)
        if not span:
            return [port]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]

    def elaborate(module, prefix, binding, depth):
        if depth > 16:
            raise MissingInput(f"{path}: module {module.name} nests too deep")
        for left, right in module.assigns:
            targets = bits_of(module, prefix, binding, left)
            values = bits_of(module, prefix, binding, right)
            for target, value in zip(reversed(targets), reversed(values)):
                target, value = find(target), find(value)
                if target != value:
                    if target.startswith("'"):
                        target, value = value, target
                    aliases[target] = value
        for master, name, pins in module.instances:
            if master in modules:
                inner = modules[master]
                inner_binding = {}
                for position, (pin, bits) in enumerate(pins):
                    formal = pin if pin is not None else inner.ports[position]
                    actual = bits_of(module, prefix, binding, bits)
                    formal_bits = port_bits(inner, formal)
                    for bit, net in zip(reversed(formal_bits), reversed(actual)):
                        inner_binding[bit] = net
                elaborate(inner, f"{prefix}{name}/", inner_binding, depth + 1)
                continue
            connections = []
            for pin, bits in pins:
                if pin is None:
                    raise MissingInput(f"{path}: {prefix}{name} of {master} connects by position")
                nets = bits_of(module, prefix, binding, bits)
                if len(nets) > 1:
                    raise MissingInput(f"{path}: {prefix}{name} pin {pin} takes {len(nets)} bits")
                if nets:
                    connections.append((pin, nets[0]))
            netlist.add(prefix + name, master, connections)

    module = modules[top]
    elaborate(module, "", {}, 0)
    for port in module.ports:
        if port not in module.directions:
            raise MissingInput(f"{path}: port {port} of {top} has no direction")
        for bit in port_bits(module, port):
            netlist.ports[bit] = module.directions[port].upper()
    netlist.connections = [[(pin, find(net)) for pin, net in connections] for connections in netlist.connections]
    netlist.port_nets = {bit: find(bit) for bit in netlist.ports}
    kit.check(path, netlist.masters)
    return netlist


def read_def(path, kit):
    layout = Layout(path)
    kit.check(path, [component.master for component in layout.components])
    netlist = Netlist(layout.path)
    index = {}
    for component in layout.components:
        index[component.name] = len(netlist.cells)
        netlist.add(component.name, component.master, [])
    section = None
    expected = {}
    counts = defaultdict(int)
    ended = set()
    statement = []
    routing = False

    def finish():
        if statement and statement[0] == "-":
            counts[section] += 1
            if section == "PINS":
                def_pin(netlist, statement)
            else:
                def_net(netlist, index, statement)
        statement.clear()

    # Read the pins and the connections of each net, skipping the wiring
    with open(layout.path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("PINS", "NETS") and len(words) > 1:
                    if not words[1].isdigit():
                        raise MissingInput(f"{path}:{number}: {words[0]} has no count")
                    section = words[0]
                    expected[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                ended.add(section)
                section = None
                continue
            if not routing:
                for word in words:
                    if word == "+" and section == "NETS":
                        routing = True
                        break
                    statement.append(word)
            if words[-1] == ";":
                routing = False
                finish()
    for name in ("PINS", "NETS"):
        if name not in ended:
            raise MissingInput(f"{path} has no complete {name} section")
        if counts[name] != expected[name]:
            raise MissingInput(f"{path} lists {counts[name]} {name.lower()} of {expected[name]}")
    return netlist


def def_pin(netlist, words):
    name = words[1] if len(words) > 1 else "?"
    direction = None
    for position, word in enumerate(words[:-1]):
        if word == "DIRECTION":
            direction = words[position + 1]
    if direction is None:
        raise MissingInput(f"{netlist.path}: pin {name} has no direction")
    netlist.ports[unescape(name)] = direction


def def_net(netlist, index, words):
    if len(words) < 2:
        raise MissingInput(f"{netlist.path}: a net has no name")
    net = words[1]
    position = 2
    while position + 3 < len(words) and words[position] == "(":
        owner, pin = words[position + 1], words[position + 2]
        if owner == "PIN":
            netlist.port_nets[unescape(pin)] = net
        elif owner in index:
            netlist.connections[index[owner]].append((pin, net))
        else:
            raise MissingInput(f"{netlist.path}: net {net} reaches {owner}, which is no component")
        position += 4


# Connectivity and cones

class Cones:
    def __init__(self, netlist, kit, level):
        self.netlist = netlist
        self.kit = kit
        self.level = level
        self.registers, self.ports, self.block_pins = {
            "tile": (TILE_REGISTERS, TILE_PORTS, BLOCK_PINS),
            "top": (TOP_REGISTERS, TOP_PORTS, BLOCK_PINS),
        }[level]
        self.labels = {}
        self.kinds = []
        self.names = [unescape(name) for name in netlist.cells]
        for master in netlist.masters:
            view = kit.masters[master]
            if view.kind == "BLOCK":
                self.kinds.append("block")
            elif view.physical_only:
                self.kinds.append("physical")
            else:
                self.kinds.append(kit.functions[master].kind)
        self.connect()
        self.number_buses()
        self.trace()

    def bit(self, label):
        return 1 << self.labels.setdefault(label, len(self.labels))

    def has(self, mask, *labels):
        return any(mask & self.bit(label) for label in labels)

    def only(self, mask, *labels):
        allowed = 0
        for label in labels:
            allowed |= self.bit(label)
        return mask != 0 and mask & ~allowed == 0

    def connect(self):
        """Find each net's driver and loads; the driver is a cell output, an input port or a constant."""
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = [[] for _ in self.kinds]
        self.outputs = [[] for _ in self.kinds]
        clashes = []
        for cell, connections in enumerate(self.netlist.connections):
            master = self.netlist.masters[cell]
            directions = self.kit.pins[master]
            for pin, net in connections:
                direction = directions.get(unescape(pin))
                if direction is None:
                    raise MissingInput(f"{self.netlist.path}: {self.names[cell]} ({master}) has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        clashes.append(net)
                    self.driver[net] = ("cell", cell, pin)
                    self.outputs[cell].append(net)
                elif direction == "INPUT":
                    self.loads[net].append(("cell", cell, unescape(pin)))
                    self.inputs[cell].append(net)
        for port, direction in self.netlist.ports.items():
            net = self.netlist.port_nets.get(port)
            if net is None:
                continue
            if direction == "INPUT":
                if net in self.driver:
                    clashes.append(net)
                self.driver[net] = ("port", port, None)
            elif direction == "OUTPUT":
                self.loads[net].append(("port", port, None))
        for net in self.loads:
            if net.startswith("'"):
                self.driver[net] = ("constant", net, None)
        self.undriven = sorted(net for net in self.loads if net not in self.driver)
        if clashes:
            raise MissingInput(f"{self.netlist.path}: {len(clashes)} nets have two drivers, such as {clashes[0]}")

    def number_buses(self):
        """Bus of each wk_* port bit: wk_valid[k] and the k-th slice of wk_tag."""
        valid = [port for port in self.netlist.ports if port.startswith("wk_valid[")]
        tags = [port for port in self.netlist.ports if port.startswith("wk_tag[")]
        self.bus = {}
        if not valid:
            return
        if len(tags) % len(valid):
            raise MissingInput(f"{self.netlist.path}: {len(tags)} wk_tag bits do not split into {len(valid)} buses")
        width = len(tags) // len(valid)
        for port in valid + tags:
            index = int(port[port.index("[") + 1:-1])
            self.bus[port] = index if port in valid else index // width

    def source_of(self, net):
        """Launch label of a net driven by a boundary: port, register, clock gate or block pin."""
        kind, owner, pin = self.driver.get(net, ("none", None, None))
        if kind == "port":
            return self.bit(label_of(owner, self.ports, "other port"))
        if kind != "cell":
            return 0
        cell_kind = self.kinds[owner]
        if cell_kind == "register":
            return self.bit(label_of(self.names[owner], self.registers, "register"))
        if cell_kind == "clock gate":
            return self.bit("gated clock")
        if cell_kind == "block":
            return self.bit(label_of(unescape(pin), self.block_pins, "tile pin"))
        return 0

    def sink_of(self, load):
        kind, owner, pin = load
        if kind == "port":
            return self.bit(label_of(owner, self.ports, "other port"))
        cell_kind = self.kinds[owner]
        function = self.kit.functions.get(self.netlist.masters[owner])
        if cell_kind == "register":
            if pin in function.clock_pins:
                return self.bit("clock")
            if pin in function.scan_pins:
                return self.bit("scan")
            return self.bit(label_of(self.names[owner], self.registers, "register") + " D")
        if cell_kind == "clock gate":
            if pin in function.clock_pins:
                return self.bit("clock")
            if pin in function.scan_pins:
                return self.bit("scan")
            return self.bit("gate enable")
        if cell_kind == "block":
            return self.bit(label_of(pin, self.block_pins, "tile pin"))
        return 0

    def root_label(self, cell):
        """Label of the port or register at the head of a buffer chain, or None."""
        root = self.root[cell]
        if not root:
            return None
        return next(label for label, position in self.labels.items() if root == 1 << position)

    def trace(self):
        """Propagate launch labels forward and capture labels backward through the combinational cells."""
        combinational = [kind in ("logic", "buffer", "inverter") for kind in self.kinds]
        fanin = [[] for _ in self.kinds]
        waiting = [0] * len(self.kinds)
        for cell, nets in enumerate(self.inputs):
            if not combinational[cell]:
                continue
            for net in nets:
                kind, owner, _ = self.driver.get(net, ("none", None, None))
                if kind == "cell" and combinational[owner]:
                    fanin[cell].append(owner)
        fanout = [[] for _ in self.kinds]
        for cell, drivers in enumerate(fanin):
            for driver in drivers:
                fanout[driver].append(cell)
                waiting[cell] += 1

        # Order the combinational cells
        order = [cell for cell in range(len(self.kinds)) if combinational[cell] and not waiting[cell]]
        for cell in order:
            for load in fanout[cell]:
                waiting[load] -= 1
                if not waiting[load]:
                    order.append(load)
        looped = [cell for cell in range(len(self.kinds)) if combinational[cell] and waiting[cell]]
        if looped:
            raise MissingInput(f"{self.netlist.path}: {len(looped)} cells sit on combinational loops, "
                               f"such as {self.names[looped[0]]}")

        # Launch labels, buffer roots and gate levels
        infinity = 1 << 20
        wakeup = self.bit("wakeup port")
        tag = self.bit("source tag")
        self.sources = [0] * len(self.kinds)
        self.root = [None] * len(self.kinds)
        self.wakeup_level = [infinity] * len(self.kinds)
        self.tag_level = [infinity] * len(self.kinds)
        self.buses = [0] * len(self.kinds)
        self.head = [None] * len(self.kinds)
        self.slice = [None] * len(self.kinds)
        tile = self.level == "tile"
        for cell in order:
            mask = buses = 0
            wakeup_level = tag_level = infinity
            for net in self.inputs[cell]:
                kind, owner, _ = self.driver.get(net, ("none", None, None))
                if kind == "cell" and combinational[owner]:
                    mask |= self.sources[owner]
                    buses |= self.buses[owner]
                    wakeup_level = min(wakeup_level, self.wakeup_level[owner])
                    tag_level = min(tag_level, self.tag_level[owner])
                else:
                    launch = self.source_of(net)
                    mask |= launch
                    if launch & wakeup:
                        wakeup_level = 0
                        buses |= 1 << self.bus.get(owner, 0)
                    if launch & tag:
                        tag_level = 0
            self.sources[cell] = mask
            self.buses[cell] = buses
            # Count gate levels only, so that bus buffers and repair buffers add none
            buffer = self.kinds[cell] in ("buffer", "inverter")
            step = 0 if buffer else 1

            # Count no level for a slice gate either, because it takes the place of a bus buffer
            if tile and not buffer and self.slice_gate(cell):
                self.slice[cell] = "slice gates"
                step = 0
            self.wakeup_level[cell] = wakeup_level + step
            self.tag_level[cell] = tag_level + step
            if buffer and self.inputs[cell]:
                net = self.inputs[cell][0]
                kind, owner, _ = self.driver.get(net, ("none", None, None))
                self.head[cell] = net
                if kind == "cell" and self.kinds[owner] in ("buffer", "inverter"):
                    self.root[cell] = self.root[owner]
                    self.head[cell] = self.head[owner]
                elif kind in ("port", "cell"):
                    self.root[cell] = self.source_of(net)

        # Capture labels
        self.sinks = [0] * len(self.kinds)
        for cell in reversed(order):
            mask = 0
            for net in self.outputs[cell]:
                for load in self.loads.get(net, ()):
                    if load[0] == "cell" and combinational[load[1]]:
                        mask |= self.sinks[load[1]]
                    else:
                        mask |= self.sink_of(load)
            self.sinks[cell] = mask
        if any(self.slice):
            self.mark_slices(order, combinational)

    def slice_gate(self, cell):
        """Whether a gate takes a wk_tag bit through buffers and a cone of valid and ready flops alone."""
        if len(self.inputs[cell]) != 2:
            return False
        enable = self.bit("valid") | self.bit("ready")
        tagged = enabled = False
        for net in self.inputs[cell]:
            kind, owner, _ = self.driver.get(net, ("none", None, None))
            inner = kind == "cell" and self.kinds[owner] in ("logic", "buffer", "inverter")
            mask = self.sources[owner] if inner else self.source_of(net)
            head = self.head[owner] if inner and self.kinds[owner] != "logic" else net
            head_kind, port, _ = self.driver.get(head, ("none", None, None))
            if head_kind == "port" and port.startswith("wk_tag["):
                tagged = True
            elif mask and mask & ~enable == 0:
                enabled = True
        return tagged and enabled

    def compares(self, cell):
        return (self.wakeup_level[cell] <= COMPARE_LEVELS and self.tag_level[cell] <= COMPARE_LEVELS
                and self.buses[cell] & (self.buses[cell] - 1) == 0)

    def mark_slices(self, order, combinational):
        """Mark the buffers after the slice gates that feed only comparators, and the enable cells that feed
        only the gates."""
        enable = self.bit("valid") | self.bit("ready")
        gates = {cell for cell, part in enumerate(self.slice) if part}
        to_compare = [False] * len(self.kinds)
        for cell in reversed(order):
            loads = [load for net in self.outputs[cell] for load in self.loads.get(net, ())]
            if not loads or not all(load[0] == "cell" and combinational[load[1]] for load in loads):
                continue
            cells = [load[1] for load in loads]
            if self.kinds[cell] in ("buffer", "inverter"):
                to_compare[cell] = all(to_compare[load] if self.kinds[load] != "logic" else self.compares(load)
                                       for load in cells)
                kind, owner, _ = self.driver.get(self.head[cell], ("none", None, None))
                if to_compare[cell] and kind == "cell" and owner in gates:
                    self.slice[cell] = "slice gates"
                    continue
            mask = self.sources[cell]
            if (cell not in gates and mask and mask & ~enable == 0
                    and all(load in gates or self.slice[load] == "slice enables" for load in cells)):
                self.slice[cell] = "slice enables"


# Rules

def tile_class(cones, cell):
    kind = cones.kinds[cell]
    name = cones.names[cell]
    if kind == "clock gate":
        return "clock and scan"
    if kind == "register":
        label = label_of(name, TILE_REGISTERS, "register")
        return TILE_REGISTER_CLASSES.get(label, "other")
    sources, sinks = cones.sources[cell], cones.sinks[cell]
    if (cones.only(sinks, "clock", "scan")
            or cones.only(sources, "clock port", "scan port", "gated clock")):
        return "clock and scan"
    if cones.slice[cell]:
        return "wakeup bus buffer"
    if kind in ("buffer", "inverter"):
        root = cones.root_label(cell)
        if root == "wakeup port":
            return "wakeup bus buffer"
        if root == "source tag":
            return "comparator"
    elif cones.compares(cell):
        return "comparator"
    if cones.only(sources, "reset port", "reset", "scan port") and cones.has(sources, "reset port", "reset"):
        return "other"
    if cones.has(sinks, "grant D") and not cones.has(sources, "wakeup port"):
        return "select tree"
    if cones.has(sinks, "ready D") and cones.has(sources, "wakeup port"):
        return "bus OR and ready merge"
    if cones.has(sinks, "allocation D", "valid D"):
        return "allocation"
    if cones.has(sources, "write port"):
        return "write port"
    if cones.has(sinks, "readout D", "issue port", "report port"):
        return "readout"
    return "other"


def tile_part(cones, cell, name):
    """The written tags' compare shares the buses and the ready flops with the stored tags' wakeup, and the
    slice gates and their enables sit in the bus buffer tree."""
    if name == "wakeup bus buffer":
        return cones.slice[cell]
    if name != "bus OR and ready merge" or cones.kinds[cell] == "register":
        return None
    sources = cones.sources[cell]
    if cones.has(sources, "write port") and not cones.has(sources, "source tag", "ready"):
        return "written tags' compare"
    return None


def top_class(cones, cell):
    kind = cones.kinds[cell]
    name = cones.names[cell]
    if kind == "clock gate":
        return "clock and scan"
    sources, sinks = cones.sources[cell], cones.sinks[cell]
    if kind != "register" and (
            cones.only(sinks, "clock", "scan")
            or cones.only(sources, "clock port", "scan port", "gated clock", "tile scan")):
        return "clock and scan"
    if kind in ("buffer", "inverter"):
        if cones.root_label(cell) == "wakeup port" and cones.has(sinks, "tile wakeup"):
            return "wakeup repeaters"
    for pattern, label in TOP_PREFIXES:
        if re.search(pattern, name):
            return label
    if kind == "register":
        return "other"
    if (cones.only(sources, "reset port", "reset", "scan port")
            and cones.has(sources, "reset port", "reset")):
        return "other"
    if cones.has(sinks, "dispatch D", "tile write"):
        return "dispatch"
    if cones.has(sinks, "group alloc D", "cred_hold port", "tile age"):
        return "group logic and cred_hold"
    if cones.has(sinks, "group count D", "credit D", "credit port"):
        return "counts and credits"
    if cones.has(sinks, "issue port"):
        return "issue"
    if cones.has(sinks, "regport D", "register port"):
        return "register port"
    return "other"


def assign(cones):
    """Class and part row of each cell, or None for taps, fill and blocks."""
    if cones.level == "tile":
        rule, part_of = tile_class, tile_part
    else:
        rule, part_of = top_class, lambda cones, cell, name: None
    rows = []
    for cell, kind in enumerate(cones.kinds):
        if kind in ("physical", "block"):
            rows.append(None)
            continue
        name = rule(cones, cell)
        rows.append((name, part_of(cones, cell, name)))
    return rows


def part_rows(level):
    """Part rows of a level as (class, part), in the order they print."""
    return [(name, part) for name, part, _ in TILE_PARTS] if level == "tile" else []


def classify(cones):
    """SLVT and all cells of each class, and of each part row beneath its class."""
    classes = TILE_CLASSES if cones.level == "tile" else TOP_CLASSES
    table = {name: [0, 0] for name in classes}
    parts = {}
    physical = 0
    for cell, assigned in enumerate(assign(cones)):
        if assigned is None:
            physical += cones.kinds[cell] == "physical"
            continue
        slvt = cones.netlist.masters[cell].endswith(SLVT_SUFFIX)
        name, part = assigned
        rows = [table[name]]
        if part:
            rows.append(parts.setdefault((name, part), [0, 0]))
        for counts in rows:
            counts[0] += slvt
            counts[1] += 1
    parts = {key: parts[key] for key in part_rows(cones.level) if key in parts}
    return table, parts, physical


def rules_text():
    lines = ["class rules, tried in this order:", "  tile:"]
    lines += [f"    {name:<24} {rule}" for name, rule in TILE_RULES]
    lines += [f"    {part:<24} {rule}" for _, part, rule in TILE_PARTS]
    lines += ["    registers go by name: u_select.grant* select tree, src*_ready_q bus OR and ready merge,",
              "    stored fields write port, valid_q and u_alloc.* allocation, u_readout.* readout, the rest other",
              "  top:"]
    lines += [f"    {name:<24} {rule}" for name, rule in TOP_RULES]
    return "\n".join(lines)


def row(name, counts, level_slvt, indent=""):
    """Print one class and return it for the report."""
    slvt, cells = counts
    share = slvt / cells if cells else 0.0
    part = slvt / level_slvt if level_slvt else 0.0
    say(f"{indent + name:<26} {slvt:6d} {cells:7d} {100 * share:5.1f}% {100 * part:7.1f}%")
    return {"class": name, "slvt": slvt, "cells": cells, "share": round(share, 4)}


def main():
    parser = argparse.ArgumentParser(
        description="Count the SLVT cells of one level by function, tracing cones through its netlist.",
        epilog=rules_text(), formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=("tile", "top"))
    netlist_format = parser.add_mutually_exclusive_group(required=True)
    netlist_format.add_argument("--verilog", help="structural netlist of the level")
    netlist_format.add_argument("--def", dest="def_path", help="layout of the level")
    parser.add_argument("--module", help="top module of the Verilog, wiq_tile or wiq_top by level")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened block; repeat")
    parser.add_argument("--json", help="write the table here too")
    args = parser.parse_args()

    # Read and trace the level
    start = time.monotonic()
    path = args.verilog or args.def_path
    try:
        need(path)
        kit = Kit(args.block_lef)
        say(f"read {len(kit.masters)} LEF masters and {len(kit.functions)} Liberty cells")
        say(f"reading {path}")
        if args.verilog:
            netlist = read_verilog(path, args.module or f"wiq_{args.level}", kit)
        else:
            netlist = read_def(path, kit)
        say(f"{len(netlist.cells)} instances, {len(netlist.ports)} port bits")
        cones = Cones(netlist, kit, args.level)
        if cones.undriven:
            say(f"{len(cones.undriven)} nets with loads and no driver, such as {cones.undriven[0]}")
        table, parts, physical = classify(cones)
    except MissingInput as error:
        say(f"FAIL: {error}")
        return 1

    # Print the table
    cells = sum(counts[1] for counts in table.values())
    slvt = sum(counts[0] for counts in table.values())
    if not cells:
        say(f"FAIL: {path} holds no standard cell")
        return 1
    say(f"{args.level} {path}: {cells} cells, {physical} taps and fill left out")
    say(f"{'class':<26} {'SLVT':>6} {'cells':>7} {'share':>6} {'of SLVT':>8}")
    rows = []
    for name, counts in table.items():
        rows.append(row(name, counts, slvt))
        for (parent, part), part_counts in parts.items():
            if parent == name:
                rows[-1].setdefault("parts", []).append(row(part, part_counts, slvt, indent="  "))
    say(f"{'level total':<26} {slvt:6d} {cells:7d} {100 * slvt / cells:5.1f}%")

    # Write the report
    if args.json:
        report = {"level": args.level, "netlist": str(path), "classes": rows,
                  "total": {"slvt": slvt, "cells": cells, "share": round(slvt / cells, 4)},
                  "physical_left_out": physical}
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        Path(args.json).write_text(json.dumps(report, indent=2) + "\n")
        say(f"wrote {args.json}")
    say(f"done in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
