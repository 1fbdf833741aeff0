#!/usr/bin/env python3
# Power intent check of the top netlist

import argparse
import functools
import glob
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "tests" / "gate"))
from gatenet import NetlistError, bit_name, read_modules  # noqa: E402

TILE_MASTER = "wiq_tile"
TILES = [f"u_tile{index}" for index in range(8)]
VECTOR_TILES = TILES[4:]
TOP_DOMAIN = "PD_TOP"
VECTOR_DOMAIN = "PD_VEC"
REQUEST_PORT = "pwr_vec_iso"
CONE_CELLS = 64
CONE_LEAVES = 16
SHOWN = 5

FLOW_HOME = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
# The layout's taps come from the RVT library, but they have no pins, so its Liberty is not read
KIT_LIBERTY = [f"{FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"
               for vt in ("LVT", "SLVT")]
TILE_LEF = REPO / "build" / "tile" / "views" / "wiq_tile.lef"
CASES = REPO / "tests" / "cases" / "upf"

# Options of each UPF command that the check reads, and the kind of value each takes
UPF_COMMANDS = {
    "set_design_top": {},
    "create_power_domain": {"-elements": "list", "-include_scope": "flag"},
    "create_supply_port": {},
    "create_supply_net": {},
    "connect_supply_net": {"-ports": "list"},
    "create_supply_set": {"-function": "lists"},
    "associate_supply_set": {"-handle": "word"},
    "add_power_state": {"-state": "state"},
    "set_isolation": {
        "-domain": "word", "-applies_to": "word", "-clamp_value": "word",
        "-isolation_supply_set": "word", "-isolation_signal": "word",
        "-isolation_sense": "word", "-location": "word", "-name_prefix": "word",
    },
    "set_level_shifter": {"-domain": "word", "-applies_to": "word", "-rule": "word", "-no_shift": "flag"},
}


class CannotRun(Exception):
    pass


