# =====================================================================
# layout_reader.py : DEF and LEF reader for the layout checks
# =====================================================================

import os
import re

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ReadError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# =====================================================================
# LEF
# =====================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}
        self.pin_shapes = {}


class Library:
    def __init__(self):
        self.masters = {}
        self.via_layers = {}

    def master(self, name):
        if name not in self.masters:
            raise ReadError(f"master {name} is in no LEF file given")
        return self.masters[name]


def read_lef(paths):
    library = Library()
    for path in paths:
        if not os.path.isfile(path):
            raise ReadError(f"LEF file {path} does not exist")
        _read_lef_file(path, library)
    if not library.masters:
        raise ReadError("the LEF files hold no MACRO")
    return library


def _read_lef_file(path, library):
    master = None
    pin = None
    via = None
    layer = None
    in_port = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master = Master(words[1])
                library.masters[master.name] = master
            elif key == "VIA" and master is None:
                via = words[1]
                library.via_layers[via] = set()
            elif via is not None and key == "LAYER":
                library.via_layers[via].add(words[1].rstrip(";"))
            elif via is not None and key == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif master is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif pin is None and key == "CLASS":
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif pin is None and key == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif key == "PIN":
                pin = words[1]
                master.pins[pin] = "INPUT"
                master.pin_shapes[pin] = []
            elif pin is not None and key == "DIRECTION":
                master.pins[pin] = words[1].rstrip(";")
            elif pin is not None and key == "PORT":
                in_port = True
            elif in_port and key == "LAYER":
                layer = words[1].rstrip(";")
            elif in_port and key == "RECT":
                corners = [float(word) for word in words[1:5]]
                master.pin_shapes[pin].append((layer, corners))
            elif in_port and key == "END":
                in_port = False
            elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
                pin = None


# =====================================================================
# DEF
# =====================================================================

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = ""
        self.x = None
        self.y = None
        self.orient = ""


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = ""
        self.direction = ""
        self.use = ""
        self.shapes = []
        self.status = ""
        self.x = None
        self.y = None
        self.orient = "N"


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.layers = {}
        self.vias = {}
        self.use = ""


class Design:
    def __init__(self):
        self.name = ""
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}
        self.via_layers = {}

    def um(self, value):
        return value / self.units


