#!/usr/bin/env python3
# =====================================================================
# check_targets.py : targets that sign-off does not measure
# =====================================================================

import argparse
import json
import os
import re

import layout_reader
from check_floorplan import NON_LOGIC_CELLS, check_floorplan_utilization, check_pins, read_north_order
from check_report import Report, run

SLVT_SHARE       = 28.0
SLVT_BUDGET      = 20.0
PLANNED_PLACED   = 50000
PLACED_BAND      = 0.15
MACROS           = 13
CYCLES_PER_BEAM  = 2.5
BEAM_WIDTHS      = (24, 40)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--north", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench-log", nargs="*", default=[])
    parser.add_argument("--signoff-report")
    parser.add_argument("--pending")
    return parser.parse_args()


# =====================================================================
# Cells
# =====================================================================

def check_cells(report, design, library):
    logic = []
    macros = 0
    for component in design.components.values():
        master = library.master(component.master)
        if master.kind.startswith("BLOCK"):
            macros += 1
        elif not NON_LOGIC_CELLS.match(component.master):
            logic.append(component.master)
    if not logic:
        raise layout_reader.ReadError("the layout holds no standard cell")

    flavours = {}
    for master in logic:
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if match is None:
            raise layout_reader.ReadError(f"cell {master} has no threshold suffix")
        flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
    share = 100.0 * flavours.get("SL", 0) / len(logic)
    report.item("slvt_share", share <= SLVT_SHARE,
                f"{share:.1f}% SLVT of {len(logic)} cells (LVT {flavours.get('L', 0)}, RVT {flavours.get('R', 0)}, "
                f"SLVT {flavours.get('SL', 0)}), at most {SLVT_SHARE:g}%")
    report.item("slvt_budget", share <= SLVT_BUDGET,
                f"{share:.1f}% SLVT, project budget {SLVT_BUDGET:g}%, which leaves room under the limit for hold "
                f"repair and later changes")

    placed = len(logic) + macros
    low = PLANNED_PLACED * (1 - PLACED_BAND)
    high = PLANNED_PLACED * (1 + PLACED_BAND)
    report.item("placed_instances", macros == MACROS and low <= placed <= high,
                f"{placed} placed instances ({len(logic)} cells without fill, decap and tap, {macros} macros), "
                f"{100.0 * (placed - PLANNED_PLACED) / PLANNED_PLACED:+.1f}% against the plan's {PLANNED_PLACED:,}, "
                f"band {low:,.0f} to {high:,.0f}")


# =====================================================================
# Timestep budget
# =====================================================================

def bench_figures(paths):
    figures = {}
    for path in paths:
        if not os.path.isfile(path):
            raise layout_reader.ReadError(f"bench log {path} does not exist")
        with open(path, errors="replace") as handle:
            for line in handle:
                match = re.match(r"^\s*FIGURE\s+(\w+)\s+(\S+)\s*$", line)
                if match:
                    figures.setdefault(match.group(1), []).append((float(match.group(2)), path))
    return figures


def check_budget(report, logs, signoff_report):
    sources = []
    figures = bench_figures(logs)
    widths = [value for value, _ in figures.get("beam_width", [])]
    for name, values in figures.items():
        if name.endswith("cycles_per_timestep"):
            for value, path in values:
                sources.append((f"budget_{name}", f"{name} in {os.path.basename(path)}", value, widths))
    if signoff_report:
        if not os.path.isfile(signoff_report):
            raise layout_reader.ReadError(f"sign-off report {signoff_report} does not exist")
        with open(signoff_report) as handle:
            results = json.load(handle).get("figures", {})
        width = results.get("bench_beam_width")
        for name, value in results.items():
            if re.fullmatch(r"bench_(\w+_)?cycles_per_timestep", name) and "_min_" not in name and "_max_" not in name:
                sources.append((f"budget_{name}", f"{name} in report.json", value, [width] if width is not None else []))
    if not sources:
        report.item("budget", False, "no cycles per timestep figure in the bench logs or the sign-off report")
        return
    keys = {}
    for key, label, value, width_values in sources:
        keys[key] = keys.get(key, 0) + 1
        if keys[key] > 1:
            key += str(keys[key])
        if len(set(width_values)) != 1:
            report.item(key, False, f"{label} = {value}, but the beam width is "
                                                   f"{'missing' if not width_values else 'ambiguous'}")
            continue
        width = width_values[0]
        budget = CYCLES_PER_BEAM * width
        passed = value <= budget and BEAM_WIDTHS[0] <= width <= BEAM_WIDTHS[1]
        report.item(key, passed,
                    f"{label} = {value:g} cycles at beam width {width:g}, budget {CYCLES_PER_BEAM:g} W = {budget:g}, "
                    f"width accepted from {BEAM_WIDTHS[0]} to {BEAM_WIDTHS[1]}")


def main():
    arguments = parse_arguments()
    report = Report("targets", arguments.pending)
    library = layout_reader.read_lef(arguments.lef)
    design = layout_reader.read_def(arguments.layout)
    settings = layout_reader.read_make_settings(arguments.settings)
    print(f"targets: {arguments.layout}", flush=True)

    check_cells(report, design, library)
    check_floorplan_utilization(report, design, library, arguments.netlist, settings)
    check_budget(report, arguments.bench_log, arguments.signoff_report)
    check_pins(report, design, read_north_order(arguments.north))
    return report.finish()


if __name__ == "__main__":
    run("targets", main)
