#!/usr/bin/env python3
# =====================================================================
# check_paired.py : verdicts of the proofs against release 1.2
# =====================================================================

import argparse
import json
import os
import re

from check_report import Report, run


def read_text(path):
    if not os.path.isfile(path):
        return None
    with open(path, errors="replace") as handle:
        return handle.read()


def declared_ranges(text):
    """Declared [msb:lsb] of every vector net or port, by name."""
    ranges = {}
    for match in re.finditer(r"^\s*(?:wire|reg|input|output|inout)\s+(?:signed\s+)?\[(\d+):(\d+)\]\s+(\\\S+|[\w$]+)\s*;",
                             text, re.M):
        ranges[match.group(3).lstrip("\\")] = (int(match.group(1)), int(match.group(2)))
    return ranges


def reference_registers(text):
    """Register cells of a word-level reference: cell name to the RTL name of each bit."""
    ranges = declared_ranges(text)
    registers = {}
    for match in re.finditer(r"\\\$(\w+)\s+#\((.*?)\)\s+(\S+)\s+\((.*?)\);", text, re.S):
        kind, parameters, name, pins = match.groups()
        if "dff" not in kind and "dlatch" not in kind:
            continue
        width = re.search(r"\.WIDTH\((?:32'd)?(\d+)\)", parameters)
        q = re.search(r"\.Q\(\s*(\\\S+ |[\w.$]+)\s*(?:\[(\d+)(?::(\d+))?\])?\s*\)", pins)
        if not width or not q:
            raise ValueError(f"register cell {name} of kind {kind}: no width or no single Q net")
        net, high, low = q.group(1).lstrip("\\").strip(), q.group(2), q.group(3)
        size = int(width.group(1))
        if high is None and net not in ranges:
            if size != 1:
                raise ValueError(f"register cell {name}: {size} bits on net {net}, which has no declared range")
            registers[name] = [net]
        elif high is None:
            msb, lsb = ranges[net]
            if abs(msb - lsb) + 1 != size:
                raise ValueError(f"register cell {name}: net {net} is not {size} bits wide")
            step = 1 if msb >= lsb else -1
            registers[name] = [f"{net}[{lsb + step * bit}]" for bit in range(size)]
        else:
            first = int(low if low is not None else high)
            if abs(int(high) - first) + 1 != size:
                raise ValueError(f"register cell {name}: Q range {high}:{low} is not {size} bits wide")
            step = 1 if int(high) >= first else -1
            registers[name] = [f"{net}[{first + step * bit}]" for bit in range(size)]
    return registers


def netlist_registers(text):
    """Register instance names of a netlist, with the kind suffix taken off."""
    names = re.findall(r"^\s*\w+\s+\\?(\S+?)\$_\w*(?:DFF|DLATCH)\w*_\s*\(", text, re.M)
    return set(names)


def golden_bits(registers):
    return {bit for bits in registers.values() for bit in bits}


def golden_name(registers, entry):
    """The RTL name of one bit of a reference register, from the report's cell[bit] form."""
    match = re.fullmatch(r"(\S+?)(?:\[(\d+)\])?", entry)
    cell, bit = match.group(1), int(match.group(2) or 0)
    if cell not in registers or bit >= len(registers[cell]):
        return None
    return registers[cell][bit]


def read_result(report, key, folder):
    """Exit status and report of one side, or None after marking the side as not run."""
    status_text = read_text(os.path.join(folder, "status"))
    text = read_text(os.path.join(folder, "report.json"))
    if status_text is None or text is None:
        report.item(f"{key}_proof", False, "no exit status or no report, the proof did not run to an end")
        report.not_applicable(f"{key}_registers", "no report")
        report.not_applicable(f"{key}_let_offs", "no report")
        return None, None
    return status_text.strip(), json.loads(text)


def judge_proof(report, key, status, result, strictness):
    """The exit status and the report agree on a full pass in the given mode."""
    comparison = result.get("comparison") or {}
    designs = result.get("designs") or []
    compared = comparison.get("compare_points_compared", 0)
    points = [design.get("compare_points") or {} for design in designs]
    open_points = sum(point.get(name, 1) for point in points for name in ("open", "one_sided", "broken"))
    verdict = result.get("verdict", "no verdict")
    passed = (status == "0" and result.get("exit_code") == 0 and verdict == "EQUIVALENT"
              and result.get("end") == "pass" and (result.get("mode") or {}).get("strictness") == strictness
              and comparison.get("differences_found") == 0 and compared > 0
              and compared == comparison.get("compare_points_comparable") and len(points) == 2 and open_points == 0)
    seconds = result.get("resources", {}).get("wall_s")
    timing = f", {seconds:.0f} s" if isinstance(seconds, (int, float)) else ""
    why = "" if passed else f" ({result.get('why') or 'no reason given'})"
    report.item(f"{key}_proof", passed,
                f"exit status {status}, {verdict}, {compared} of "
                f"{comparison.get('compare_points_comparable', 0)} points{timing}{why}")


