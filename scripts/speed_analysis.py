#!/usr/bin/env python3
# =====================================================================
# speed_analysis.py : a layout's failing paths, hold room, power and levers
# =====================================================================

import argparse
import collections
import gzip
import json
import math
import os
import re
import statistics
import subprocess

from check_floorplan import NON_LOGIC_CELLS
from check_report import Report, run
from layout_reader import ReadError
from path_excerpt import ExcerptError, PIN_ROW, read_path
from power_analysis import read_instances, read_signoff_groups, read_target

CLASSES = (
    ("list_slot",  "list from a group slot"),
    ("list_upper", "list from an upper block"),
    ("list_own",   "list from its own block"),
    ("presort",    "group slots from lane writes"),
    ("lane",       "lane write from the lane"),
    ("hash",       "expander candidate hash"),
    ("tready",     "traceback from m_axis_tready"),
    ("tuser",      "m_axis_tuser outputs"),
    ("tvalid",     "ingress full from s_axis_tvalid"),
    ("reset",      "core reset third stage"),
)
LIST_CLASSES = ("list_slot", "list_upper", "list_own")
PORT_CLASSES = ("tready", "tuser", "tvalid", "reset")
BIN_EDGES    = (-150, -125, -100, -75, -50, -25, 0)

LIST_BLOCK = re.compile(r"^u_sorter\.g_list_block\[(\d+)\]\.block_")
GROUP_SLOT = re.compile(r"^u_sorter\.(g_group_slot\[\d+\]\.|group_valid\[)")
LANE_WRITE = re.compile(r"^u_merge\.g_lane\[\d+\]\.u_lane\.write_")
THIRD      = re.compile(r"^u_core_reset_sync\.reset_sync_third_q")
FLAVOUR    = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
REPEATER   = re.compile(r"^(BUF|INV|HB|CKINV)")

LIBERTY_RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
FLAVOUR_NAMES    = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Lever settings. A ripple of n gates becomes a prefix tree of
# ceil(log2 n) + 1 levels at the ripple's mean stage delay. Each copy
# of a register drives a quarter of the loads. A resized repeater is
# driven at 30 ps. A flop costs 1.34 uW at 800 MHz, scaled to the clock.
PREFIX_MINIMUM    = 6
COPY_SHARE        = 0.25
COPIES            = 3
COPY_BITS         = 4 * 25
SIZED_SLEW_PS     = 30.0
FLOP_UW_800       = 1.34
SLVT_BUDGET_PCT   = 20.0
HOLD_KEEP_PS      = 5.0
SLACK_TOLERANCE   = 0.5
POWER_TOLERANCE   = 0.01
LATE_DERATE       = 1.05
LIBERTY_TOLERANCE = 0.05
SLOTS             = 32
MAXIMUM_DELAY_PS  = 100.0
READER_FLOOR_PS   = 100.0
CHOSEN            = ("prefix", "select", "threshold", "tree", "placement")
SOURCES           = [f"slot{slot}" for slot in range(4)] + ["valid"] + [f"block{block}" for block in range(8)] + ["outside"]

# Compares or adders of each class's ripple in the RTL: every group slot
# against every list entry, the presort's pairs, one log-add a lane and
# one hash a move.
CHAINS = {"list_slot": 128, "list_upper": 128, "list_own": 128, "presort": 6, "lane": 4, "hash": 4}
UNITS  = ("ingress", "sequencer", "expander", "merge", "sorter", "traceback", "ring node")


# =====================================================================
# Classes of failing endpoints
# =====================================================================

def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def classify(end, start):
    """Class key of a failing setup endpoint by its worst start, or None."""
    end, start = instance(end), instance(start)
    if THIRD.match(start):
        return "reset"
    block = LIST_BLOCK.match(end)
    if block:
        if GROUP_SLOT.match(start):
            return "list_slot"
        upper = LIST_BLOCK.match(start)
        if upper is None:
            return None
        if int(upper[1]) < int(block[1]):
            return "list_upper"
        if int(upper[1]) == int(block[1]):
            return "list_own"
        return "list_lower"
    if GROUP_SLOT.match(end) and LANE_WRITE.match(start):
        return "presort"
    if end.startswith("u_merge.") and start.startswith("u_merge."):
        return "lane"
    if end.startswith("u_expander.candidate_hash") and start.startswith("u_expander."):
        return "hash"
    if end.startswith("u_traceback.") and start == "m_axis_tready":
        return "tready"
    if end.startswith("m_axis_tuser["):
        return "tuser"
    if end.startswith("u_ingress.") and start == "s_axis_tvalid":
        return "tvalid"
    return None


def bin_of(slack):
    for index, edge in enumerate(BIN_EDGES):
        if slack < edge:
            return index
    return None


def bin_labels():
    labels = [f"below {BIN_EDGES[0]}"]
    labels += [f"{low} to {high}" for low, high in zip(BIN_EDGES, BIN_EDGES[1:])]
    return labels


def sorter_group(name):
    """Sorter register group of an instance: slotK, valid, blockB, or None."""
    match = re.match(r"^u_sorter\.g_group_slot\[(\d+)\]\.", name)
    if match:
        return f"slot{match[1]}"
    if name.startswith("u_sorter.group_valid["):
        return "valid"
    match = LIST_BLOCK.match(name)
    if match:
        return f"block{match[1]}"
    return None


# =====================================================================
# Sign-off inputs
# =====================================================================

def read_report_json(path):
    if not os.path.isfile(path):
        raise ReadError(f"sign-off report {path} does not exist")
    with open(path) as handle:
        data = json.load(handle)
    if "verdict" not in data or "figures" not in data:
        raise ReadError(f"{path} has no verdict or no figures")
    return data


def read_facts(path):
    """Endpoint slacks (ps) and clock arrivals (ps) of one sign-off timing corner."""
    if not os.path.isfile(path):
        raise ReadError(f"timing facts {path} do not exist")
    slacks = {"max": {}, "min": {}}
    sinks = {}
    worst = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "slack":
                    if len(words) != 7 or words[1] not in slacks:
                        raise ValueError
                    slacks[words[1]][words[5]] = (1000.0 * float(words[4]), words[6], words[2])
                elif words[0] == "sink" and words[1] == "clk":
                    sinks[instance(words[2])] = 1000.0 * float(words[3])
                elif words[0] == "worst":
                    worst[words[1]] = 1000.0 * float(words[2])
                elif words[0] == "end":
                    ended = True
            except (ValueError, IndexError):
                raise ReadError(f"{path}:{number}: unparsed {words[0]} line")
    if not ended:
        raise ReadError(f"{path} has no end line, so the run was cut short")
    if not slacks["max"] or not slacks["min"] or set(worst) != {"max", "min"} or not sinks:
        raise ReadError(f"{path} lacks endpoint slacks, worst slacks or clock arrivals")
    return slacks, sinks, worst


