#!/usr/bin/env python3
# =====================================================================
# check_views.py : hand-off views against the layout and budgets
# =====================================================================

import argparse
import hashlib
import math
import os
import re
import sys

import layout_reader
import scan_chains
from check_floorplan import read_north_order
from check_report import Report, run
from layout_reader import ReadError

# Port budgets of each mode (interface specification, sections 1 and 5),
# in ps from the mean clock arrival at the registers, with the clock
# uncertainty and port load of the constraints. The shift views are
# judged at the scan ports, whose last chain runs on ring_clk.
PORT_GROUPS = {
    "func": {
        "stream_in":     {"clock": "clk",      "direction": "input",  "max": 500.0,  "min": 0.0},
        "stream_out":    {"clock": "clk",      "direction": "output", "max": 625.0,  "min": 0.0},
        "ring_in":       {"clock": "ring_clk", "direction": "input",  "max": 4500.0, "min": 0.0},
        "ring_out":      {"clock": "ring_clk", "direction": "output", "max": 4500.0, "min": 0.0},
    },
    "shift": {
        "scan_in":       {"clock": "clk",      "direction": "input",  "max": 2000.0, "min": 0.0},
        "scan_in_ring":  {"clock": "ring_clk", "direction": "input",  "max": 2000.0, "min": 0.0},
        "scan_out":      {"clock": "clk",      "direction": "output", "max": 2000.0, "min": 0.0},
        "scan_out_ring": {"clock": "ring_clk", "direction": "output", "max": 2000.0, "min": 0.0},
    },
}
# The func period of clk is the speed grade's, as the constraints take it.
FUNC_PERIOD         = os.environ.get("CLK_PERIOD_PS")
if FUNC_PERIOD is None:
    sys.exit("check_views: CLK_PERIOD_PS (the speed grade's clk period in ps) is not set")
PERIODS             = {"func":  {"clk": float(FUNC_PERIOD), "ring_clk": 10000.0},
                       "shift": {"clk": 10000.0, "ring_clk": 10000.0}}
RING_CHAIN          = 7
SETUP_UNCERTAINTY   = 38.0
HOLD_UNCERTAINTY    = 8.0
PORT_LOAD_FF        = 10.0

# The model's delay arcs carry no derate, and the parent's own derates
# apply to them as to any cell. The block's are used here. Its check
# arcs already hold the derates of the paths inside.
EARLY_DERATE        = 0.95
LATE_DERATE         = 1.05

# The model and the block agree to the rounding, but at an output the
# model has no clock reconvergence credit between the launching register
# and the reference register. Its slack there may lie below the block's
# by up to the early to late spread at the reference register.
ROUNDING_PS         = 1.0
POSITION_TOLERANCE  = 1
SIZE_TOLERANCE_UM   = 0.0005

CORNERS             = ("slow", "fast")
MODES               = ("func", "shift")
EXTRACTIONS         = ("SS", "TT", "FF")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder written by make views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--north", required=True, help="north edge pin order")
    parser.add_argument("--lef")
    parser.add_argument("--lib-slow")
    parser.add_argument("--lib-fast")
    parser.add_argument("--lib-shift-slow")
    parser.add_argument("--lib-shift-fast")
    parser.add_argument("--gds")
    parser.add_argument("--manifest")
    parser.add_argument("--scan")
    parser.add_argument("--cell-lef", nargs="+", required=True,
                        help="the kit's cell and macro LEF files, for the scan chains")
    parser.add_argument("--grade-sdc", nargs=2, action="append", required=True, metavar=("STEM", "PERIOD_PS"),
                        help="func constraints of a speed grade, by the stem of the view's name, and its clk period")
    parser.add_argument("--sdc", nargs=2, action="append", default=[], metavar=("STEM", "PATH"),
                        help="a copy that stands in for the constraints view of that stem")
    parser.add_argument("--pending")
    return parser.parse_args()


def group_of(name, direction, mode):
    if mode == "shift":
        match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
        if match is None:
            return None
        return f"scan_{match.group(1)}" + ("_ring" if int(match.group(2)) == RING_CHAIN else "")
    if name.startswith("s_axis_"):
        return "stream_in" if direction == "input" else "stream_out"
    if name.startswith("m_axis_"):
        return "stream_out" if direction == "output" else "stream_in"
    if name.startswith("ring_in_"):
        return "ring_in"
    if name.startswith("ring_out_"):
        return "ring_out"
    return None


def listed(names, count=4):
    names = list(names)
    return ", ".join(names[:count]) + (" ..." if len(names) > count else "")


# =====================================================================
# Liberty
# =====================================================================

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def _tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token