def judge_let_offs(report, key, result, allowed):
    """A pass may rest only on the let-offs that the job is known to take."""
    taken = result.get("assumes", [])
    loose = [entry for entry in taken if entry not in allowed]
    keys = [re.match(r"\w*", entry).group(0) for entry in loose]
    extra = [entry for entry, name in zip(loose, keys) if name not in allowed]
    named = len(taken) - len(loose)
    text = ", ".join(keys) + (f"{' and ' if keys else ''}{named} named in full" if named else "")
    report.item(f"{key}_let_offs", not extra,
                f"{text or 'none'}" + (f"; not allowed: {'; '.join(extra)}" if extra else ""))


def judge_side(report, key, folder, allowed):
    status, result = read_result(report, key, folder)
    if result is None:
        return
    judge_proof(report, key, status, result, "strict")

    # Every register paired, one to one, and each pair under one name.
    registers = result.get("registers") or {}
    stores = (result.get("counted") or {}).get("stores") or [0, 0]
    paired = registers.get("paired", 0)
    reference = read_text(os.path.join(folder, "inputs", "reference.v"))
    cells = reference_registers(reference) if reference else {}
    netlist = read_text(os.path.join(folder, "inputs", "netlist.v"))
    names = netlist_registers(netlist) if netlist else set()

    # The report lists the first pairs only. Those must join equal names,
    # and both designs must hold the same set of register names, as many
    # as the pairs of flip-flops.
    renamed = registers.get("renamed", [])
    unnamed = []
    for entry, candidate in renamed:
        expected = golden_name(cells, entry)
        if expected is None or re.sub(r"\$_\w+_$", "", candidate) != expected:
            unnamed.append(f"{entry}={candidate}")
    bits = golden_bits(cells)
    only = sorted(bits ^ names)
    whole = (paired > 0 and stores[0] == stores[1] == paired and registers.get("unpaired") == [0, 0]
             and registers.get("clones", 0) == 0 and bool(bits) and not only and not unnamed
             and registers.get("renamed_count") == len(bits))
    detail = (f"{paired} paired of {stores[0]} and {stores[1]}, unpaired {registers.get('unpaired')}, "
              f"{len(bits)} register bits in the reference, {len(names)} in the netlist")
    if only:
        detail += f", {len(only)} names in one design only, first {only[0]}"
    if unnamed:
        detail += f", {len(unnamed)} listed pairs under different names, first {unnamed[0]}"
    report.item(f"{key}_registers", whole, detail)
    judge_let_offs(report, key, result, allowed)


def judge_mapped(report, key, folder, allowed, copies, original):
    """A side with free registers, where only the copies may lack a register of their own name."""
    status, result = read_result(report, key, folder)
    if result is None:
        return
    judge_proof(report, key, status, result, "replace")

    # The netlist holds every register of the reference under its name,
    # the copies beside them and nothing else, and the original of the
    # copies stands in both.
    reference = read_text(os.path.join(folder, "inputs", "reference.v"))
    bits = golden_bits(reference_registers(reference)) if reference else set()
    netlist = read_text(os.path.join(folder, "inputs", "netlist.v"))
    names = netlist_registers(netlist) if netlist else set()
    stores = (result.get("counted") or {}).get("stores") or [0, 0]
    extra = sorted(names - bits - set(copies))
    absent = sorted(set(copies) - names)
    missing = sorted(bits - names)
    whole = (bool(bits) and not extra and not absent and not missing and original in bits and original in names
             and stores[1] - stores[0] == len(copies))
    detail = (f"{len(bits)} register bits in the reference, {len(names)} in the netlist, "
              f"{len(copies) - len(absent)} of {len(copies)} copies of {original}, stores {stores}")
    for label, group in (("in the netlist only", extra), ("copies missing", absent), ("in the reference only", missing)):
        if group:
            detail += f", {len(group)} {label}, first {group[0]}"
    report.item(f"{key}_registers", whole, detail)
    judge_let_offs(report, key, result, allowed)


def read_let_offs(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    return [line for line in lines if line and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--allow", action="append", default=[], help="a let-off that a pass may name")
    parser.add_argument("--pending")
    parser.add_argument("--name", default="equiv_r12", help="report name, the start of every item key")
    parser.add_argument("--mapped-let-offs", help="file of the let-offs that a release side with free registers may name")
    parser.add_argument("--copies", help="register whose bits are copies of --original, judged with free registers")
    parser.add_argument("--units", type=int, default=0, help="number of copies")
    parser.add_argument("--original", help="register that the copies stand for in the release")
    parser.add_argument("folders", nargs="+", help="one folder for each unit and width, holding both sides")
    arguments = parser.parse_args()
    mapped = [arguments.mapped_let_offs, arguments.copies, arguments.original]
    if any(mapped) and not (all(mapped) and arguments.units > 0):
        raise ValueError("--mapped-let-offs, --copies, --units and --original go together")

    report = Report(arguments.name, arguments.pending)
    for folder in arguments.folders:
        name = os.path.basename(os.path.normpath(folder))
        judge_side(report, f"{name}_tree", os.path.join(folder, "tree"), arguments.allow)
        if arguments.copies:
            copies = [f"{arguments.copies}[{unit}]" for unit in range(arguments.units)]
            judge_mapped(report, f"{name}_release", os.path.join(folder, "release"),
                         read_let_offs(arguments.mapped_let_offs), copies, arguments.original)
        else:
            judge_side(report, f"{name}_release", os.path.join(folder, "release"), arguments.allow)
    return report.finish()


if __name__ == "__main__":
    run("equiv_r12", main)
