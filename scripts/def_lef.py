"""Reads the cells, rows and nets of a placed DEF and the sizes and pins of its LEF masters."""

import re

FILLERS = {"sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"}
DIODES = {"sg13g2_antennanp"}
TIES = {"sg13g2_tiehi", "sg13g2_tielo"}
ROTATED = {"E", "W", "FE", "FW"}


class LayoutError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.outputs = []


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "width", "height")

    def __init__(self, name, master, x, y, orient, width, height):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.width = width
        self.height = height

    def centre(self):
        return self.x + self.width / 2, self.y + self.height / 2

    def area(self):
        return self.width * self.height


class Layout:
    def __init__(self):
        self.scale = None
        self.die = None
        self.rows = []
        self.components = []
        self.nets = []


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise LayoutError(str(error))
        macro = None
        site = None
        pin = None
        properties = False
        for line in lines:
            words = line.split()
            if not words:
                continue
            if properties or words[0] == "PROPERTYDEFINITIONS":
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and len(words) > 1:
                macro = Master(words[1])
                masters[macro.name] = macro
            elif words[0] == "SITE" and len(words) > 1 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = float(words[1]), float(words[3])
                if macro is not None:
                    macro.width, macro.height = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "CLASS" and macro is not None and pin is None and not macro.kind:
                macro.kind = words[1].rstrip(";")
            elif words[0] == "PIN" and macro is not None and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                macro.outputs.append(pin)
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == macro.name:
                    macro = None
                elif site is not None and words[1] == site:
                    site = None
    return masters, sites


COMPONENT = re.compile(r"\s*- (\S+) (\S+)(?: \+ (?:SOURCE|WEIGHT) \S+)* \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;$")
ROW = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")
DIE = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path, masters, nets=False):
    """Coordinates come back in um. A net is its name and its (instance, pin) pairs, with PIN for a port."""
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(str(error))
    section = None
    declared = {}
    net = None
    routing = False
    with handle:
        for number, line in enumerate(handle, 1):
            if section == "NETS":
                stripped = line.strip()
                if not stripped:
                    continue
                if routing:
                    if stripped.endswith(";"):
                        routing = False
                        net = None
                    continue
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = (words[1], [])
                    layout.nets.append(net)
                    stripped = words[2] if len(words) > 2 else ""
                elif stripped == "END NETS":
                    section = None
                    continue
                elif net is None or not stripped.startswith(("(", "+", ";")):
                    raise LayoutError("NETS line %d not understood: %s" % (number, stripped[:80]))
                body, plus, rest = stripped.partition("+")
                connections = CONNECTION.findall(body)
                if CONNECTION.sub("", body).strip(" ;"):
                    raise LayoutError("NETS line %d not understood: %s" % (number, stripped[:80]))
                net[1].extend(connections)
                if stripped.endswith(";"):
                    net = None
                elif plus:
                    routing = True
                continue
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    if not nets:
                        break
                    continue
                match = COMPONENT.match(line)
                if not match:
                    raise LayoutError("COMPONENTS line %d not understood: %s" % (number, line.strip()[:80]))
                name, master, x, y, orient = match.groups()
                cell = masters.get(master)
                if cell is None:
                    raise LayoutError("no LEF gives %s, the master of %s" % (master, name))
                width, height = (cell.height, cell.width) if orient in ROTATED else (cell.width, cell.height)
                layout.components.append(Component(name, master, int(x) / layout.scale, int(y) / layout.scale,
                                                   orient, width, height))
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout.scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                match = DIE.match(line)
                if not match or layout.scale is None:
                    raise LayoutError("DIEAREA not understood: %s" % line.strip())
                layout.die = tuple(int(value) / layout.scale for value in match.groups())
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match or layout.scale is None:
                    raise LayoutError("ROW line %d not understood: %s" % (number, line.strip()))
                name, site, x, y, orient, across, up, step_x, step_y = match.groups()
                layout.rows.append((name, site, int(x) / layout.scale, int(y) / layout.scale, int(across), int(up),
                                    int(step_x) / layout.scale, int(step_y) / layout.scale))
            elif line.startswith("COMPONENTS "):
                if layout.scale is None:
                    raise LayoutError("COMPONENTS before UNITS")
                section = "COMPONENTS"
                declared["COMPONENTS"] = int(line.split()[1])
            elif nets and line.startswith("NETS "):
                section = "NETS"
                declared["NETS"] = int(line.split()[1])
    if layout.die is None:
        raise LayoutError("%s has no DIEAREA" % path)
    if not layout.components:
        raise LayoutError("%s has no placed components" % path)
    if section is not None:
        raise LayoutError("%s ends inside %s" % (path, section))
    if declared.get("COMPONENTS") != len(layout.components):
        raise LayoutError("%d components read, %s declared" % (len(layout.components), declared.get("COMPONENTS")))
    if nets and declared.get("NETS") != len(layout.nets):
        raise LayoutError("%d nets read, %s declared" % (len(layout.nets), declared.get("NETS")))
    return layout