def read_ir(report):
    items = report["checks"].get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        match = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$",
                         item.get("text", ""))
        if not item.get("name", "").startswith("drop/") or not match:
            raise ReadError(f"unparsed IR item {item}")
        drops[item["name"][5:]] = (float(match[1]), float(match[2]), float(match[3]), match[4])
    if set(drops) != {"VDD", "VSS"}:
        raise ReadError(f"IR items name {sorted(drops)}, not VDD and VSS")
    return drops


# =====================================================================
# Timer sessions
# =====================================================================

def worst_endpoints(failing):
    """The worst failing endpoint of each class."""
    chosen = {}
    for end, (slack, start, key) in failing.items():
        if key and (key not in chosen or slack < chosen[key][1]):
            chosen[key] = (end, slack)
    return chosen


def run_timer(arguments, check, corner, endpoints):
    report = os.path.join(arguments.timer, f"{corner}_{check}.rpt")
    if arguments.reuse and os.path.isfile(report):
        return report
    os.makedirs(arguments.timer, exist_ok=True)
    environment = dict(os.environ, TIMING_CORNER=corner, TIMING_CHECK=check, TIMING_REPORT=report,
                       TIMING_SPEF=os.path.join(arguments.run, "parasitics", f"{corner}.spef"),
                       TIMING_DEF=arguments.layout, TIMING_SDC=arguments.sdc, CLK_PERIOD_PS=arguments.period,
                       FLOW_HOME=arguments.flow_home)
    if endpoints:
        listing = os.path.join(arguments.timer, f"{corner}_{check}_endpoints.txt")
        with open(listing, "w") as handle:
            for key, (end, _) in sorted(endpoints.items()):
                handle.write(f"{key} {end}\n")
        environment["TIMING_ENDPOINTS"] = listing
    log = os.path.join(arguments.timer, f"{corner}_{check}.log")
    command = [arguments.openroad, "-no_splash", "-threads", str(arguments.threads), "-exit", arguments.script]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise ReadError(f"the {corner} {check} session timed out after {arguments.timeout} s (see {log})")
    if status != 0:
        raise ReadError(f"the {corner} {check} session ended with status {status} (see {log})")
    return report


class Timed:
    def __init__(self):
        self.worst = None
        self.failing = {}
        self.failing_count = None
        self.critical = []
        self.sources = {}
        self.reach = collections.defaultdict(dict)
        self.paths = {}


def read_timer(path, check, spef, layout):
    if not os.path.isfile(path):
        raise ReadError(f"timer report {path} does not exist")
    with open(path) as handle:
        lines = handle.read().splitlines()
    timed = Timed()
    sections = {}
    current = None
    ended = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if line.startswith("==== "):
            if line == "==== end":
                ended = True
                break
            current = line[5:].split()[-1]
            sections[current] = []
        elif current is not None:
            sections[current].append(line)
        elif not line.strip():
            continue
        elif number == 1:
            header = re.match(r"^mode func corner \S+ check (\S+) period \S+ parasitics (\S+) layout (\S+)$", line)
            if not header or header[1] != check:
                raise ReadError(f"{path}: first line is not the header of a {check} session")
            if os.path.realpath(header[2]) != os.path.realpath(spef) or \
                    os.path.realpath(header[3]) != os.path.realpath(layout):
                raise ReadError(f"{path} was timed on {header[3]} with {header[2]}, not on the layout and "
                                f"parasitics given")
        elif words[:1] == ["worst"] and len(words) == 5:
            timed.worst = float(words[3])
        elif words[:1] == ["failing"] and len(words) == 4:
            timed.failing[words[2]] = (float(words[1]), words[3])
        elif words[:1] == ["failing_count"] and len(words) == 2:
            timed.failing_count = int(words[1])
        elif words[:1] == ["critical"] and len(words) == 4:
            timed.critical.append((float(words[1]), words[2], words[3]))
        elif words[:1] == ["source"] and len(words) == 3:
            timed.sources[words[1]] = int(words[2])
        elif words[:1] == ["reach"] and len(words) == 4:
            timed.reach[words[1]][words[3]] = float(words[2])
        else:
            raise ReadError(f"{path}:{number}: unread line: {line.strip()}")
    if not ended or timed.worst is None or timed.failing_count is None or not timed.sources:
        raise ReadError(f"{path} was cut short or lacks its worst slack, failing count or sorter groups")
    for label, section in sections.items():
        try:
            timed.paths[label] = (read_path(path, label, section), stage_rows(section))
        except ExcerptError as error:
            raise ReadError(str(error))
    return timed


def stage_rows(lines):
    """Pin rows of a path's data part: pin, cell, fanout, cap, slew, delay."""
    rows = []
    for line in lines:
        if line.strip().endswith("data arrival time"):
            break
        match = PIN_ROW.match(line)
        if match:
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            rows.append({"pin": pin, "cell": cell, "fanout": int(fanout) if fanout else None,
                         "cap": float(cap) if cap else None, "slew": float(slew), "delay": float(delay),
                         "edge": edge})
    return rows


def data_stages(found, rows):
    """Cell stages of a path from its start: cell, fanout, load, input slew, wire, delay."""
    start = found["start"]
    first = next(index for index, row in enumerate(rows) if row["pin"] == start)
    data = rows[first:]
    stages = []
    if data[0]["cell"] == "in":
        stages.append({"cell": "port", "fanout": data[0]["fanout"], "load": data[0]["cap"], "slew": None,
                       "wire": 0.0, "delay": data[0]["delay"], "pin": start})
        index = 1
    else:
        out = data[1]
        stages.append({"cell": out["cell"], "fanout": out["fanout"], "load": out["cap"], "slew": data[0]["slew"],
                       "wire": 0.0, "delay": out["delay"], "pin": instance(out["pin"]), "input": "CLK",
                       "output": out["pin"].rsplit("/", 1)[1], "edge": out["edge"]})
        index = 2
    while index < len(data) - 1:
        into, out = data[index], data[index + 1]
        stages.append({"cell": out["cell"], "fanout": out["fanout"], "load": out["cap"], "slew": into["slew"],
                       "wire": into["delay"], "delay": out["delay"], "pin": instance(out["pin"]),
                       "input": into["pin"].rsplit("/", 1)[1], "output": out["pin"].rsplit("/", 1)[1],
                       "edge": out["edge"]})
        index += 2
    return stages, data[-1]["delay"]


def flavour(cell):
    match = FLAVOUR.search(cell)
    return match[1] if match else "-"


def ripple(stages):
    """Longest run of logic stages of fanout two or less, single inverters
    of fanout one included: start index and length."""
    best = (0, 0)
    begin = None
    for index, stage in enumerate(stages + [{"cell": "end", "fanout": 0}]):
        cell = stage["cell"]
        logic = not REPEATER.match(cell) and not cell.startswith(("SDF", "DFF", "HB")) and cell not in ("port", "end")
        inverter = cell.startswith("INVx1_") and stage["fanout"] == 1
        chained = index > 0 and (stage["fanout"] or 99) <= 2 and (logic or (inverter and begin is not None))
        if chained and begin is None:
            begin = index
        if not chained and begin is not None:
            length = index - begin
            while length and stages[begin + length - 1]["cell"].startswith("INV"):
                length -= 1
            if length > best[1]:
                best = (begin, length)
            begin = None
    return best