class Report:
    def __init__(self):
        self.errors = []

    def say(self, text):
        print(f"upf-check: {text}", flush=True)

    def error(self, text):
        self.errors.append(text)
        print(f"upf-check: error: {text}", flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing input {path}")
    return path


def names(items):
    items = sorted(items)
    if len(items) > SHOWN:
        return " ".join(items[:SHOWN]) + f" and {len(items) - SHOWN} more"
    return " ".join(items)


# Tcl words

def tcl_commands(text):
    commands = []
    words = []
    line = 1
    first = 1
    position = 0
    while position < len(text):
        char = text[position]
        if char == "\\" and text.startswith("\n", position + 1):
            position += 2
            line += 1
        elif char in " \t\r":
            position += 1
        elif char in "\n;":
            if words:
                commands.append((first, words))
                words = []
            line += char == "\n"
            position += 1
        elif char == "#" and not words:
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
        elif char in "{\"":
            end = position + 1
            depth = 1
            while depth:
                if end >= len(text):
                    raise ValueError(f"line {line}: unclosed {char}")
                if text[end] == "\\":
                    end += 1
                elif char == "{" and text[end] in "{}":
                    depth += 1 if text[end] == "{" else -1
                elif char == "\"" and text[end] == "\"":
                    depth = 0
                end += 1
            if not words:
                first = line
            words.append(text[position + 1:end - 1])
            line += text.count("\n", position, end)
            position = end
        else:
            word = re.compile(r"[^\s;]+").match(text, position).group()
            if "$" in word or "[" in word:
                raise ValueError(f"line {line}: substitution in '{word}' is not read")
            if not words:
                first = line
            words.append(word)
            position += len(word)
    if words:
        commands.append((first, words))
    return commands


def tcl_list(text):
    return [word for _, words in tcl_commands(text) for word in words]


# Power intent

class Intent:
    def __init__(self):
        self.top = None
        self.domains = {}
        self.ports = set()
        self.nets = set()
        self.net_ports = {}
        self.sets = {}
        self.primary = {}
        self.states = {}
        self.isolation = []
        self.shifters = []


def parse_command(line, words):
    command, rest = words[0], words[1:]
    if command not in UPF_COMMANDS:
        raise ValueError(f"line {line}: unknown command {command}")
    options = UPF_COMMANDS[command]
    positional = []
    values = {}
    position = 0
    while position < len(rest):
        word = rest[position]
        if not word.startswith("-"):
            positional.append(word)
            position += 1
            continue
        kind = options.get(word)
        if kind is None:
            raise ValueError(f"line {line}: {command} {word} is not read by this check")
        if kind == "flag":
            values[word] = True
            position += 1
            continue
        width = 2 if kind == "state" else 1
        arguments = rest[position + 1:position + 1 + width]
        if len(arguments) < width:
            raise ValueError(f"line {line}: {command} {word} lacks its value")
        if kind in ("list", "lists"):
            value = tcl_list(arguments[0])
        elif kind == "state":
            value = arguments
        else:
            value = arguments[0]
        if kind in ("lists", "state"):
            values.setdefault(word, []).append(value)
        elif word in values:
            raise ValueError(f"line {line}: {command} {word} given twice")
        else:
            values[word] = value
        position += 1 + width
    if len(positional) != 1:
        raise ValueError(f"line {line}: {command} takes one name, found {len(positional)}")
    return command, positional[0], values


SUPPLY_TERM = re.compile(r"(power|ground)\s*==\s*(?:(OFF)|\{\s*(FULL_ON|PARTIAL_ON)\s+([0-9.]+)\s*\})")
LOGIC_TERM = re.compile(r"(\w+)\s*==\s*(\w+)")


def parse_state(line, body):
    words = tcl_list(body)
    if len(words) != 2 or words[0] not in ("-supply_expr", "-logic_expr"):
        raise ValueError(f"line {line}: state body '{body}' is not read by this check")
    kind, text = words
    pattern = SUPPLY_TERM if kind == "-supply_expr" else LOGIC_TERM
    terms = []
    for part in text.split("&&"):
        match = pattern.fullmatch(part.strip())
        if match is None:
            raise ValueError(f"line {line}: term '{part.strip()}' of {kind} is not read by this check")
        terms.append(match.groups())
    return kind, terms


def read_upf(path, report):
    intent = Intent()
    text = need(path).read_text()
    try:
        commands = tcl_commands(text)
    except ValueError as error:
        report.error(f"{path}: {error}")
        return intent
    report.say(f"power intent {path}: {len(commands)} commands")

    for line, words in commands:
        try:
            command, name, values = parse_command(line, words)
        except ValueError as error:
            report.error(f"{path}: {error}")
            continue
        where = f"{path}: line {line}"

        if command == "set_design_top":
            if intent.top is not None:
                report.error(f"{where}: second design top {name}")
            intent.top = name
        elif command == "create_power_domain":
            if name in intent.domains:
                report.error(f"{where}: domain {name} created twice")
            scope = values.get("-include_scope", False)
            elements = values.get("-elements", [])
            if scope == bool(elements):
                report.error(f"{where}: {name} needs either -elements or -include_scope")
            intent.domains[name] = {"elements": elements, "scope": scope}
        elif command == "create_supply_port":
            intent.ports.add(name)
        elif command == "create_supply_net":
            intent.nets.add(name)
        elif command == "connect_supply_net":
            if name not in intent.nets:
                report.error(f"{where}: supply net {name} is not created")
            for port in values.get("-ports", []):
                if port not in intent.ports:
                    report.error(f"{where}: supply port {port} is not created")
                intent.net_ports.setdefault(name, []).append(port)
        elif command == "create_supply_set":
            functions = {}
            for function in values.get("-function", []):
                if len(function) != 2 or function[0] not in ("power", "ground") or function[0] in functions:
                    report.error(f"{where}: {name} -function {' '.join(function)} is not read")
                    continue
                if function[1] not in intent.nets:
                    report.error(f"{where}: {name} uses supply net {function[1]}, which is not created")
                functions[function[0]] = function[1]
            if set(functions) != {"power", "ground"}:
                report.error(f"{where}: {name} needs a power and a ground function")
            intent.sets[name] = functions
        elif command == "associate_supply_set":
            domain, _, handle = values.get("-handle", "").partition(".")
            if handle != "primary" or domain not in intent.domains:
                report.error(f"{where}: handle {values.get('-handle')} is not the primary set of a domain")
            elif name not in intent.sets:
                report.error(f"{where}: supply set {name} is not created")
            else:
                intent.primary[domain] = name
        elif command == "add_power_state":
            if name not in intent.sets and name not in intent.domains:
                report.error(f"{where}: {name} is neither a supply set nor a domain")
            for state, body in values.get("-state", []):
                try:
                    intent.states.setdefault(name, {})[state] = parse_state(line, body)
                except ValueError as error:
                    report.error(f"{path}: {error}")
        elif command == "set_isolation":
            values["name"] = name
            values["where"] = where
            intent.isolation.append(values)
        elif command == "set_level_shifter":
            values["name"] = name
            values["where"] = where
            intent.shifters.append(values)
    return intent


def state_voltages(intent, supply_set):
    voltages = set()
    for kind, terms in intent.states.get(supply_set, {}).values():
        if kind == "-supply_expr":
            voltages.update(float(value) for function, _, _, value in terms if function == "power" and value)
    return voltages


def can_switch_off(intent, supply_set):
    return any(kind == "-supply_expr" and any(function == "power" and off for function, off, _, _ in terms)
               for kind, terms in intent.states.get(supply_set, {}).values())


def check_intent(intent, report):
    if intent.top is None:
        report.error("no set_design_top")
    if not intent.domains:
        report.error("no power domain")
    scopes = [name for name, domain in intent.domains.items() if domain["scope"]]
    if len(scopes) != 1:
        report.error(f"exactly one domain must include the top scope, found {len(scopes)}")
    for name in intent.domains:
        if name not in intent.primary:
            report.error(f"domain {name} has no primary supply set")
    for net in intent.nets:
        if net not in intent.net_ports:
            report.error(f"supply net {net} reaches no supply port")

    # Check the states named in the logic expressions
    for name, states in intent.states.items():
        for state, (kind, terms) in states.items():
            if kind != "-logic_expr":
                continue
            for supply_set, value in terms:
                if value not in intent.states.get(supply_set, {}):
                    report.error(f"state {state} of {name} refers to {supply_set} == {value}, which is not defined")
    for name in intent.sets:
        if name not in intent.states:
            report.error(f"supply set {name} has no power state")

    # Describe the domains
    for name, domain in intent.domains.items():
        supply_set = intent.primary.get(name)
        functions = intent.sets.get(supply_set, {})
        what = "top scope" if domain["scope"] else " ".join(domain["elements"])
        switch = "can be switched off" if can_switch_off(intent, supply_set) else "always on"
        report.say(f"domain {name} ({what}): {supply_set} with power {functions.get('power')} "
                   f"and ground {functions.get('ground')}, {switch}")

    # Check the isolation strategies
    for strategy in intent.isolation:
        where = strategy["where"]
        required = ["-domain", "-applies_to", "-clamp_value", "-isolation_supply_set",
                    "-isolation_signal", "-isolation_sense", "-location"]
        missing = [option for option in required if option not in strategy]
        if missing:
            report.error(f"{where}: {strategy['name']} lacks {' '.join(missing)}")
            continue
        if strategy["-domain"] not in intent.domains:
            report.error(f"{where}: {strategy['name']} names domain {strategy['-domain']}, which is not created")
        elif intent.domains[strategy["-domain"]]["scope"]:
            report.error(f"{where}: isolation of the top scope domain is not checked")
        if strategy["-applies_to"] != "outputs":
            report.error(f"{where}: only -applies_to outputs is checked, found {strategy['-applies_to']}")
        if strategy["-clamp_value"] != "0":
            report.error(f"{where}: only clamp value 0 (AND clamps) is checked, found {strategy['-clamp_value']}")
        if strategy["-isolation_sense"] not in ("low", "high"):
            report.error(f"{where}: sense {strategy['-isolation_sense']} is neither low nor high")
        if strategy["-location"] != "parent":
            report.error(f"{where}: only -location parent is checked, found {strategy['-location']}")
        supply_set = strategy["-isolation_supply_set"]
        if supply_set not in intent.sets:
            report.error(f"{where}: isolation supply set {supply_set} is not created")
        elif can_switch_off(intent, supply_set):
            report.error(f"{where}: isolation supply set {supply_set} can be switched off")
        report.say(f"isolation {strategy['name']}: {strategy['-domain']} {strategy['-applies_to']}, "
                   f"clamp {strategy['-clamp_value']}, signal {strategy['-isolation_signal']} "
                   f"active {strategy['-isolation_sense']}, cells in the parent"
                   + (f" named {strategy['-name_prefix']}*" if "-name_prefix" in strategy else ""))

    # Require isolation wherever a domain can be switched off
    isolated = {strategy.get("-domain") for strategy in intent.isolation}
    for name in intent.domains:
        if can_switch_off(intent, intent.primary.get(name)) and name not in isolated:
            report.error(f"domain {name} can be switched off but has no isolation strategy")

    # Compare the supply voltages for the level shifter strategies
    voltages = {name: state_voltages(intent, supply_set) for name, supply_set in intent.primary.items()}
    unshifted = {strategy.get("-domain") for strategy in intent.shifters if strategy.get("-no_shift")}
    for strategy in intent.shifters:
        if not strategy.get("-no_shift"):
            report.error(f"{strategy['where']}: only -no_shift level shifter strategies are checked")
        elif strategy.get("-domain") not in intent.domains:
            report.error(f"{strategy['where']}: {strategy['name']} names domain {strategy.get('-domain')}, "
                         "which is not created")
    for first, second in itertools.combinations(sorted(voltages), 2):
        if voltages[first] != voltages[second] or len(voltages[first]) != 1:
            report.error(f"domains {first} and {second} run at {sorted(voltages[first])} and "
                         f"{sorted(voltages[second])} V, which needs level shifters")
        elif not {first, second} & unshifted:
            report.error(f"no level shifter strategy covers {first} and {second}")
        else:
            report.say(f"{first} and {second} both run at {min(voltages[first]):g} V, "
                       "so the -no_shift strategy holds")


# Kit and tile views

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None:
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            node = ("var", token)
        else:
            raise ValueError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = either()
    if peek() is not None:
        raise ValueError(f"cannot read function '{text}'")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def support(node):
    if node[0] == "var":
        return {node[1]}
    return set().union(*(support(child) for child in node[1:] if isinstance(child, tuple)))


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    def connect(self, pin, bits):
        if pin not in self.directions:
            raise NetlistError(f"{self.name} has no pin {pin}")
        if len(bits) != 1:
            raise NetlistError(f"{self.name}.{pin} takes 1 bit, connected to {len(bits)}")
        return [(pin, bits[0])]

    def direction(self, pin):
        return self.directions[pin]

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @functools.cached_property
    def function(self):
        """The only output of a combinational cell and its function, or None."""
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if self.sequential or len(outputs) != 1 or outputs[0] not in self.functions:
            return None
        try:
            node = parse_function(self.functions[outputs[0]])
        except ValueError:
            return None
        if not support(node) <= set(self.inputs):
            return None
        return outputs[0], node

    @functools.cached_property
    def kind(self):
        """buffer, inverter or and, from the truth table of the function."""
        if self.function is None:
            return None
        _, node = self.function
        inputs = self.inputs
        table = {values: evaluate(node, dict(zip(inputs, values)))
                 for values in itertools.product((0, 1), repeat=len(inputs))}
        if len(inputs) == 1:
            return {(0, 1): "buffer", (1, 0): "inverter"}.get((table[(0,)], table[(1,)]))
        if len(inputs) > 1 and all(result == min(values) for values, result in table.items()):
            return "and"
        return None


LIBERTY_ITEM = re.compile(
    r"^\s*(?:cell\s*\(\s*\"?(?P<cell>[^\")\s]+)\"?\s*\)"
    r"|(?P<group>pin|pg_pin)\s*\(\s*\"?(?P<pin>[^\")\s]+)\"?\s*\)"
    r"|direction\s*:\s*\"?(?P<direction>\w+)\"?\s*;"
    r"|function\s*:\s*\"(?P<function>[^\"]*)\"\s*;"
    r"|(?P<state>ff|latch|statetable)\s*\()", re.M)


def read_liberty(patterns):
    paths = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not paths:
        raise CannotRun(f"no Liberty file matches {' '.join(patterns)}")
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group("cell"):
                cell = cells.setdefault(match.group("cell"), Cell(match.group("cell")))
                pin = None
            elif cell is None:
                continue
            elif match.group("group"):
                pin = match.group("pin") if match.group("group") == "pin" else None
            elif match.group("direction") and pin:
                cell.directions.setdefault(pin, match.group("direction"))
            elif match.group("function") is not None and pin:
                cell.functions.setdefault(pin, match.group("function"))
            elif match.group("state"):
                cell.sequential = True
    return paths, cells


class Macro:
    kind = None
    function = None

    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}

    def connect(self, pin, bits):
        if pin in self.buses:
            members = self.buses[pin]
        elif pin in self.pins:
            members = [pin]
        else:
            raise NetlistError(f"{self.name} has no pin {pin}")
        if len(members) != len(bits):
            raise NetlistError(f"{self.name}.{pin} takes {len(members)} bits, connected to {len(bits)}")
        return list(zip(members, bits))

    def direction(self, pin):
        return self.pins[pin][0]

    def supply_pins(self, use):
        return sorted(pin for pin, (_, kind) in self.pins.items() if kind == use)


