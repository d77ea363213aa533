#!/usr/bin/env python3
# =====================================================================
# path_excerpt.py : short excerpt of the worst path reports
# =====================================================================

import argparse
import math
import os
import re
import sys

HEADER = re.compile(r"^mode (\S+) corner (\S+) parasitics (\S+)$")
WORST = re.compile(r"^worst (setup|hold) slack (\S+) ps$")
PERIOD = re.compile(r"^clk period (\S+) ps$")
POINT = re.compile(r"^(\S+)\s+\((.*)\)$")
PIN_ROW = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
LABEL_ROW = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?([a-z_][\w ]*?|clock \S+ \((?:rise|fall) edge\))\s*$")
TOTAL_ROW = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time)\s*$")
TABLE_HEAD = re.compile(r"^\s*Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description\s*$")
SLACK_ROW = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_")
BIT = re.compile(r"\[\d+\]$")


class ExcerptError(Exception):
    pass


def short_cell(name):
    return CELL_SUFFIX.sub("_", name)


def read_report(path):
    """The header, worst slacks and the first (worst) path of each check."""
    if not os.path.isfile(path):
        raise ExcerptError(f"{path} does not exist")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not HEADER.match(lines[0]):
        raise ExcerptError(f"{path}: first line is not 'mode M corner C parasitics F'")
    mode, corner, spef = HEADER.match(lines[0]).groups()
    worst = {}
    sections = {}
    current = None
    period = None
    for line in lines[1:]:
        if current is None and (match := PERIOD.match(line)):
            period = float(match.group(1))
        elif match := WORST.match(line):
            worst[match.group(1)] = float(match.group(2))
        elif line.startswith("==== "):
            current = line[5:].strip()
            sections[current] = []
        elif current is not None:
            sections[current].append(line)
    if period is None:
        raise ExcerptError(f"{path}: no clk period")
    for check in ("setup", "hold"):
        if check not in worst or check not in sections:
            raise ExcerptError(f"{path}: no worst {check} slack or no {check} section")
    paths = {check: read_path(path, check, sections[check]) for check in ("setup", "hold")}
    for check, found in paths.items():
        if abs(found["slack"] - worst[check]) > 0.05:
            raise ExcerptError(f"{path}: first {check} path has slack {found['slack']}, worst is {worst[check]}")
    return {"mode": mode, "corner": corner, "spef": spef, "period": period, "paths": paths}


def read_path(path, check, lines):
    start = next((number for number, line in enumerate(lines) if line.startswith("Startpoint: ")), None)
    if start is None:
        raise ExcerptError(f"{path}: no {check} path")
    fields = {}
    rows = []
    slack = None
    number = start
    in_table = False
    while number < len(lines):
        line = lines[number]
        number += 1
        if in_table:
            if match := SLACK_ROW.match(line):
                slack = float(match.group(1))
                break
            if match := PIN_ROW.match(line):
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                rows.append({"kind": "pin", "fanout": fanout, "delay": float(delay), "time": float(time),
                             "pin": pin, "cell": cell})
            elif match := LABEL_ROW.match(line):
                rows.append({"kind": "label", "delay": float(match.group(1)), "time": float(match.group(2)),
                             "label": match.group(3)})
            elif match := TOTAL_ROW.match(line):
                rows.append({"kind": "total", "time": float(match.group(1)), "label": match.group(2)})
            elif line.strip() and not set(line.strip()) <= {"-"}:
                raise ExcerptError(f"{path}: unread line in the {check} path: {line.strip()}")
            continue
        if TABLE_HEAD.match(line):
            in_table = True
        for key in ("Startpoint", "Endpoint"):
            if line.startswith(f"{key}: "):
                text = line.split(": ", 1)[1]
                if "(" not in text:
                    text += " " + lines[number].strip()
                    number += 1
                match = POINT.match(text)
                if not match:
                    raise ExcerptError(f"{path}: unread {key} line: {text}")
                fields[key] = match.groups()
        if line.startswith("Path Group: "):
            fields["group"] = line.split(": ", 1)[1]
    if slack is None or "Startpoint" not in fields or "Endpoint" not in fields:
        raise ExcerptError(f"{path}: {check} path without start, end or slack")
    return split_path(path, check, fields, rows, slack)


