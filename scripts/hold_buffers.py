# =====================================================================
# hold_buffers.py : hold buffer tables and macro clock estimates
# =====================================================================

import argparse
import glob
import math
import os
import re
import statistics
import sys

PARTS = ("final_FF", "final_SS", "cts_FF", "cts_SS", "grt_FF")
FIELDS = {
    "layout": 4, "worst": 2, "buffer": 4, "terminal": 3, "macro_clock": 4,
    "tap": 7, "path": 11, "read": 7,
}
STAGE_LOGS = (("place", "3_4_place_resized.log"), ("tree", "4_1_cts.log"), ("global route", "5_1_grt.log"))


class InputError(Exception):
    pass


# =====================================================================
# Reports of the timing sessions
# =====================================================================

def number(text):
    return float(text) if text != "" else None


class Report:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError(f"{path} does not exist")
        self.path = path
        self.buffers = {}
        self.terminals = {}
        self.paths = {}
        self.clocks = {}
        self.taps = {}
        self.candidates = {}
        self.reads = {}
        self.worst = None
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                self._parse(line.rstrip("\n").split("\t"), f"{path}:{line_number}")
        for needed in ("buffers", "clocks", "paths", "reads", "taps"):
            if not getattr(self, needed):
                raise InputError(f"{path} has no {needed}")
        if self.worst is None:
            raise InputError(f"{path} has no worst slacks")

    def _parse(self, words, where):
        kind = words[0]
        if kind == "macro_taps":
            buffers = []
            for entry in words[2:]:
                parts = entry.split(",")
                if len(parts) != 8:
                    raise InputError(f"{where}: clock buffer entry {entry!r} is not understood")
                buffers.append((parts[0], parts[1], [float(value) for value in parts[2:]]))
            self.taps[words[1]] = buffers
            return
        if kind not in FIELDS:
            raise InputError(f"{where}: record {kind!r} is not understood")
        if kind in ("path", "read") and len(words) == 3 and words[2] == "unconstrained":
            return
        if len(words) - 1 != FIELDS[kind]:
            raise InputError(f"{where}: {kind} has {len(words) - 1} fields, not {FIELDS[kind]}")
        if kind == "worst":
            self.worst = (float(words[1]), float(words[2]))
        elif kind == "buffer":
            self.buffers[words[1]] = (words[2], words[3] == "1", words[4].split() if words[4] else [])
        elif kind == "terminal":
            self.terminals[words[1]] = (words[2], words[3])
        elif kind == "macro_clock":
            self.clocks[words[1]] = tuple(float(value) for value in words[2:])
        elif kind == "tap":
            self.candidates.setdefault(words[1], []).append(
                (words[2], words[3], float(words[4]), float(words[5]), float(words[6]), float(words[7])))
        elif kind == "path":
            self.paths[words[1]] = {
                "start": words[2], "slack": float(words[3]), "arrival": float(words[4]),
                "required": float(words[5]), "library": float(words[6]), "buffers": int(words[7]),
                "padding": float(words[8]), "launch": number(words[9]), "capture": number(words[10]),
                "setup": number(words[11]),
            }
        elif kind == "read":
            self.reads[words[1]] = {
                "end": words[2], "slack": float(words[3]), "launch": number(words[5]),
                "capture": number(words[6]), "hold": number(words[7]),
            }


# =====================================================================
# Names
# =====================================================================

def macro_of(pin):
    instance = pin.rsplit("/", 1)[0]
    if re.match(r"u_ingress\.g_macro\[\d+\]\.u_posterior\.u_macro$", instance):
        return "posterior", instance
    if re.match(r"u_traceback\.u_row_\w+\.u_macro$", instance):
        return "traceback", instance
    if re.match(r"u_merge\.g_lane\[\d+\]\.u_lane\.u_bank_\w\.u_regfile$", instance):
        return "lane", instance
    return None, instance