def read_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in need(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], Macro(words[1]))
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                macro.pins[pin] = ["input", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                macro.pins[pin][0] = words[1].lower()
            elif words[0] == "USE" and pin:
                macro.pins[pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None

    # Gather bus bits, most significant first
    for macro in macros.values():
        members = {}
        for pin in macro.pins:
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if match:
                members.setdefault(match.group(1), []).append((int(match.group(2)), pin))
        macro.buses = {base: [pin for _, pin in sorted(bits, reverse=True)] for base, bits in members.items()}
    return macros


# Netlist connectivity

class Design:
    def __init__(self, path, top, cells, macros):
        self.problems = []
        try:
            modules = read_modules([need(path)])
        except NetlistError as error:
            raise CannotRun(str(error))
        if top not in modules:
            raise CannotRun(f"{path} has no module {top}, only {names(modules)}")
        module = modules[top]
        self.macros = macros
        self.ports = module.ports
        self.instances = {}
        self.connections = {}
        self.drivers = {}
        self.loads = {}
        self.views = {}
        nested = sorted({instance.cell for instance in module.instances if instance.cell in modules})
        if nested:
            raise CannotRun(f"{path} is not flat, it instantiates {names(nested)}")

        # Join the nets of each assign
        self.alias = {}
        for lhs, rhs in module.assigns:
            if len(lhs) != len(rhs):
                raise CannotRun(f"{path}: assign of {len(rhs)} bits to {len(lhs)}")
            self.alias.update(zip(lhs, rhs))

        # Record the drivers and loads of every net
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                if direction in ("input", "inout"):
                    self.drivers[self.net(bit)] = ("port", bit)
                if direction in ("output", "inout"):
                    self.loads.setdefault(self.net(bit), []).append(("port", bit))
        unknown = {}
        for instance in module.instances:
            self.instances[instance.name] = instance
            if not instance.pins:
                continue
            view = cells.get(instance.cell) or macros.get(instance.cell)
            if view is None:
                unknown.setdefault(instance.cell, instance.name)
                continue
            self.views[instance.name] = view
            connection = self.connections.setdefault(instance.name, {})
            for pin, bits in instance.pins.items():
                try:
                    pairs = view.connect(pin, bits)
                except NetlistError as error:
                    raise CannotRun(f"{path}: {instance.name}: {error}")
                for member, bit in pairs:
                    net = self.net(bit)
                    connection[member] = net
                    direction = view.direction(member)
                    if direction == "output" and not net[0].startswith("1'b"):
                        if net in self.drivers:
                            self.problems.append(f"net {bit_name(net)} has two drivers")
                        self.drivers[net] = (instance, member)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((instance, member))
        for master, instance in sorted(unknown.items()):
            self.problems.append(f"no Liberty or LEF view of {master} (instance {instance})")

    def net(self, bit):
        for _ in range(1000):
            if bit not in self.alias:
                return bit
            bit = self.alias[bit]
        raise CannotRun(f"assign loop at {bit_name(bit)}")

    def trace_back(self, net):
        path = [net]
        while True:
            driver = self.drivers.get(path[-1])
            if driver is None or driver[0] == "port" or self.views[driver[0].name].kind != "buffer":
                return path
            source = self.connections[driver[0].name][self.views[driver[0].name].inputs[0]]
            if source in path:
                raise CannotRun(f"buffer loop at {bit_name(source)}")
            path.append(source)

    def origin(self, net):
        driver = self.drivers.get(net)
        if net[0].startswith("1'b"):
            return f"constant {net[0][3:]}"
        if driver is None:
            return f"undriven {bit_name(net)}"
        if driver[0] == "port":
            return f"port {bit_name(driver[1])}"
        instance, pin = driver
        return f"{instance.name}/{pin}"

    def describe(self, net):
        driver = self.drivers.get(net)
        if driver is None or driver[0] == "port":
            return f"{bit_name(net)} ({self.origin(net)})"
        return f"{bit_name(net)} ({driver[0].cell} {self.origin(net)})"

    def cone(self, roots):
        """Returns the combinational cells behind some nets, in order, and the nets where the cone stops."""
        cells = []
        leaves = []
        done = set()
        stack = [(root, False) for root in roots]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                cells.append(net)
                continue
            if net in done:
                continue
            done.add(net)
            driver = self.drivers.get(net)
            view = None if driver is None or driver[0] == "port" else self.views[driver[0].name]
            if view is None or view.function is None:
                leaves.append(net)
                continue
            if len(done) > CONE_CELLS:
                raise CannotRun(f"the cone of {names(bit_name(root) for root in roots)} "
                                f"has more than {CONE_CELLS} cells")
            stack.append((net, True))
            for pin in view.inputs:
                stack.append((self.connections[driver[0].name][pin], False))
        return cells, leaves

    def cone_values(self, cells, values):
        values = dict(values)
        for net in cells:
            instance, _ = self.drivers[net]
            view = self.views[instance.name]
            _, node = view.function
            try:
                inputs = {pin: values[self.connections[instance.name][pin]] for pin in view.inputs}
            except KeyError:
                raise CannotRun(f"combinational loop through {instance.name}")
            values[net] = evaluate(node, inputs)
        return values


# Layout supplies

class Layout:
    def __init__(self, path):
        self.design = None
        self.components = {}
        self.pins = {}
        self.special = {}
        sections = {"COMPONENTS", "PINS", "SPECIALNETS"}
        section = None
        statement = []
        with open(need(path)) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] in sections:
                        section = words[0]
                    elif words[0] == "NETS" and not sections:
                        break
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    sections.discard(section)
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] == ";":
                    self.add(section, [word.replace("\\", "") for word in statement])
                    statement = []
        if sections:
            raise CannotRun(f"{path} lacks {' '.join(sorted(sections))}")

    def add(self, section, words):
        if words[0] != "-":
            return
        if section == "COMPONENTS":
            self.components[words[1]] = words[2]
            return
        options = {words[index + 1]: words[index + 2] for index in range(len(words) - 2) if words[index] == "+"}
        if section == "PINS":
            self.pins[words[1]] = (options.get("NET"), options.get("USE", "SIGNAL"), "SPECIAL" in words)
            return
        links = []
        index = 2
        while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
            links.append((words[index + 1], words[index + 2]))
            index += 4
        self.special[words[1]] = (options.get("USE"), links)

    def nets_of(self, component, pin):
        explicit = [net for net, (_, links) in self.special.items() if (component, pin) in links]
        if explicit:
            return explicit
        return [net for net, (_, links) in self.special.items() if ("*", pin) in links]