# =====================================================================
# Liberty
# =====================================================================

class Liberty:
    """Cells of the kit's libraries, read one cell group at a time."""

    def __init__(self, folder):
        self.folder = folder
        self.texts = {}
        self.cells = {}

    def _library(self, cell, corner):
        name = cell.split("_ASAP7_75t_")[0]
        flavour_name = FLAVOUR_NAMES[flavour(cell)]
        if re.match(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC)", name):
            group = "SEQ"
        elif re.match(r"^(BUF|INV|HB|CKINV)", name):
            group = "INVBUF"
        elif re.match(r"^(AO|A2O)", name):
            group = "AO"
        elif re.match(r"^(OA|O2A)", name):
            group = "OA"
        else:
            group = "SIMPLE"
        return [os.path.join(self.folder, f"asap7sc7p5t_{group}_{flavour_name}_{corner}_nldm_{LIBERTY_RELEASES[group]}"
                             + suffix) for suffix in (".lib.gz", ".lib")]

    def _text(self, path):
        if path not in self.texts:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.texts[path] = handle.read()
        return self.texts[path]

    def cell(self, cell, corner):
        key = (cell, corner)
        if key in self.cells:
            return self.cells[key]
        paths = [path for path in self._library(cell, corner) if os.path.isfile(path)]
        text = None
        for path in paths:
            library = self._text(path)
            at = library.find(f"cell ({cell})")
            if at >= 0:
                depth = 0
                for end in range(library.index("{", at), len(library)):
                    depth += {"{": 1, "}": -1}.get(library[end], 0)
                    if depth == 0:
                        text = library[at:end + 1]
                        break
                break
        if text is None:
            raise ReadError(f"cell {cell} is in no {corner} library of {self.folder}")
        self.cells[key] = text
        return text

    def leakage(self, cell, corner="TT"):
        """Mean leakage over the cell's input states, in uW."""
        values = [float(value) for value, pin in re.findall(
            r"leakage_power \(\) \{\s*value : ([-\d.eE+]+);\s*when : \"[^\"]*\";\s*related_pg_pin : (\w+);",
            self.cell(cell, corner)) if pin == "VDD"]
        if not values:
            raise ReadError(f"cell {cell} has no leakage at {corner}")
        return statistics.mean(values) * 1e-6

    def delay(self, cell, related, slew, load, output=None, edge=None, corner="SS"):
        """Delay of the worst arc from a pin to an output (any if None), of one edge or the mean of both, in ps."""
        text = self.cell(cell, corner)
        if output is not None:
            at = text.find(f"pin ({output})")
            if at < 0:
                raise ReadError(f"cell {cell} has no pin {output}")
            depth = 0
            for end in range(text.index("{", at), len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    text = text[at:end + 1]
                    break
        kinds = {"^": ("cell_rise",), "v": ("cell_fall",)}.get(edge, ("cell_rise", "cell_fall"))
        found = []
        for block in re.split(r"\btiming \(\) \{", text)[1:]:
            if not re.search(rf'related_pin : "{re.escape(related)}";', block):
                continue
            edges = []
            for kind in kinds:
                match = re.search(kind + r' \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*'
                                         r'values \(([^;]+)\);', block)
                if match:
                    edges.append(interpolate(match, slew, load))
            if edges:
                found.append(statistics.mean(edges))
        if not found:
            raise ReadError(f"cell {cell} has no delay arc from {related} at {corner}")
        return max(found)


def interpolate(match, slew, load):
    slews = [float(value) for value in match[1].split(",")]
    loads = [float(value) for value in match[2].split(",")]
    table = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match[3])]

    def around(axis, value):
        index = max(0, min(len(axis) - 2, next((i for i in range(len(axis) - 1) if value <= axis[i + 1]),
                                               len(axis) - 2)))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, across = around(slews, slew)
    column, down = around(loads, load)
    low = table[row][column] + (table[row][column + 1] - table[row][column]) * down
    high = table[row + 1][column] + (table[row + 1][column + 1] - table[row + 1][column]) * down
    return low + (high - low) * across


def twin(cell, wanted):
    return FLAVOUR.sub(f"_ASAP7_75t_{wanted}", cell)


# =====================================================================
# Analysis
# =====================================================================