def short_macro(instance):
    found = re.match(r"u_ingress\.g_macro\[(\d+)\]", instance)
    if found:
        return f"posterior {found.group(1)}"
    found = re.match(r"u_traceback\.u_row_(\w+)", instance)
    if found:
        return f"traceback {found.group(1)}"
    found = re.match(r"u_merge\.g_lane\[(\d+)\]\.u_lane\.u_bank_(\w)", instance)
    if found:
        return f"lane {found.group(1)} bank {found.group(2)}"
    raise InputError(f"macro {instance} has no short name")


def endpoint_group(endpoint, start):
    if endpoint == "none":
        return ("other", "no timed endpoint")
    if "/" not in endpoint:
        return ("ports", endpoint.split("[")[0])
    family, _ = macro_of(endpoint)
    pin = endpoint.rsplit("/", 1)[1].split("[")[0]
    if family:
        return (f"{family} macro inputs", pin)
    unit = endpoint.split(".")[0].split("/")[0]
    source = ""
    if start and "/" not in start:
        source = f", from {start.split('[')[0]}"
    return (f"{unit} registers", pin + source)


# =====================================================================
# Stages
# =====================================================================

def inserted(log):
    if not os.path.isfile(log):
        raise InputError(f"{log} does not exist")
    total = None
    with open(log) as handle:
        for line in handle:
            found = re.search(r"Inserted (\d+) hold buffers", line)
            if found:
                total = (total or 0) + int(found.group(1))
    return total or 0


def stages(final, tree, route, logs):
    counts = {stage: inserted(os.path.join(logs, name)) for stage, name in STAGE_LOGS}
    tree_names = set(tree.buffers)
    route_names = set(route.buffers)
    if len(tree_names) != counts["place"] + counts["tree"]:
        raise InputError(f"the tree database holds {len(tree_names)} hold buffers, the logs give "
                         f"{counts['place']} + {counts['tree']}")
    if not tree_names <= route_names or len(route_names - tree_names) != counts["global route"]:
        raise InputError(f"the global-route database adds {len(route_names - tree_names)} hold buffers, "
                         f"the log gives {counts['global route']}")
    if not route_names <= set(final.buffers):
        raise InputError("the final layout lost hold buffers of the global-route stage")
    ordered = sorted(tree_names, key=lambda name: int(name[4:]))
    place = set(ordered[:counts["place"]])
    stage_of = {}
    for name in final.buffers:
        if name in place:
            stage_of[name] = "place"
        elif name in tree_names:
            stage_of[name] = "tree"
        elif name in route_names:
            stage_of[name] = "global route"
        else:
            stage_of[name] = "ECO"
    return stage_of, counts


def buffer_groups(report):
    groups = {}
    for name, (_, _, ends) in report.buffers.items():
        found = set()
        for end in ends:
            if end not in report.terminals:
                raise InputError(f"{report.path}: {name} ends on {end}, which has no terminal record")
            endpoint = report.terminals[end][1]
            start = report.paths.get(endpoint, {}).get("start")
            found.add(endpoint_group(endpoint, start))
        if len(found) == 1:
            groups[name] = found.pop()
        else:
            groups[name] = ("other", "several groups" if found else "no load")
    return groups


# =====================================================================
# Macro pins
# =====================================================================

def macro_pins(report):
    pins = {}
    for name, path in report.paths.items():
        family, instance = macro_of(name)
        if family:
            pins.setdefault(instance, {})[name] = path
    return pins


def macro_clock(report, instance):
    found = [value for pin, value in report.clocks.items() if pin.rsplit("/", 1)[0] == instance]
    if not found:
        raise InputError(f"{report.path}: {instance} has no clock arrival")
    return min(value[0] for value in found), max(value[1] for value in found), max(value[2] for value in found)