def check_layout(intent, design, layout, macros, report, path):
    if layout.design != intent.top:
        report.error(f"{path} holds design {layout.design}, not {intent.top}")

    # Find each supply port in the netlist, the top's LEF or the layout
    abstract = macros.get(intent.top)
    places = {}
    for port in sorted(intent.ports):
        if port in design.ports:
            places.setdefault("netlist ports", []).append(port)
        elif abstract and abstract.pins.get(port, ("", ""))[1] in ("POWER", "GROUND"):
            places.setdefault("supply pins of the top LEF", []).append(port)
        elif port in layout.pins and layout.pins[port][1] in ("POWER", "GROUND"):
            places.setdefault("supply pins of the layout", []).append(port)
        else:
            report.error(f"supply port {port} is no netlist port and no supply pin of the top LEF or {path}")
    for place, ports in places.items():
        report.say(f"supply ports {' '.join(ports)} are {place}")

    # Check that each supply net joins its ports
    uses = {}
    for functions in intent.sets.values():
        for function, net in functions.items():
            uses[net] = "POWER" if function == "power" else "GROUND"
    for net in sorted(intent.nets):
        if net not in layout.special:
            report.error(f"supply net {net} is not a special net of {path}")
            continue
        use, links = layout.special[net]
        for port in intent.net_ports.get(net, []):
            if ("PIN", port) not in links:
                report.error(f"special net {net} does not reach pin {port}")
        if net in uses and use != uses[net]:
            report.error(f"special net {net} is USE {use}, the power intent makes it {uses[net]}")
    extra = sorted(set(layout.special) - intent.nets)
    if extra:
        report.error(f"special nets {' '.join(extra)} are not in the power intent")

    # Check the rails of every tile
    domain_of = {}
    for name, domain in intent.domains.items():
        for element in domain["elements"]:
            domain_of[element] = name
    scope = next((name for name, domain in intent.domains.items() if domain["scope"]), None)
    rails = {}
    for tile in TILES:
        if layout.components.get(tile) != TILE_MASTER:
            report.error(f"{path} has no {TILE_MASTER} named {tile}")
            continue
        functions = intent.sets.get(intent.primary.get(domain_of.get(tile, scope)), {})
        macro = macros[TILE_MASTER]
        for use, function in (("POWER", "power"), ("GROUND", "ground")):
            for pin in macro.supply_pins(use):
                nets = layout.nets_of(tile, pin)
                expected = functions.get(function)
                if nets != [expected]:
                    found = " and ".join(nets) if nets else "no net"
                    report.error(f"{tile} {pin} is on {found}, its domain {domain_of.get(tile, scope)} "
                                 f"needs {expected}")
                rails.setdefault((" and ".join(nets), pin), []).append(tile)
    for (net, pin), tiles in sorted(rails.items()):
        report.say(f"layout: {pin} of {' '.join(tiles)} on {net or 'no net'}")