def clock_of(description):
    match = re.search(r"clocked by (\S+)", description)
    return match.group(1) if match else "none"


def split_path(path, check, fields, rows, slack):
    """Launch clock, data stages and the required side of one path."""
    start_name, start_text = fields["Startpoint"]
    end_name, end_text = fields["Endpoint"]
    arrival_at = next((index for index, row in enumerate(rows)
                       if row["kind"] == "total" and row["label"] == "data arrival time"), None)
    if arrival_at is None:
        raise ExcerptError(f"{path}: {check} path has no data arrival time")
    first = next((index for index, row in enumerate(rows[:arrival_at]) if row["kind"] == "pin"
                  and (row["pin"] == start_name or row["pin"].startswith(start_name + "/"))), None)
    if first is None:
        raise ExcerptError(f"{path}: {check} path never reaches its startpoint {start_name}")
    data = [row for row in rows[first:arrival_at] if row["kind"] == "pin"]
    launch = data[0]["time"] - data[0]["delay"] if data[0]["cell"] == "in" else data[0]["time"]

    # A register start leads with its clock pin, whose delay belongs to
    # the clock tree. Every other cell is an input pin and its output.
    stages = []
    index = 0
    if data[0]["cell"] != "in":
        if len(data) < 2 or data[1]["pin"].rsplit("/", 1)[0] != data[0]["pin"].rsplit("/", 1)[0]:
            raise ExcerptError(f"{path}: {check} path does not leave its start register {start_name}")
        stages.append((short_cell(data[1]["cell"]), data[1]["fanout"], None, data[1]["delay"]))
        index = 2
    else:
        stages.append(("port", data[0]["fanout"], None, data[0]["delay"]))
        index = 1
    while index < len(data) - 1:
        into, out = data[index], data[index + 1]
        if into["fanout"] is not None or out["fanout"] is None or \
                into["pin"].rsplit("/", 1)[0] != out["pin"].rsplit("/", 1)[0]:
            raise ExcerptError(f"{path}: {check} path has no cell arc at {into['pin']}")
        stages.append((short_cell(out["cell"]), out["fanout"], into["delay"], out["delay"]))
        index += 2
    if index != len(data) - 1:
        raise ExcerptError(f"{path}: {check} path does not end on a pin of {end_name}")
    end_row = data[-1]

    required_rows = rows[arrival_at + 1:]
    required = next((row["time"] for row in required_rows
                     if row["kind"] == "total" and row["label"] == "data required time"), None)
    if required is None:
        raise ExcerptError(f"{path}: {check} path has no data required time")
    capture_pins = [row for row in required_rows if row["kind"] == "pin"]
    capture = capture_pins[-1]["time"] if capture_pins else None
    ends = next(index for index, row in enumerate(required_rows) if row["kind"] == "total")
    terms = [(row["label"], row["delay"]) for row in required_rows[:ends] if row["kind"] == "label"
             and row["label"] != "clock source latency" and not row["label"].endswith(" edge)")]
    return {"slack": slack, "group": fields.get("group", "?"),
            "start": data[0]["pin"], "start_clock": clock_of(start_text), "launch": launch,
            "end": end_row["pin"], "end_clock": clock_of(end_text), "end_wire": end_row["delay"],
            "arrival": rows[arrival_at]["time"], "required": required, "capture": capture,
            "terms": terms, "stages": stages}


def signed(value):
    return f"{value:+.1f}"


