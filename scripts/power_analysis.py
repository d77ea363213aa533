#!/usr/bin/env python3
# =====================================================================
# power_analysis.py : cell power by class, unit, register and lever
# =====================================================================

import argparse
import collections
import json
import math
import os
import re
import statistics
import tomllib

from check_report import Report, run
from layout_reader import ReadError, read_def, read_lef

UNIT_PREFIXES = (
    ("u_merge.g_lane[", "merge lanes"),
    ("u_ingress.", "ingress"),
    ("u_sequencer.", "sequencer"),
    ("u_expander.", "expander"),
    ("u_merge.", "merge"),
    ("u_sorter.", "sorter"),
    ("u_traceback.", "traceback"),
    ("u_ring_node.", "ring node"),
)
UNITS = ("ingress", "sequencer", "expander", "merge", "merge lanes", "sorter", "traceback", "ring node", "top")

SEQUENTIAL  = re.compile(r"(ASYNC_)?(DFF|SDF|DHL|DLL)")
REPEATER    = re.compile(r"(BUF|INV|HB|CKINV)")
DATA_BUFFER = re.compile(r"(BUF|HB)")
PHYSICAL    = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")

LANE = "u_merge.g_lane[*].u_lane."

# Registers that the load rates must cover, each in some group
REQUIRED = (
    "u_ingress.capture_row_q", "u_ingress.row_data_q",
    "u_sequencer.chunk_user_q", "u_sequencer.next_user_q",
    "u_expander.beam_valid", "u_expander.beam_score", "u_expander.beam_hash", "u_expander.beam_state",
    "u_expander.candidate_score", "u_expander.candidate_hash", "u_expander.candidate_parent", "u_expander.lane_score",
    "u_merge.queue_entry", "u_merge.queue_valid",
    LANE + "read_score", LANE + "read_hash", LANE + "compare_score", LANE + "compare_hash",
    LANE + "write_score", LANE + "write_hash", LANE + "hold1_score", LANE + "hold1_hash",
    LANE + "hold2_score", LANE + "hold2_hash", LANE + "stored_score", LANE + "stored_hash",
    "u_sorter.group_entry", "u_sorter.list_entry", "u_sorter.list_valid",
    "u_traceback.row", "u_traceback.skid", "u_traceback.beat", "u_traceback.m_axis_tdata", "u_traceback.users",
    "u_traceback.live", "u_traceback.buffer",
    "u_ring_node.core_read_data_q", "u_ring_node.timesteps_q",
)

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LOAD_FIELDS     = ("clock", "registers", "bits", "parts", "cycles", "gate", "enable", "qualifier", "loaded",
                   "changed", "toggles", "valid_toggles")
SIGNOFF_FIGURES = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw",
                   "workload_ns")
ACTIVITY_LINE   = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

SPLIT_TOLERANCE_MW = 0.001
TOGGLE_TOLERANCE   = 0.05
TOGGLE_MINIMUM     = 100
WINDOW_TOLERANCE   = 1
FIT_MINIMUM        = 100
SCALED_MINIMUM     = 10
FIT_TOLERANCE      = 0.05
RATE_MARGIN        = 0.02
GATE_MINIMUM_BITS  = 8
QUIET_GATE_RATE    = 0.05


# =====================================================================
# Inputs
# =====================================================================

Power = collections.namedtuple("Power", "cell internal switching leakage total")