# Isolation

def signal_names(signal):
    """Names that a hierarchical signal can take in a flat netlist."""
    forms = [signal, signal.replace("/", ".")]
    return list(dict.fromkeys(forms))


def in_scope(name, scope):
    return name == scope or name.startswith((scope + "/", scope + "."))


def check_isolation(intent, design, report):
    instances = design.instances
    for strategy in intent.isolation:
        if strategy.get("-domain") not in intent.domains or "-isolation_signal" not in strategy:
            continue
        tiles = intent.domains[strategy["-domain"]]["elements"]
        prefix = strategy.get("-name_prefix", "")
        sense = strategy.get("-isolation_sense")
        signal = strategy["-isolation_signal"]

        # Gather the loads of every connected output of the domain
        outputs = {}
        clamps = set()
        for tile in tiles:
            if tile not in instances:
                continue
            view = design.views.get(tile) or design.macros.get(instances[tile].cell)
            if view is None:
                continue
            connected = design.connections.get(tile, {})
            members = [pin for pin, (direction, use) in getattr(view, "pins", {}).items()
                       if direction == "output" and use == "SIGNAL"]
            outputs[tile] = (len(members), [(pin, connected[pin]) for pin in sorted(members) if pin in connected])
            scope = prefix + re.sub(r"^\D*", "", tile) if prefix else ""
            for _, net in outputs[tile][1]:
                for load in design.loads.get(net, []):
                    if load[0] == "port" or design.views[load[0].name].kind != "and":
                        continue
                    if not scope or in_scope(load[0].name, scope):
                        clamps.add(load[0].name)

        # Trace the enables of the clamp cells back through buffers. An inverter ends the trace, so the
        # polarity is judged from the function of the gates behind it.
        traces = {}
        for name in sorted(clamps):
            for pin in design.views[name].inputs:
                net = design.connections[name][pin]
                driver = design.drivers.get(net)
                if driver and driver[0] != "port" and driver[0].name in tiles:
                    continue
                traces[(name, pin)] = design.trace_back(net)
        roots = sorted({path[-1] for path in traces.values()})
        depths = sorted({len(path) - 1 for path in traces.values()}) or [0]
        depth = f"{depths[0]} to {depths[-1]}" if depths[0] != depths[-1] else str(depths[0])
        report.say(f"the enables of {len(clamps)} clamp cells lead back through {depth} buffers to "
                   f"{names(design.describe(net) for net in roots) or 'nothing'}")

        # Find the isolation signal by name. A tool that reads the power intent binds the strategy to
        # that net, so it must be in the netlist and every clamp enable must come from it through
        # buffers alone.
        forms = signal_names(signal)
        named = next(((form, None) for form in forms
                      if (form, None) in design.drivers or (form, None) in design.loads), None)
        if named:
            report.say(f"isolation signal {signal} is net {design.describe(named)}")
            apart = sorted(f"{name}/{pin}" for (name, pin), path in traces.items() if named not in path)
            if apart:
                report.error(f"{len(apart)} clamp enables do not lead back to {signal} through buffers: "
                             f"{names(apart)}")
        else:
            report.error(f"isolation signal {signal} is not in the netlist (tried {', '.join(forms)})")
        leaking = check_enables(design, roots, named, sense, report)

        # Check that clamps alone read the outputs
        for tile in tiles:
            if tile not in outputs:
                report.error(f"domain element {tile} has no output view")
                continue
            count, connected = outputs[tile]
            scope = prefix + re.sub(r"^\D*", "", tile) if prefix else ""
            clamped = 0
            unloaded = 0
            masters = set()
            unclamped = []
            for pin, net in connected:
                problems = []
                loads = design.loads.get(net, [])
                if not loads:
                    unloaded += 1
                    continue
                for load in loads:
                    if load[0] == "port":
                        problems.append(f"port {bit_name(load[1])}")
                        continue
                    instance, member = load
                    if design.views[instance.name].kind != "and" or (scope and not in_scope(instance.name, scope)):
                        problems.append(f"{instance.name}/{member} ({instance.cell})")
                        continue
                    masters.add(instance.cell)
                    for other in design.views[instance.name].inputs:
                        path = traces.get((instance.name, other))
                        if other != member and (path is None or path[-1] in leaking):
                            problems.append(f"{instance.name}/{member} ({instance.cell}), whose {other} "
                                            "does not isolate")
                if problems:
                    unclamped.append(f"{tile} {pin} is not clamped, it reaches {names(problems)}")
                else:
                    clamped += 1
            for problem in unclamped[:SHOWN]:
                report.error(problem)
            if len(unclamped) > SHOWN:
                report.error(f"{len(unclamped) - SHOWN} more outputs of {tile} are not clamped")
            note = f", {unloaded} unloaded" if unloaded else ""
            place = f" by {scope}" if scope else ""
            report.say(f"{tile}: {count} outputs, {len(connected)} connected, {clamped} clamped{place} "
                       f"({' '.join(sorted(masters)) or 'no clamp cell'}){note}")