def excerpt(report):
    lines = []
    for check in ("setup", "hold"):
        found = report["paths"][check]
        stages = found["stages"]
        cells = sum(stage[3] for stage in stages)
        wires = sum(stage[2] or 0.0 for stage in stages) + found["end_wire"]
        lines.append(f"{report['mode']} {report['corner']} {check}: slack {signed(found['slack'])} ps, "
                     f"group {found['group']}")
        lines.append(f"  start  {found['start']} ({found['start_clock']}), launch {found['launch']:.1f} ps")
        capture = f", clock {found['capture']:.1f} ps" if found["capture"] is not None else ""
        lines.append(f"  end    {found['end']} ({found['end_clock']}){capture}")
        lines.append(f"  data   arrival {found['arrival']:.1f} ps, {len(stages)} {'stage' if len(stages) == 1 else 'stages'}, "
                     f"cells {cells:.1f} ps, wires {wires:.1f} ps")
        terms = ", ".join(f"{label} {signed(value)}" for label, value in found["terms"])
        lines.append(f"  limit  required {found['required']:.1f} ps ({terms})")
        words = [f"{cell} {fanout or '-'} {'-' if wire is None else f'{wire:.1f}'} {delay:.1f}"
                 for cell, fanout, wire, delay in stages]
        words.append(f"end {found['end_wire']:.1f}")
        row, gap = "  stages", " "
        for word in words:
            if len(row) + len(word) + 3 > 110:
                lines.append(row)
                row, gap = "        ", " "
            row += gap + word
            gap = " | "
        lines.append(row)
        lines.append("")
    return lines


# =====================================================================
# Outputs against sign-off
# =====================================================================

