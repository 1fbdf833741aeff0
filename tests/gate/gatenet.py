#!/usr/bin/env python3
"""Netlist reading and chain tracing for the gate-level simulations."""

import argparse
import re
import sys
from pathlib import Path

CELL_SUFFIX = "_ASAP7_75t_"
FLAVOURS = ("R", "L", "SL")

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[(){}\[\]:;,.=#])"
    r"|(?P<other>\S)"
)


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    for match in TOKEN.finditer(strip_comments(text)):
        kind = match.lastgroup
        value = match.group(kind)
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    """Reads the structural Verilog that layout and synthesis write."""

    def __init__(self, text, ports_only=False):
        self.items = list(tokens(text))
        self.position = 0
        self.ports_only = ports_only

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}'")
        self.position += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name, found '{value}'")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError(f"expected a number, found '{value}'")
        return int(value)

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
            elif value == "primitive":
                while self.take()[1] != "endprimitive":
                    pass
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            raise NetlistError(f"{module.name}: parameters are not expected in a gate netlist")
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif self.ports_only:
                self.take()
            elif value == "assign":
                self.take()
                while True:
                    lhs = self.expression(module)
                    self.take("=")
                    rhs = self.expression(module)
                    module.assigns.append((lhs, rhs))
                    if self.take()[1] == ";":
                        break
            elif value in ("specify", "initial", "always", "function", "task", "table"):
                raise NetlistError(f"{module.name}: '{value}' in a gate netlist")
            elif kind in ("name", "escaped") and self.peek(1)[0] in ("name", "escaped"):
                self.instance(module)
            elif kind in ("name", "escaped") and self.peek(1)[1] == "#":
                raise NetlistError(f"{module.name}: parameter override on {value}")
            else:
                self.skip_statement()

    def declaration(self, module):
        direction = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.identifier()
            if width is not None:
                module.ranges[name] = width
            if direction in ("input", "output", "inout"):
                module.ports[name] = direction
            if self.take()[1] == ";":
                return

    def instance(self, module):
        cell = self.identifier()
        instance = Instance(cell, self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.identifier()
            self.take("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        """Returns the bits of an expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            if self.peek()[1] == ":":
                self.take()
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [(name, msb)]
        return module.bits(name)


def constant_bits(text):
    if "'" not in text:
        return [("1'b" + bit, None) for bit in format(int(text), "032b")]
    size, value = text.split("'", 1)
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(d * width if d in "xz?" else format(int(d, 16), f"0{width}b") for d in digits)
    if size:
        bits = bits.rjust(int(size), "0")[-int(size):]
    return [("1'b" + bit, None) for bit in bits]


def read_modules(paths, ports_only=False):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        try:
            modules.update(Parser(text, ports_only).modules())
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None
    return modules


def cell_kind(cell):
    """Base name of a kit cell, such as SDFHx1, or None for a module of the netlist."""
    if CELL_SUFFIX not in cell:
        return None
    return cell.split(CELL_SUFFIX)[0]


class Design:
    def __init__(self, netlists, cell_models):
        self.modules = read_modules(netlists)
        self.cells = read_modules(cell_models, ports_only=True) if cell_models else {}
        self.drivers = {}
        for module in self.modules.values():
            self.index(module)

    def pin_direction(self, cell, pin):
        target = self.modules.get(cell) or self.cells.get(cell)
        if target is None:
            raise NetlistError(f"no model for cell {cell}")
        if pin not in target.ports:
            raise NetlistError(f"{cell} has no pin {pin}")
        return target.ports[pin]

    def pin_bits(self, cell, pin, bits):
        """Maps a pin's connection to (bit, pin index) pairs."""
        target = self.modules.get(cell) or self.cells.get(cell)
        declared = target.bits(pin)
        if len(bits) != len(declared):
            raise NetlistError(f"{cell}.{pin} takes {len(declared)} bits, connected to {len(bits)}")
        return [(bit, index) for bit, (_, index) in zip(bits, declared)]

    def index(self, module):
        drivers = {}

        # Record the driver of every bit
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", port, bit[1])
        for lhs, rhs in module.assigns:
            if len(lhs) != len(rhs):
                raise NetlistError(f"{module.name}: assign of {len(rhs)} bits to {len(lhs)}")
            for target, source in zip(lhs, rhs):
                drivers[target] = ("assign", source)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                direction = self.pin_direction(instance.cell, pin)
                for bit, index in self.pin_bits(instance.cell, pin, bits):
                    if direction == "output":
                        if bit in drivers and not bit[0].startswith("1'b"):
                            raise NetlistError(f"{module.name}: {bit_name(bit)} has two drivers")
                        drivers[bit] = ("pin", instance, pin, index)
        self.drivers[module.name] = drivers

    def flops(self, module_name):
        module = self.modules[module_name]
        return [i for i in module.instances if (cell_kind(i.cell) or "").startswith(("SDF", "DFF"))]


def all_flops(design, module_name, prefix):
    for instance in design.modules[module_name].instances:
        if instance.cell in design.modules:
            yield from all_flops(design, instance.cell, prefix + instance.name + ".")
        elif (cell_kind(instance.cell) or "").startswith(("SDF", "DFF")):
            yield prefix, instance


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Chain:
    def __init__(self, output):
        self.output = output
        self.flops = []
        self.inversions = 0
        self.start = None
        self.segments = []
        self.clamps = []
        self.own = []

    @property
    def invert(self):
        return self.inversions % 2


def trace_chain(design, top, port, index, limit=200000):
    """Follows a scan output back through QN and SI to its scan input."""
    chain = Chain(f"{port}[{index}]")
    frames = [(top, "", None)]
    bit = (port, index)
    seen = set()
    while True:
        module_name, prefix, entered = frames[-1]
        key = (prefix, bit)
        if key in seen or len(seen) > limit:
            raise NetlistError(f"{chain.output}: loop at {prefix}{bit_name(bit)}")
        seen.add(key)
        if bit[0].startswith("1'b"):
            raise NetlistError(f"{chain.output}: tied to {bit[0][3:]} in {module_name}")
        driver = design.drivers[module_name].get(bit)
        if driver is None:
            raise NetlistError(f"{chain.output}: {prefix}{bit_name(bit)} has no driver")

        # Follow assigns and leave a block through its input pin
        if driver[0] == "assign":
            bit = driver[1]
            continue
        if driver[0] == "port":
            if entered is None:
                chain.start = bit_name(bit)
                return chain
            segment = chain.segments[-1]
            segment[2] = len(chain.flops) - segment[1]
            frames.pop()
            bit = connection_bit(design, entered, driver[1], driver[2])
            continue

        # Enter a block at its output pin
        _, instance, pin, index = driver
        if instance.cell in design.modules:
            frames.append((instance.cell, prefix + instance.name + ".", instance))
            chain.segments.append([prefix + instance.name, len(chain.flops), None])
            bit = (pin, index)
            continue

        # Step through a kit cell
        kind = cell_kind(instance.cell) or instance.cell
        if kind.startswith("SDF") and pin == "QN":
            chain.flops.append(prefix + instance.name)
            if not prefix:
                chain.own.append(instance)
            chain.inversions += 1
            bit = instance.pins["SI"][0]
        elif kind.startswith(("BUF", "HB", "CKBUF")):
            bit = instance.pins["A"][0]
        elif kind.startswith(("INV", "CKINV")):
            chain.inversions += 1
            bit = instance.pins["A"][0]
        elif kind.startswith("AND2"):
            bit = clamp_input(design, module_name, instance, chain)
            chain.clamps.append(prefix + instance.name)
        else:
            raise NetlistError(f"{chain.output}: passes {kind} at {prefix}{instance.name}.{pin}")


def reaches_chain(design, module_name, bit):
    """True when a net comes from a scan flop, a block or a scan input through buffers alone."""
    drivers = design.drivers[module_name]
    for _ in range(1000):
        driver = drivers.get(bit)
        if driver is None:
            return False
        if driver[0] == "assign":
            bit = driver[1]
            continue
        if driver[0] == "port":
            return driver[1].startswith("scan_in")
        _, instance, pin, _ = driver
        if instance.cell in design.modules:
            return True
        kind = cell_kind(instance.cell) or ""
        if kind.startswith("SDF") and pin == "QN":
            return True
        if not kind.startswith(("BUF", "HB", "CKBUF", "INV", "CKINV")):
            return False
        bit = instance.pins["A"][0]
    return False


def clamp_input(design, module_name, instance, chain):
    """Picks the AND input that carries the chain; the other is the clamp enable."""
    found = [instance.pins[pin][0] for pin in ("A", "B") if reaches_chain(design, module_name, instance.pins[pin][0])]
    if len(found) != 1:
        raise NetlistError(f"{chain.output}: cannot tell the chain input of clamp cell {instance.name}")
    return found[0]


def clock_root(design, module_name, bit):
    """Follows a clock pin back through buffers and clock gates to a port."""
    drivers = design.drivers[module_name]
    for _ in range(1000):
        driver = drivers.get(bit)
        if driver is None:
            return "undriven"
        if driver[0] == "assign":
            bit = driver[1]
            continue
        if driver[0] == "port":
            return bit_name(bit)
        _, instance, _, _ = driver
        kind = cell_kind(instance.cell) or ""
        if kind.startswith(("BUF", "HB", "CKBUF", "INV", "CKINV")):
            bit = instance.pins["A"][0]
        elif kind.startswith("ICG"):
            bit = instance.pins["CLK"][0]
        else:
            return f"{kind} {instance.name}"
    return "loop"


def chain_clocks(design, top, chain):
    module = design.modules[top]
    by_name = {instance.name: instance for instance in module.instances}
    roots = set()
    for flop in chain.own:
        roots.add(clock_root(design, top, flop.pins["CLK"][0]))
    for name, _, _ in chain.segments:
        roots.add(clock_root(design, top, by_name[name].pins["clk"][0]))
    return roots


def connection_bit(design, instance, port, index):
    for bit, pin_index in design.pin_bits(instance.cell, port, instance.pins.get(port, [])):
        if pin_index == index:
            return bit
    raise NetlistError(f"{instance.name}.{port}[{index}] is not connected")


def kit_models(kit_dir):
    names = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
    paths = [Path(kit_dir) / name for name in names]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise NetlistError("missing kit models: " + ", ".join(missing))
    return paths


def write_cells(kit_dir, out):
    """Writes the kit's RVT models once more under the LVT and SLVT names."""
    text = "\n".join(path.read_text() for path in kit_models(kit_dir))
    modules_only = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
    parts = [text]
    for flavour in FLAVOURS[1:]:
        parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", modules_only))
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(parts))
    count = len(re.findall(r"^\s*module\s", out.read_text(), flags=re.M))
    print(f"gatenet: {count} cell models in {out}")


def sv_path(prefix, name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"{prefix}.{name}"
    return f"{prefix}.\\{name} "


def command_chains(args):
    design = Design(args.netlist, [args.cells])
    if args.top not in design.modules:
        raise NetlistError(f"no module {args.top} in the netlists")
    lines = [f"+chains={args.count}"]
    failed = 0
    on_chains = set()
    for index in range(args.count):
        try:
            chain = trace_chain(design, args.top, "scan_out", index)
        except NetlistError as error:
            print(f"gatenet: chain {index} FAIL: {error}")
            failed += 1
            continue
        on_chains.update(chain.flops)
        expected = f"scan_in[{index}]"
        note = ""
        if chain.start != expected:
            note = f", starts at {chain.start} instead of {expected}"
            failed += 1
        roots = chain_clocks(design, args.top, chain)
        if len(roots) != 1:
            note += f", clocked by {' and '.join(sorted(roots))}"
            failed += 1
        print(f"gatenet: chain {index}: {len(chain.flops)} flops, "
              f"{'inverting' if chain.invert else 'not inverting'}, clock {'/'.join(sorted(roots))}{note}")
        if chain.segments:
            parts = ", ".join(f"{name} {count}" for name, _, count in reversed(chain.segments))
            own = len(chain.flops) - sum(count for _, _, count in chain.segments)
            print(f"gatenet:   through {parts}, {len(chain.clamps)} clamp cells, {own} flops of {args.top}")
        lines.append(f"+length_{index}={len(chain.flops)}")
        lines.append(f"+invert_{index}={chain.invert}")
    if failed:
        raise NetlistError(f"{failed} of {args.count} chains could not be traced")

    # Count scan flops that no chain reaches
    scan_flops = {prefix + flop.name for prefix, flop in all_flops(design, args.top, "")
                  if (cell_kind(flop.cell) or "").startswith("SDF")}
    missing = scan_flops - on_chains
    print(f"gatenet: {len(on_chains)} of {len(scan_flops)} scan flops on the chains")
    if missing:
        raise NetlistError(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    Path(args.plusargs).write_text("\n".join(lines) + "\n")
    print(f"gatenet: chain lengths in {args.plusargs}")


def loads_of(design, module_name):
    """Maps each bit of a module to the cell input pins that read it."""
    loads = {}
    for instance in design.modules[module_name].instances:
        for pin, bits in instance.pins.items():
            if design.pin_direction(instance.cell, pin) != "input":
                continue
            for bit, _ in design.pin_bits(instance.cell, pin, bits):
                loads.setdefault(bit, []).append((instance, pin))
    return loads


def buffer_root(design, module_name, bit):
    """Follows a net back through buffers to the net that the first other cell or a port drives."""
    drivers = design.drivers[module_name]
    for _ in range(1000):
        driver = drivers.get(bit)
        if driver is None or driver[0] == "port":
            return bit
        if driver[0] == "assign":
            bit = driver[1]
            continue
        _, instance, _, _ = driver
        if not (cell_kind(instance.cell) or "").startswith(("BUF", "HB")):
            return bit
        bit = instance.pins["A"][0]
    raise NetlistError(f"{module_name}: buffer loop at {bit_name(bit)}")


def rail_outputs(design, tile):
    module = design.modules[tile.cell]
    return [(port, len(module.bits(port))) for port, direction in module.ports.items() if direction == "output"]


def find_clamps(design, top, tiles):
    """Returns the AND cells that read the switched tiles' outputs, as (instance, enable pin)."""
    loads = loads_of(design, top)
    clamps = []
    seen = set()
    for tile in tiles:
        for port, _ in rail_outputs(design, tile):
            for bit, index in design.pin_bits(tile.cell, port, tile.pins.get(port, [])):
                name = f"{tile.name}.{port}" + ("" if index is None else f"[{index}]")
                readers = loads.get(bit, [])
                if not readers:
                    raise NetlistError(f"{name} reaches no clamp")
                for instance, pin in readers:
                    if not (cell_kind(instance.cell) or "").startswith("AND2"):
                        raise NetlistError(f"{name} reaches {instance.cell} {instance.name}.{pin} without a clamp")
                    if instance.name in seen:
                        raise NetlistError(f"clamp cell {instance.name} reads two tile outputs")
                    seen.add(instance.name)
                    clamps.append((instance, "B" if pin == "A" else "A"))
    return clamps


def command_offon(args):
    design = Design(args.netlist, [args.cells])
    top = design.modules[args.top]
    own = design.flops(args.top)
    gates = [i for i in top.instances if (cell_kind(i.cell) or "").startswith("ICG")]
    tiles = [i for i in top.instances if i.name in args.rail]
    if len(tiles) != len(args.rail):
        raise NetlistError(f"{args.top} lacks some of {' '.join(args.rail)}")
    rail_flops = sum(len(design.flops(t.cell)) for t in tiles)
    output_bits = sum(width for t in tiles for _, width in rail_outputs(design, t))

    # Check that clamp cells alone read the switched outputs
    clamps = find_clamps(design, args.top, tiles)
    enables = {bit_name(instance.pins[pin][0]) for instance, pin in clamps}
    roots = {bit_name(buffer_root(design, args.top, instance.pins[pin][0])) for instance, pin in clamps}
    print(f"gatenet: {output_bits} outputs of {' '.join(args.rail)} read by {len(clamps)} clamp cells alone, "
          f"enabled by {len(enables)} nets buffered from {' and '.join(sorted(roots))}")
    lines = ["// Lists of the gate netlist for the off and on run", ""]

    # Count unknown registers of the top
    lines.append("function automatic int top_unknown_registers(inout string first);")
    lines.append("  int count = 0;")
    for flop in own:
        path = sv_path("dut", flop.name)
        lines.append(f"  if ($isunknown({path}.QN)) begin count++; if (first == \"\") first = \"{flop.name}\"; end")
    for gate in gates:
        path = sv_path("dut", gate.name)
        lines.append(f"  if ($isunknown({path}.ENA | {path}.SE)) begin count++; "
                     f"if (first == \"\") first = \"{gate.name}\"; end")
    lines.append("  return count;")
    lines.append("endfunction")
    lines.append("")

    # Count unknown flops of the switched tiles
    lines.append("function automatic int rail_unknown_flops;")
    lines.append("  int count = 0;")
    for tile in tiles:
        for flop in design.flops(tile.cell):
            lines.append(f"  if ($isunknown({sv_path(f'dut.{tile.name}', flop.name)}.QN)) count++;")
    lines.append("  return count;")
    lines.append("endfunction")
    lines.append("")

    # Force and release the state of the switched tiles
    for verb in ("force", "release"):
        lines.append(f"task automatic {verb}_rail_state;")
        for tile in tiles:
            for flop in design.flops(tile.cell):
                path = sv_path(f"dut.{tile.name}", flop.name)
                lines.append(f"  force {path}.QN = 1'bx;" if verb == "force" else f"  release {path}.QN;")
        lines.append("endtask")
        lines.append("")

    # Force and release every output of the switched tiles
    for verb in ("force", "release"):
        lines.append(f"task automatic {verb}_rail_outputs;")
        for tile in tiles:
            for port, _ in rail_outputs(design, tile):
                path = sv_path(f"dut.{tile.name}", port)
                lines.append(f"  force {path} = 'x;" if verb == "force" else f"  release {path};")
        lines.append("endtask")
        lines.append("")

    # Count the output bits of the switched tiles that are not unknown
    lines.append("function automatic int rail_known_outputs;")
    lines.append("  int count = 0;")
    for tile in tiles:
        module = design.modules[tile.cell]
        for port, _ in rail_outputs(design, tile):
            path = sv_path(f"dut.{tile.name}", port)
            if port in module.ranges:
                low, high = sorted(module.ranges[port])
                lines.append(f"  for (int index = {low}; index <= {high}; index++) "
                             f"if ({path}[index] !== 1'bx) count++;")
            else:
                lines.append(f"  if ({path} !== 1'bx) count++;")
    lines.append("  return count;")
    lines.append("endfunction")
    lines.append("")

    # Count clamp outputs that are not zero
    lines.append("function automatic int open_clamps(inout string first);")
    lines.append("  int count = 0;")
    for instance, _ in clamps:
        path = sv_path("dut", instance.name)
        lines.append(f"  if ({path}.Y !== 1'b0) begin count++; if (first == \"\") first = \"{instance.name}\"; end")
    lines.append("  return count;")
    lines.append("endfunction")
    lines.append("")

    # Hold the clamp enables high at the clamp cells, for the bad-input run
    for verb in ("force", "release"):
        lines.append(f"task automatic {verb}_clamp_enables;")
        for instance, pin in clamps:
            path = sv_path("dut", instance.name)
            lines.append(f"  force {path}.{pin} = 1'b1;" if verb == "force" else f"  release {path}.{pin};")
        lines.append("endtask")
        lines.append("")
    lines.append(f"localparam int TOP_FLOPS = {len(own)};")
    lines.append(f"localparam int TOP_CLOCK_GATES = {len(gates)};")
    lines.append(f"localparam int RAIL_FLOPS = {rail_flops};")
    lines.append(f"localparam int RAIL_OUTPUTS = {output_bits};")
    lines.append(f"localparam int CLAMP_CELLS = {len(clamps)};")
    Path(args.svh).write_text("\n".join(lines) + "\n")
    print(f"gatenet: {len(own)} flops and {len(gates)} clock gates of {args.top}, "
          f"{rail_flops} flops in {' '.join(args.rail)}, written to {args.svh}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="write the renamed cell models")
    cells.add_argument("--kit", required=True)
    cells.add_argument("--out", required=True, type=Path)

    chains = commands.add_parser("chains", help="trace the scan chains")
    chains.add_argument("netlist", nargs="+")
    chains.add_argument("--top", required=True)
    chains.add_argument("--cells", required=True)
    chains.add_argument("--count", required=True, type=int)
    chains.add_argument("--plusargs", required=True)

    offon = commands.add_parser("offon", help="write the flop, output and clamp lists of the off and on run")
    offon.add_argument("netlist", nargs="+")
    offon.add_argument("--top", required=True)
    offon.add_argument("--cells", required=True)
    offon.add_argument("--rail", nargs="+", required=True)
    offon.add_argument("--svh", required=True)

    args = parser.parse_args()
    try:
        if args.command == "cells":
            write_cells(args.kit, args.out)
        elif args.command == "chains":
            command_chains(args)
        else:
            command_offon(args)
    except (NetlistError, OSError) as error:
        print(f"gatenet: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