def check_enables(design, roots, named, sense, report):
    """Returns the clamp enables that do not isolate."""
    if not roots:
        report.error("no clamp cell reads the outputs")
        return set()

    # Enumerate the inputs of the enables and of the named signal
    errors = len(report.errors)
    request = (REQUEST_PORT, None)
    closed = 0 if sense == "low" else 1
    nets = roots + [named] if named and named not in roots else roots
    cells, leaves = design.cone(nets)
    constants = {net: int(net[0][3:]) for net in leaves if net[0] in ("1'b0", "1'b1")}
    others = [net for net in leaves if net != request and net not in constants]
    if request not in leaves:
        report.error(f"the clamp enables do not depend on {REQUEST_PORT}")
        return set(roots)
    if len(others) > CONE_LEAVES:
        report.error(f"the clamp enables depend on {len(others)} nets, too many to enumerate")
        return set(roots)
    report.say(f"they are computed by {len(cells)} cells from {REQUEST_PORT} and {len(others)} other nets "
               f"({names(design.origin(net) for net in others)})")
    levels = {(net, level): set() for net in nets for level in (0, 1)}
    differ = 0
    against = dict.fromkeys(roots, 0)
    for values in itertools.product((0, 1), repeat=len(others)):
        for level in (0, 1):
            computed = design.cone_values(cells, dict(zip(others, values)) | constants | {request: level})
            for net in nets:
                levels[(net, level)].add(computed[net])
            differ += len({computed[net] for net in roots}) > 1
            for net in roots:
                against[net] += bool(named) and computed[net] != computed[named] ^ closed

    # Check that each enable closes on request and opens without it
    leaking = set()
    for net in roots:
        if levels[(net, 1)] != {0}:
            report.error(f"clamp enable {bit_name(net)} is not held at 0 while {REQUEST_PORT} is high, "
                         "so its clamps leak")
            leaking.add(net)
        elif 1 not in levels[(net, 0)]:
            report.error(f"clamp enable {bit_name(net)} never opens while {REQUEST_PORT} is low")
            leaking.add(net)
    if differ:
        report.error(f"the {len(roots)} clamp enables differ in {differ} of {2 ** (len(others) + 1)} states")

    # Check the sense, on the named signal or else on the enables that stand for it
    signals = [named] if named else roots if closed else []
    for net in signals:
        if levels[(net, 1)] != {closed}:
            found = " or ".join(str(value) for value in sorted(levels[(net, 1)]))
            report.error(f"isolation signal {bit_name(net)} is {found} while {REQUEST_PORT} is high, "
                         f"against sense {sense}")
    for net in roots:
        if against[net]:
            relation = "equal to" if closed == 0 else "the complement of"
            report.error(f"clamp enable {bit_name(net)} is not {relation} {bit_name(named)} in "
                         f"{against[net]} states, against sense {sense}")
    if len(report.errors) == errors:
        copies = f"the {len(roots)} enables agree in every state, " if len(roots) > 1 else ""
        report.say(f"{copies}{REQUEST_PORT} high holds them at 0 in all {2 ** len(others)} states and "
                   f"low lets them open, as clamp value 0 and sense {sense} ask")
    return leaking


# Domains against the netlist