def read_outputs(path, report):
    """Reference registers and output slacks of the report's outputs section, in ps."""
    with open(path) as handle:
        text = handle.read()
    if "\n==== outputs\n" not in text:
        raise ExcerptError(f"{path}: no outputs section")
    references = {}
    outputs = {}
    for line in text.split("\n==== outputs\n", 1)[1].splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "reference" and len(words) == 5:
            references[words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[0] == "output" and len(words) == 6:
            outputs[words[1]] = (words[2], words[3], float(words[4]), float(words[5]))
        else:
            raise ExcerptError(f"{path}: unread line in the outputs section: {line.strip()}")
    if not references or not outputs:
        raise ExcerptError(f"{path}: outputs section without a reference register or an output")
    for port, (clock, pin, _, _) in outputs.items():
        if references.get(clock, (None,))[0] != pin:
            raise ExcerptError(f"{path}: {port} counts from {pin}, which is not the reference register of {clock}")
    report["references"] = references
    report["outputs"] = outputs


def read_signoff(folder, mode, corner):
    """Output slacks and reference registers of sign-off's timing facts, in ps."""
    path = os.path.join(folder, mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        raise ExcerptError(f"{path} does not exist")
    slacks = {"setup": {}, "hold": {}}
    references = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and len(words) >= 6 and words[2] in ("output setup", "output hold"):
                slacks[words[2].split()[1]][words[5]] = 1000.0 * float(words[4])
            elif words[0] == "reference" and len(words) == 4:
                references[words[1]] = words[2]
    if not slacks["setup"] or not slacks["hold"] or not references:
        raise ExcerptError(f"{path}: no output slack or no reference register")
    return slacks, references


def bus(port, clock):
    return f"{BIT.sub('', port)} ({clock})"


def output_table(reports, folder):
    """Worst setup and hold slack of each output bus, by both timers, with the reference registers."""
    lines = ["Generated by scripts/path_excerpt.py from the outputs section of the worst path reports",
             f"and sign-off's timing facts in {folder}. Slacks in ps, the worst bit of each bus,",
             "by the reports' timer / by sign-off. Arrivals at the reference register are early:late in ps.", ""]
    rows = []
    for report in reports:
        slacks, signoff_references = read_signoff(folder, report["mode"], report["corner"])
        for clock, (pin, early, late) in sorted(report["references"].items()):
            other = signoff_references.get(clock, "none")
            lines.append(f"{report['mode']:<6} {report['corner']:<3} {clock:<9} reports {pin} {early:.1f}:{late:.1f}, "
                         f"sign-off {'the same' if other == pin else other}")
        timed = {port for port, (_, _, setup, _) in report["outputs"].items() if math.isfinite(setup)}
        halves = sorted(port for port, (_, _, setup, hold) in report["outputs"].items()
                        if math.isfinite(setup) != math.isfinite(hold))
        if halves:
            raise ExcerptError(f"{report['mode']} {report['corner']}: {len(halves)} outputs are timed for setup or "
                               f"hold alone ({', '.join(halves[:4])})")
        for check in ("setup", "hold"):
            if set(slacks[check]) != timed:
                odd = sorted(set(slacks[check]) ^ timed)
                raise ExcerptError(f"{report['mode']} {report['corner']}: {check} of {len(odd)} outputs is timed by one "
                                   f"timer alone ({', '.join(odd[:4])})")
        groups = {}
        for port in timed:
            clock, _, setup, hold = report["outputs"][port]
            worst = groups.setdefault(bus(port, clock), [math.inf, math.inf, math.inf, math.inf])
            for index, value in enumerate((setup, slacks["setup"][port], hold, slacks["hold"][port])):
                worst[index] = min(worst[index], value)
        for name in sorted(groups):
            rows.append((report["mode"], report["corner"], name, *groups[name]))
    lines.append("")
    lines.append(f"{'mode':<6} {'corner':<6} {'output':<26} {'setup':>17} {'difference':>10} {'hold':>17} {'difference':>10}")
    for mode, corner, name, own_setup, signoff_setup, own_hold, signoff_hold in rows:
        lines.append(f"{mode:<6} {corner:<6} {name:<26} {signed(own_setup):>8} / {signed(signoff_setup):>6} "
                     f"{signed(own_setup - signoff_setup):>10} {signed(own_hold):>8} / {signed(signoff_hold):>6} "
                     f"{signed(own_hold - signoff_hold):>10}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--outputs", help="table of the output slacks against sign-off's")
    parser.add_argument("--signoff", help="sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    if bool(arguments.outputs) != bool(arguments.signoff):
        parser.error("--outputs and --signoff go together")
    try:
        reports = [read_report(path) for path in arguments.reports]
        if arguments.outputs:
            for path, report in zip(arguments.reports, reports):
                read_outputs(path, report)
            table = output_table(reports, arguments.signoff)
    except (ExcerptError, OSError) as error:
        print(f"path_excerpt: {error}", file=sys.stderr)
        return 1
    if arguments.outputs:
        with open(arguments.outputs, "w") as handle:
            handle.write("\n".join(table).rstrip() + "\n")
        print(f"path_excerpt: outputs of {len(reports)} reports written to {arguments.outputs}")

    names = [os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), os.path.basename(path))
             for path in arguments.reports]
    lines = ["Generated by scripts/path_excerpt.py from the worst path reports of flow/path_report.tcl",
             f"({', '.join(names)}). Times in ps.",
             "A stage reads: cell (without _ASAP7_75t), fanout, wire delay into it, cell delay.",
             "",
             f"{'mode':<6} {'corner':<6} {'spef':<8} {'clk':>7} {'setup':>8} {'hold':>8}  "
             "worst setup endpoint / worst hold endpoint"]
    for report in reports:
        setup, hold = report["paths"]["setup"], report["paths"]["hold"]
        lines.append(f"{report['mode']:<6} {report['corner']:<6} {report['spef']:<8} {report['period']:>7.1f} "
                     f"{signed(setup['slack']):>8} {signed(hold['slack']):>8}  {setup['end']} / {hold['end']}")
    lines.append("")
    for report in reports:
        lines += excerpt(report)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"path_excerpt: {2 * len(reports)} paths written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