def read_liberty(path):
    if not os.path.isfile(path):
        raise ReadError(f"Liberty file {path} does not exist")
    with open(path) as handle:
        tokens = list(_tokens(handle.read()))
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statement():
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            words = []
            position += 1
            while tokens[position] != ";":
                words.append(value(tokens[position]))
                position += 1
            position += 1
            return name, " ".join(words)
        if tokens[position] != "(":
            raise ReadError(f"unparsed Liberty statement at {name} {tokens[position]} in {path}")
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(value(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            group = Group(name, arguments)
            position += 1
            while tokens[position] != "}":
                child = statement()
                if isinstance(child, Group):
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(child[0], child[1])
            position += 1
            return group
        if position < len(tokens) and tokens[position] == ";":
            position += 1
        return name, arguments

    try:
        library = statement()
    except IndexError:
        raise ReadError(f"Liberty file {path} ends inside a group")
    if not isinstance(library, Group) or library.kind != "library":
        raise ReadError(f"{path} does not hold a library group")
    return library


def numbers(text):
    return [float(word) for word in re.split(r"[,\s]+", text.strip()) if word]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name())
        self.variables = []
        self.indices = []
        for axis in (1, 2, 3):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            own = group.attributes.get(f"index_{axis}")
            index = numbers(own if isinstance(own, str) else " ".join(own)) if own else None
            if index is None and template and f"index_{axis}" in template.attributes:
                index = numbers(" ".join(template.attributes[f"index_{axis}"]))
            if variable is None and index is None:
                break
            self.variables.append(variable)
            self.indices.append(index or [0.0])
        rows = group.attributes.get("values")
        if rows is None:
            raise ReadError(f"table {group.kind} has no values")
        self.values = [numbers(row) for row in (rows if isinstance(rows, list) else [rows])]
        if group.name() == "scalar" or not self.variables:
            self.variables, self.indices = [], []

    def at(self, point):
        """Bilinear look-up, extrapolated past the table's edge as the timer does."""
        if not self.variables:
            return self.values[0][0]
        positions = [point.get(variable, 0.0) for variable in self.variables]
        if len(self.variables) == 1:
            return _interpolate(self.indices[0], self.values[0] if len(self.values) == 1
                                else [row[0] for row in self.values], positions[0])
        column = [_interpolate(self.indices[1], row, positions[1]) for row in self.values]
        return _interpolate(self.indices[0], column, positions[0])


def _interpolate(index, values, position):
    if len(index) != len(values):
        raise ReadError(f"a table has {len(values)} values against an index of {len(index)}")
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and position > index[upper]:
        upper += 1
    low, high = index[upper - 1], index[upper]
    share = (position - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


class LibertyPort:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.arcs = []
        self.clock = False
        self.capacitance = 0.0


def liberty_cell(library, design):
    cells = library.children("cell")
    if [cell.name() for cell in cells] != [design]:
        raise ReadError(f"library {library.name()} holds cells {[cell.name() for cell in cells]}, not {design} alone")
    templates = {group.name(): group for group in library.groups if group.kind.endswith("_template")}
    ports = {}

    def add(group, inherited):
        direction = group.attributes.get("direction", inherited)
        port = LibertyPort(group.name(), direction)
        port.clock = group.attributes.get("clock") == "true"
        try:
            port.capacitance = float(group.attributes.get("capacitance", 0.0))
        except ValueError:
            raise ReadError(f"pin {group.name()} has an unreadable capacitance")
        for timing in group.children("timing"):
            tables = {child.kind: Table(child, templates) for child in timing.groups}
            port.arcs.append({"type": timing.attributes.get("timing_type", "combinational"),
                              "related": timing.attributes.get("related_pin", ""),
                              "early": "sdf_cond" in timing.attributes,
                              "tables": tables})
        ports[port.name] = port

    for pin in cells[0].children("pin"):
        add(pin, "")
    for bus in cells[0].children("bus"):
        members = bus.children("pin")
        if not members:
            raise ReadError(f"bus {bus.name()} of {design} has no pin")
        for pin in members:
            add(pin, bus.attributes.get("direction", ""))
    if not ports:
        raise ReadError(f"cell {design} has no pin")
    return ports


# =====================================================================
# Netlist and port timing
# =====================================================================

def netlist_ports(path, design):
    if not os.path.isfile(path):
        raise ReadError(f"netlist {path} does not exist")
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["module"]:
                inside = words[1].split("(")[0] == design
                continue
            if not inside:
                continue
            if words[:1] == ["endmodule"]:
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(low) <= int(high) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(input|output|inout)\b", line):
                raise ReadError(f"unparsed port line in {path}: {line.strip()}")
    if not ports:
        raise ReadError(f"module {design} in {path} declares no port")
    return ports


def read_port_timing(path):
    if not os.path.isfile(path):
        raise ReadError(f"port timing report {path} does not exist")
    references = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "reference" and len(words) == 5:
                if words[1] in references:
                    raise ReadError(f"{path} gives {words[1]} more than one reference register")
                references[words[1]] = (words[2], float(words[3]), float(words[4]))
            elif words[0] == "port" and len(words) == 5:
                ports[words[1]] = (words[2], float(words[3]), float(words[4]))
            else:
                raise ReadError(f"unparsed line in {path}: {line.strip()}")
    if not references or not ports:
        raise ReadError(f"{path} holds no reference register or no port")
    return references, ports


# =====================================================================
# Files and provenance
# =====================================================================

def view_stems():
    """Timing views by mode and corner. The func views carry no mode in their names."""
    return [corner if mode == "func" else f"{mode}_{corner}" for mode in MODES for corner in CORNERS]


def sdc_stems(grades):
    """Constraints views: one for each mode, and the func constraints of every speed grade."""
    return list(MODES) + [stem for stem in grades if stem not in MODES]


def view_files(design, grades):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.def", f"{design}.odb"]
    names += [f"{design}_{stem}.lib" for stem in view_stems()]
    names += [f"{design}_{stem}.sdc" for stem in sdc_stems(grades)]
    names += [f"{design}_{corner}.spef" for corner in EXTRACTIONS]
    names += [f"{design}_scan.txt"]
    names += [f"timing/{design}_{stem}_ports.txt" for stem in view_stems()]
    return names


def check_files(report, folder, design, grades):
    names = view_files(design, grades) + [f"{design}.manifest"]
    missing = [name for name in names if not os.path.isfile(os.path.join(folder, name))]
    empty = [name for name in names if name not in missing and os.path.getsize(os.path.join(folder, name)) == 0]
    report.item("files", not missing and not empty,
                f"{len(names) - len(missing) - len(empty)} of {len(names)} view files present and not empty"
                + (f", missing {listed(missing)}" if missing else "") + (f", empty {listed(empty)}" if empty else ""))

    spef_designs = {}
    for corner in EXTRACTIONS:
        path = os.path.join(folder, f"{design}_{corner}.spef")
        if os.path.isfile(path):
            with open(path, errors="replace") as handle:
                head = handle.read(4096)
            match = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
            spef_designs[corner] = match.group(1) if match else "none"
    wrong = [f"{corner} names {name}" for corner, name in spef_designs.items() if name != design]
    report.item("spef_corners", len(spef_designs) == len(EXTRACTIONS) and not wrong,
                f"parasitics for {', '.join(spef_designs) or 'no corner'} of the extraction corners "
                f"{', '.join(EXTRACTIONS)}" + (f", {listed(wrong)}" if wrong else f", each of {design}"))

    stems = sdc_stems(grades)
    modes = {}
    for stem in stems:
        path = os.path.join(folder, f"{design}_{stem}.sdc")
        if os.path.isfile(path):
            with open(path) as handle:
                text = handle.read()
            modes[stem] = sorted(set(re.findall(r"create_clock -name (\S+)", text)))
    wrong = [f"{stem} creates {clocks}" for stem, clocks in modes.items()
             if clocks != sorted(PERIODS[stem if stem in MODES else "func"])]
    report.item("sdc_modes", len(modes) == len(stems) and not wrong,
                f"constraints {', '.join(modes) or 'none'} of {', '.join(stems)}"
                + (f", {listed(wrong)}" if wrong else ", each creating clk and ring_clk"))


def check_manifest(report, folder, design, grades, path):
    if not os.path.isfile(path):
        report.item("manifest", False, f"{path} does not exist")
        return
    fields = {}
    hashes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            if re.fullmatch(r"[0-9a-f]{64}", words[0]) and len(words) == 2:
                hashes[words[1].strip()] = words[0]
            elif words[0] in ("design", "commit", "tree", "run", "layout", "stamp") and len(words) == 2:
                fields[words[0]] = words[1].strip()
            else:
                raise ReadError(f"unparsed line in {path}: {line.strip()}")
    problems = [f"no {field}" for field in ("design", "commit", "tree", "run") if field not in fields]
    if "commit" in fields and not re.fullmatch(r"[0-9a-f]{40}", fields["commit"]):
        problems.append(f"commit {fields['commit']} is no hash")
    if fields.get("design", design) != design:
        problems.append(f"design {fields['design']}")
    unlisted = [name for name in view_files(design, grades) if name not in hashes]
    differ = []
    for name, digest in sorted(hashes.items()):
        file = os.path.join(folder, name)
        if not os.path.isfile(file):
            differ.append(f"{name} missing")
            continue
        sha = hashlib.sha256()
        with open(file, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            differ.append(f"{name} differs")
    report.item("manifest", not problems and not unlisted and not differ,
                f"{len(hashes)} files hashed at commit {fields.get('commit', 'none')[:12]} "
                f"(tree {fields.get('tree', 'unknown')}, run {fields.get('run', 'unknown')})"
                + (f", {listed(problems)}" if problems else "")
                + (f", unlisted {listed(unlisted)}" if unlisted else "")
                + (f", {len(differ)} not as hashed ({listed(differ)})" if differ else ""))


# =====================================================================
# Abstract and GDS
# =====================================================================

TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
         "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def def_pin_rects(design, pin):
    """Pin shapes as (layer, box) in DEF units from the die's lower left corner."""
    if pin.x is None:
        return []
    rects = []
    for layer, (x1, y1, x2, y2) in pin.shapes:
        corners = [TURNS[pin.orient](x, y) for x, y in ((x1, y1), (x2, y2))]
        xs = [pin.x + x - design.die[0] for x, _ in corners]
        ys = [pin.y + y - design.die[1] for _, y in corners]
        rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return sorted(rects)


def lef_origin(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["ORIGIN"]:
                return float(words[1]), float(words[2])
    return 0.0, 0.0


def check_abstract(report, design_name, layout, lef_path, north):
    library = layout_reader.read_lef([lef_path])
    names = sorted(library.masters)
    master = library.masters.get(design_name)
    report.item("lef_macro", names == [design_name] and master.kind.startswith("BLOCK"),
                f"macros {listed(names)}, class {master.kind if master else 'none'}; {design_name} alone of class BLOCK expected")
    if master is None:
        raise ReadError(f"{lef_path} has no macro {design_name}")
    units = layout.units
    origin_x, origin_y = lef_origin(lef_path)
    die_width = layout.um(layout.die[2] - layout.die[0])
    die_height = layout.um(layout.die[3] - layout.die[1])
    report.item("lef_size", master.width is not None and abs(master.width - die_width) <= SIZE_TOLERANCE_UM
                and abs(master.height - die_height) <= SIZE_TOLERANCE_UM,
                f"SIZE {master.width} BY {master.height} um, die {die_width:.3f} x {die_height:.3f} um")

    lef_pins = set(master.pins)
    def_pins = set(layout.pins)
    missing = sorted(def_pins - lef_pins)
    extra = sorted(lef_pins - def_pins)
    turned = sorted(name for name in lef_pins & def_pins if master.pins[name] != layout.pins[name].direction)
    report.item("lef_pins", not missing and not extra and not turned,
                f"{len(lef_pins)} pins in the abstract, {len(def_pins)} in the DEF"
                + (f", {len(missing)} missing ({listed(missing)})" if missing else "")
                + (f", {len(extra)} extra ({listed(extra)})" if extra else "")
                + (f", {len(turned)} of another direction ({listed(turned)})" if turned else ""))

    shared = sorted(lef_pins & def_pins)
    lef_rects = {}
    for name in shared:
        lef_rects[name] = sorted((layer, tuple(round((value - offset) * units) for value, offset in
                                               zip(rect, (-origin_x, -origin_y, -origin_x, -origin_y))))
                                 for layer, rect in master.pin_shapes[name])
    def_rects = {name: def_pin_rects(layout, layout.pins[name]) for name in shared}
    layers = [f"{name} on {'/'.join(sorted({layer for layer, _ in lef_rects[name]})) or 'nothing'}"
              for name in shared if {layer for layer, _ in lef_rects[name]} != {layer for layer, _ in def_rects[name]}]
    report.item("lef_pin_layers", not layers and bool(shared),
                f"{len(shared) - len(layers)} of {len(shared)} pins on the DEF's layers"
                + (f", {listed(layers)}" if layers else ""))

    moved = []
    for name in shared:
        first, second = lef_rects[name], def_rects[name]
        if len(first) != len(second) or any(
                layer_a != layer_b or max(abs(a - b) for a, b in zip(box_a, box_b)) > POSITION_TOLERANCE
                for (layer_a, box_a), (layer_b, box_b) in zip(first, second)):
            where = first[0][1] if first else None
            moved.append(f"{name} at {tuple(round(value / units, 3) for value in where) if where else 'nothing'}, "
                         f"DEF {tuple(round(value / units, 3) for value in second[0][1]) if second else 'nothing'}")
    report.item("lef_pin_positions", not moved and bool(shared),
                f"{len(shared) - len(moved)} of {len(shared)} pins with every shape where the DEF has it "
                f"(within {POSITION_TOLERANCE} nm)" + (f", moved: {listed(moved, 2)}" if moved else ""))

    top = round(master.height * units)
    on_north = sorted(((box[0] + box[2]) / 2, name) for name in shared for _, box in lef_rects[name][:1]
                      if abs(box[3] - top) <= POSITION_TOLERANCE and layout.pins[name].use not in ("POWER", "GROUND"))
    actual = [name for _, name in on_north]
    wrong = [index for index, (want, got) in enumerate(zip(north, actual)) if want != got]
    text = f"{len(actual)} pins on the north edge of the abstract, {len(north)} in the order file"
    if wrong or len(actual) != len(north):
        first = wrong[0] if wrong else min(len(actual), len(north))
        text += (f", first difference at {first} ({north[first] if first < len(north) else 'nothing'} expected, "
                 f"{actual[first] if first < len(actual) else 'nothing'} found)")
    else:
        text += ", in the file's order west to east"
    report.item("lef_north_order", not wrong and len(actual) == len(north), text)
    return master


def check_gds(report, design_name, gds_path, master):
    import klayout.db as db
    if not os.path.isfile(gds_path):
        raise ReadError(f"GDS file {gds_path} does not exist")
    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    report.item("gds_top_cell", tops == [design_name],
                f"top cells {listed(tops)}, {design_name} alone expected")
    cell = layout.cell(design_name)
    if cell is None:
        report.item("gds_bbox", False, f"no cell {design_name} in {gds_path}")
        return
    box = cell.dbbox()
    wanted = (0.0, 0.0, master.width, master.height)
    found = (box.left, box.bottom, box.right, box.top)
    report.item("gds_bbox", all(abs(a - b) <= SIZE_TOLERANCE_UM for a, b in zip(found, wanted)),
                f"bounding box ({found[0]:.4f}, {found[1]:.4f}) to ({found[2]:.4f}, {found[3]:.4f}) um, "
                f"the abstract's outline (0, 0) to ({master.width}, {master.height})")


# =====================================================================
# Scan chains
# =====================================================================

SCAN_SUMMARY = ("chain", "scan_in", "scan_out", "clock", "length", "inversions", "polarity_out")
SCAN_ELEMENTS = ("chain", "element", "position", "polarity", "cell", "instance")
SCAN_CHAINS = 8


def read_scan_view(path):
    """Summary of each chain and its elements in shift order, as the view gives them."""
    if not os.path.isfile(path):
        raise ReadError(f"scan view {path} does not exist")
    summary = {}
    elements = {}
    table = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if tuple(words) not in (SCAN_SUMMARY, SCAN_ELEMENTS):
                    raise ReadError(f"unknown table heading at line {number} of {path}: {line.strip()}")
                table = tuple(words)
            elif table == SCAN_SUMMARY and len(words) == len(SCAN_SUMMARY) and words[0].isdigit():
                summary[int(words[0])] = tuple(words[1:])
            elif table == SCAN_ELEMENTS and len(words) == len(SCAN_ELEMENTS) and words[0].isdigit():
                elements.setdefault(int(words[0]), []).append(tuple(words[1:]))
            else:
                raise ReadError(f"unparsed line {number} of {path}: {line.strip()}")
    if not summary or not elements:
        raise ReadError(f"scan view {path} holds no chain")
    return summary, elements


def check_scan_view(report, layout, library, path):
    summary, elements = read_scan_view(path)
    connectivity = scan_chains.Connectivity(layout, library)
    chains = scan_chains.trace_chains(connectivity, SCAN_CHAINS)
    broken = [f"chain {chain.number} {chain.error}" for chain in chains if chain.error]
    if broken:
        report.item("scan_chains", False, f"the layout's chains do not trace: {broken[0]}")
        return

    traced = {}
    for chain in chains:
        rows = [(kind, position, "-" if parity else "+", cell, name)
                for kind, position, parity, cell, name in scan_chains.chain_elements(connectivity, chain)]
        inversions = sum(row[0] in ("flop", "inverter") for row in rows)
        clocks = scan_chains.chain_clocks(connectivity, chain)
        traced[chain.number] = (rows, (f"scan_in[{chain.number}]", chain.end, clocks, str(len(chain.flops)),
                                       str(inversions), "-" if chain.out_parity else "+"))

    differ = [f"chain {number} is {' '.join(summary.get(number, ('missing',)))}, the layout gives {' '.join(row)}"
              for number, (_, row) in sorted(traced.items()) if summary.get(number) != row]
    differ += [f"chain {number} is not in the layout" for number in sorted(set(summary) - set(traced))]
    report.item("scan_chains", not differ,
                f"{len(traced)} chains of {sum(int(row[3]) for _, row in traced.values())} flops in the layout, "
                f"{len(differ)} whose ports, clock, length, inversions or scan_out polarity differ in the view"
                + (f" ({differ[0]})" if differ else ""))

    # Flop order, then every element of the path with its polarity
    misplaced = []
    for number, (rows, _) in sorted(traced.items()):
        wanted = [row[4] for row in rows if row[0] == "flop"]
        found = [row[4] for row in elements.get(number, []) if row[0] == "flop"]
        for position in range(max(len(wanted), len(found))):
            if position >= len(wanted) or position >= len(found) or wanted[position] != found[position]:
                misplaced.append(f"chain {number} position {position} holds "
                                 f"{found[position] if position < len(found) else 'nothing'} in the view, "
                                 f"{wanted[position] if position < len(wanted) else 'nothing'} in the layout")
                break
    report.item("scan_order", not misplaced,
                f"{len(traced) - len(misplaced)} of {len(traced)} chains with their flops in the layout's order"
                + (f" ({misplaced[0]})" if misplaced else ""))

    unlike = []
    for number, (rows, _) in sorted(traced.items()):
        found = elements.get(number, [])
        for index in range(max(len(rows), len(found))):
            want = rows[index] if index < len(rows) else None
            got = found[index] if index < len(found) else None
            if want != got:
                unlike.append(f"chain {number} element {index} is {' '.join(got) if got else 'missing'} in the view, "
                              f"{' '.join(want) if want else 'missing'} in the layout")
                break
    report.item("scan_path", not unlike,
                f"{sum(len(rows) for rows, _ in traced.values())} ports, path cells and flops in the layout, "
                f"{len(unlike)} chains whose elements, cells or polarities differ in the view"
                + (f" ({unlike[0]})" if unlike else ""))


# =====================================================================
# Liberty pins and timing
# =====================================================================

def check_liberty_pins(report, stem, ports, netlist):
    missing = sorted(set(netlist) - set(ports))
    extra = sorted(set(ports) - set(netlist))
    turned = sorted(name for name in set(ports) & set(netlist) if ports[name].direction != netlist[name])
    report.item(f"lib_{stem}_pins", not missing and not extra and not turned,
                f"{len(ports)} pins in the model, {len(netlist)} ports in the netlist"
                + (f", {len(missing)} missing ({listed(missing)})" if missing else "")
                + (f", {len(extra)} extra ({listed(extra)})" if extra else "")
                + (f", {len(turned)} of another direction ({listed(turned)})" if turned else ""))


def arc_value(port, clock, kinds, pick, point):
    """Worst value over the port's arcs of the given types from clock, or None."""
    values = []
    for arc in port.arcs:
        if arc["related"] != clock or arc["type"] not in kinds:
            continue
        for name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            if name in arc["tables"]:
                values.append((arc, arc["tables"][name].at(point)))
    if not values:
        return None
    return pick(values)


def clock_to_output(port, clock, early):
    """Late or early clock-to-output at the budget's load. The model gives early times in the arc with an sdf_cond."""
    arcs = [arc for arc in port.arcs if arc["related"] == clock and arc["type"] == "rising_edge"]
    if not arcs:
        return None
    if len(arcs) == 2 and arcs[0]["early"] != arcs[1]["early"]:
        arcs = [arc for arc in arcs if arc["early"] == early]
    # The timer reads an output's table at the net's whole load, the
    # budget's load plus the pin's own capacitance, which is the part of
    # the port net inside the block.
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": PORT_LOAD_FF + port.capacitance}
    values = [arc["tables"][name].at(point) for arc in arcs for name in ("cell_rise", "cell_fall")
              if name in arc["tables"]]
    if not values:
        return None
    return min(values) if early else max(values)


def model_slack(port, mode, group, reference, check):
    """Slack of a port at its budget, from the model and the reference register's early and late arrival."""
    budget = PORT_GROUPS[mode][group]
    clock = budget["clock"]
    period = PERIODS[mode][clock]
    _, early, late = reference
    constraint = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    if budget["direction"] == "input":
        if check == "setup":
            value = arc_value(port, clock, ("setup_rising",), lambda found: max(found, key=lambda item: item[1]), constraint)
            return None if value is None else period - SETUP_UNCERTAINTY - budget["max"] - late - value[1]
        value = arc_value(port, clock, ("hold_rising",), lambda found: max(found, key=lambda item: item[1]), constraint)
        return None if value is None else early + budget["min"] - value[1] - HOLD_UNCERTAINTY
    if check == "setup":
        delay = clock_to_output(port, clock, early=False)
        return None if delay is None else period - SETUP_UNCERTAINTY - budget["max"] + early - LATE_DERATE * delay
    delay = clock_to_output(port, clock, early=True)
    return None if delay is None else EARLY_DERATE * delay - late + budget["min"] - HOLD_UNCERTAINTY


def check_liberty_latency(report, stem, mode, ports, references):
    for clock in sorted(PERIODS[mode]):
        port = ports.get(clock)
        if clock not in references:
            report.item(f"lib_{stem}_latency_{clock}", False, f"the port timing report gives no reference register for {clock}")
            continue
        pin, early, late = references[clock]
        point = {"input_net_transition": 0.0}
        low = high = None
        if port is not None:
            for arc in port.arcs:
                if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in arc["tables"]:
                    value = arc["tables"]["cell_rise"].at(point)
                    if arc["type"] == "min_clock_tree_path":
                        low = EARLY_DERATE * value
                    else:
                        high = LATE_DERATE * value
        inside = (low is not None and high is not None
                  and low - ROUNDING_PS <= early and late <= high + ROUNDING_PS)
        report.item(f"lib_{stem}_latency_{clock}", inside,
                    f"reference register {pin} at {early:.1f} to {late:.1f} ps, the model's derated clock tree "
                    + (f"{low:.1f} to {high:.1f} ps" if low is not None and high is not None else "path missing"))


def views_periods(path, mode):
    """Clock periods (ps) of the constraints that a mode's views were timed with."""
    if not os.path.isfile(path):
        raise ReadError(f"{path} does not exist")
    with open(path) as handle:
        found = {name: float(period)
                 for name, period in re.findall(r"create_clock -name (\S+) -period ([0-9.]+)", handle.read())}
    if sorted(found) != sorted(PERIODS[mode]):
        raise ReadError(f"{path} creates {sorted(found)}, not {sorted(PERIODS[mode])}")
    return found


def sdc_statements(path):
    """The constraints' statements, continued lines joined, without comments."""
    if not os.path.isfile(path):
        raise ReadError(f"{path} does not exist")
    statements = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1].strip() + " "
                continue
            statements.append(pending + line.strip())
            pending = ""
    if pending:
        raise ReadError(f"{path} ends inside a continued line")
    return statements


def period_free(statements, period):
    """Statements with clk's period, in its clock and in the crossings' max delays, as a word."""
    value = f"{period:.4f}"
    return [re.sub(rf"(?<![\w.]){re.escape(value)}(?![\w.])", "PERIOD", statement)
            if statement.startswith(("create_clock -name clk ", "set_max_delay ")) else statement
            for statement in statements]


def check_grade_constraints(report, grades, paths):
    """Each speed grade's func constraints at its own clk period, and otherwise alike."""
    bodies = {}
    for stem, period in grades.items():
        path = paths[stem]
        found = views_periods(path, "func")
        wanted = dict(PERIODS["func"], clk=period)
        wrong = [f"{clock} at {wanted[clock]:g} ps" for clock in sorted(wanted)
                 if abs(found[clock] - wanted[clock]) > 0.001]
        report.item(f"sdc_{stem}_period", not wrong,
                    f"{os.path.basename(path)} creates clk at {found['clk']:g} ps and ring_clk at "
                    f"{found['ring_clk']:g} ps, " + (f"the grade runs {listed(wrong)}" if wrong else "as the grade runs them"))
        bodies[stem] = period_free(sdc_statements(path), found["clk"])

    # The other grades' constraints differ from the func view, at which the
    # models are timed, in the clk period alone, which also bounds the
    # crossings: the same ports, budgets and reference registers.
    for stem in grades:
        if stem == "func":
            continue
        own, other = bodies["func"], bodies[stem]
        missing = sorted(set(own) - set(other))
        extra = sorted(set(other) - set(own))
        changed = sum(statement != plain for statement, plain in
                      zip(other, sdc_statements(paths[stem])))
        report.item(f"sdc_{stem}_alike", not missing and not extra and len(own) == len(other),
                    f"{len(other)} statements, {len(own)} in the func view, alike but for clk's period in "
                    f"{changed} of them" + (f", {len(missing)} missing ({listed(missing, 1)})" if missing else "")
                    + (f", {len(extra)} not in the func view ({listed(extra, 1)})" if extra else ""))


def check_liberty_timing(report, stem, corner, mode, ports, references, timing, timed_periods):
    check = "setup" if corner == "slow" else "hold"
    for group, budget in PORT_GROUPS[mode].items():
        key = f"lib_{stem}_{check}_{group}"
        names = sorted(name for name, (direction, _, _) in timing.items()
                       if group_of(name, direction, mode) == group and direction == budget["direction"])
        if not names:
            report.item(key, False, f"no {group.replace('_', ' ')} port in the port timing report")
            continue
        reference = references.get(budget["clock"])
        if reference is None:
            report.item(key, False, f"no reference register for {budget['clock']}")
            continue
        no_arc = []
        unconstrained = []
        rows = []
        for name in names:
            port = ports.get(name)
            slack = model_slack(port, mode, group, reference, check) if port else None
            # The block was timed at the period of the views' constraints,
            # and its setup slack moves by the difference of the periods.
            shift = PERIODS[mode][budget["clock"]] - timed_periods[budget["clock"]]
            block = timing[name][1] + shift if check == "setup" else timing[name][2]
            if slack is None:
                no_arc.append(name)
            elif not math.isfinite(block):
                unconstrained.append(name)
            else:
                rows.append((slack, block, name))
        if not rows:
            report.item(key, False, f"{len(names)} port{'' if len(names) == 1 else 's'}, none with both an arc and a "
                        f"constrained path" + (f", {len(no_arc)} without an arc from {budget['clock']} ({listed(no_arc)})"
                                               if no_arc else ""))
            continue
        worst = min(rows)
        missed = [name for slack, _, name in rows if slack < 0]
        differences = [(slack - block, name) for slack, block, name in rows]
        below = min(differences)
        above = max(differences)
        allowed = ROUNDING_PS + (reference[2] - reference[1] if budget["direction"] == "output" else 0.0)
        agree = below[0] >= -allowed and above[0] <= ROUNDING_PS
        edge = "setup" if budget["direction"] == "input" and check == "setup" else \
               "clock-to-output" if check == "setup" else "hold"
        text = (f"{len(names)} port{'' if len(names) == 1 else 's'}, worst {edge} slack {worst[0]:+.1f} ps at {worst[2]} by the model "
                f"(block {worst[1]:+.1f} ps), model minus block {below[0]:+.1f} to {above[0]:+.1f} ps "
                f"(allowed {-allowed:+.1f} to {ROUNDING_PS:+.1f})")
        if missed:
            text += f", {len(missed)} miss the budget ({listed(missed)})"
        if no_arc:
            text += f", {len(no_arc)} without an arc from {budget['clock']} ({listed(no_arc)})"
        if unconstrained:
            text += f", {len(unconstrained)} unconstrained in the block ({listed(unconstrained)})"
        report.item(key, not missed and not no_arc and not unconstrained and agree, text)


# =====================================================================
# Main
# =====================================================================

def main():
    arguments = parse_arguments()
    folder = arguments.views
    design = arguments.design
    report = Report("views", arguments.pending)

    def view(name, override=None):
        return override or os.path.join(folder, name)

    grades = {}
    for stem, period in arguments.grade_sdc:
        try:
            grades[stem] = float(period)
        except ValueError:
            raise ReadError(f"the clk period of grade constraints {stem} is no number: {period}")
    if "func" not in grades:
        raise ReadError("no speed grade is given the func constraints view")
    if float(FUNC_PERIOD) not in grades.values():
        raise ReadError(f"no speed grade runs clk at CLK_PERIOD_PS, {FUNC_PERIOD} ps")
    overrides = dict(arguments.sdc)
    unknown = sorted(set(overrides) - set(grades) - set(MODES))
    if unknown:
        raise ReadError(f"--sdc names constraints {', '.join(unknown)}, which are no view")

    print(f"views: {folder}", flush=True)
    check_files(report, folder, design, grades)
    check_manifest(report, folder, design, grades, view(f"{design}.manifest", arguments.manifest))
    check_grade_constraints(report, grades,
                            {stem: view(f"{design}_{stem}.sdc", overrides.get(stem)) for stem in grades})

    layout = layout_reader.read_def(view(f"{design}.def"))
    north = read_north_order(arguments.north)
    master = check_abstract(report, design, layout, view(f"{design}.lef", arguments.lef), north)
    check_gds(report, design, view(f"{design}.gds", arguments.gds), master)
    check_scan_view(report, layout, layout_reader.read_lef(arguments.cell_lef),
                    view(f"{design}_scan.txt", arguments.scan))

    netlist = netlist_ports(view(f"{design}.v"), design)
    for mode in MODES:
        timed_periods = views_periods(view(f"{design}_{mode}.sdc", overrides.get(mode)), mode)
        for corner in CORNERS:
            stem = corner if mode == "func" else f"{mode}_{corner}"
            library = read_liberty(view(f"{design}_{stem}.lib", getattr(arguments, f"lib_{stem}")))
            ports = liberty_cell(library, design)
            references, timing = read_port_timing(view(f"timing/{design}_{stem}_ports.txt"))
            check_liberty_pins(report, stem, ports, netlist)
            check_liberty_latency(report, stem, mode, ports, references)
            check_liberty_timing(report, stem, corner, mode, ports, references, timing, timed_periods)
    return report.finish()


if __name__ == "__main__":
    run("views", main)
