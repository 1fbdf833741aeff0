"""Spare groups"""

import re
from pathlib import Path

# Cells of a group in the order of its run, named spare_<group>_<suffix>, with the tie of each
# input pin (the group's spare_<group>_lo or spare_<group>_hi net). Flops list D alone, since CLK,
# SE, SI and QN are live.
GROUP_CELLS = [
    ("tielo", "TIELOx1", {}),
    ("inv0", "INVx2", {"A": "lo"}),
    ("inv1", "INVx2", {"A": "lo"}),
    ("nand0", "NAND2x1", {"A": "hi", "B": "hi"}),
    ("nand1", "NAND2x1", {"A": "hi", "B": "hi"}),
    ("nor0", "NOR2x1", {"A": "lo", "B": "lo"}),
    ("nor1", "NOR2x1", {"A": "lo", "B": "lo"}),
    ("aoi22", "AOI22x1", {"A1": "lo", "A2": "lo", "B1": "lo", "B2": "lo"}),
    ("oai21", "OAI21x1", {"A1": "hi", "A2": "hi", "B": "hi"}),
    ("ao22", "AO22x1", {"A1": "lo", "A2": "lo", "B1": "lo", "B2": "lo"}),
    ("xnor", "XNOR2x1", {"A": "lo", "B": "lo"}),
    ("buf", "BUFx2", {"A": "lo"}),
    ("ff0", "SDFHx1", {"D": "lo"}),
    ("ff1", "SDFHx1", {"D": "lo"}),
    ("tiehi", "TIEHIx1", {}),
]
GATE_OUTPUTS = {"INVx2": "Y", "NAND2x1": "Y", "NOR2x1": "Y", "AOI22x1": "Y", "OAI21x1": "Y",
                "AO22x1": "Y", "XNOR2x1": "Y", "BUFx2": "Y"}
TIE_OUTPUTS = {"TIELOx1": "L", "TIEHIx1": "H"}
FLOP = "SDFHx1"
# Every cell is 0.27 um tall; the widths in sites of 0.054 um sum to 7.128 um
CELL_SITES = {"TIELOx1": 3, "TIEHIx1": 3, "INVx2": 4, "NAND2x1": 6, "NOR2x1": 6, "AOI22x1": 10,
              "OAI21x1": 8, "AO22x1": 9, "XNOR2x1": 12, "BUFx2": 5, "SDFHx1": 25}
GROUP_SITES = sum(CELL_SITES[cell] for suffix, cell, ties in GROUP_CELLS)
# Distance from a register's origin to the centre of a group of its clock, in um (Manhattan)
DISTANCE = {"tile": 20.0, "top": 35.0}
# Main threshold flavour of each level's cells
VT_SUFFIX = "_ASAP7_75t_L"

REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
CLOCK_GATE = re.compile(r"^ICG")


def group_center(x, y, netlist):
    """Centre of a group's run from its lower-left corner, in dbu."""
    return (x + GROUP_SITES * netlist.site_width / 2, y + netlist.row_height / 2)