class Analysis:
    def __init__(self, arguments):
        self.arguments = arguments
        self.lines = []

    def table(self, title, header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        rule = " ".join("=" * width for width in widths)
        self.lines += ["", title, "", rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(),
                       rule]
        for row in rows:
            self.lines.append(" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
        self.lines.append(rule)

    def note(self, text):
        self.lines += ["", text]

    # -----------------------------------------------------------------
    # Inputs and classes
    # -----------------------------------------------------------------

    def read(self, report):
        arguments = self.arguments
        self.signoff = read_report_json(os.path.join(arguments.run, "report.json"))
        period = self.signoff["figures"].get("period_clk_ns")
        report.item("run_period", period == float(arguments.period) / 1000.0,
                    f"the run times clk at {period} ns, the analysis at {float(arguments.period) / 1000.0:g} ns; "
                    f"verdict {self.signoff['verdict']}")
        self.reference = read_report_json(os.path.join(arguments.reference, "report.json"))
        self.slow, self.slow_sinks, self.slow_worst = read_facts(
            os.path.join(arguments.run, "timing", "func", "SS", "sta.tsv"))
        self.fast, self.fast_sinks, self.fast_worst = read_facts(
            os.path.join(arguments.run, "timing", "func", "FF", "sta.tsv"))

        self.failing = {}
        for end, (slack, start, _) in self.slow["max"].items():
            if slack < 0:
                self.failing[end] = (slack, start, classify(end, start))
        unclassed = sorted(end for end, (_, _, key) in self.failing.items() if key is None)
        report.item("classes", not unclassed,
                    f"{len(self.failing)} failing clk setup endpoints at SS, {len(unclassed)} in no class"
                    + (f" ({', '.join(unclassed[:3])})" if unclassed else ""))
        lower = sorted(end for end, (_, _, key) in self.failing.items() if key == "list_lower")
        report.item("list_forward", not lower,
                    f"{len(lower)} failing list endpoints have their worst start in a lower list block"
                    + (f" ({', '.join(lower[:3])})" if lower else ""))

    def time(self, report):
        arguments = self.arguments
        chosen = worst_endpoints(self.failing)
        parasitics = os.path.join(arguments.run, "parasitics", "{}.spef")
        self.slow_timer = read_timer(run_timer(arguments, "setup", "SS", chosen), "setup", parasitics.format("SS"),
                                     arguments.layout)
        self.fast_timer = read_timer(run_timer(arguments, "hold", "FF", {}), "hold", parasitics.format("FF"),
                                     arguments.layout)

        timer = self.slow_timer
        own = {end: slack for end, (slack, _) in timer.failing.items()}
        theirs = {end: slack for end, (slack, _, _) in self.failing.items()}
        apart = [end for end in own.keys() & theirs.keys() if abs(own[end] - theirs[end]) > SLACK_TOLERANCE]
        same = own.keys() == theirs.keys() and not apart and timer.failing_count == len(own)
        report.item("timer_agrees", same and abs(timer.worst - self.slow_worst["max"]) <= SLACK_TOLERANCE,
                    f"timer {len(own)} failing endpoints, worst {timer.worst:+.1f} ps; sign-off {len(theirs)}, worst "
                    f"{self.slow_worst['max']:+.1f} ps; {len(own.keys() ^ theirs.keys())} named by one alone, "
                    f"{len(apart)} more than {SLACK_TOLERANCE} ps apart")
        report.item("hold_agrees", abs(self.fast_timer.worst - self.fast_worst["min"]) <= SLACK_TOLERANCE,
                    f"timer worst hold at FF {self.fast_timer.worst:+.1f} ps, sign-off {self.fast_worst['min']:+.1f} ps")
        missing = [key for key in chosen if key not in timer.paths]
        report.item("paths", not missing, f"{len(timer.paths)} worst paths read, one a class"
                    + (f"; none for {', '.join(missing)}" if missing else ""))
        sizes = {f"slot{slot}": 51 for slot in range(4)} | {f"block{block}": 208 for block in range(8)} | {"valid": 4}
        for timed in (timer, self.fast_timer):
            if timed.sources.get("outside", 0) < 1000:
                raise ReadError(f"the timer reports {timed.sources.get('outside', 0)} registers outside the sorter")
            timed.outside = timed.sources.pop("outside")
        for name, timed in (("SS", timer), ("FF", self.fast_timer)):
            report.item(f"groups_{name}", timed.sources == sizes,
                        f"sorter register groups at {name}: " + ", ".join(f"{key} {value}" for key, value in
                                                                          sorted(timed.sources.items())))

    # -----------------------------------------------------------------
    # Tables
    # -----------------------------------------------------------------

    def failing_table(self):
        counts = collections.defaultdict(lambda: [0] * len(BIN_EDGES))
        worst = {}
        for slack, _, key in self.failing.values():
            counts[key][bin_of(slack)] += 1
            worst[key] = min(worst.get(key, 0.0), slack)
        rows = []
        totals = [0] * len(BIN_EDGES)
        for key, label in CLASSES:
            if key not in counts:
                continue
            totals = [total + count for total, count in zip(totals, counts[key])]
            rows.append([label, sum(counts[key]), f"{worst[key]:+.1f}"] + counts[key])
        rows.append(["all", sum(totals), f"{min(worst.values()):+.1f}"] + totals)
        self.table("Failing clk setup endpoints at SS (func, 1.0 ns) by class and slack bin, ps:",
                   ["Class", "Endpoints", "Worst"] + bin_labels(), rows)
        self.worst_of = worst

        upper = collections.Counter()
        for end, (slack, start, key) in self.failing.items():
            if key == "list_upper":
                upper[int(LIST_BLOCK.match(end)[1]) - int(LIST_BLOCK.match(start)[1])] += 1
        self.note("List endpoints from an upper block by distance in blocks: "
                  + ", ".join(f"{distance}: {count}" for distance, count in sorted(upper.items())))
        starts = collections.Counter()
        for end, (slack, start, key) in self.failing.items():
            if key in ("presort", "lane"):
                starts[(key, re.sub(r"\[\d+\]", "", instance(start)).split(".")[-1].split("$")[0])] += 1
        self.note("Starts of the lane classes: " + ", ".join(f"{key} {name} {count}"
                                                              for (key, name), count in sorted(starts.items())))

    def path_table(self):
        rows = []
        self.stages = {}
        for key, label in CLASSES:
            if key not in self.slow_timer.paths:
                continue
            found, pins = self.slow_timer.paths[key]
            stages, end_wire = data_stages(found, pins)
            self.stages[key] = (found, stages, end_wire)
            mix = collections.Counter(flavour(stage["cell"]) for stage in stages if stage["cell"] != "port")
            cells = sum(stage["delay"] for stage in stages)
            wires = sum(stage["wire"] for stage in stages) + end_wire
            capture = "-" if found["capture"] is None else f"{found['capture'] - float(self.arguments.period):.1f}"
            crpr = sum(value for name, value in found["terms"] if name == "clock reconvergence pessimism")
            rows.append([label, f"{found['slack']:+.1f}", len(stages), f"{cells:.1f}", f"{wires:.1f}",
                         f"{mix['R']}/{mix['L']}/{mix['SL']}", f"{found['launch']:.1f}", capture, f"{crpr:.1f}"])
        self.table("Worst path of each class at SS: stages from the start, cell and wire delay (ps), cells by "
                   "threshold (R/L/SL), clock arrival at launch and capture (ps after the edge) and the "
                   "reconvergence credit (ps):",
                   ["Class", "Slack", "Stages", "Cells", "Wires", "R/L/SL", "Launch", "Capture", "CRPR"], rows)
        for key, (found, stages, end_wire) in self.stages.items():
            start, length = ripple(stages)
            chain = stages[start:start + length]
            self.note(f"{key}: {found['start']} to {found['end']}; longest ripple {length} stages, "
                      f"{sum(stage['delay'] + stage['wire'] for stage in chain):.1f} ps ("
                      + " ".join(short(stage["cell"]) for stage in chain) + "); stages: "
                      + " | ".join(f"{short(stage['cell'])} {stage['fanout']} {stage['delay']:.1f}" for stage in stages))

    def arrival_table(self):
        rows = []
        self.block_arrival = {}
        for group in [f"slot{slot}" for slot in range(4)] + ["valid"] + [f"block{block}" for block in range(8)]:
            row = [group]
            for sinks in (self.slow_sinks, self.fast_sinks):
                values = [value for name, value in sinks.items() if sorter_group(name) == group]
                if not values:
                    raise ReadError(f"no clock arrival of sorter group {group}")
                row += [f"{min(values):.1f}", f"{statistics.mean(values):.1f}", f"{max(values):.1f}"]
            rows.append(row)
        self.table("Clock arrival at the sorter's registers, sign-off, ps (minimum, mean, maximum):",
                   ["Group", "SS min", "SS mean", "SS max", "FF min", "FF mean", "FF max"], rows)

    def pair_tables(self):
        sources = SOURCES
        sinks = [f"block{block}" for block in range(8)] + ["enables", "readers"]
        self.pairs = {}
        for name, timed in (("hold", self.fast_timer), ("setup", self.slow_timer)):
            pairs = {}
            for source in sources:
                for end, slack in timed.reach[source].items():
                    key = (source, sink_of(end))
                    pairs[key] = min(pairs.get(key, math.inf), slack)
            self.pairs[name] = pairs
            rows = []
            for source in sources:
                rows.append([source] + [f"{pairs[(source, sink)]:+.1f}" if (source, sink) in pairs else "-"
                                        for sink in sinks])
            corner = "FF" if name == "hold" else "SS"
            self.table(f"Worst {name} slack at {corner} of the data pins reached from each sorter group (rows): "
                       f"each list block, the list gates' enables and the list's readers (columns), ps:",
                       ["From"] + sinks, rows)
        self.backward = sorted((source, sink) for (source, sink) in self.pairs["setup"]
                               if source.startswith("block") and sink.startswith("block")
                               and int(sink[5:]) < int(source[5:]))

        rows = []
        for block in range(8):
            group = f"block{block}"
            data = [slack for (source, sink), slack in self.pairs["hold"].items() if sink == group]
            scan = [slack for source in sources for end, slack in self.fast_timer.reach[source].items()
                    if sink_of(end) == "scan" and sorter_group(instance(end)) == group]
            signoff = [slack for end, (slack, _, _) in self.fast["min"].items() if sorter_group(instance(end)) == group]
            rows.append([group, f"{min(data):+.1f}", f"{min(scan):+.1f}", f"{min(signoff):+.1f}"])
        self.table("Worst hold slack at FF into each list block from every start, ps: its data pins, its scan "
                   "pins, and every pin by sign-off:", ["Block", "Data", "Scan", "Sign-off"], rows)

    def sources_complete(self, report):
        """Every failing list endpoint's slack is the worst over the sources read."""
        apart = []
        for end, (slack, _, key) in self.failing.items():
            if key not in LIST_CLASSES:
                continue
            found = min((self.slow_timer.reach[source].get(end, math.inf) for source in SOURCES), default=math.inf)
            if abs(found - slack) > SLACK_TOLERANCE:
                apart.append(f"{end} {found:+.1f}/{slack:+.1f}")
        report.item("sources_complete", not apart,
                    f"{len(apart)} failing list endpoints whose worst path from the sorter groups and the rest of the "
                    f"design differs from sign-off's slack by more than {SLACK_TOLERANCE} ps"
                    + (f" ({', '.join(apart[:2])})" if apart else ""))

    def ir_table(self):
        now = read_ir(self.signoff)
        before = read_ir(self.reference)
        rows = []
        for rail in ("VDD", "VSS"):
            rows.append([rail, f"{before[rail][0]:.2f}", f"{now[rail][0]:.2f}", f"{now[rail][2]:.1f}",
                         f"{now[rail][1]:g}", now[rail][3]])
        self.table("Static IR drop at the workload, % of the supply (800 MHz release run, 1 GHz run), worst "
                   "drop at 1 GHz (mV), limit (%) and the worst instance:",
                   ["Rail", "800 MHz", "1 GHz", "mV", "Limit", "Worst at"], rows)
        self.ir = now

    def power_table(self, report):
        arguments = self.arguments
        folder = os.path.join(arguments.run, "power")
        power = read_instances(os.path.join(folder, "instances.tsv"))
        groups = read_signoff_groups(os.path.join(folder, "clocks.log"))
        macros = ("fakeram_256x128", "fakeregfile_128x64")
        sums = collections.Counter()
        leakage = collections.Counter()
        cells = collections.Counter()
        for name, row in power.items():
            if row.cell in macros or NON_LOGIC_CELLS.match(row.cell):
                continue
            kind = groups.get(name, "combinational")
            sums[kind] += row.total
            leakage[flavour(row.cell)] += row.leakage
            cells[flavour(row.cell)] += 1
        figures = self.signoff["figures"]
        apart = [kind for kind in ("clock", "sequential", "combinational")
                 if abs(sums[kind] - figures[f"{kind}_power_mw"]) > POWER_TOLERANCE]
        report.item("power_sum", not apart,
                    "instance rows add up to sign-off's " + ", ".join(
                        f"{kind} {sums[kind]:.3f}/{figures[f'{kind}_power_mw']:.3f}" for kind in
                        ("clock", "sequential", "combinational")) + " mW")
        goal = read_target(arguments.goals)
        reference_goal = read_target(arguments.reference_goals)
        reference = self.reference["figures"]
        rows = []
        for kind, label in (("clock", "clock tree and gates"), ("sequential", "flops"),
                            ("combinational", "combinational cells")):
            before = reference[f"{kind}_power_mw"]
            after = figures[f"{kind}_power_mw"]
            rows.append([label, f"{before:.3f}", f"{after:.3f}", f"{after / before:.3f}"])
        before = sum(reference[f"{kind}_power_mw"] for kind in ("clock", "sequential", "combinational"))
        after = sum(figures[f"{kind}_power_mw"] for kind in ("clock", "sequential", "combinational"))
        rows.append(["cell power", f"{before:.3f}", f"{after:.3f}", f"{after / before:.3f}"])
        rows.append(["goal", f"{reference_goal:.3f}", f"{goal:.3f}", f"{goal / reference_goal:.3f}"])
        rows.append(["room", f"{reference_goal - before:.3f}", f"{goal - after:.3f}", ""])
        self.table("Cell power at the workload, TT, mW (800 MHz release run, 1 GHz run, ratio):",
                   ["Class", "800 MHz", "1 GHz", "Ratio"], rows)
        total = sum(leakage.values())
        count = sum(cells.values())
        rows = [[FLAVOUR_NAMES.get(key, key), cells[key], f"{100.0 * cells[key] / count:.1f}",
                 f"{1000.0 * leakage[key]:.1f}", f"{100.0 * leakage[key] / total:.1f}"]
                for key in ("R", "L", "SL")]
        rows.append(["all", count, "100.0", f"{1000.0 * total:.1f}", "100.0"])
        self.table("Cells and their leakage at TT by threshold (cells without fill, decap and tap), uW:",
                   ["Threshold", "Cells", "%", "Leakage", "% of leakage"], rows)
        self.cell_power = after
        self.goal = goal
        self.cell_count = cells
        self.power = power

    # -----------------------------------------------------------------
    # Levers
    # -----------------------------------------------------------------

    def levers(self, report):
        liberty = Liberty(self.arguments.liberty)

        # The Liberty reader against the timer, on every worst path
        apart = []
        for key, (found, stages, _) in self.stages.items():
            timed = sum(stage["delay"] for stage in stages if stage["cell"] != "port")
            read = sum(liberty.delay(stage["cell"], stage["input"], stage["slew"], stage["load"], stage["output"],
                                     stage["edge"], self.arguments.ratio_corner) * LATE_DERATE
                       for stage in stages if stage["cell"] != "port")
            if abs(read / timed - 1.0) > LIBERTY_TOLERANCE:
                apart.append(f"{key} {read:.1f}/{timed:.1f}")
        report.item("liberty_agrees", not apart,
                    f"cell delays of the {len(self.stages)} worst paths read from Liberty at "
                    f"{self.arguments.ratio_corner}, {len(apart)} paths more than {100 * LIBERTY_TOLERANCE:g}% "
                    f"from the timer's" + (f" ({', '.join(apart[:3])})" if apart else ""))
        figures = self.signoff["figures"]
        clock_ratio = figures["clock_arrival_clk_func_SS_ns"] / figures["clock_arrival_clk_func_FF_ns"]
        flop_uw = FLOP_UW_800 * 1250.0 / float(self.arguments.period)
        gains = collections.defaultdict(dict)
        costs = collections.Counter()
        notes = []

        # Lever 1: a prefix tree for the longest ripple of each path
        costed = False
        for key, (found, stages, _) in self.stages.items():
            start, length = ripple(stages)
            if length < PREFIX_MINIMUM:
                notes.append(f"prefix {key}: longest ripple {length} stages, left as it is")
                continue
            chain = stages[start:start + length]
            delay = sum(stage["delay"] + stage["wire"] for stage in chain)
            levels = math.ceil(math.log2(length)) + 1
            gains[key]["prefix"] = delay - levels * delay / length
            power = sum(self.power[stage["pin"]].total for stage in chain) * 1000.0
            copies = CHAINS[key]
            if key in LIST_CLASSES:
                copies, costed = (0, True) if costed else (copies, True)
            costs["prefix"] += power * (levels / 2.0 - 1.0) * copies / 1000.0
            notes.append(f"prefix {key}: {length} stages, {delay:.1f} ps ("
                         + " ".join(short(stage["cell"]) for stage in chain)
                         + f"), to {levels} levels of {delay / length:.1f} ps; the run draws {power:.2f} uW, "
                           f"{copies} such runs costed at {levels / 2.0:g} times the cells")

        # Lever 1: each select repeater of the list paths at drive 6
        for key in LIST_CLASSES:
            found, stages, _ = self.stages[key]
            start, length = ripple(stages)
            saved, power, resized = resize(liberty, stages[start + length:], self.power)
            gains[key]["select"] = saved
            if key == "list_upper":
                costs["select"] = power * SLOTS / 1000.0
            notes.append(f"select {key}: " + (", ".join(resized) or "no repeater to resize"))

        # Lever 1: copies of the group slots' key bits
        found, stages, _ = self.stages["list_slot"]
        saved = 0.0
        for index, stage in enumerate(stages):
            if index > 0 and not REPEATER.match(stage["cell"]):
                break
            pin = "CLK" if index == 0 else "A"
            full = liberty.delay(stage["cell"], pin, stage["slew"], stage["load"], stage["output"], stage["edge"])
            light = liberty.delay(stage["cell"], pin, stage["slew"], stage["load"] * COPY_SHARE, stage["output"],
                                  stage["edge"])
            saved += stage["delay"] * (1.0 - light / full)
        gains["list_slot"]["copies"] = saved
        costs["copies"] = COPIES * COPY_BITS * flop_uw / 1000.0
        notes.append(f"copies: {COPIES} more copies of the slots' {COPY_BITS} key bits at {flop_uw:.3f} uW a flop, "
                     f"each driving {COPY_SHARE:g} of the loads")

        # Lever 2: SLVT by slack up to the project's budget, by the ratio of one cell type
        probe = None
        for key in ("list_upper", "list_slot", "list_own"):
            chain = [stage for stage in self.stages[key][1] if stage["cell"].startswith("OA332x1")]
            if chain and probe is None:
                probe = chain[len(chain) // 2]
        if probe is None:
            raise ReadError("no list path holds an OA332x1 to measure the threshold ratio on")
        base = probe["cell"].split("_ASAP7_75t_")[0]
        ratios = {}
        arc = (probe["input"], probe["slew"], probe["load"], probe["output"], probe["edge"], self.arguments.ratio_corner)
        for wanted in ("R", "L"):
            ratios[wanted] = liberty.delay(f"{base}_ASAP7_75t_SL", *arc) / liberty.delay(f"{base}_ASAP7_75t_{wanted}", *arc)
        flop = self.stages["list_upper"][1][0]
        flop_ratio = {}
        arc = ("CLK", flop["slew"], flop["load"], flop["output"], flop["edge"], self.arguments.ratio_corner)
        for wanted in ("R", "L"):
            flop_ratio[wanted] = liberty.delay(twin(flop["cell"], "SL"), *arc) / liberty.delay(twin(flop["cell"], wanted), *arc)
        notes.append(f"threshold ratio of {base} from {probe['input']} at {probe['load']:.1f} fF and "
                     f"{probe['slew']:.1f} ps, output {probe['edge']}, {self.arguments.ratio_corner}: "
                     f"SL/R {ratios['R']:.3f}, SL/L {ratios['L']:.3f}; "
                     f"{short(twin(flop['cell'], 'SL'))} from CLK at {flop['load']:.1f} fF: SL/R {flop_ratio['R']:.3f}, "
                     f"SL/L {flop_ratio['L']:.3f}")
        self.ratios = (base, ratios, flop_ratio, probe)

        count = sum(self.cell_count.values())
        allowed = int(SLVT_BUDGET_PCT / 100.0 * count) - self.cell_count["SL"]
        candidates = sorted((slack, name, cell) for slack, name, cell in self.slow_timer.critical
                            if flavour(cell) in ("R", "L"))
        ports = {stage["pin"] for key in PORT_CLASSES for stage in self.stages[key][1]}
        first = [candidate for candidate in candidates if candidate[1] in ports]
        rest = [candidate for candidate in candidates if candidate[1] not in ports]
        chosen = first + rest[:max(0, allowed - len(first))]
        limit = chosen[-1][0] if len(chosen) < len(candidates) else 0.0
        swapped = {name for _, name, _ in chosen}
        extra = sum(liberty.leakage(twin(cell, "SL")) - liberty.leakage(cell) for _, _, cell in chosen)
        full = sum(liberty.leakage(twin(cell, "SL")) - liberty.leakage(cell) for _, _, cell in candidates)
        by_flavour = collections.Counter(flavour(cell) for _, _, cell in chosen)
        costs["threshold"] = extra / 1000.0
        self.swap = {"cones": len(self.slow_timer.critical), "candidates": len(candidates), "chosen": len(chosen),
                     "limit": limit, "extra": extra, "full": full, "count": count, "flavours": by_flavour,
                     "share_all": 100.0 * (self.cell_count["SL"] + len(candidates)) / count}
        notes.append(f"threshold cones: {len(self.slow_timer.critical)} cells with a failing output, "
                     f"{len(candidates)} of them RVT or LVT ({self.swap['share_all']:.1f}% SLVT if all swapped, "
                     f"{full:.1f} uW more leakage); the budget of {SLVT_BUDGET_PCT:g}% takes the {len(first)} cells "
                     f"of the port and reset paths and then by slack, {len(chosen)} in all "
                     f"({by_flavour['R']} RVT, {by_flavour['L']} LVT), every cell below {limit:+.1f} ps, "
                     f"{extra:.1f} uW more leakage at TT")
        above = sum(1 for slack, _, _ in self.failing.values() if slack > limit)
        notes.append(f"threshold: {above} failing endpoints lie above {limit:+.1f} ps, SLVT only where they share "
                     f"cells with worse paths")
        for key, (found, stages, _) in self.stages.items():
            saved = 0.0
            for stage in stages:
                kind = flavour(stage["cell"])
                if kind not in ("R", "L") or stage["pin"] not in swapped:
                    continue
                ratio = flop_ratio[kind] if stage["cell"].startswith(("SDF", "DFF")) else ratios[kind]
                saved += stage["delay"] * (1.0 - ratio)
            gains[key]["threshold"] = saved

        # Lever 3: the list blocks' clocks later, within the hold room at FF
        self.schedules = {}
        for variant, kinds in (("as stitched", ("data", "scan")), ("scan repaired", ("data",))):
            schedule, target = self.schedule(clock_ratio, kinds)
            moved, readers = self.shifted(schedule, clock_ratio)
            self.schedules[variant] = (schedule, target, moved, readers)
            notes.append(f"tree {variant}: delays at FF " + ", ".join(
                f"{block} {delay:.1f}" for block, delay in sorted(schedule.items())) +
                f"; new worst list_slot {moved['list_slot']:+.1f}, list_upper {moved['list_upper']:+.1f}, "
                f"list_own {moved['list_own']:+.1f}; enables and readers {readers:+.1f} ps")
        schedule, target, moved, readers = self.schedules["scan repaired"]
        short_scan = sum(1 for end, (slack, _, _) in self.fast["min"].items() if end.endswith("/SI")
                         and sorter_group(instance(end)) in schedule
                         and slack - schedule[sorter_group(instance(end))] < HOLD_KEEP_PS)
        notes.append(f"tree: {short_scan} scan pins of the list need hold repair for the schedule with the scan "
                     f"repaired")
        for key in LIST_CLASSES:
            found = self.stages[key][0]
            source = sorter_group(instance(found["start"])) or "outside"
            sink = sorter_group(instance(found["end"]))
            gains[key]["tree"] = clock_ratio * (schedule[sink] - schedule.get(source, 0.0))
        notes.append(f"tree: clock delay SS/FF {clock_ratio:.3f}; best worst slack of the list paths between "
                     f"groups {target:+.1f} ps with the scan repaired")
        buffer_power, buffer_delay = self.tree_buffers()
        needed = sum(math.ceil(delay * clock_ratio / buffer_delay) for delay in schedule.values() if delay > 0.05)
        costs["tree"] = needed * buffer_power / 1000.0
        notes.append(f"tree cost: {needed} buffers like the list's gated roots, {buffer_power:.2f} uW and "
                     f"{buffer_delay:.1f} ps each at SS; the scan paths' hold repair is not costed")

        # Lever 4: wires, and the repeaters of the port and reset paths
        for key, (found, stages, end_wire) in self.stages.items():
            wires = sum(stage["wire"] for stage in stages) + end_wire
            saved = 0.0
            if key in PORT_CLASSES:
                saved, _, resized = resize(liberty, stages, self.power)
                notes.append(f"placement {key}: wires {wires:.1f} ps; " + (", ".join(resized) or "no repeater"))
            gains[key]["placement"] = wires + saved
        costs["placement"] = len(UNITS) * flop_uw / 1000.0
        notes.append(f"placement cost: one reset flop a unit, {len(UNITS)} units")

        self.gains = gains
        self.costs = costs
        self.clock_ratio = clock_ratio
        self.lever_notes = notes
        self.lever_table()

    def schedule(self, clock_ratio, kinds):
        """Added FF delay of each list block that gives the list paths between groups the best worst slack."""
        blocks = [f"block{block}" for block in range(8)]
        node = {block: index + 1 for index, block in enumerate(blocks)}
        fixed = [source for source in SOURCES if not source.startswith("block")]
        hold = collections.defaultdict(lambda: math.inf)
        for source in SOURCES:
            for end, slack in self.fast_timer.reach[source].items():
                kind = "scan" if end.endswith("/SI") else "data" if end.endswith("/D") else None
                group = sorter_group(instance(end))
                if kind in kinds and group in node and group != source:
                    key = (0 if source in fixed else node[source], node[group])
                    hold[key] = min(hold[key], slack)
        setup = collections.defaultdict(lambda: math.inf)
        outward = collections.defaultdict(lambda: math.inf)
        for source in SOURCES:
            for end, slack in self.slow_timer.reach[source].items():
                sink = sink_of(end)
                if sink in node and sink != source:
                    key = (0 if source in fixed else node[source], node[sink])
                    setup[key] = min(setup[key], slack)
                elif sink in ("enables", "readers") and source in node:
                    outward[node[source]] = min(outward[node[source]], slack)

        def feasible(target):
            edges = [(index, 0, 0.0) for index in range(1, 9)]
            edges += [(0, index, MAXIMUM_DELAY_PS) for index in range(1, 9)]
            edges += [(low, high, slack - HOLD_KEEP_PS) for (low, high), slack in hold.items()]
            edges += [(high, low, (slack - target) / clock_ratio) for (low, high), slack in setup.items()]
            edges += [(0, index, (slack - READER_FLOOR_PS) / clock_ratio) for index, slack in outward.items()]
            distance = [0.0] * 9
            for _ in range(10):
                changed = False
                for low, high, weight in edges:
                    if distance[low] + weight < distance[high] - 1e-9:
                        distance[high] = distance[low] + weight
                        changed = True
                if not changed:
                    return [value - distance[0] for value in distance]
            return None

        low, high = -400.0, 400.0
        found = feasible(low)
        if found is None:
            raise ReadError("no clock schedule of the list blocks meets the hold room and the readers' floor")
        while high - low > 0.05:
            middle = (low + high) / 2.0
            attempt = feasible(middle)
            if attempt is None:
                high = middle
            else:
                low, found = middle, attempt
        return {block: max(0.0, found[node[block]]) for block in blocks}, low

    def shifted(self, schedule, clock_ratio):
        """Worst new setup slack of each list class, and of the list's other endpoints, with later block clocks."""
        moved = {}
        for end, (slack, start, key) in self.failing.items():
            if key not in LIST_CLASSES:
                continue
            sink = sorter_group(instance(end))
            new = math.inf
            for source in SOURCES:
                if end in self.slow_timer.reach[source]:
                    new = min(new, self.slow_timer.reach[source][end]
                              + clock_ratio * (schedule[sink] - schedule.get(source, 0.0)))
            moved[key] = min(moved.get(key, math.inf), new)
        readers = math.inf
        for source in SOURCES:
            for end, slack in self.slow_timer.reach[source].items():
                if sink_of(end) in ("enables", "readers"):
                    readers = min(readers, slack - clock_ratio * schedule.get(source, 0.0))
        return moved, readers

    def tree_buffers(self):
        """Power and SS delay of the buffers right below the list gates on the list paths' launch clocks."""
        found = []
        for key in LIST_CLASSES:
            if key not in self.slow_timer.paths:
                continue
            path, rows = self.slow_timer.paths[key]
            for index, row in enumerate(rows):
                if row["pin"].endswith("/GCLK") and "list_gate" in row["pin"]:
                    below = next(later for later in rows[index + 1:] if later["fanout"] is not None)
                    found.append((instance(below["pin"]), below["delay"]))
                    break
        powers = [self.power[name].total * 1000.0 for name, _ in found if name in self.power]
        if not found or len(powers) != len(found):
            raise ReadError("no buffer below a list gate found on the list paths, or one without a power row")
        return statistics.mean(powers), statistics.mean(delay for _, delay in found)

    def lever_table(self):
        levers = (("prefix", "1 prefix"), ("select", "1 select"), ("copies", "1 copies"), ("threshold", "2 SLVT"),
                  ("tree", "3 clock order"), ("placement", "4 placement"), ("grid", "5 grid"))
        rows = []
        self.combined = {}
        for key, label in CLASSES:
            found, stages, _ = self.stages[key]
            gains = self.gains[key]
            cells = sum(stage["delay"] for stage in stages)
            left = max(0.0, cells - gains.get("prefix", 0.0) - gains.get("select", 0.0)) / cells
            without = self.worst_of[key] + sum(gains.get(lever, 0.0) for lever in CHOSEN if lever != "threshold")
            after = without + gains.get("threshold", 0.0) * left
            self.combined[key] = (without, after)
            row = [label, f"{self.worst_of[key]:+.1f}"]
            for lever, _ in levers:
                value = gains.get(lever)
                row.append("-" if value is None or value < 0.05 else f"{value:.0f}")
            rows.append(row + [f"{without:+.0f}", f"{after:+.0f}"])
        self.table("Slack gained on each class's worst path by each lever, ps at SS (- where the lever does not "
                   "reach the class), and the slack after levers 1, 3 and 4 kept and after lever 2 as well, "
                   "its gain scaled to the cell delay that lever 1 leaves:",
                   ["Class", "Slack"] + [label for _, label in levers] + ["After 1, 3, 4", "After 1 to 4"], rows)
        rows = [[label, f"{self.costs.get(lever, 0.0):.3f}", "kept" if lever in CHOSEN else "left out"]
                for lever, label in levers]
        kept = sum(self.costs.get(lever, 0.0) for lever in CHOSEN)
        rows.append(["levers kept", f"{kept:.3f}", ""])
        rows.append(["cell power at 1 GHz", f"{self.cell_power:.3f}", ""])
        rows.append(["with the levers kept", f"{self.cell_power + kept:.3f}", f"goal {self.goal:g}"])
        total = self.signoff["figures"]["power_mw"]
        self.ir_after = self.ir["VDD"][0] * (total + kept) / total
        self.lever_notes.append(f"grid: the drop scaled by the power with the levers kept, "
                                f"{total:.1f} to {total + kept:.1f} mW, is {self.ir_after:.2f}% on VDD")
        self.table("Cell power of each lever at 1 GHz, mW:", ["Lever", "Power", ""], rows)
        self.lines.append("")
        self.lines += [f"  {note}" for note in self.lever_notes]

    def write(self):
        with open(self.arguments.output, "w") as handle:
            handle.write("Generated by scripts/speed_analysis.py from the sign-off run "
                         f"{self.arguments.run} and the timer reports in {self.arguments.timer}.\n")
            handle.write("\n".join(self.lines).rstrip() + "\n")


def sink_of(end):
    """Sink of a path from the sorter: a list block's data pin, a list gate's enable or a reader."""
    group = sorter_group(instance(end))
    if group and group.startswith("block") and end.endswith("/D"):
        return group
    if re.match(r"^u_sorter\.g_list_block\[\d+\]\.list_gate\.", end):
        return "enables"
    if group is None and end.endswith(("/D", "/ENA")):
        return "readers"
    return "scan" if end.endswith("/SI") else "other"


def resize(liberty, stages, power):
    """Slack saved by driving each repeater of drive below 6 at drive 6, and the power that costs."""
    saved = 0.0
    cost = 0.0
    resized = []
    previous = False
    for stage in stages:
        cell = stage["cell"]
        if not REPEATER.match(cell) or cell.startswith("HB") or drive_of(cell) >= 6:
            previous = False
            continue
        size = "BUFx6f" if cell.startswith("BUF") else "INVx6"
        slew = SIZED_SLEW_PS if previous else stage["slew"]
        if slew is None:
            previous = False
            continue
        new = liberty.delay(f"{size}_ASAP7_75t_{flavour(cell)}", "A", slew, stage["load"], "Y", stage["edge"]) \
            * LATE_DERATE
        if new < stage["delay"]:
            saved += stage["delay"] - new
            cost += power[stage["pin"]].total * 1000.0 * (6.0 / drive_of(cell) - 1.0)
            resized.append(f"{short(cell)} {stage['delay']:.1f} to {new:.1f}")
            previous = True
        else:
            previous = False
    return saved, cost, resized


def drive_of(cell):
    match = re.match(r"^[A-Z]+x(\d+)", cell)
    return int(match[1]) if match else 1


def short(cell):
    return cell.replace("_ASAP7_75t_", "_")


# =====================================================================
# Main
# =====================================================================

def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run of the 1 GHz configuration")
    parser.add_argument("--reference", required=True, help="sign-off release run at 800 MHz")
    parser.add_argument("--goals", required=True, help="limits with the 1 GHz cell power goal")
    parser.add_argument("--reference-goals", required=True, help="limits with the 800 MHz cell power goal")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--period", default="1000", help="clk period in ps")
    parser.add_argument("--liberty", required=True, help="the kit's NLDM folder")
    parser.add_argument("--ratio-corner", default="SS", help="corner of the Liberty delays, that of the setup paths")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(__file__), "..", "flow", "speed_paths.tcl"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--timer", required=True, help="folder of the timer sessions")
    parser.add_argument("--reuse", action="store_true", help="read the timer reports that exist")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    report = Report("speed")
    analysis = Analysis(arguments)
    analysis.read(report)
    analysis.time(report)
    analysis.failing_table()
    analysis.path_table()
    analysis.arrival_table()
    analysis.pair_tables()
    analysis.sources_complete(report)
    report.item("pairs_forward", not analysis.backward,
                f"{len(analysis.backward)} setup paths run from a list block to an upper one"
                + (f" ({', '.join(f'{a} to {b}' for a, b in analysis.backward[:3])})" if analysis.backward else ""))
    analysis.ir_table()
    analysis.power_table(report)
    analysis.levers(report)
    analysis.write()
    print(f"speed_analysis: tables written to {arguments.output}")
    return report.finish()


if __name__ == "__main__":
    run("speed", main)