def read_instances(path):
    """Per-instance power of sign-off's power run, in mW."""
    if not os.path.isfile(path):
        raise ReadError(f"instance power table {path} does not exist")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise ReadError(f"{path}: header {header} is not {INSTANCE_HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_HEADER):
                raise ReadError(f"{path}:{number}: {len(fields)} fields, {len(INSTANCE_HEADER)} expected")
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed power {fields[2:]}")
            if not all(math.isfinite(value) for value in values):
                raise ReadError(f"{path}:{number}: power {fields[2:]} is not finite")
            if fields[0] in rows:
                raise ReadError(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = Power(fields[1], *values)
    if not rows:
        raise ReadError(f"{path} lists no instance")
    return rows


def read_signoff_groups(path):
    """Sign-off's class of each clock and sequential instance."""
    if not os.path.isfile(path):
        raise ReadError(f"sign-off clock log {path} does not exist")
    with open(path, errors="replace") as handle:
        text = handle.read()
    if not re.search(r"^SCRIPT FINISHED$", text, re.M):
        raise ReadError(f"{path} has no SCRIPT FINISHED line")
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[name] = group
    if not groups:
        raise ReadError(f"{path} has no GROUP line")
    return groups


def read_signoff_report(path):
    if not os.path.isfile(path):
        raise ReadError(f"sign-off report {path} does not exist")
    with open(path) as handle:
        data = json.load(handle)
    figures = data.get("figures", {})
    missing = [name for name in SIGNOFF_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ReadError(f"{path} lacks the figures {', '.join(missing)}")
    items = data.get("checks", {}).get("power", {}).get("items", [])
    total = [item.get("text", "") for item in items if item.get("name") == "total"]
    if not total:
        raise ReadError(f"{path} has no power item 'total'")
    return {name: float(figures[name]) for name in SIGNOFF_FIGURES}, total[0]


def read_activity(path):
    """Transitions a second of every pin, as sign-off annotated them."""
    if not os.path.isfile(path):
        raise ReadError(f"activity file {path} does not exist")
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise ReadError(f"{path}:{number}: unparsed activity line")
            try:
                rates[match[1].replace("\\", "")] = float(match[2])
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed rate {match[2]}")
    if not rates:
        raise ReadError(f"{path} sets no activity")
    return rates


def read_activity_clocks(path):
    """{clock: (period in ns, cycles)} of the simulation behind the activity."""
    if not os.path.isfile(path):
        raise ReadError(f"activity run log {path} does not exist")
    with open(path, errors="replace") as handle:
        text = handle.read()
    clocks = {name: (float(period), int(count))
              for name, period, count in re.findall(r"^SIGNOFF clock (\S+) (\S+) (\d+)$", text, re.M)}
    if not clocks:
        raise ReadError(f"{path} has no SIGNOFF clock line")
    return clocks


def read_target(path):
    """The cell power bound of the sign-off configuration's goals."""
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    for goal in data.get("goal", []):
        if goal.get("figure") == "cell_power_mw" and isinstance(goal.get("max"), (int, float)):
            return float(goal["max"])
    raise ReadError(f"{path} has no goal cell_power_mw with a max")


class LoadRates:
    def __init__(self):
        self.groups = {}
        self.end = None
        self.verdicts = []


def read_load_rates(path):
    if not os.path.isfile(path):
        raise ReadError(f"load-rate log {path} does not exist")
    rates = LoadRates()
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("LOAD_RATE "):
                words = line.split()
                fields = _fields(path, number, words[2:], LOAD_FIELDS)
                for key in LOAD_FIELDS[2:]:
                    fields[key] = _count(path, number, key, fields[key])
                fields["registers"] = fields["registers"].split(",")
                if words[1] in rates.groups:
                    raise ReadError(f"{path}:{number}: group {words[1]} is printed twice")
                rates.groups[words[1]] = fields
            elif line.startswith("LOAD_RATE_CYCLES"):
                fields = _fields(path, number, line.split()[1:], ("clk", "ring_clk", "groups"))
                rates.end = {key: _count(path, number, key, value) for key, value in fields.items()}
            elif line.startswith("LOAD_RATE"):
                raise ReadError(f"{path}:{number}: unparsed line {line[:60]!r}")
            elif line.startswith("BENCH "):
                rates.verdicts.append(line)
    return rates


def _fields(path, number, words, names):
    fields = {}
    for word in words:
        key, equals, value = word.partition("=")
        if not equals or key not in names or key in fields or not value:
            raise ReadError(f"{path}:{number}: unparsed field {word[:60]!r}")
        fields[key] = value
    missing = [name for name in names if name not in fields]
    if missing:
        raise ReadError(f"{path}:{number}: lacks the fields {', '.join(missing)}")
    return fields


def _count(path, number, key, value):
    if not re.fullmatch(r"\d+", value):
        raise ReadError(f"{path}:{number}: {key}={value} is not a count")
    return int(value)


# =====================================================================
# Load-rate log
# =====================================================================

def check_load_rates(report, rates, status):
    """Items on the monitor's own log, before the layout is read."""
    passed = status == 0 and "BENCH PASS" in rates.verdicts and not any(
        verdict.startswith("BENCH FAIL") for verdict in rates.verdicts)
    report.item("result", passed, f"simulator exit status {status}, verdicts {rates.verdicts or 'none'}")

    if rates.end is None:
        report.item("groups", False, "no LOAD_RATE_CYCLES line, so the run ended before the monitor reported")
        return
    covered = {register for group in rates.groups.values() for register in group["registers"]}
    missing = [register for register in REQUIRED if register not in covered]
    report.item("groups", rates.end["groups"] == len(rates.groups) and not missing,
                f"{len(rates.groups)} group lines, {rates.end['groups']} announced"
                + (f"; no group counts {', '.join(missing)}" if missing else "; every named register counted"))

    faults = []
    for name, group in rates.groups.items():
        capacity = group["bits"] * group["cycles"]
        expected = rates.end["ring_clk"] if group["clock"] == "ring_clk" else rates.end["clk"]
        if group["clock"] not in ("clk", "ring_clk"):
            faults.append(f"{name} names clock {group['clock']}")
        elif group["cycles"] != expected:
            faults.append(f"{name} counted {group['cycles']} cycles of {expected}")
        if group["parts"] < 1 or group["bits"] % group["parts"]:
            faults.append(f"{name} has {group['bits']} bits in {group['parts']} parts")
        if max(group["gate"], group["loaded"], group["changed"]) > group["cycles"]:
            faults.append(f"{name} counts more gate, load or change cycles than cycles")
        if max(group["enable"], group["qualifier"]) > capacity:
            faults.append(f"{name} counts more loaded bits than bits times cycles")
        if group["valid_toggles"] > group["toggles"]:
            faults.append(f"{name} toggles more on its valid than in all")
    report.item("counts", not faults, faults[0] if faults else f"counts of {len(rates.groups)} groups consistent")


# =====================================================================
# Netlist
# =====================================================================

def cell_kind(master):
    if master.kind.startswith("BLOCK"):
        return "macro"
    if any(master.kind.startswith(kind) for kind in PHYSICAL):
        return "physical"
    if master.name.startswith("ICG"):
        return "gate"
    if SEQUENTIAL.match(master.name):
        return "sequential"
    return "combinational"


class Netlist:
    def __init__(self, design, library):
        self.master = {}
        self.kind = {}
        for name, component in design.components.items():
            self.master[name] = library.master(component.master)
            self.kind[name] = cell_kind(self.master[name])
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.port_net = {}
        self.port_direction = {name: pin.direction for name, pin in design.pins.items()}
        for net in design.nets.values():
            for owner, pin in net.connections:
                if owner == "PIN":
                    if pin not in design.pins:
                        raise ReadError(f"net {net.name} names port {pin}, which PINS lacks")
                    self.port_net[pin] = net.name
                    drives = design.pins[pin].direction == "INPUT"
                else:
                    if owner not in self.master:
                        raise ReadError(f"net {net.name} names instance {owner}, which COMPONENTS lacks")
                    direction = self.master[owner].pins.get(pin)
                    if direction is None:
                        raise ReadError(f"net {net.name} names pin {pin} of {owner}, which {self.master[owner].name} lacks")
                    drives = direction == "OUTPUT"
                    (self.outputs if drives else self.inputs)[owner].append((pin, net.name))
                if drives:
                    if net.name in self.driver:
                        raise ReadError(f"net {net.name} has two drivers")
                    self.driver[net.name] = (owner, pin)
                else:
                    self.loads[net.name].append((owner, pin))


def unit_of(name):
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return "top"


def register_of(flop):
    """u_merge.g_lane[1].u_lane.hold1_hash[3]$_DFF_P_ -> u_merge.g_lane[*].u_lane.hold1_hash"""
    base = re.sub(r"\$.*$", "", flop)
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


# =====================================================================
# Clock tree
# =====================================================================

class ClockTree:
    def __init__(self, netlist, roots):
        self.cells = {}
        self.gates = {}
        self.sinks = {}
        self.source = {}
        self.driven = collections.defaultdict(list)
        self.faults = []
        pending = []
        for root in roots:
            if root not in netlist.port_net:
                raise ReadError(f"clock port {root} drives no net")
            pending.append((root, None, netlist.port_net[root], root))
        while pending:
            root, gate, net, source = pending.pop()
            for owner, pin in netlist.loads.get(net, ()):
                if owner == "PIN":
                    self.faults.append(f"clock {root} reaches output port {pin}")
                    continue
                self.driven[source].append((owner, pin))
                kind = netlist.kind[owner]
                outputs = netlist.outputs.get(owner, [])
                if kind == "gate" and pin == "CLK":
                    self.cells[owner] = (root, gate)
                    self.gates[owner] = (root, gate)
                    pending.extend((root, owner, out, owner) for _, out in outputs)
                elif kind == "combinational" and REPEATER.match(netlist.master[owner].name) and len(outputs) == 1:
                    if owner in self.cells:
                        self.faults.append(f"clock cell {owner} is reached twice")
                        continue
                    self.cells[owner] = (root, gate)
                    pending.append((root, gate, outputs[0][1], owner))
                elif (kind == "sequential" and pin == "CLK") or kind == "macro":
                    if owner in self.sinks and self.sinks[owner] != (root, gate):
                        self.faults.append(f"{owner} takes two clocks")
                    self.sinks[owner] = (root, gate)
                    self.source[owner] = source
                else:
                    self.faults.append(f"clock {root} reaches {owner}/{pin} ({netlist.master[owner].name})")
        for name, kind in netlist.kind.items():
            if kind in ("sequential", "macro") and name not in self.sinks:
                self.faults.append(f"{name} has no clock from a clock port")
        self._leaves = {}

    def leaf_power(self, sink, power):
        """The sink's share of the net that clocks it, with its driving cell, in mW."""
        source = self.source[sink]
        if source not in power:
            return 0.0
        return (power[source].internal + power[source].switching) / len(self.driven[source])

    def leaves(self, source):
        """Flops and macros clocked through source, gates included."""
        if source not in self._leaves:
            found = []
            for owner, _ in self.driven.get(source, ()):
                if owner in self.sinks:
                    found.append(owner)
                elif owner in self.cells:
                    found.extend(self.leaves(owner))
            self._leaves[source] = found
        return self._leaves[source]


# =====================================================================
# Cones
# =====================================================================

def data_order(netlist, data_cells):
    """Data cells, each after the data cells that drive it."""
    feeders = {cell: set() for cell in data_cells}
    for cell in data_cells:
        for _, net in netlist.inputs.get(cell, ()):
            owner = netlist.driver.get(net, ("PIN", ""))[0]
            if owner in feeders:
                feeders[cell].add(owner)
    followers = collections.defaultdict(list)
    for cell, sources in feeders.items():
        for source in sources:
            followers[source].append(cell)
    waiting = {cell: len(sources) for cell, sources in feeders.items()}
    order = [cell for cell, count in waiting.items() if count == 0]
    position = 0
    while position < len(order):
        for follower in followers[order[position]]:
            waiting[follower] -= 1
            if waiting[follower] == 0:
                order.append(follower)
        position += 1
    looped = [cell for cell, count in waiting.items() if count > 0]
    return order, looped


class Cones:
    """Start points behind each data cell and end points ahead of it, as bit sets."""

    def __init__(self, netlist, clocks, endpoint_unit):
        self.data_cells = [name for name, kind in netlist.kind.items()
                           if kind == "combinational" and name not in clocks.cells]
        self.order, self.looped = data_order(netlist, self.data_cells)
        is_data = set(self.data_cells)

        self.start_index = {}
        for name, kind in netlist.kind.items():
            if kind in ("sequential", "macro"):
                self.start_index[name] = len(self.start_index)
        for port, direction in netlist.port_direction.items():
            if direction == "INPUT":
                self.start_index["PIN:" + port] = len(self.start_index)

        self.starts = {}
        for cell in self.order:
            bits = 0
            for _, net in netlist.inputs.get(cell, ()):
                owner, _ = netlist.driver.get(net, ("", ""))
                if owner == "PIN":
                    owner = "PIN:" + netlist.driver[net][1]
                if owner in is_data:
                    bits |= self.starts.get(owner, 0)
                elif owner in self.start_index:
                    bits |= 1 << self.start_index[owner]
            self.starts[cell] = bits

        self.end_index = {}
        for name, kind in netlist.kind.items():
            if kind in ("sequential", "macro", "gate"):
                self.end_index[name] = len(self.end_index)
        for port, direction in netlist.port_direction.items():
            if direction == "OUTPUT":
                self.end_index["PIN:" + port] = len(self.end_index)

        self.ends = {}
        for cell in reversed(self.order):
            bits = 0
            for _, net in netlist.outputs.get(cell, ()):
                for owner, pin in netlist.loads.get(net, ()):
                    if owner == "PIN":
                        owner = "PIN:" + pin
                    if owner in is_data:
                        bits |= self.ends.get(owner, 0)
                    elif owner in self.end_index:
                        bits |= 1 << self.end_index[owner]
            self.ends[cell] = bits

        # An output port belongs to the unit whose registers feed it most.
        self.port_unit = {}
        for end in self.end_index:
            if not end.startswith("PIN:"):
                continue
            net = netlist.port_net.get(end[4:])
            owner = netlist.driver.get(net, ("", ""))[0] if net else ""
            if owner in self.start_index:
                self.port_unit[end] = unit_of(owner)
            elif owner in self.starts:
                votes = collections.Counter(unit_of(start) for start, index in self.start_index.items()
                                            if not start.startswith("PIN:") and self.starts[owner] >> index & 1)
                self.port_unit[end] = votes.most_common(1)[0][0] if votes else None
            else:
                self.port_unit[end] = None

        self.unit_mask = {unit: 0 for unit in UNITS}
        for end, index in self.end_index.items():
            unit = self.port_unit.get(end) if end.startswith("PIN:") else endpoint_unit(end)
            if unit:
                self.unit_mask[unit] |= 1 << index

    def unit_shares(self, cell):
        ends = self.ends.get(cell, 0)
        total = ends.bit_count()
        if not total:
            return {}
        shares = {unit: (ends & mask).bit_count() / total for unit, mask in self.unit_mask.items()}
        return {unit: share for unit, share in shares.items() if share}

    def behind(self, flops, power):
        """Data-cell power downstream of flops, each cell shared by its start points."""
        mask = 0
        for flop in flops:
            mask |= 1 << self.start_index[flop]
        total = 0.0
        for cell, bits in self.starts.items():
            if bits & mask:
                total += power[cell].total * (bits & mask).bit_count() / bits.bit_count()
        return total


# =====================================================================
# Flop model
# =====================================================================

def solve(matrix, vector):
    """Gauss-Jordan solution of a small system, or None if it is singular."""
    size = len(vector)
    rows = [list(row) + [value] for row, value in zip(matrix, vector)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [left - factor * right for left, right in zip(rows[row], rows[column])]
    return [rows[index][size] / rows[index][index] for index in range(size)]


def least_squares(samples):
    """Coefficients of y = sum of c[i] x[i], or None where one comes out below zero."""
    size = len(samples[0][0])
    matrix = [[sum(x[i] * x[j] for x, _ in samples) for j in range(size)] for i in range(size)]
    vector = [sum(x[i] * y for x, y in samples) for i in range(size)]
    coefficients = solve(matrix, vector)
    if coefficients is None or min(coefficients) < 0:
        return None
    return coefficients


class FlopModel:
    """Splits each flop's power into clock, data-input and output parts.

    Internal power is fitted per cell from the activity of its clock, D and
    output pins, in uW per event a core cycle. Where a cell has fewer than
    FIT_MINIMUM flops, or its D and output toggle together so that their
    parts can't be told apart, it keeps the D to output ratio of the fit of
    all flops and fits only its clock part and a data scale. A cell of
    fewer than SCALED_MINIMUM flops takes the fit of all flops. What the
    fit misses stays as a residual, which no lever changes.
    """

    def __init__(self, netlist, power, activity, frequency):
        self.rates = {}
        samples = collections.defaultdict(list)
        for flop, kind in netlist.kind.items():
            if kind != "sequential":
                continue
            master = netlist.master[flop]
            output = [pin for pin, direction in master.pins.items() if direction == "OUTPUT"]
            connected = {pin for pin, _ in netlist.inputs.get(flop, ())} | {pin for pin, _ in netlist.outputs.get(flop, ())}
            events = []
            for pin, per_cycle in (("CLK", 2 * frequency), ("D", frequency), (output[0] if output else "", frequency)):
                key = f"{flop}.{pin}"
                if pin in connected and key not in activity:
                    raise ReadError(f"the activity has no rate for the connected pin {key}")
                events.append(activity.get(key, 0.0) / per_cycle)
            self.rates[flop] = events
            samples[master.name].append((events, power[flop].internal * 1e3))
        pooled = least_squares([sample for group in samples.values() for sample in group])
        if pooled is None:
            raise ReadError("the flops' internal power does not fit clock, data and output activity")
        self.fit = {}
        for master, group in samples.items():
            own = least_squares(group) if len(group) >= FIT_MINIMUM else None
            kind = "own"
            if own is None and len(group) >= SCALED_MINIMUM:
                scaled = least_squares([((x[0], pooled[1] * x[1] + pooled[2] * x[2]), y) for x, y in group])
                own = [scaled[0], scaled[1] * pooled[1], scaled[1] * pooled[2]] if scaled else None
                kind = "scaled"
            self.fit[master] = (own or pooled, kind if own else "all flops", len(group))
        self.master = {flop: netlist.master[flop].name for flop in self.rates}
        self.power = power

    def parts(self, flop):
        """(clock, data input, output, leakage, residual) of a flop, in mW."""
        (clock_uw, data_uw, output_uw), _, _ = self.fit[self.master[flop]]
        clock_events, data_events, output_events = self.rates[flop]
        cell = self.power[flop]
        clock = clock_uw * clock_events * 1e-3
        data = data_uw * data_events * 1e-3
        output = output_uw * output_events * 1e-3
        residual = cell.internal - clock - data - output
        return clock, data, output + cell.switching, cell.leakage, residual

    def error(self):
        """Root-mean-square fit error and mean internal power of all flops, in uW."""
        errors = []
        values = []
        for flop in self.rates:
            errors.append(self.parts(flop)[4] * 1e3)
            values.append(self.power[flop].internal * 1e3)
        return math.sqrt(statistics.fmean(error * error for error in errors)), statistics.fmean(values)


# =====================================================================
# Tables
# =====================================================================

def table(title, header, rows, notes=()):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule]
    for index, row in enumerate(cells):
        lines.append("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    lines.extend(notes)
    lines.append("")
    return lines


def mw(value):
    return f"{value:.3f}"


def rate(value):
    return f"{value:.3f}"


# =====================================================================
# Analysis
# =====================================================================

class Analysis:
    def __init__(self, arguments):
        self.arguments = arguments
        folder = arguments.power
        self.power = read_instances(os.path.join(folder, "instances.tsv"))
        self.signoff_groups = read_signoff_groups(os.path.join(folder, "clocks.log"))
        self.figures, self.run_text = read_signoff_report(arguments.report or os.path.join(folder, "..", "report.json"))
        activity_folder = arguments.activity or os.path.join(folder, "..", "activity")
        self.activity = read_activity(os.path.join(activity_folder, "activity.tcl"))
        self.activity_clocks = read_activity_clocks(os.path.join(activity_folder, "run.log"))
        self.target = read_target(arguments.goals)
        self.rates = read_load_rates(arguments.load_rates)
        self.design = read_def(arguments.def_file)
        self.library = read_lef(arguments.lef)
        self.netlist = Netlist(self.design, self.library)
        self.lines = []

    # -----------------------------------------------------------------
    # Classes
    # -----------------------------------------------------------------

    def classify(self, report):
        netlist = self.netlist
        names = set(netlist.kind)
        listed = set(self.power)
        report.item("instances", names == listed,
                    f"{len(names)} layout instances, {len(listed)} rows; "
                    f"{len(names - listed)} without a row, {len(listed - names)} rows without an instance")
        if names != listed:
            raise ReadError("the power table and the layout name different instances, so nothing below would add up")

        self.clocks = ClockTree(netlist, self.arguments.clock)
        report.item("clock_trace", not self.clocks.faults,
                    self.clocks.faults[0] if self.clocks.faults else
                    f"{len(self.clocks.cells) - len(self.clocks.gates)} repeaters, {len(self.clocks.gates)} gates, "
                    f"{len(self.clocks.sinks)} sinks from {', '.join(self.arguments.clock)}")

        self.own_class = {}
        for name, kind in netlist.kind.items():
            if name in self.clocks.cells:
                self.own_class[name] = "clock"
            elif kind == "gate":
                self.own_class[name] = "clock"
            else:
                self.own_class[name] = kind
        self.signoff_class = {}
        for name, kind in netlist.kind.items():
            if kind == "macro":
                self.signoff_class[name] = "macro"
            else:
                self.signoff_class[name] = self.signoff_groups.get(name, "combinational")

        signoff_sum = collections.Counter()
        own_sum = collections.Counter()
        own_count = collections.Counter()
        for name, cell in self.power.items():
            signoff_sum[self.signoff_class[name]] += cell.total
            own_sum[self.own_class[name]] += cell.total
            own_count[self.own_class[name]] += 1
        own_sum["combinational"] += own_sum["physical"]

        differing = collections.Counter()
        differing_power = collections.Counter()
        for name in self.power:
            own = self.own_class[name].replace("physical", "combinational")
            if own != self.signoff_class[name]:
                differing[(own, self.signoff_class[name])] += 1
                differing_power[(own, self.signoff_class[name])] += self.power[name].total

        split_faults = []
        rows = []
        for group in ("clock", "sequential", "combinational", "macro"):
            figure = self.figures[f"{group}_power_mw"]
            if group != "macro" and abs(signoff_sum[group] - figure) > SPLIT_TOLERANCE_MW:
                split_faults.append(f"{group}: rows {signoff_sum[group]:.4f} against the report's {figure:.4f} mW")
            rows.append([group, mw(figure), mw(signoff_sum[group]), mw(own_sum[group]),
                         f"{own_sum[group] - signoff_sum[group]:+.4f}", own_count[group] + (
                             own_count["physical"] if group == "combinational" else 0)])
        cell_figure = sum(self.figures[f"{group}_power_mw"] for group in ("clock", "sequential", "combinational"))
        rows.append(["cells (clock, sequential, combinational)", mw(cell_figure),
                     mw(sum(signoff_sum[group] for group in ("clock", "sequential", "combinational"))),
                     mw(sum(own_sum[group] for group in ("clock", "sequential", "combinational"))), "", ""])
        report.item("signoff_split", not split_faults,
                    split_faults[0] if split_faults else
                    f"rows in sign-off's classes give its clock, sequential and combinational figures within "
                    f"{SPLIT_TOLERANCE_MW} mW")

        self.cell_baseline = cell_figure
        notes = [
            "Sign-off's classes: clock where an output pin carries a clock, sequential where the timer lists a",
            "register, macro by the layout, combinational the rest. Own classes: clock for the repeaters and gates",
            "traced from the clock ports to the clock pins, sequential for flops and latches, combinational the",
            f"rest, physical cells included ({own_count['physical']} fill, decap and tap cells, "
            f"{own_sum['physical']:.3f} mW). The macro figure adds the",
            "specification's estimate of each macro to its table power, so its rows are not summed here.",
        ]
        if differing:
            for (own, signoff), count in sorted(differing.items()):
                notes.append(f"{count} instances are {own} here and {signoff} in sign-off "
                             f"({differing_power[(own, signoff)]:.4f} mW).")
        else:
            notes.append("Every instance falls in the same class both ways.")
        self.lines += table("1 Cell power by class, mW, at the workload (" + self.run_text + ")",
                            ["class", "sign-off", "rows, sign-off's classes", "rows, own classes", "difference",
                             "instances"], rows, notes)

    # -----------------------------------------------------------------
    # Units
    # -----------------------------------------------------------------

    def attribute(self, report):
        netlist = self.netlist
        self.flop_unit = {name: unit_of(name) for name, kind in netlist.kind.items() if kind == "sequential"}
        self.cones = Cones(netlist, self.clocks, unit_of)

        totals = {unit: collections.Counter() for unit in UNITS}
        flops = collections.Counter()
        unattributed = []
        shared = 0
        for name, kind in netlist.kind.items():
            cell = self.power[name]
            if kind == "sequential":
                totals[self.flop_unit[name]]["sequential"] += cell.total
                flops[self.flop_unit[name]] += 1
            elif kind == "macro":
                totals[unit_of(name)]["macro"] += cell.total
            elif name in self.clocks.cells:
                if name in self.clocks.gates:
                    shares = {unit_of(name): 1.0}
                else:
                    leaves = self.clocks.leaves(name)
                    counts = collections.Counter(unit_of(leaf) for leaf in leaves)
                    shares = {unit: count / len(leaves) for unit, count in counts.items()} if leaves else {}
                if not shares:
                    unattributed.append((name, cell.total, "clock"))
                for unit, share in shares.items():
                    totals[unit]["clock"] += cell.total * share
            elif kind == "combinational":
                shares = self.cones.unit_shares(name)
                if not shares:
                    unattributed.append((name, cell.total, "combinational"))
                elif len(shares) > 1:
                    shared += 1
                for unit, share in shares.items():
                    totals[unit]["combinational"] += cell.total * share

        rows = []
        for unit in UNITS:
            part = totals[unit]
            rows.append([unit, flops[unit], mw(part["sequential"]), mw(part["combinational"]), mw(part["clock"]),
                         mw(part["sequential"] + part["combinational"] + part["clock"]), mw(part["macro"])])
        lost = sum(power for _, power, _ in unattributed)
        rows.append(["unattributed", "", "", mw(sum(p for _, p, k in unattributed if k == "combinational")),
                     mw(sum(p for _, p, k in unattributed if k == "clock")), mw(lost), ""])
        rows.append(["all", sum(flops.values()),
                     mw(sum(totals[unit]["sequential"] for unit in UNITS)),
                     mw(sum(totals[unit]["combinational"] for unit in UNITS)
                        + sum(p for _, p, k in unattributed if k == "combinational")),
                     mw(sum(totals[unit]["clock"] for unit in UNITS) + sum(p for _, p, k in unattributed if k == "clock")),
                     mw(sum(sum(totals[unit][k] for k in ("sequential", "combinational", "clock")) for unit in UNITS) + lost),
                     mw(sum(totals[unit]["macro"] for unit in UNITS))])
        count = len(self.cones.data_cells)
        notes = [
            "Flops and macros belong to the unit of their names, merge lanes being u_merge.g_lane[*]. A data cell is",
            "shared among the units of the end points of its forward cone (flop and macro data pins, clock-gate",
            "enables and output ports, up to the first of them), in proportion to their number. An output port",
            "counts for the unit whose flops feed it most. A clock repeater is shared among the units of the flops",
            "and macros that it clocks, through gates; a gate belongs to its own unit.",
            f"Of {count} data cells, {shared} are shared by more than one unit and "
            f"{sum(1 for _, _, k in unattributed if k == 'combinational')} reach no end point"
            f" ({lost:.4f} mW); {len(self.cones.looped)} lie on loops and stay unattributed.",
            "Macros are apart: their figure is the kit's table power plus the specification's estimate.",
        ]
        self.lines += table("2 Cell power by unit, mW", ["unit", "flops", "sequential", "combinational", "clock",
                                                          "cells", "macros, apart"], rows, notes)
        self.unattributed = unattributed

    # -----------------------------------------------------------------
    # Register groups
    # -----------------------------------------------------------------

    def groups(self, report):
        netlist = self.netlist
        frequency = 1e9 / self.activity_clocks["clk"][0]
        self.model = FlopModel(netlist, self.power, self.activity, frequency)
        error, mean = self.model.error()
        report.item("flop_fit", error <= FIT_TOLERANCE * mean,
                    f"flop internal power from clock, D and output activity: rms error {error:.4f} uW "
                    f"against a mean of {mean:.3f} uW (at most {FIT_TOLERANCE:.0%})")

        by_register = collections.defaultdict(list)
        for flop in self.flop_unit:
            by_register[register_of(flop)].append(flop)

        count_faults = []
        claimed = {}
        self.group_flops = {}
        for name, group in self.rates.groups.items():
            flops = []
            for register in group["registers"]:
                if register not in by_register:
                    count_faults.append(f"{name}: the layout has no flop of {register}")
                for flop in by_register.get(register, []):
                    if flop in claimed:
                        count_faults.append(f"{flop} is in {claimed[flop]} and {name}")
                    claimed[flop] = name
                    flops.append(flop)
            if len(flops) != group["bits"]:
                count_faults.append(f"{name}: {group['bits']} bits in the RTL, {len(flops)} flops in the layout")
            self.group_flops[name] = flops
        report.item("group_flops", not count_faults,
                    count_faults[0] if count_faults else
                    f"the {len(self.rates.groups)} groups' {len(claimed)} bits are each one flop of the layout")

        window_faults = []
        for clock in ("clk", "ring_clk"):
            if clock not in self.activity_clocks:
                window_faults.append(f"the activity run has no count of {clock}")
            elif abs(self.activity_clocks[clock][1] - self.rates.end[clock]) > WINDOW_TOLERANCE:
                window_faults.append(f"{clock}: {self.rates.end[clock]} cycles counted, "
                                     f"{self.activity_clocks[clock][1]} in the activity")
        report.item("window", not window_faults,
                    window_faults[0] if window_faults else
                    f"the monitor and the activity cover the same run: {self.rates.end['clk']} and "
                    f"{self.activity_clocks['clk'][1]} cycles of clk")

        seconds = self.figures["workload_ns"] * 1e-9
        toggle_faults = []
        self.gate_toggles = {}
        for name, flops in self.group_flops.items():
            toggles = 0.0
            for flop in flops:
                output = [pin for pin, direction in netlist.master[flop].pins.items() if direction == "OUTPUT"][0]
                toggles += self.activity.get(f"{flop}.{output}", 0.0) * seconds
            self.gate_toggles[name] = toggles
            counted = self.rates.groups[name]["toggles"]
            if counted >= TOGGLE_MINIMUM and abs(toggles - counted) > TOGGLE_TOLERANCE * counted:
                toggle_faults.append(f"{name}: {counted} toggles in the RTL, {toggles:.0f} at the flops' outputs")
        report.item("toggles", not toggle_faults,
                    toggle_faults[0] if toggle_faults else
                    f"each group's RTL toggles match its flops' output toggles in the activity within "
                    f"{TOGGLE_TOLERANCE:.0%} (groups of {TOGGLE_MINIMUM} toggles or more)")

        gate_of = {}
        for flop, (_, gate) in self.clocks.sinks.items():
            gate_of[flop] = gate
        rows = []
        self.group_facts = {}
        for name, group in sorted(self.rates.groups.items(), key=lambda item: (UNITS.index(unit_of(item[0])), item[0])):
            flops = self.group_flops[name]
            power = sum(self.power[flop].total for flop in flops)
            gates = sorted({gate_of.get(flop) or "-" for flop in flops})
            capacity = group["bits"] * group["cycles"]
            facts = {
                "unit": unit_of(name),
                "flops": len(flops),
                "power": power,
                "gate": ", ".join(gate.replace(".u_icg", "") for gate in gates),
                "gated": gates != ["-"],
                "gate_rate": group["gate"] / group["cycles"],
                "enable_rate": group["enable"] / capacity,
                "load_rate": group["qualifier"] / capacity,
                "any_rate": group["loaded"] / group["cycles"],
                "change_rate": group["changed"] / group["cycles"],
                "toggle_rate": group["toggles"] / capacity,
                "valid_ratio": group["valid_toggles"] / group["toggles"] if group["toggles"] else 1.0,
                "per_part": group["bits"] // group["parts"],
                "parts": group["parts"],
            }
            self.group_facts[name] = facts
            rows.append([name, facts["unit"], len(flops), facts["gate"], rate(facts["gate_rate"]),
                         rate(facts["enable_rate"]), rate(facts["load_rate"]), rate(facts["change_rate"]),
                         rate(facts["toggle_rate"]), mw(power), f"{power / len(flops) * 1e3:.3f}" if flops else "-"])
        grouped = set(claimed)
        others = collections.defaultdict(list)
        for flop, unit in self.flop_unit.items():
            if flop not in grouped:
                others[unit].append(flop)
        for unit in UNITS:
            if others[unit]:
                power = sum(self.power[flop].total for flop in others[unit])
                rows.append([f"other flops of {unit}", unit, len(others[unit]), "", "", "", "", "", "", mw(power),
                             f"{power / len(others[unit]) * 1e3:.3f}"])
        notes = [
            "Rates are a fraction of the group's clock cycles (clk, or ring_clk for the ring side). Clock: cycles in",
            "which the group's clock runs, its gate's enable where it has one. Load: release 1.1's load condition, and",
            "valid: the qualifying valid or enable, both as bits loading over bits times cycles, from the monitor on",
            "the RTL's workload run. Change: cycles in which any bit changed. Toggle: bit changes over bits times",
            "cycles. The gate is the clock-gate instance that the layout's clock nets put above the group's flops.",
        ]
        self.lines += table("3 Register groups", ["group", "unit", "flops", "gate", "clock", "load", "valid",
                                                  "change", "toggle", "mW", "uW/flop"], rows, notes)
        register_rows = []
        for name in sorted(self.rates.groups, key=lambda item: (UNITS.index(unit_of(item)), item)):
            register_rows.append([name, self.rates.groups[name]["registers"][0] if len(
                self.rates.groups[name]["registers"]) == 1 else ", ".join(
                register.replace(LANE, "") for register in self.rates.groups[name]["registers"])])
        self.lines += table("3a Registers of each group", ["group", "registers"], register_rows)

    # -----------------------------------------------------------------
    # Clock tree
    # -----------------------------------------------------------------

    def clock_tree(self, report):
        clocks = self.clocks
        rows = []
        branches = collections.OrderedDict()
        for root in self.arguments.clock:
            branches[(root, None)] = {"cells": [], "flops": 0, "macros": 0, "gates": 0}
            for gate, (gate_root, _) in sorted(clocks.gates.items()):
                if gate_root == root:
                    branches[(root, gate)] = {"cells": [], "flops": 0, "macros": 0, "gates": 0}
        for cell, (root, gate) in clocks.cells.items():
            if cell not in clocks.gates:
                branches[(root, gate)]["cells"].append(cell)
        for sink, (root, gate) in clocks.sinks.items():
            kind = "macros" if self.netlist.kind[sink] == "macro" else "flops"
            branches[(root, gate)][kind] += 1
        for gate, (root, parent) in clocks.gates.items():
            branches[(root, parent)]["gates"] += 1

        def sums(cells):
            return [sum(getattr(self.power[cell], part) for cell in cells)
                    for part in ("internal", "switching", "leakage", "total")]

        total = [0.0] * 4
        for (root, gate), branch in branches.items():
            if gate is not None:
                gate_power = sums([gate])
                total = [a + b for a, b in zip(total, gate_power)]
                rows.append([f"{root}: gate {gate.replace('.u_icg', '')}", 1, *map(mw, gate_power), "", "", ""])
            power = sums(branch["cells"])
            total = [a + b for a, b in zip(total, power)]
            where = f"{root}: above the gates" if gate is None else f"{root}: below {gate.replace('.u_icg', '')}"
            rows.append([where, len(branch["cells"]), *map(mw, power), branch["flops"], branch["macros"],
                         branch["gates"]])
        rows.append(["all", len(clocks.cells), *map(mw, total), len(
            [s for s in clocks.sinks if self.netlist.kind[s] != "macro"]), len(
            [s for s in clocks.sinks if self.netlist.kind[s] == "macro"]), len(clocks.gates)])

        # Leaf repeaters on clk above the gates, shared by the flops they drive.
        leaf_power = 0.0
        leaf_flops = 0
        for cell, (root, gate) in clocks.cells.items():
            if root != self.arguments.clock[0] or gate is not None or cell in clocks.gates:
                continue
            driven = clocks.driven.get(cell, [])
            direct = [owner for owner, _ in driven if self.netlist.kind.get(owner) == "sequential"]
            if direct:
                leaf_power += (self.power[cell].internal + self.power[cell].switching) * len(direct) / len(driven)
                leaf_flops += len(direct)
        self.leaf_per_flop = leaf_power / leaf_flops if leaf_flops else 0.0

        # Gate cost from the gates in place: internal power against the rate of their gated clock.
        frequency = 1e9 / self.activity_clocks["clk"][0]
        samples = []
        for gate in clocks.gates:
            events = self.activity.get(f"{gate}.GCLK", 0.0) / (2 * frequency)
            samples.append((events, self.power[gate].internal))
        if len(samples) >= 2 and len({events for events, _ in samples}) >= 2:
            mean_x = statistics.fmean(x for x, _ in samples)
            mean_y = statistics.fmean(y for _, y in samples)
            slope = sum((x - mean_x) * (y - mean_y) for x, y in samples) / sum((x - mean_x) ** 2 for x, _ in samples)
            self.gate_cost = (max(mean_y - slope * mean_x, 0.0), max(slope, 0.0))
        elif samples:
            self.gate_cost = (max(y for _, y in samples), 0.0)
        else:
            self.gate_cost = (0.0, 0.0)

        notes = [
            "A clock net's switching power, wire and pin capacitance alike, is counted at the cell that drives it,",
            "so a repeater's row holds the net it drives, down to the flops' clock pins; the flops' own clock-pin",
            "internal power is sequential. The nets that the clock ports drive have no driving cell and are in",
            "no figure. Sinks are the flops, macros and gates that the branch's nets reach directly.",
            f"Leaf repeaters above the gates on {self.arguments.clock[0]} draw {self.leaf_per_flop * 1e3:.3f} uW for "
            f"each flop they clock ({leaf_flops} flops).",
            f"The gates in place draw {self.gate_cost[0] * 1e3:.3f} uW of internal power plus "
            f"{self.gate_cost[1] * 1e3:.3f} uW times the rate of their gated clock.",
        ]
        self.lines += table("4 Clock tree, mW", ["branch", "cells", "internal", "switching", "leakage", "total",
                                                 "flops", "macros", "gates"], rows, notes)

    # -----------------------------------------------------------------
    # Levers
    # -----------------------------------------------------------------

    def levers(self, report):
        quiet = [name for name, facts in self.group_facts.items()
                 if facts["gated"] and facts["gate_rate"] < QUIET_GATE_RATE and facts["flops"]]
        floor_flops = sum(self.group_facts[name]["flops"] for name in quiet)
        self.floor = (sum(self.group_facts[name]["power"] for name in quiet) / floor_flops) if floor_flops else 0.0

        rows = []
        sums = collections.Counter()
        left_out = collections.Counter()
        for name, facts in sorted(self.group_facts.items(), key=lambda item: -item[1]["power"]):
            flops = self.group_flops[name]
            if not flops:
                continue
            parts = [sum(values) for values in zip(*(self.model.parts(flop) for flop in flops))]
            clock, data, output, leakage, residual = parts
            behind = self.cones.behind(flops, self.power)
            leaf = sum(self.clocks.leaf_power(flop, self.power) for flop in flops)
            ratio = facts["valid_ratio"]
            notes = []

            save1 = 0.0
            output_after = output
            if facts["enable_rate"] - facts["load_rate"] > RATE_MARGIN:
                save1 = (output + behind) * (1.0 - ratio)
                output_after = output * ratio
            else:
                notes.append("loads on its valid already")

            per_part = facts["per_part"] >= GATE_MINIMUM_BITS
            rate_after = facts["load_rate"] if per_part else facts["any_rate"]
            gates = facts["parts"] if per_part else 1
            clock_rate = facts["gate_rate"]
            clock_after = clock * rate_after / clock_rate if clock_rate else clock
            before = clock + data + output_after + leakage + residual
            after = max(clock_after + data + output_after + leakage + residual, self.floor * len(flops))
            cost = gates * (self.gate_cost[0] + self.gate_cost[1] * rate_after)
            save2 = before - after - cost
            save3 = leaf * (1.0 - rate_after / clock_rate) if clock_rate else 0.0
            if facts["flops"] < GATE_MINIMUM_BITS:
                notes.append("under eight bits")
                save2 = save3 = 0.0
            elif facts["gated"] and rate_after > clock_rate - RATE_MARGIN:
                notes.append("clocked at its load rate already")
                save2 = save3 = 0.0
            elif rate_after > clock_rate - RATE_MARGIN or save2 <= 0:
                reason = "loads in every cycle, " if rate_after > clock_rate - RATE_MARGIN else ""
                notes.append(f"{reason}gating left out at {save2 + save3:+.3f}")
                left_out[2] += save2 + save3
                save2 = save3 = 0.0
            else:
                notes.append(f"{gates} gate{'s' if gates > 1 else ''} at {rate_after:.3f}")
            present = facts["power"] + behind + leaf
            after_total = present - save1 - save2 - save3
            sums[1] += save1
            sums[2] += save2
            sums[3] += save3
            rows.append([name, len(flops), mw(facts["power"]), mw(behind), mw(leaf), rate(clock_rate), rate(rate_after),
                         mw(save1), mw(save2), mw(save3), mw(after_total), "; ".join(notes)])

        buffers = [name for name, kind in self.netlist.kind.items()
                   if kind == "combinational" and name not in self.clocks.cells
                   and DATA_BUFFER.match(self.netlist.master[name].name)]
        buffer_power = sum(self.power[name].total for name in buffers)
        hold_power = sum(self.power[name].total for name in buffers if name.startswith("hold"))
        leakage = sum(cell.leakage for name, cell in self.power.items() if self.netlist.kind[name] != "macro")

        notes = [
            "Model. Each flop's internal power is split by the fit of section 5a into a clock part, which follows",
            "the rate at which its clock runs, a data-input part, which follows its D pin and is kept, and an output",
            "part, which with the output net's switching follows the flop's own toggles. The data cells behind a",
            "group (downstream to the next flops, each cell shared by its start points) follow the group's toggles.",
            "Lever 1 keeps the toggles that fall on a valid load (the monitor's valid toggles), for groups whose load",
            "condition is high in cycles without their valid. Lever 2 runs the clock at the valid's rate, one gate a",
            "part (queue slot, lane, sorter slot, set or user entry) where a part has eight bits or more, else one",
            "gate at the rate of any part, never below the measured floor of gated groups loaded about once a",
            f"timestep ({self.floor * 1e3:.3f} uW a flop), less the cost of the gates. Lever 3 takes the leaf",
            "clock of newly gated flops (each flop's share of the net that clocks it, with its driving cell) below",
            "their gate, where it runs at the gate's rate. A lever that does not pay is left out with its figure.",
        ]
        self.lines += table("5 Lever budgets by register group, mW",
                            ["group", "flops", "flops mW", "behind", "leaf clock", "clock now", "clock after",
                             "lever 1", "lever 2", "lever 3", "after mW", "note"], rows, notes)

        fit_rows = []
        for master, ((clock_uw, data_uw, output_uw), own, count) in sorted(self.model.fit.items(),
                                                                           key=lambda item: -item[1][2]):
            fit_rows.append([master, count, own, f"{clock_uw:.3f}", f"{data_uw:.3f}",
                             f"{output_uw:.3f}"])
        self.lines += table("5a Flop internal power fit, uW per event a cycle",
                            ["cell", "flops", "fit", "clock edge pair", "D toggle", "output toggle"], fit_rows)

        required = self.cell_baseline - self.target
        budget = sums[1] + sums[2] + sums[3]
        summary = [
            ["1 valid-based loading", mw(sums[1]), "budgeted", ""],
            ["2 gating of groups of eight bits or more that hold", mw(sums[2]), "budgeted",
             f"gates that do not pay left out: {left_out[2]:+.3f}" if left_out[2] else ""],
            ["3 clock tree built for power", mw(sums[3]), "budgeted", "leaf repeaters of newly gated flops only"],
            ["4 sizing after routing", f"<= {buffer_power:.3f}", "left out",
             f"bound: data-path buffers ({len(buffers)}), {hold_power:.3f} of it hold buffers; leakage {leakage:.3f}"],
            ["levers 1 to 3", mw(budget), "", ""],
            ["cell power at the workload now", mw(self.cell_baseline), "", ""],
            ["bound (85% of release 1.1)", mw(self.target), "", ""],
            ["saving needed", mw(required), "", ""],
            ["margin of levers 1 to 3 over the saving needed", f"{budget - required:+.3f}", "", ""],
            ["spread between two layouts of one netlist", "-", "measured separately", ""],
            ["margin less the spread", "-", "", "must stay above zero"],
        ]
        self.lines += table("6 Lever totals, mW", ["lever", "saving", "status", "note"], summary)
        report.item("budget", budget > required,
                    f"levers 1 to 3 save {budget:.3f} mW of the {required:.3f} mW needed to reach {self.target:.3f} mW "
                    f"(margin {budget - required:+.3f} mW, before the layout spread)")

    def write(self):
        os.makedirs(self.arguments.output, exist_ok=True)
        path = os.path.join(self.arguments.output, "power_analysis.txt")
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        print("\n".join(self.lines))
        print(f"tables written to {path}")


# =====================================================================
# Entry
# =====================================================================

def parse_arguments():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    load = commands.add_parser("load-rates", help="judge the monitor's log alone")
    load.add_argument("--log", required=True)
    load.add_argument("--status", type=int, required=True)

    layout = commands.add_parser("layout", help="tables of a sign-off power run")
    layout.add_argument("--power", required=True, help="sign-off power folder")
    layout.add_argument("--report", help="sign-off report.json, by default beside the power folder")
    layout.add_argument("--activity", help="sign-off activity folder, by default beside the power folder")
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--lef", nargs="+", required=True)
    layout.add_argument("--load-rates", required=True)
    layout.add_argument("--status", type=int, required=True, help="exit status of the load-rate run")
    layout.add_argument("--goals", required=True, help="sign-off configuration holding the cell power goal")
    layout.add_argument("--clock", nargs="+", required=True, help="clock ports, the core clock first")
    layout.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    if arguments.command == "load-rates":
        report = Report("load_rates")
        check_load_rates(report, read_load_rates(arguments.log), arguments.status)
        return report.finish()

    report = Report("power_analysis")
    analysis = Analysis(arguments)
    check_load_rates(report, analysis.rates, arguments.status)
    if analysis.rates.end is None:
        raise ReadError("the load-rate log has no LOAD_RATE_CYCLES line")
    analysis.classify(report)
    analysis.attribute(report)
    analysis.groups(report)
    analysis.clock_tree(report)
    analysis.levers(report)
    analysis.write()
    return report.finish()


if __name__ == "__main__":
    run("power_analysis", main)
