#!/usr/bin/env python3
# Layout checks

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

REPEATER = re.compile(r"^(BUF|INV|HB)")
CHECKS = {}


class CannotRun(Exception):
    pass


# Register a check under a level (tile, top); --level runs that level's checks in order
def check(level, name):
    def register(function):
        CHECKS.setdefault(level, []).append((name, function))
        return function
    return register


# Settings and limits

def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive auto_path}} continue\n"
        "  if {[string match tcl_* $name]} continue\n"
        "  puts -nonewline \"$name\\x00[set $name]\\x00\"\n"
        "}\n"
    )
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise CannotRun(f"cannot read {path}: {getattr(error, 'stderr', '') or error}")
    fields = result.stdout.split("\x00")
    return dict(zip(fields[0::2], fields[1::2]))


def tcl_list(text):
    return [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)


def layers_after(words):
    found = set()
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            found.add(words[index + 1])
    return found


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.path = path
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}
        self.blockages = []
        self.regions = {}
        self.signal_layers = set()

        sections = {}
        current = None
        header = []
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current:
                sections[current].extend(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS"):
                current = words[0]
                sections[current] = []
            else:
                header.append(words)

        for words in header:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                self.rows.append({"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                                  "orient": words[5], "count": int(words[7]) * int(words[9]),
                                  "step": int(words[11]) if len(words) > 11 else 0})
        if self.die is None:
            raise CannotRun(f"{path} has no DIEAREA")

        for words in statements(sections.get("COMPONENTS", [])):
            entry = {"master": words[2], "status": "UNPLACED", "x": 0, "y": 0, "orient": "N", "region": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    entry.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
                elif word == "REGION":
                    entry["region"] = words[index + 1]
            self.components[words[1]] = entry

        for words in statements(sections.get("PINS", [])):
            entry = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
            rects = []
            for index, word in enumerate(words):
                if word == "NET":
                    entry["net"] = words[index + 1]
                elif word == "DIRECTION":
                    entry["direction"] = words[index + 1]
                elif word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "LAYER":
                    layer = words[index + 1]
                    rects.append((layer, [int(words[index + k]) for k in (3, 4, 7, 8)]))
                elif word in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                    for layer_name, (x1, y1, x2, y2) in rects:
                        a = ORIENT[orient](x1, y1)
                        b = ORIENT[orient](x2, y2)
                        entry["shapes"].append((layer_name, (x + min(a[0], b[0]), y + min(a[1], b[1]),
                                                             x + max(a[0], b[0]), y + max(a[1], b[1]))))
                    rects = []
            self.pins.setdefault(words[1], entry)
            if entry["shapes"] and self.pins[words[1]] is not entry:
                self.pins[words[1]]["shapes"].extend(entry["shapes"])

        for words in statements(sections.get("NETS", [])):
            connections = []
            index = 2
            while index < len(words) and words[index] != "+":
                if words[index] == "(":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                else:
                    index += 1
            self.nets[words[1]] = connections
            self.signal_layers |= layers_after(words[index:])

        for words in statements(sections.get("SPECIALNETS", [])):
            self.special_layers.setdefault(words[1], set()).update(layers_after(words))

        for words in statements(sections.get("BLOCKAGES", [])):
            if words[1] != "PLACEMENT":
                continue
            kind = "hard"
            density = 100.0
            if "SOFT" in words:
                kind = "soft"
            if "PARTIAL" in words:
                kind = "partial"
                density = float(words[words.index("PARTIAL") + 1])
            start = words.index("RECT")
            numbers = [int(words[start + k]) for k in (2, 3, 6, 7)]
            self.blockages.append({"kind": kind, "density": density, "rect": tuple(numbers)})

        for words in statements(sections.get("REGIONS", [])):
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            boxes = [tuple(numbers[k:k + 4]) for k in range(0, len(numbers) - 3, 4)]
            kind = words[words.index("TYPE") + 1] if "TYPE" in words else ""
            self.regions[words[1]] = {"boxes": boxes, "type": kind}

        self.pin_net = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net

    def um(self, value):
        return value / self.units


# Context shared by the checks

class Context:
    def __init__(self, layout, settings, masters, limits, regions=None):
        self.layout = layout
        self.settings = settings
        self.masters = masters
        self.limits = limits
        self.regions = regions

    def number(self, name):
        return float(self.settings[name])

    def direction(self, instance, pin):
        master = self.masters.get(self.layout.components[instance]["master"], {})
        return master.get("pins", {}).get(pin)

    def net_of(self, instance, pin):
        return self.layout.pin_net.get((instance, pin))

    def sinks(self, net):
        found = []
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                if self.layout.pins.get(pin, {}).get("direction") == "OUTPUT":
                    found.append(("PIN", pin))
            elif self.direction(instance, pin) == "INPUT":
                found.append((instance, pin))
        return found

    def through_repeaters(self, net):
        """The sinks of a net with buffers and inverters looked through."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.sinks(current):
                master = self.layout.components[instance]["master"] if instance != "PIN" else ""
                if instance != "PIN" and REPEATER.match(master):
                    outputs = [name for name, direction in self.masters[master]["pins"].items() if direction == "OUTPUT"]
                    for output in outputs:
                        next_net = self.net_of(instance, output)
                        if next_net:
                            pending.append(next_net)
                else:
                    found.append((instance, pin))
        return found


# Tile checks

@check("tile", "outline")
def outline(context):
    layout = context.layout
    width = context.number("core_sites") * context.number("site_width")
    height = context.number("core_rows") * context.number("row_height")
    expected = (0, 0, round(width * layout.units), round(height * layout.units))
    if layout.die != expected:
        yield f"die {layout.die} differs from {expected} ({width:.3f} x {height:.3f} um)"
    if len(layout.rows) != int(context.number("core_rows")):
        yield f"{len(layout.rows)} rows, expected {int(context.number('core_rows'))}"
    for row in layout.rows:
        if row["count"] != int(context.number("core_sites")) or row["x"] != 0:
            yield f"row {row['name']} has {row['count']} sites from x {row['x']}"
            break


@check("tile", "orientation")
def orientation(context):
    rows = sorted(context.layout.rows, key=lambda row: row["y"])
    if len(rows) % 2:
        yield f"{len(rows)} rows: an odd count puts VDD on one horizontal edge"
    for index, row in enumerate(rows):
        expected = "N" if index % 2 == 0 else "FS"
        if row["orient"] != expected:
            yield f"row {row['name']} at y {context.layout.um(row['y'])} is {row['orient']}, expected {expected}"
            return

    # A cell may be mirrored left to right (end caps are), never upside down against its row
    upright = {"N": "N", "FN": "N", "FS": "FS", "S": "FS"}
    by_y = {row["y"]: row["orient"] for row in rows}
    wrong = [name for name, entry in context.layout.components.items()
             if entry["status"] != "UNPLACED" and entry["y"] in by_y and upright.get(entry["orient"]) != by_y[entry["y"]]]
    if wrong:
        yield f"{len(wrong)} cells are flipped against their row, such as {wrong[0]}"


@check("tile", "utilization")
def utilization(context):
    layout = context.layout
    area = 0.0
    for name, entry in layout.components.items():
        master = context.masters.get(entry["master"])
        if master is None:
            yield f"{name}: master {entry['master']} is in no LEF"
            return
        if "SPACER" in master["class"]:
            continue
        area += master["size"][0] * master["size"][1]
    x1, y1, x2, y2 = layout.die
    core = layout.um(x2 - x1) * layout.um(y2 - y1)
    share = area / core
    target = context.number("target_utilization")
    print(f"  utilization {100 * share:.1f}% ({area:.1f} um2 of {core:.1f}), target at the floorplan {100 * target:.0f}%")
    if share > context.number("max_utilization"):
        yield f"utilization {100 * share:.1f}% is over {100 * context.number('max_utilization'):.0f}%"


@check("tile", "keepouts")
def keepouts(context):
    layout = context.layout
    for blockage in layout.blockages:
        yield f"unexpected {blockage['kind']} placement blockage at {blockage['rect']}"

    # The output band is the only region, and it keeps other cells out
    depth = context.number("output_band_depth")
    expected = {"output_registers"} if depth > 0 else set()
    if set(layout.regions) != expected:
        yield f"regions {sorted(layout.regions)}, expected {sorted(expected)}"
        return
    for name, region in layout.regions.items():
        for bx1, by1, bx2, by2 in region["boxes"]:
            if by2 != layout.die[3] or abs((by2 - by1) - depth * layout.units) > 1:
                yield f"region {name} box {(bx1, by1, bx2, by2)} is not a {depth} um band along the top edge"
            for cell, entry in layout.components.items():
                master = context.masters.get(entry["master"], {"size": (0, 0), "class": ""})
                if entry["region"] == name or "WELLTAP" in master["class"] or "SPACER" in master["class"] \
                        or entry["status"] == "UNPLACED":
                    continue
                x2 = entry["x"] + master["size"][0] * layout.units
                y2 = entry["y"] + master["size"][1] * layout.units
                if entry["x"] < bx2 and x2 > bx1 and entry["y"] < by2 and y2 > by1:
                    yield f"{cell} is not in {name} but lies in its box"
                    break


@check("tile", "output_band")
def output_band(context):
    layout = context.layout
    depth = context.number("output_band_depth")
    if depth <= 0:
        return
    patterns = tcl_list(context.settings["output_band_cells"])
    top = layout.die[3]
    found = 0
    for name, entry in layout.components.items():
        plain = name.replace("\\", "")
        if not any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), plain) for pattern in patterns):
            continue
        found += 1
        if entry["status"] == "UNPLACED":
            yield f"{name} is not placed"
        elif top - entry["y"] > depth * layout.units + 1:
            yield f"{name} lies {layout.um(top - entry['y']):.2f} um from the pin edge, over {depth} um"
    if not found:
        yield f"no cell matches {patterns}"


@check("tile", "pins")
def pins(context):
    layout = context.layout
    x1, y1, x2, y2 = layout.die
    edge = context.settings["pin_edge"]
    layers = set(context.settings["pin_layers_vertical"].split())
    supply_layer = context.settings["supply_pin_layer"]
    position = {}
    for name, pin in layout.pins.items():
        if not pin["shapes"]:
            yield f"pin {name} is not placed"
            continue
        if pin["use"] in ("POWER", "GROUND"):
            wrong = {layer for layer, _ in pin["shapes"]} - {supply_layer}
            if wrong:
                yield f"supply pin {name} has shapes on {sorted(wrong)}, expected {supply_layer} alone"
            continue
        layer, (px1, py1, px2, py2) = pin["shapes"][0]
        sides = []
        if px1 <= x1:
            sides.append("left")
        if px2 >= x2:
            sides.append("right")
        if py1 <= y1:
            sides.append("bottom")
        if py2 >= y2:
            sides.append("top")
        if sides != [edge]:
            yield f"pin {name} at ({layout.um(px1):.3f}, {layout.um(py1):.3f}) is on {sides or 'no edge'}, expected {edge}"
        if layer not in layers:
            yield f"pin {name} is on {layer}, expected {sorted(layers)}"
        position[name] = (px1 + px2) / 2
    for supply in ("VDD", "VSS"):
        if supply not in layout.pins:
            yield f"no supply pin {supply}"

    # Function groups from west to east, the wakeup buses across the middle
    def members(prefixes):
        return [name for name in position if name.startswith(prefixes)]
    west = members(("age_upper", "wr_"))
    middle = members(("wk_",))
    east = members(("iss_", "rpt_"))
    if not (west and middle and east):
        yield "a pin group is missing"
        return
    if max(position[name] for name in west) > min(position[name] for name in middle):
        yield "a west pin (age_upper, wr_*) lies east of a wakeup pin"
    if max(position[name] for name in middle) > min(position[name] for name in east):
        yield "an east pin (iss_*, rpt_*) lies west of a wakeup pin"
    centre = (x1 + x2) / 2
    if not min(position[name] for name in middle) < centre < max(position[name] for name in middle):
        yield "the wakeup pins do not span the middle of the edge"

    # Bits of each bus in ascending order
    buses = {}
    for name in position:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), position[name]))
    for bus, bits in buses.items():
        if bus in ("scan_in", "scan_out"):
            continue
        places = [place for _, place in sorted(bits)]
        if places != sorted(places):
            yield f"bits of {bus} are out of order"


@check("tile", "layers")
def layers(context):
    layout = context.layout
    names = [f"M{level}" for level in range(1, 10)]
    top = context.limits.get("routing", {}).get("top_layer", context.settings["top_layer"])
    top_supply = context.limits.get("routing", {}).get("top_supply_layer", top)
    if names.index(context.settings["top_layer"]) > names.index(top):
        yield f"settings allow {context.settings['top_layer']}, the limit is {top}"
    signal_top = context.settings["signal_layers"].split("-")[1]
    if names.index(signal_top) > names.index(top):
        yield f"signal layers {context.settings['signal_layers']} go above {top}"
    over = {layer for layer in layout.signal_layers if layer in names and names.index(layer) > names.index(top)}
    if over:
        yield f"signal wires on {sorted(over)} above {top}"
    for net, found in layout.special_layers.items():
        over = {layer for layer in found if layer in names and names.index(layer) > names.index(top_supply)}
        if over:
            yield f"supply net {net} on {sorted(over)} above {top_supply}"
    for name, pin in layout.pins.items():
        for layer, _ in pin["shapes"]:
            if layer in names and names.index(layer) > names.index(top_supply):
                yield f"pin {name} on {layer} above {top_supply}"
                break


@check("tile", "scan")
def scan(context):
    layout = context.layout
    flops = {name for name, entry in layout.components.items()
             if "SI" in context.masters.get(entry["master"], {}).get("pins", {})}
    plain = [name for name, entry in layout.components.items()
             if re.match(r"^(DFF|DHL|DLL)", entry["master"])]
    exclude = tcl_list(context.settings.get("scan_exclude", ""))
    plain = [name for name in plain if not any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in exclude)]
    if plain:
        yield f"{len(plain)} flip-flops have no scan input, such as {plain[0]}"
    if not flops:
        yield "no scan flip-flops"
        return

    chains = [item.split() for item in tcl_list(context.settings["scan_chains"])]
    on_chain = {}
    lengths = []
    for index, (scan_in, scan_out) in enumerate(chains):
        net = layout.pins.get(scan_in, {}).get("net")
        walked = []
        ended = False
        while net:
            sinks = context.through_repeaters(net)
            scan_sinks = [(instance, pin) for instance, pin in sinks if pin == "SI" and instance in flops]
            out = [pin for instance, pin in sinks if instance == "PIN" and pin == scan_out]
            if out and not scan_sinks:
                ended = True
                break
            if len(scan_sinks) != 1:
                yield f"chain {index}: after {len(walked)} flops the net {net} reaches {len(scan_sinks)} scan inputs"
                break
            instance = scan_sinks[0][0]
            if instance in on_chain:
                yield f"chain {index}: {instance} is already on chain {on_chain[instance]}"
                break
            on_chain[instance] = index
            walked.append(instance)
            outputs = [pin for pin, direction in context.masters[layout.components[instance]["master"]]["pins"].items()
                       if direction == "OUTPUT"]
            net = context.net_of(instance, outputs[0]) if outputs else None
        if not ended:
            yield f"chain {index} ({scan_in} to {scan_out}) does not reach {scan_out}"
        lengths.append(len(walked))
        print(f"  chain {index}: {scan_in} -> {scan_out}, {len(walked)} flops")
    missing = flops - set(on_chain)
    if missing:
        yield f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}"
    if lengths and max(lengths) - min(lengths) > 1:
        yield f"chains are unbalanced: {lengths}"

    # Enable reaches every flop, through a tree
    enable = context.settings["scan_enable"]
    enable_net = layout.pins.get(enable, {}).get("net")
    reached = {instance for instance, pin in context.through_repeaters(enable_net) if pin == "SE"} if enable_net else set()
    if flops - reached:
        yield f"{len(flops - reached)} scan flops do not get {enable} on SE"
    direct = len(context.sinks(enable_net)) if enable_net else 0
    if direct > int(context.number("scan_enable_fanout")):
        yield f"{enable} drives {direct} pins straight from its port, over {int(context.number('scan_enable_fanout'))}"


# Top checks

def top_geometry(context):
    """Tile origins, spans and band edges of the top in database units, derived from the settings."""
    units = context.layout.units
    site = context.number("site_width")
    row = context.number("row_height")
    tile_sites = int(context.number("tile_sites"))
    tile_rows = int(context.number("tile_rows"))
    band_rows = int(context.number("band_rows"))
    margin = int(context.number("margin_sites"))
    pitch = tile_sites + int(context.number("channel_sites"))
    columns = [((margin + column * pitch) * site, (margin + column * pitch + tile_sites) * site) for column in range(4)]
    south = band_rows * row
    vector = (2 * band_rows + tile_rows) * row
    return {
        "row": round(row * units),
        "site": round(site * units),
        "columns": [(round(left * units), round(right * units)) for left, right in columns],
        "south_y": round(south * units),
        "vector_y": round(vector * units),
        "tile_height": round(tile_rows * row * units),
        "band_height": round(band_rows * row * units),
    }


def tiles_of(context):
    tiles = {}
    for bank in range(8):
        entry = context.layout.components.get(f"u_tile{bank}")
        if entry is not None:
            tiles[bank] = entry
    return tiles


@check("top", "outline")
def top_outline(context):
    layout = context.layout
    geometry = top_geometry(context)
    sites = 2 * context.number("margin_sites") + 4 * context.number("tile_sites") + 3 * context.number("channel_sites")
    rows = 2 * context.number("band_rows") + 2 * context.number("tile_rows") + context.number("north_margin_rows")
    expected = (0, 0, round(sites * geometry["site"]), round(rows * geometry["row"]))
    if layout.die != expected:
        yield f"die {layout.die} differs from {expected}"
    print(f"  die {layout.um(layout.die[2]):.3f} x {layout.um(layout.die[3]):.3f} um")

    # Every row on the grid, with VSS on each even row boundary
    for row in layout.rows:
        if row["y"] % geometry["row"] or row["x"] % geometry["site"]:
            yield f"row {row['name']} at ({row['x']}, {row['y']}) is off the site grid"
            return
        expected_orient = "N" if (row["y"] // geometry["row"]) % 2 == 0 else "FS"
        if row["orient"] != expected_orient:
            yield f"row {row['name']} is {row['orient']}, so its VSS rail is off the even row boundary"
            return


@check("top", "tile_orientation")
def tile_orientation(context):
    geometry = top_geometry(context)
    tiles = tiles_of(context)
    if len(tiles) != 8:
        yield f"{len(tiles)} tiles, expected u_tile0 to u_tile7"
        return
    for bank, entry in sorted(tiles.items()):
        column = bank % 4
        vector = bank >= 4
        orient = "FS" if vector else "N"
        y = geometry["vector_y"] if vector else geometry["south_y"]
        x = geometry["columns"][column][0]
        if entry["status"] != "FIXED":
            yield f"u_tile{bank} is {entry['status']}, expected FIXED"
        if entry["orient"] != orient:
            yield f"u_tile{bank} is {entry['orient']}, expected {orient} ({'MX' if vector else 'R0'})"
        if (entry["x"], entry["y"]) != (x, y):
            yield (f"u_tile{bank} at ({context.layout.um(entry['x']):.3f}, {context.layout.um(entry['y']):.3f}), "
                   f"expected ({context.layout.um(x):.3f}, {context.layout.um(y):.3f}) in column {column}")


@check("top", "bands")
def bands(context):
    layout = context.layout
    geometry = top_geometry(context)
    row = geometry["row"]
    tiles = tiles_of(context)
    if len(tiles) != 8:
        yield "tiles are missing"
        return
    south_top = max(tiles[bank]["y"] for bank in range(4)) + geometry["tile_height"]
    vector_bottom = min(tiles[bank]["y"] for bank in range(4, 8))
    south_bottom = min(tiles[bank]["y"] for bank in range(4))
    heights = {"south band": south_bottom - layout.die[1], "middle band": vector_bottom - south_top}
    for name, height in heights.items():
        print(f"  {name} {height // row} rows ({layout.um(height):.2f} um)")
        if height != geometry["band_height"]:
            yield f"{name} is {height / row:g} rows, expected {int(context.number('band_rows'))}"
    for edge in (south_bottom, south_top, vector_bottom):
        if edge % (2 * row):
            yield f"a tile edge at y {layout.um(edge):.3f} falls on an odd row boundary, a VDD rail"

    # No row reaches into the vector row, so no VDD n-well meets a VDD_VEC one
    for entry in layout.rows:
        if entry["y"] + row > vector_bottom:
            yield f"row {entry['name']} reaches into the vector row"
            break

    # Cell use of each band, for the record
    area = {name: 0.0 for name in heights}
    for name, entry in layout.components.items():
        master = context.masters.get(entry["master"])
        if master is None or entry["status"] == "UNPLACED" or "BLOCK" in master["class"]:
            continue
        if entry["y"] < south_bottom:
            area["south band"] += master["size"][0] * master["size"][1]
        elif south_top <= entry["y"] < vector_bottom:
            area["middle band"] += master["size"][0] * master["size"][1]
    width = layout.um(layout.die[2] - layout.die[0])
    for name, height in heights.items():
        print(f"  {name} cells {area[name]:.0f} um2, {100 * area[name] / (width * layout.um(height)):.1f}% of the band")


@check("top", "channels")
def channels(context):
    layout = context.layout
    geometry = top_geometry(context)
    tiles = tiles_of(context)
    if len(tiles) != 8:
        yield "tiles are missing"
        return
    width = geometry["columns"][0][1] - geometry["columns"][0][0]
    limit = context.number("channel_width_max") * layout.units
    for first, row_name in ((0, "south"), (4, "vector")):
        lefts = sorted(tiles[bank]["x"] for bank in range(first, first + 4))
        gaps = [lefts[index + 1] - (lefts[index] + width) for index in range(3)]
        margins = (lefts[0] - layout.die[0], layout.die[2] - (lefts[-1] + width))
        print(f"  {row_name} row channels {', '.join(f'{layout.um(gap):.3f}' for gap in gaps)} um, "
              f"margins {layout.um(margins[0]):.3f} and {layout.um(margins[1]):.3f} um")
        for gap in gaps:
            if gap < 0 or gap > limit:
                yield f"a {row_name} row channel is {layout.um(gap):.3f} um, allowed 0 to {layout.um(limit):.1f}"

    # The vector row's channels and margins are closed to cells by hard blockages
    vector_y = min(tiles[bank]["y"] for bank in range(4, 8))
    lefts = sorted(tiles[bank]["x"] for bank in range(4, 8))
    spans = [(layout.die[0], lefts[0])] + [(left + width, nxt) for left, nxt in zip(lefts, lefts[1:])]
    spans.append((lefts[-1] + width, layout.die[2]))
    hard = [blockage["rect"] for blockage in layout.blockages if blockage["kind"] == "hard"]
    for x1, x2 in spans:
        if x2 <= x1:
            continue
        covered = any(bx1 <= x1 and bx2 >= x2 and by1 <= vector_y and by2 >= layout.die[3]
                      for bx1, by1, bx2, by2 in hard)
        if not covered:
            yield f"the vector row from x {layout.um(x1):.3f} to {layout.um(x2):.3f} has no hard placement blockage"
    region = layout.regions.get("PD_VEC")
    if region is None:
        yield "no region PD_VEC"
        return
    for name, entry in layout.components.items():
        if entry["status"] == "UNPLACED" or entry["master"] == "wiq_tile":
            continue
        for bx1, by1, bx2, by2 in region["boxes"]:
            if bx1 <= entry["x"] < bx2 and by1 <= entry["y"] < by2:
                yield f"{name} stands in the PD_VEC region"
                return


BANK_FIELDS = {
    "disp_valid": 1, "disp_src0_tag": 10, "disp_src0_ready": 1, "disp_src1_tag": 10, "disp_src1_ready": 1,
    "disp_dst_tag": 10, "disp_payload_idx": 9, "disp_op_class": 3, "cred_return": 1,
    "iss_valid": 1, "iss_dst_tag": 10, "iss_payload_idx": 9, "iss_op_class": 3,
}


@check("top", "pin_sides")
def pin_sides(context):
    layout = context.layout
    geometry = top_geometry(context)
    x1, y1, x2, y2 = layout.die
    centre = (x1 + x2) / 2
    vertical = context.settings["pin_layer_vertical"]
    horizontal = context.settings["pin_layer_horizontal"]
    counts = {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            yield f"pin {name} is not placed"
            continue
        layer, (px1, py1, px2, py2) = pin["shapes"][0]
        middle = (px1 + px2) / 2
        sides = [side for side, touches in (("west", px1 <= x1), ("east", px2 >= x2),
                                           ("south", py1 <= y1), ("north", py2 >= y2)) if touches]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)

        # Where the interface puts this port
        span = None
        if base in BANK_FIELDS:
            bank = bit // BANK_FIELDS[base]
            side = "north" if base.startswith(("disp_", "cred_")) else "south"
            span = geometry["columns"][bank % 4]
            what = f"column {bank % 4}"
        elif base in ("cred_hold", "cred_vec_hold"):
            side = "north"
            half = context.number("hold_pin_span") * layout.units / 2
            span = (centre - half, centre + half)
            what = "the centre"
        elif base.startswith("wk_"):
            side = "south"
            half = context.number("wakeup_pin_span") * layout.units / 2
            span = (centre - half, centre + half)
            what = "the centre"
        elif base.startswith("reg_") or base in ("pwr_vec_iso", "clk", "rst_n"):
            side = "west"
        elif base.startswith("scan_"):
            side = "east"
        else:
            yield f"pin {name} belongs to no interface"
            continue
        counts[side] = counts.get(side, 0) + 1
        if sides != [side]:
            yield f"pin {name} is on {sides or 'no edge'}, expected {side}"
        expected_layer = vertical if side in ("north", "south") else horizontal
        if layer != expected_layer:
            yield f"pin {name} is on {layer}, expected {expected_layer}"
        if span and not span[0] <= middle <= span[1]:
            yield f"pin {name} at x {layout.um(middle):.3f} is outside {what} ({layout.um(span[0]):.3f} to {layout.um(span[1]):.3f})"
    print("  " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))


@check("top", "clamps")
def clamps(context):
    layout = context.layout
    tiles = tiles_of(context)
    limit = context.number("clamp_distance_max") * layout.units
    tile_pins = read_lef([context.settings["tile_lef"]]).get("wiq_tile", {}).get("pins", {})
    outputs = sorted(pin for pin, direction in tile_pins.items() if direction == "OUTPUT")
    if not outputs:
        yield f"no outputs of wiq_tile in {context.settings['tile_lef']}"
        return
    checked = 0
    for bank in range(4, 8):
        tile = tiles.get(bank)
        if tile is None:
            yield f"no u_tile{bank}"
            continue
        for pin in outputs:
            net = context.net_of(f"u_tile{bank}", pin)
            others = [(instance, other) for instance, other in layout.nets.get(net, []) if instance != f"u_tile{bank}"]

            # Each output goes straight to one clamp gate, with no buffer and no other load
            if len(others) != 1 or not others[0][0].startswith(f"u_clamp{bank}/"):
                yield f"u_tile{bank}/{pin} reaches {others or 'nothing'}, expected one gate of u_clamp{bank}"
                continue
            name = others[0][0]
            entry = layout.components[name]
            master = context.masters.get(entry["master"])
            if master is None:
                yield f"{name}: master {entry['master']} is in no LEF"
                continue
            checked += 1
            top = entry["y"] + master["size"][1] * layout.units
            if entry["status"] != "FIXED":
                yield f"{name} is {entry['status']}, expected FIXED at the pins of u_tile{bank}"
            if top > tile["y"] or tile["y"] - top > limit:
                yield f"{name} lies {layout.um(tile['y'] - top):.2f} um below the pin edge of u_tile{bank}, allowed {layout.um(limit):.1f}"
    print(f"  {checked} clamp gates on {len(outputs)} outputs of each vector tile")


@check("top", "supplies")
def supplies(context):
    layout = context.layout
    text = Path(layout.path).read_text()
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    nets = {}
    for entry in section.split("\n    - ")[1:]:
        words = entry.split()
        nets[words[0]] = entry
    for bank in range(8):
        supply = "VDD_VEC" if bank >= 4 else "VDD"
        for net, pin in ((supply, "VDD"), ("VSS", "VSS")):
            text_of_net = nets.get(net, "")
            if f"( u_tile{bank} {pin} )" not in text_of_net and f"( * {pin} )" not in text_of_net:
                yield f"u_tile{bank}/{pin} is not on {net}"
    vector_y = top_geometry(context)["vector_y"]

    # Strap extents of a net on one layer, from the DEF paths, joined where they touch
    def spans(net, layer):
        by_x = {}
        for match in re.finditer(rf"(?:ROUTED|NEW) {layer} \d+ \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)",
                                 nets.get(net, "")):
            ya = int(match.group(2))
            yb = ya if match.group(4) == "*" else int(match.group(4))
            if match.group(3) == "*" or match.group(3) == match.group(1):
                by_x.setdefault(int(match.group(1)), []).append((min(ya, yb), max(ya, yb)))
        joined = []
        for pieces in by_x.values():
            pieces.sort()
            low, high = pieces[0]
            for start, end in pieces[1:]:
                if start <= high:
                    high = max(high, end)
                else:
                    joined.append((low, high))
                    low, high = start, end
            joined.append((low, high))
        return joined
    for layer in ("M7", "M9"):
        crossing = sum(1 for low, high in spans("VSS", layer) if low < vector_y < high)
        print(f"  {crossing} VSS straps on {layer} cross into the vector row")
        if not crossing:
            yield f"no VSS strap on {layer} crosses into the vector row, so VSS is split"
        if any(high > vector_y for low, high in spans("VDD", layer)):
            yield f"VDD on {layer} reaches into the vector row"
        if any(low < vector_y for low, high in spans("VDD_VEC", layer)):
            yield f"VDD_VEC on {layer} reaches below the vector row"


@check("top", "middle_band_routes")
def middle_band_routes(context):
    # The global route writes its overflow by band and row beside its DEF
    report = context.regions or Path(context.layout.path).with_name("5_groute_regions.rpt")
    if not report.exists():
        yield f"no {report.name} beside {context.layout.path}, so the middle band's routes cannot be judged"
        return
    found = False
    for line in report.read_text().splitlines():
        match = re.match(r"(.+?)\s+(\d+) gcells over capacity,\s+(\d+) tracks of overflow", line)
        if not match:
            continue
        print(f"  {match.group(1)}: {match.group(3)} tracks of overflow")
        if match.group(1) == "middle band":
            found = True
            if int(match.group(3)):
                yield f"the middle band overflows by {match.group(3)} tracks in {match.group(2)} gcells"
    if not found:
        yield f"{report.name} has no line for the middle band"


@check("top", "layers")
def top_layers(context):
    layout = context.layout
    names = [f"M{level}" for level in range(1, 10)]
    top = context.limits.get("routing", {}).get("top_layer", "M7")
    top_supply = context.limits.get("routing", {}).get("top_supply_layer", top)
    for key in ("signal_layers", "clock_layers"):
        highest = context.settings[key].split("-")[1]
        if names.index(highest) > names.index(top):
            yield f"{key} {context.settings[key]} go above {top}"
    over = {layer for layer in layout.signal_layers if layer in names and names.index(layer) > names.index(top)}
    if over:
        yield f"signal wires on {sorted(over)} above {top}"
    for net, found in layout.special_layers.items():
        over = {layer for layer in found if layer in names and names.index(layer) > names.index(top_supply)}
        if over:
            yield f"supply net {net} on {sorted(over)} above {top_supply}"
    for name, pin in layout.pins.items():
        limit = top_supply if pin["use"] in ("POWER", "GROUND") else top
        for layer, _ in pin["shapes"]:
            if layer in names and names.index(layer) > names.index(limit):
                yield f"pin {name} on {layer} above {limit}"
                break
    print(f"  signal wires on {', '.join(sorted(layout.signal_layers & set(names))) or 'no layer yet'}")


# Driver

def main():
    parser = argparse.ArgumentParser(description="Hold a DEF to the floorplan and scan targets of its level.")
    parser.add_argument("def_file")
    parser.add_argument("--level", default="tile", choices=sorted(CHECKS))
    parser.add_argument("--settings", default="flow/tile/settings.tcl")
    parser.add_argument("--limits", default="signoff/wiq_tile.limits.toml")
    parser.add_argument("--checks", help="comma-separated names; default all of the level")
    parser.add_argument("--regions", type=Path, help="overflow report by band and row; default 5_groute_regions.rpt "
                        "beside the DEF")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        with open(args.limits, "rb") as source:
            limits = tomllib.load(source)
        lefs = [settings["tech_lef"]] + tcl_list(settings["cell_lefs"])
        masters = read_lef(lefs)
        print(f"reading {args.def_file}")
        layout = Layout(args.def_file)
    except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError, CannotRun) as error:
        print(f"FAIL: cannot run the checks: {error}")
        return 2

    context = Context(layout, settings, masters, limits, args.regions)
    selected = CHECKS[args.level]
    if args.checks:
        names = args.checks.split(",")
        unknown = set(names) - {name for name, _ in selected}
        if unknown:
            print(f"FAIL: no such check: {', '.join(sorted(unknown))}")
            return 2
        selected = [(name, function) for name, function in selected if name in names]

    passed = failed = 0
    for name, function in selected:
        print(f"check {name}")
        try:
            problems = list(function(context))
        except (KeyError, ValueError, IndexError) as error:
            problems = [f"could not run: {error!r}"]
        for problem in problems:
            print(f"  {problem}")
        if problems:
            failed += 1
            print(f"  FAIL {name}")
        else:
            passed += 1
            print(f"  ok {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