def _statements(lines):
    """Yield each DEF statement of a section as a list of words."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            elif word.endswith(";") and not word.startswith("("):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        raise ReadError("a statement is not ended by ';'")


def read_def(path):
    if not os.path.isfile(path):
        raise ReadError(f"DEF file {path} does not exist")
    design = Design()
    with open(path) as handle:
        lines = handle.readlines()

    sections = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if not words:
            index += 1
            continue
        key = words[0]
        if key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
            end = index + 1
            while end < len(lines) and not lines[end].startswith("END " + key):
                end += 1
            if end == len(lines):
                raise ReadError(f"section {key} has no END")
            sections[key] = (int(words[1]), lines[index + 1:end])
            index = end + 1
            continue
        if key == "DESIGN":
            design.name = words[1]
        elif key == "UNITS":
            design.units = int(words[3])
        elif key == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                raise ReadError("DIEAREA is not a rectangle")
            design.die = tuple(numbers)
        elif key == "ROW":
            design.rows.append(_row(words))
        index += 1

    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise ReadError(f"DEF has no {name} section")
    if design.units is None or design.die is None:
        raise ReadError("DEF has no UNITS or DIEAREA")
    if not design.rows:
        raise ReadError("DEF has no ROW")

    if "VIAS" in sections:
        _vias(design, sections["VIAS"][1])
    _components(design, *sections["COMPONENTS"])
    _pins(design, *sections["PINS"])
    _nets(design, *sections["NETS"])
    if "SPECIALNETS" in sections:
        _special_nets(design, sections["SPECIALNETS"][1])
    return design


def _row(words):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    try:
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x = int(words[11]) if len(words) > 11 else 0
        step_y = int(words[12]) if len(words) > 12 else 0
    except (IndexError, ValueError):
        raise ReadError("unparsed ROW: " + " ".join(words))
    return {"name": words[1], "site": words[2], "x": x, "y": y,
            "count_x": count_x, "count_y": count_y, "step_x": step_x, "step_y": step_y}


def _vias(design, lines):
    for words in _statements(lines):
        if words[0] != "-":
            raise ReadError("unparsed VIA: " + " ".join(words[:6]))
        layers = set()
        for position, word in enumerate(words):
            if word in ("RECT", "POLYGON") and position + 1 < len(words):
                layers.add(words[position + 1])
            elif word == "LAYERS":
                layers.update(words[position + 1:position + 4])
        design.via_layers[words[1]] = layers


def _placement(words, target):
    for position, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and position + 5 < len(words):
            target.status = word
            target.x = int(words[position + 2])
            target.y = int(words[position + 3])
            target.orient = words[position + 5]
            if target.orient not in ORIENTATIONS:
                raise ReadError("unparsed placement: " + " ".join(words))
        elif word == "UNPLACED":
            target.status = word


def _components(design, count, lines):
    for words in _statements(lines):
        if words[0] != "-" or len(words) < 3:
            raise ReadError("unparsed component: " + " ".join(words))
        component = Component(unescape(words[1]), words[2])
        _placement(words, component)
        design.components[component.name] = component
    if len(design.components) != count:
        raise ReadError(f"COMPONENTS announces {count}, read {len(design.components)}")


def _pins(design, count, lines):
    for words in _statements(lines):
        if words[0] != "-":
            raise ReadError("unparsed pin: " + " ".join(words))
        pin = Pin(words[1])
        layer = None
        position = 2
        while position < len(words):
            word = words[position]
            if word == "NET":
                pin.net = unescape(words[position + 1])
            elif word == "DIRECTION":
                pin.direction = words[position + 1]
            elif word == "USE":
                pin.use = words[position + 1]
            elif word == "LAYER":
                layer = words[position + 1]
                numbers = [int(value) for value in words[position + 2:position + 12]
                           if re.fullmatch(r"-?\d+", value)][:4]
                if len(numbers) != 4:
                    raise ReadError("unparsed pin shape: " + " ".join(words))
                pin.shapes.append((layer, numbers))
            position += 1
        _placement(words, pin)
        design.pins[pin.name] = pin
    if len(design.pins) != count:
        raise ReadError(f"PINS announces {count}, read {len(design.pins)}")


def _nets(design, count, lines):
    for words in _statements(lines):
        if words[0] != "-":
            raise ReadError("unparsed net: " + " ".join(words[:8]))
        net = Net(unescape(words[1]))
        position = 2
        routing = False
        while position < len(words):
            word = words[position]
            if word == "(" and not routing:
                if position + 3 >= len(words) or words[position + 3] != ")":
                    raise ReadError("unparsed connection in net " + net.name)
                owner, terminal = words[position + 1], words[position + 2]
                if owner == "PIN":
                    net.connections.append(("PIN", terminal))
                else:
                    net.connections.append((unescape(owner), terminal))
                position += 4
                continue
            if word == "+":
                routing = False
                if position + 1 < len(words) and words[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    routing = True
                    layer = words[position + 2]
                    net.layers[layer] = net.layers.get(layer, 0) + 1
                    position += 3
                    continue
                if position + 2 < len(words) and words[position + 1] == "USE":
                    net.use = words[position + 2]
            elif routing and word == "NEW":
                layer = words[position + 1]
                net.layers[layer] = net.layers.get(layer, 0) + 1
                position += 2
                continue
            elif routing and word not in ("(", ")", "*", "MASK", "RECT", "VIRTUAL") \
                    and not re.fullmatch(r"-?\d+", word) and not word.startswith("TAPER") \
                    and word not in ("STYLE", "SHAPE"):
                net.vias[word] = net.vias.get(word, 0) + 1
            position += 1
        design.nets[net.name] = net
    if len(design.nets) != count:
        raise ReadError(f"NETS announces {count}, read {len(design.nets)}")


def _special_nets(design, lines):
    for words in _statements(lines):
        name = unescape(words[1])
        layers = design.special_layers.setdefault(name, {})
        for position, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and position + 2 < len(words):
                layer = words[position + 1]
                try:
                    width = int(words[position + 2])
                except ValueError:
                    continue
                shape = ""
                if position + 5 < len(words) and words[position + 3] == "+" and words[position + 4] == "SHAPE":
                    shape = words[position + 5]
                layers.setdefault(layer, []).append((width, shape))


# =====================================================================
# Geometry
# =====================================================================

def placed_box(x, y, orient, width, height):
    """Box of a placed object whose origin is (x, y), in the same units."""
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform_rect(rect, orient, width, height):
    """A rectangle of a master, in the master's frame, after orientation."""
    x1, y1, x2, y2 = rect
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    else:
        raise ReadError(f"orientation {orient} is not upright")
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(design):
    """Bounding box of the rows, which is the core area."""
    heights = sorted({row["y"] for row in design.rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    if not steps:
        raise ReadError("the rows give no row height")
    height = min(steps)
    x_low = min(row["x"] for row in design.rows)
    x_high = max(row["x"] + row["count_x"] * row["step_x"] for row in design.rows)
    return (x_low, heights[0], x_high, heights[-1] + height)


# =====================================================================
# Make settings
# =====================================================================

def read_make_settings(paths):
    """Last assignment of each variable over the given make files."""
    settings = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReadError(f"settings file {path} does not exist")
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            match = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|=)\s*(.*)$", line)
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in settings:
                continue
            settings[name] = value.strip()
    return settings