def check_domains(intent, design, report):
    tiles = sorted(name for name, instance in design.instances.items() if instance.cell == TILE_MASTER)
    if tiles != sorted(TILES):
        report.error(f"the netlist holds {TILE_MASTER} {names(tiles)}, expected {TILES[0]} to {TILES[-1]}")
    listed = {}
    for name, domain in intent.domains.items():
        for element in domain["elements"]:
            if element not in design.instances:
                report.error(f"domain {name} element {element} is no instance of the netlist")
            if element in listed:
                report.error(f"{element} is in both {listed[element]} and {name}")
            listed[element] = name
    vector = intent.domains.get(VECTOR_DOMAIN)
    if vector is None:
        report.error(f"no domain {VECTOR_DOMAIN}")
    elif sorted(vector["elements"]) != sorted(VECTOR_TILES):
        report.error(f"{VECTOR_DOMAIN} holds {' '.join(vector['elements'])}, "
                     f"expected exactly {' '.join(VECTOR_TILES)}")
    top = intent.domains.get(TOP_DOMAIN)
    if top is None or not top["scope"]:
        report.error(f"{TOP_DOMAIN} must include the top scope")
    stray = [tile for tile in TILES if tile not in VECTOR_TILES and tile in listed and listed[tile] != TOP_DOMAIN]
    if stray:
        report.error(f"{' '.join(stray)} must stay in {TOP_DOMAIN}")
    else:
        report.say(f"{' '.join(tile for tile in TILES if tile not in VECTOR_TILES)} and the rest of {intent.top} "
                   f"are in {TOP_DOMAIN}")


# Whole check

class Sources:
    """Views and parsed inputs, kept across the runs of the self-test."""

    def __init__(self, liberty, lefs):
        self.liberty = liberty
        self.lefs = lefs
        self.cells = None
        self.macros = None
        self.designs = {}
        self.layouts = {}

    def views(self, report):
        if self.cells is None or self.macros is None:
            paths, cells = read_liberty(self.liberty)
            self.macros = read_macros(self.lefs)
            self.cells = cells
            report.say(f"views: {len(self.cells)} kit cells from {len(paths)} Liberty files, "
                       f"{' '.join(self.macros)} from {' '.join(str(path) for path in self.lefs)}")
        if TILE_MASTER not in self.macros:
            raise CannotRun(f"no LEF view of {TILE_MASTER}")
        return self.cells, self.macros

    def design(self, path, top, report):
        key = (str(path), top)
        if key not in self.designs:
            cells, macros = self.views(report)
            self.designs[key] = Design(path, top, cells, macros)
        return self.designs[key]

    def layout(self, path):
        if str(path) not in self.layouts:
            self.layouts[str(path)] = Layout(path)
        return self.layouts[str(path)]


def run_check(upf, netlist, layout_path, sources):
    report = Report()
    intent = None
    try:
        intent = read_upf(upf, report)
        check_intent(intent, report)
        if intent.top is None:
            raise CannotRun("no design top to look for")
        design = sources.design(netlist, intent.top, report)
        for problem in design.problems:
            report.error(problem)
        instances = sum(1 for instance in design.instances.values() if instance.pins)
        report.say(f"netlist {netlist}: module {intent.top}, {instances} connected instances, "
                   f"{len(design.drivers)} driven nets")
        check_domains(intent, design, report)
        layout = sources.layout(layout_path)
        report.say(f"layout {layout_path}: {len(layout.components)} components, "
                   f"special nets {' '.join(sorted(layout.special))}")
        check_layout(intent, design, layout, sources.macros, report, layout_path)
        check_isolation(intent, design, report)
    except (CannotRun, OSError) as error:
        report.error(f"cannot run: {error}")
    return report.errors, intent


# Bad inputs for the self-test

def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def tile_clamps(design):
    """Yields (output pin, data net, clamp instance) for the first vector tile."""
    tile = VECTOR_TILES[0]
    view = design.views.get(tile)
    if view is None:
        raise CannotRun(f"no {tile} in the netlist")
    for pin, net in sorted(design.connections[tile].items()):
        if view.direction(pin) != "output":
            continue
        for load in design.loads.get(net, []):
            if load[0] != "port" and design.views[load[0].name].kind == "and":
                yield pin, net, load[0]


def bypass_clamp(design, netlist, out):
    plain = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
    text = Path(netlist).read_text()
    for pin, net, instance in tile_clamps(design):
        view = design.views[instance.name]
        output = design.connections[instance.name][view.function[0]]
        if output[1] is not None or net[1] is not None or not plain.fullmatch(output[0]) \
                or not plain.fullmatch(net[0]):
            continue

        # Drop the clamp cell and hand its output net's loads to the tile output
        statement = re.compile(r"^[ \t]*\S+\s+" + re.escape(verilog_name(instance.name)) + r"\s*\(.*?\);\n",
                               re.S | re.M)
        text, removed = statement.subn("", text, count=1)
        text, moved = re.subn(r"(?<![\w$\\./])" + re.escape(output[0]) + r"(?![\w$])", net[0], text)
        if removed != 1 or moved < 2:
            raise CannotRun(f"could not bypass {instance.name}")
        out.write_text(text)
        print(f"upf-check: self-test: {instance.name} removed and {VECTOR_TILES[0]} {pin} wired to its loads")
        return out
    raise CannotRun("no clamp cell on plain nets to bypass")