def macro_summary(report, instance, pins):
    slacks = [path["slack"] for path in pins.values()]
    bare = [path["slack"] - path["padding"] for path in pins.values()]
    launches = [path["launch"] for path in pins.values() if path["launch"] is not None]
    delays = [path["arrival"] - path["padding"] - path["launch"] for path in pins.values() if path["launch"] is not None]
    needs = [path["required"] - path["capture"] for path in pins.values() if path["capture"] is not None]
    early, late, slew = macro_clock(report, instance)
    return {
        "pins": len(pins), "padded": sum(1 for path in pins.values() if path["buffers"]),
        "buffers": sum(path["buffers"] for path in pins.values()),
        "early": early, "late": late, "slew": slew,
        "launch": statistics.mean(launches) if launches else None,
        "delay": min(delays) if delays else None,
        "need": statistics.mean(needs) if needs else None,
        "slack": min(slacks), "slack_median": statistics.median(slacks),
        "bare": min(bare), "bare_median": statistics.median(bare),
    }


# =====================================================================
# Liberty
# =====================================================================

def liberty_arcs(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    arcs = {}
    pin = None
    kind = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(pin|bus)\s*\(\s*(\w+)\s*\)", line)
            if found:
                pin = found.group(2)
                kind = None
                continue
            found = re.search(r"timing_type\s*:\s*(\w+)", line)
            if found:
                kind = found.group(1)
                continue
            if re.search(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(", line) and kind:
                collecting = True
                continue
            if collecting and "values" in line:
                collecting = "values"
            if collecting == "values":
                for value in re.findall(r"\d+\.\d+", line.split("values")[-1]):
                    arcs.setdefault((pin, kind), []).append(float(value) * 1000)
                if ")" in line.split("values")[-1] and not line.rstrip().endswith("\\"):
                    collecting = False
    if not arcs:
        raise InputError(f"{path} has no timing arcs")
    return arcs


# =====================================================================
# Tables
# =====================================================================

def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def ps(value, digits=1):
    if value is None:
        return ""
    text = f"{value:.{digits}f}"
    return text[1:] if float(text) == 0 and text.startswith("-") else text


def group_order(group):
    order = ["posterior macro inputs", "traceback macro inputs", "lane macro inputs"]
    return (order.index(group[0]) if group[0] in order else len(order), group)


# =====================================================================
# Clock move of the macros
# =====================================================================

def per_buffer(paths):
    steps = [path["padding"] / path["buffers"] for path in paths if path["buffers"]]
    if not steps:
        raise InputError("no padded macro pin to take a buffer delay from")
    return statistics.median(steps)


def padding_buffers(fast, slow, shift_fast, shift_slow, margin, step_fast, step_slow):
    bare_fast = fast["slack"] - fast["padding"] + shift_fast
    bare_slow = slow["slack"] - slow["padding"] + shift_slow
    need_fast = max(0.0, margin - bare_fast)
    need_slow = max(0.0, margin - bare_slow)
    count = max(math.ceil(need_fast / step_fast), math.ceil(need_slow / step_slow))
    return count, count * step_slow


def move_estimate(fast, slow, shifts, margin):
    """Macro input buffers and slacks with each macro's clock earlier by
    shifts[instance] = (fast late, fast early, slow late, slow early)."""
    pins_fast = macro_pins(fast)
    pins_slow = macro_pins(slow)
    all_fast = [path for pins in pins_fast.values() for path in pins.values()]
    all_slow = [path for pins in pins_slow.values() for path in pins.values()]
    step_fast = per_buffer(all_fast)
    step_slow = per_buffer(all_slow)
    buffers = 0
    write_setup = None
    for instance, pins in pins_fast.items():
        late_fast, early_fast, late_slow, early_slow = shifts[instance]
        for name, path in pins.items():
            if name not in pins_slow.get(instance, {}):
                raise InputError(f"{name} is timed at the fast corner only")
            slow_path = pins_slow[instance][name]
            count, delay_slow = padding_buffers(path, slow_path, late_fast, late_slow, margin, step_fast, step_slow)
            buffers += count
            if slow_path["setup"] is not None:
                setup = slow_path["setup"] + slow_path["padding"] - delay_slow - early_slow
                write_setup = setup if write_setup is None else min(write_setup, setup)
    read_setup = None
    read_hold = None
    for pin, read in slow.reads.items():
        _, instance = macro_of(pin)
        setup = read["slack"] + shifts[instance][2]
        read_setup = setup if read_setup is None else min(read_setup, setup)
    for pin, read in fast.reads.items():
        _, instance = macro_of(pin)
        if read["hold"] is not None:
            hold = read["hold"] - shifts[instance][1]
            read_hold = hold if read_hold is None else min(read_hold, hold)
    return buffers, write_setup, read_setup, read_hold, step_fast, step_slow


def tap_shifts(fast, slow, instance):
    """The clock move of one macro whose buffer is fed from the nearest
    ungated tree input: late bound with the buffer's present output
    wire, early bound with its cell delay alone."""
    result = []
    for report in (fast, slow):
        candidate = min(report.candidates[instance], key=lambda entry: entry[2])
        buffer = report.taps[instance][-1]
        early_in, late_in, _, early_out, late_out, _ = buffer[2]
        early, late, _ = macro_clock(report, instance)
        cell_late = late_out - late_in
        cell_early = early_out - early_in
        wire_late = late - late_out
        result += [late - (candidate[4] + cell_late + wire_late), early - (candidate[3] + cell_early)]
    return tuple(result), min(fast.candidates[instance], key=lambda entry: entry[2])


# =====================================================================
# Main
# =====================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold buffer tables of one or more layouts")
    parser.add_argument("--layout", nargs=3, action="append", required=True, metavar=("NAME", "REPORTS", "LOGS"))
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layouts = {}
    for name, folder, logs in args.layout:
        reports = {part: Report(os.path.join(folder, part + ".tsv")) for part in PARTS}
        stage_of, counts = stages(reports["final_FF"], reports["cts_FF"], reports["grt_FF"], logs)
        layouts[name] = (reports, stage_of, counts)

    out = [
        "Hold buffers and macro clocks, written by scripts/hold_buffers.py from flow/hold_buffers.tcl reports.",
        "Layouts: " + ", ".join(f"{name} ({layouts[name][0]['final_FF'].path})" for name in layouts),
        f"Margin of the flow's hold repair: {args.margin:g} ps.",
        "",
    ]

    # Stages
    rows = []
    for stage, _ in STAGE_LOGS:
        rows.append([stage] + [layouts[name][2][stage] for name in layouts])
    rows.append(["ECO"] + [sum(1 for value in layouts[name][1].values() if value == "ECO") for name in layouts])
    rows.append(["final layout"] + [len(layouts[name][0]["final_FF"].buffers) for name in layouts])
    out.append(table("Hold buffers inserted by stage (flow logs, ECO from the final layout).",
                     ["stage"] + list(layouts), rows))

    # Endpoint groups
    groups = {name: buffer_groups(layouts[name][0]["final_FF"]) for name in layouts}
    keys = sorted({group for found in groups.values() for group in found.values()}, key=group_order)
    rows = [[group[0], group[1]] + [sum(1 for value in groups[name].values() if value == group) for name in layouts]
            for group in keys]
    rows.append(["total", ""] + [len(groups[name]) for name in layouts])
    out.append(table("Hold buffers of the final layout by the endpoint that their chain serves (FF timing).",
                     ["endpoints", "pins"] + list(layouts), rows))

    def family(group):
        if group[0].endswith("macro inputs"):
            return group[0]
        if "from s_axis_" in group[1]:
            return "u_ingress from s_axis_ ports"
        return group[0]

    last = list(layouts)[-1]
    families = {}
    for name in layouts:
        for buffer, group in groups[name].items():
            counts = families.setdefault(family(group), {"tree": 0})
            counts[name] = counts.get(name, 0) + 1
            if name == last and layouts[name][1][buffer] in ("place", "tree"):
                counts["tree"] += 1
    rows = []
    rest = {key: 0 for key in list(layouts) + ["tree"]}
    for key, counts in sorted(families.items(), key=lambda item: group_order((item[0], ""))):
        if key != "other" and max(counts.get(name, 0) for name in layouts) >= 20:
            rows.append([key] + [counts.get(name, 0) for name in layouts] + [counts["tree"]])
        else:
            for column in rest:
                rest[column] += counts.get(column, 0)
    rows.append(["other registers and groups"] + [rest[name] for name in layouts] + [rest["tree"]])
    rows.append(["total"] + [len(groups[name]) for name in layouts] +
                [sum(1 for value in layouts[last][1].values() if value in ("place", "tree"))])
    out.append(table("Hold buffers of the final layout by family of endpoints, with those of the last layout "
                     "that placement and the tree stage inserted.",
                     ["endpoints"] + list(layouts) + [f"{last} tree"], rows))

    for name, (reports, stage_of, _) in layouts.items():
        rows = []
        for group in keys:
            members = [buffer for buffer, value in groups[name].items() if value == group]
            if not members:
                continue
            ends = {reports["final_FF"].terminals[end][1] for buffer in members
                    for end in reports["final_FF"].buffers[buffer][2]}
            rows.append([group[0], group[1], len(ends), len(members)] +
                        [sum(1 for buffer in members if stage_of[buffer] == stage)
                         for stage in ("place", "tree", "global route", "ECO")])
        out.append(table(f"Hold buffers of {name} by endpoint group and stage.",
                         ["endpoints", "pins", "served", "buffers", "place", "tree", "route", "ECO"], rows))

    # Register groups
    for name, (reports, _, _) in layouts.items():
        fast = reports["final_FF"]
        rows = []
        for group in keys:
            if group[0].endswith("macro inputs") or group[0] == "other":
                continue
            members = [buffer for buffer, value in groups[name].items() if value == group]
            if len(members) < 20:
                continue
            ends = sorted({fast.terminals[end][1] for buffer in members for end in fast.buffers[buffer][2]})
            paths = [fast.paths[end] for end in ends if end in fast.paths]
            captures = [path["capture"] for path in paths if path["capture"] is not None]
            rows.append([group[0], group[1], len(ends), len(members),
                         ps(statistics.median(captures)) if captures else "",
                         ps(statistics.median(path["arrival"] - path["padding"] for path in paths)),
                         ps(statistics.median(path["slack"] - path["padding"] for path in paths)),
                         ps(statistics.median(path["slack"] for path in paths))])
        out.append(table(
            f"Register groups of {name} with 20 hold buffers or more, at FF, medians in ps: capture clock, data "
            "arrival without hold buffers, and hold slack without and with them.",
            ["endpoints", "pins", "served", "buffers", "clock", "data", "bare", "slack"], rows))

    # Macro timing
    for name, (reports, _, _) in layouts.items():
        for part, role in (("final_FF", "FF"), ("final_SS", "SS")):
            report = reports[part]
            rows = []
            for instance, pins in sorted(macro_pins(report).items(), key=lambda item: short_macro(item[0])):
                summary = macro_summary(report, instance, pins)
                rows.append([short_macro(instance), summary["pins"], summary["buffers"], ps(summary["late"]),
                             ps(summary["launch"]), ps(summary["late"] - summary["launch"]),
                             ps(summary["delay"]), ps(summary["need"]), ps(summary["slack"]),
                             ps(summary["slack_median"]), ps(summary["bare"]), ps(summary["bare_median"])])
            out.append(table(
                f"Macro inputs of {name} at {role}, in ps: clock at the macro (latest), launch clock (mean of the "
                "earliest at the launching registers), their difference, least data delay without hold buffers, "
                "requirement (hold, uncertainty and CRPR), and hold slack with and without the buffers.",
                ["macro", "pins", "buffers", "clock", "launch", "late by", "data", "need", "slack",
                 "median", "bare", "median"], rows))

        rows = []
        stage_reports = (reports["cts_FF"], reports["grt_FF"], reports["final_FF"])
        stage_pins = [macro_pins(report) for report in stage_reports]
        for instance in sorted(stage_pins[2], key=short_macro):
            summaries = [macro_summary(report, instance, pins[instance])
                         for report, pins in zip(stage_reports, stage_pins)]
            rows.append([short_macro(instance)] + [ps(summary["late"]) for summary in summaries] +
                        [ps(summary["slew"]) for summary in summaries] +
                        [ps(summary["bare_median"]) for summary in summaries] +
                        [summary["buffers"] for summary in summaries])
        out.append(table(
            f"Macro inputs of {name} at FF by stage (tree and global route with the flow's estimates, final "
            "extracted), in ps: clock at the macro, its slew, median hold slack without hold buffers, buffers.",
            ["macro", "clk tree", "route", "final", "slew tree", "route", "final",
             "bare tree", "route", "final", "buf tree", "route", "final"], rows))

    # Liberty
    rows = []
    for path in args.liberty:
        for (pin, kind), values in sorted(liberty_arcs(path).items()):
            rows.append([os.path.basename(path), pin, kind, ps(min(values)), ps(max(values))])
    if rows:
        out.append(table("Macro timing arcs in the Liberty views, in ps (one view, read at every corner).",
                         ["view", "pin", "arc", "least", "most"], rows))

    # Clock moves, on the last layout given
    name = list(layouts)[-1]
    fast = layouts[name][0]["final_FF"]
    slow = layouts[name][0]["final_SS"]
    instances = sorted(macro_pins(fast), key=short_macro)
    late_fast = statistics.mean(macro_clock(fast, instance)[1] for instance in instances)
    late_slow = statistics.mean(macro_clock(slow, instance)[1] for instance in instances)
    ratio = late_slow / late_fast
    rows = []
    for shift in range(-20, 101, 10):
        shifts = {instance: (shift, shift, shift * ratio, shift * ratio) for instance in instances}
        buffers, write_setup, read_setup, read_hold, step_fast, step_slow = move_estimate(fast, slow, shifts, args.margin)
        rows.append([shift, ps(shift * ratio), buffers, ps(write_setup), ps(read_setup), ps(read_hold)])
    actual = sum(1 for group in groups[name].values() if group[0].endswith("macro inputs"))
    out.append(table(
        f"Every macro clock of {name} moved earlier by the same time, estimated on the final parasitics, in ps: "
        f"buffers at the macro inputs for a hold slack of {args.margin:g} ps at FF and SS ({actual} in the layout; "
        f"one buffer gives {step_fast:.1f} ps at FF and {step_slow:.1f} at SS), worst write setup and read setup at SS, "
        f"worst read hold at FF. The SS move is the FF move times {ratio:.2f}, the ratio of the macro clock arrivals.",
        ["earlier FF", "SS", "buffers", "write setup", "read setup", "read hold"], rows))

    rows = []
    shifts = {}
    for instance in instances:
        moved, candidate = tap_shifts(fast, slow, instance)
        shifts[instance] = moved
        rows.append([short_macro(instance), layouts[name][0]["final_FF"].taps[instance][-2][1], candidate[1],
                     candidate[0], ps(candidate[2]), ps(moved[0]), ps(moved[1]), ps(moved[2]), ps(moved[3])])
    out.append(table(
        f"Macro clock buffers of {name} fed from the nearest input of the ungated tree, in ps: the net that feeds "
        "them now, the nearest input and its distance in um, and how much earlier the macro clock comes, late "
        "bound (present output wire kept) and early bound (no output wire) at FF and SS.",
        ["macro", "fed from", "new net", "nearest input", "um", "FF late", "FF early", "SS late", "SS early"], rows))
    unmoved = {instance: (0.0, 0.0, 0.0, 0.0) for instance in instances}
    rows = []
    for margin in (0.0, 5.0, args.margin, 15.0):
        for label, moves in (("present feeds", unmoved), ("nearest tree input", shifts)):
            buffers, write_setup, read_setup, read_hold, _, _ = move_estimate(fast, slow, moves, margin)
            rows.append([f"{margin:g}", label, buffers, ps(write_setup), ps(read_setup), ps(read_hold)])
    out.append(table(
        f"Macro input buffers of {name} by hold margin and feed, estimated on the final parasitics, in ps: "
        "worst write setup and read setup at SS, worst read hold at FF.",
        ["margin", "feed", "buffers", "write setup", "read setup", "read hold"], rows))

    with open(args.output, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"hold_buffers: {error}", file=sys.stderr)
        sys.exit(1)