class Netlist:
    """Rows, components, pins, nets and placement blockages of a DEF, in dbu."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise SystemExit(f"spares: missing DEF {path}")
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        sections = {}
        current = None
        for line in self.path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if current:
                if words[0] == "END" and words[1:2] == [current]:
                    current = None
                else:
                    sections[current].extend(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                current = words[0]
                sections[current] = []
            elif words[0] == "DESIGN":
                self.design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                self.rows.append({"name": words[1], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                  "count": int(words[7]) * int(words[9]), "step": int(words[11])})
        if self.units is None or self.die is None or not self.rows or "COMPONENTS" not in sections \
                or "NETS" not in sections:
            raise SystemExit(f"spares: {path} lacks UNITS, DIEAREA, ROW, COMPONENTS or NETS")
        self.site_width = self.rows[0]["step"]
        self.row_height = min(abs(a["y"] - b["y"]) for a in self.rows for b in self.rows[:8] if a["y"] != b["y"])

        for words in _statements(sections["COMPONENTS"]):
            entry = {"master": words[2], "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    entry.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]),
                                 orient=words[index + 5])
            self.components[words[1]] = entry
        for words in _statements(sections.get("PINS", [])):
            net = words[words.index("NET") + 1] if "NET" in words else None
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            self.pins.setdefault(words[1], {"net": net, "direction": direction})
        for words in _statements(sections["NETS"]):
            connections = []
            index = 2
            while index < len(words) and words[index] != "+":
                if words[index] == "(":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                else:
                    index += 1
            self.nets[words[1]] = connections
        for words in _statements(sections.get("BLOCKAGES", [])):
            if words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
                start = words.index("RECT")
                self.blockages.append(tuple(int(words[start + k]) for k in (2, 3, 6, 7)))

        self.pin_net = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
        self._taken = None
        self._widths = {}

    # Placement

    def origin(self, name):
        entry = self.components[name]
        return entry["x"], entry["y"]

    def width(self, master):
        if master not in self._widths:
            width = _master_width(master)
            self._widths[master] = None if width is None else round(width * self.units)
        return self._widths[master]

    def _obstacles(self):
        if self._taken is None:
            self._taken = {}
            for name, entry in self.components.items():
                if entry["status"] == "FIXED":
                    width = self.width(entry["master"])
                    if width is None:
                        continue
                    self._taken.setdefault(entry["y"], []).append((entry["x"], entry["x"] + width))
        return self._taken

    def take(self, y, left, right):
        self._obstacles().setdefault(y, []).append((left, right))

    def is_free(self, y, left, right):
        for a, b in self._obstacles().get(y, []):
            if left < b and right > a:
                return False
        for x1, y1, x2, y2 in self.blockages:
            if left < x2 and right > x1 and y < y2 and y + self.row_height > y1:
                return False
        # Blocks (the tiles at the top) are far taller than a row
        for x1, y1, x2, y2 in self._blocks():
            if left < x2 and right > x1 and y < y2 and y + self.row_height > y1:
                return False
        return True

    def _blocks(self):
        if not hasattr(self, "_block_boxes"):
            self._block_boxes = [box for box in (self._block_box(name) for name in self.components) if box]
        return self._block_boxes

    def _block_box(self, name):
        entry = self.components[name]
        width, height = _BLOCK_SIZES.get(entry["master"], (None, None))
        if width is None:
            return None
        return (entry["x"], entry["y"], entry["x"] + round(width * self.units), entry["y"] + round(height * self.units))

    # Connectivity

    def driver(self, net):
        """(instance, pin) that drives a net, ("PIN", port) for an input port, or None."""
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif instance in self.components and pin in _output_pins(self.components[instance]["master"]):
                return (instance, pin)
        return None

    def loads(self, net):
        """(instance, pin) inputs on a net, and ("PIN", port) for an output port."""
        found = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.pins.get(pin, {}).get("direction") == "OUTPUT":
                    found.append(("PIN", pin))
            elif instance in self.components and pin not in _output_pins(self.components[instance]["master"]):
                found.append((instance, pin))
        return found


def clock_root(netlist, instance, pin="CLK", through_gates=True):
    """Port that clocks a pin, through buffers, inverters and (if allowed) clock gates.

    Returns (port, gated) or (None, reason)."""
    gated = False
    net = netlist.pin_net.get((instance, pin))
    for _ in range(64):
        if net is None:
            return None, "no net"
        driver = netlist.driver(net)
        if driver is None:
            return None, f"net {net} has no driver"
        if driver[0] == "PIN":
            return driver[1], gated
        master = netlist.components[driver[0]]["master"]
        if REPEATER.match(master):
            net = netlist.pin_net.get((driver[0], "A"))
        elif CLOCK_GATE.match(master) and through_gates:
            gated = True
            net = netlist.pin_net.get((driver[0], "CLK"))
        else:
            return None, f"driven by {driver[0]} ({master})"
    return None, "too deep"


def register_domains(netlist):
    """Clock port of every register, by instance name. Fails on a register with no clock port."""
    domains = {}
    for name, entry in netlist.components.items():
        if REGISTER.match(entry["master"]):
            port, gated = clock_root(netlist, name)
            if port is None:
                raise SystemExit(f"spares: register {name} has no clock port ({gated})")
            domains[name] = port
    return domains


# LEF facts of the kit's cells and the blocks, read once

_KIT = Path("/opt/orfs/flow/platforms/asap7/lef")
_LEFS = [_KIT / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
_MASTERS = None
_BLOCK_SIZES = {}


def add_block_lef(path):
    """Read a block's abstract, so that its outline counts as an obstacle."""
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            _BLOCK_SIZES[name] = (float(words[1]), float(words[3]))
    _masters().update(_read_lef(path))


def _masters():
    global _MASTERS
    if _MASTERS is None:
        _MASTERS = {}
        for path in _LEFS:
            _MASTERS.update(_read_lef(path))
    return _MASTERS


def _read_lef(path):
    masters = {}
    name = pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"width": None, "height": None, "outputs": set(), "pins": {}}
        elif name is None:
            continue
        elif words[0] == "SIZE":
            masters[name]["width"] = float(words[1])
            masters[name]["height"] = float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin:
            masters[name]["pins"][pin] = words[1]
            if words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None
    return masters


def master_pins(master):
    entry = _masters().get(master)
    if entry is None:
        raise SystemExit(f"spares: no LEF for {master}")
    return entry["pins"]


def master_area(master):
    """Area of a master in um2, from its LEF size."""
    entry = _masters().get(master)
    if entry is None or entry["width"] is None:
        raise SystemExit(f"spares: no LEF size for {master}")
    return entry["width"] * entry["height"]


def _output_pins(master):
    entry = _masters().get(master)
    return entry["outputs"] if entry else set()


def _master_width(master):
    entry = _masters().get(master)
    if entry is None or entry["width"] is None:
        return None
    return entry["width"]


def _statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