def invert_enable(design, cells, netlist, out):
    text = Path(netlist).read_text()
    for _, _, instance in tile_clamps(design):
        for pin in design.views[instance.name].inputs:
            driver = design.drivers.get(design.connections[instance.name][pin])
            if driver is None or driver[0] == "port" or design.views[driver[0].name].kind != "buffer":
                continue
            buffer = driver[0]
            view = design.views[buffer.name]
            flavour = buffer.cell.rsplit("_", 1)[-1]
            inverters = sorted((not name.startswith("INV"), name) for name, cell in cells.items()
                               if cell.kind == "inverter" and name.endswith("_" + flavour)
                               and cell.directions == view.directions)
            if not inverters:
                continue

            # Swap the buffer for an inverter with the same pins
            pattern = re.compile(r"^([ \t]*)" + re.escape(buffer.cell) + r"(\s+" +
                                 re.escape(verilog_name(buffer.name)) + r"\s*\()", re.M)
            inverter = inverters[0][1]
            text, swapped = pattern.subn(r"\g<1>" + inverter + r"\g<2>", text, count=1)
            if swapped != 1:
                raise CannotRun(f"could not swap {buffer.name}")
            out.write_text(text)
            print(f"upf-check: self-test: {buffer.name} ({buffer.cell}) on the enable of {instance.name} "
                  f"made {inverter}")
            return out
    raise CannotRun("no buffer on a clamp enable to invert")


def move_rail(intent, macros, layout_path, out):
    tile = VECTOR_TILES[0]
    pin = macros[TILE_MASTER].supply_pins("POWER")[0]
    target = intent.sets[intent.primary[TOP_DOMAIN]]["power"]
    text = Path(layout_path).read_text()
    start = text.index("\nSPECIALNETS")
    end = text.index("\nEND SPECIALNETS", start)
    section = text[start:end]

    # Take the tile's power pin off its rail and put it on the top's
    link = re.compile(r"\(\s*" + re.escape(tile) + r"\s+" + re.escape(pin) + r"\s*\)\s*")
    section, removed = link.subn("", section, count=1)
    section, added = re.subn(r"^(\s*-\s+" + re.escape(target) + r")(?=\s)", rf"\1 ( {tile} {pin} )",
                             section, count=1, flags=re.M)
    if removed != 1 or added != 1:
        raise CannotRun(f"could not move {tile} {pin} to {target}")
    out.write_text(text[:start] + section + text[end:])
    print(f"upf-check: self-test: {tile} {pin} moved to {target}")
    return out


def self_test(args, sources):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    print("upf-check: self-test: baseline on the real inputs", flush=True)
    baseline, intent = run_check(args.upf, args.netlist, args.def_path, sources)
    print(f"upf-check: self-test: baseline {'passes' if not baseline else f'has {len(baseline)} errors'}")
    design = next(iter(sources.designs.values()), None)

    # List the bad inputs and the error that each must raise
    cases = [
        ("PD_VEC lists u_tile3", "upf", lambda: CASES / "tile3_in_vec.upf", f"{VECTOR_DOMAIN} holds"),
        ("unknown UPF command", "upf", lambda: CASES / "unknown_command.upf", "unknown command"),
        ("isolation sense high", "upf", lambda: CASES / "sense_high.upf", "against sense high"),
        ("isolation signal absent", "upf", lambda: CASES / "signal_absent.upf", "is not in the netlist"),
        ("isolation signal off the enables", "upf", lambda: CASES / "signal_elsewhere.upf",
         "do not lead back to"),
        ("clamp bypassed", "netlist", lambda: bypass_clamp(design, args.netlist, work / "bypass.v"),
         "is not clamped"),
        ("enable inverted", "netlist",
         lambda: invert_enable(design, sources.cells, args.netlist, work / "inverted.v"), "clamps leak"),
        ("tile on the wrong rail", "def",
         lambda: move_rail(intent, sources.macros, args.def_path, work / "rail.def"), f"{VECTOR_TILES[0]} VDD is on"),
    ]
    results = []
    for label, kind, make, key in cases:
        print(f"upf-check: self-test: case '{label}'", flush=True)
        if any(key in error for error in baseline):
            results.append((label, False, f"the baseline already has an error with '{key}'"))
            continue
        try:
            if kind != "upf" and (design is None or intent is None):
                raise CannotRun("the baseline netlist was not read")
            inputs = {"upf": args.upf, "netlist": args.netlist, "def": args.def_path, kind: make()}
        except (CannotRun, OSError, ValueError) as error:
            results.append((label, False, f"bad input not made: {error}"))
            continue
        errors, _ = run_check(inputs["upf"], inputs["netlist"], inputs["def"], sources)

        # Forget an edited netlist or layout
        if kind != "upf":
            for stale in [entry for entry in sources.designs if entry[0] == str(inputs[kind])]:
                del sources.designs[stale]
            sources.layouts.pop(str(inputs[kind]), None)
        hits = [error for error in errors if key in error]
        if hits:
            results.append((label, True, f"FAIL as expected: {hits[0]}"))
        else:
            results.append((label, False, f"expected an error with '{key}', got {len(errors)} others"))

    print("upf-check: self-test results")
    for label, good, text in results:
        print(f"upf-check:   {label}: {text}")
    passed = sum(good for _, good, _ in results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return passed == len(results)


def main():
    parser = argparse.ArgumentParser(description="Checks the top netlist and layout against the power intent.")
    parser.add_argument("--upf", type=Path, default=REPO / "upf" / "wiq_top.upf")
    parser.add_argument("--netlist", type=Path, default=REPO / "build" / "top" / "10_final.v")
    parser.add_argument("--def", dest="def_path", type=Path, default=REPO / "build" / "top" / "10_final.def")
    parser.add_argument("--lef", type=Path, action="append", help=f"macro LEF (default {TILE_LEF})")
    parser.add_argument("--liberty", action="append", help="kit Liberty file or pattern (default the TT corner)")
    parser.add_argument("--work", type=Path, default=REPO / "build" / "upf_check")
    parser.add_argument("--self-test", action="store_true", help="expect a failure on each bad input")
    args = parser.parse_args()
    sources = Sources(args.liberty or KIT_LIBERTY, args.lef or [TILE_LEF])

    if args.self_test:
        passed = self_test(args, sources)
    else:
        errors, _ = run_check(args.upf, args.netlist, args.def_path, sources)
        print(f"upf-check: {len(errors)} errors")
        passed = not errors
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
