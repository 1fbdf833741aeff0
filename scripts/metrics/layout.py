# LEF and DEF reading for the metrics

import re
from pathlib import Path

KIT = Path("/opt/orfs/flow/platforms/asap7/lef")
KIT_LEFS = [KIT / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]


class MissingInput(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise MissingInput(f"missing input {path}")
    return path


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0

    @property
    def area(self):
        return self.width * self.height

    @property
    def physical_only(self):
        return self.kind in ("CORE WELLTAP", "CORE SPACER") or self.kind.startswith("ENDCAP")

    @property
    def filler(self):
        return self.kind == "CORE SPACER"


def read_lefs(paths):
    masters = {}
    for path in paths:
        current = None
        in_pin = False
        for line in need(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = masters.setdefault(words[1], Master(words[1]))
            elif current is None:
                continue
            elif words[0] in ("PIN", "OBS"):
                in_pin = True
            elif words[0] == "END" and len(words) > 1:
                if words[1] == current.name:
                    current = None
                in_pin = False
            elif words[0] == "END":
                in_pin = False
            elif words[0] == "CLASS" and not in_pin:
                current.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                current.width = float(words[1])
                current.height = float(words[3])
    return masters


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "placed")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = 0
        self.y = 0
        self.orient = "N"
        self.placed = False


class Layout:
    """The header, rows and components of a DEF, without its nets."""

    def __init__(self, path):
        self.path = need(path)
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.expected = None
        try:
            self._read()
        except (ValueError, IndexError) as error:
            raise MissingInput(f"{self.path} cannot be read as DEF ({error})")
        if self.units is None or self.die is None:
            raise MissingInput(f"{self.path} has no UNITS or DIEAREA")
        if not self.components or len(self.components) != self.expected:
            raise MissingInput(f"{self.path} lists {len(self.components)} components of {self.expected}")

    def _read(self):
        statement = []
        in_components = False
        with open(self.path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if in_components:
                    if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                        break
                    statement.extend(words)
                    if statement[-1] == ";":
                        self._component(statement)
                        statement = []
                elif words[0] == "DESIGN":
                    self.design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    # ROW name site x y orient DO nx BY ny STEP sx sy
                    self.rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[9]), int(words[11])))
                elif words[0] == "COMPONENTS":
                    self.expected = int(words[1])
                    in_components = True
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break

    def _component(self, words):
        component = Component(words[1], words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component.x = int(words[index + 2])
                component.y = int(words[index + 3])
                component.orient = words[index + 5]
                component.placed = True
        self.components.append(component)

    def um(self, value):
        return value / self.units

    def row_area(self, site_height, keep=lambda x, y: True):
        """Area in um2 of the rows whose origin (in DEF units) passes keep(x, y)."""
        area = 0.0
        for x, y, sites, step in self.rows:
            if keep(x, y):
                area += self.um(sites * step) * site_height
        return area


def masters_of(layout, masters):
    missing = sorted({component.master for component in layout.components} - set(masters))
    if missing:
        raise MissingInput(f"{layout.path}: {len(missing)} masters are in no LEF read, such as {missing[0]}")


def row_height(layout, masters):
    heights = {masters[component.master].height for component in layout.components
               if masters[component.master].kind.startswith("CORE")}
    if len(heights) != 1:
        raise MissingInput(f"{layout.path}: standard cells of {len(heights)} heights")
    return heights.pop()


def verdict(say, failures):
    """Print each failure and the last line, and return the exit status."""
    for failure in failures:
        say(f"FAIL: {failure}")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0
