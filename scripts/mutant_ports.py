#!/usr/bin/env python3
# =====================================================================
# mutant_ports.py : port traces of every run with and without a mutant
# =====================================================================

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TRACE = PROJECT / "scripts" / "port_trace.sv"


def fail(message):
    print(f"mutant_ports: {message}")
    sys.exit(2)


def command_of(path):
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if len(lines) != 1:
        fail(f"{path} holds {len(lines)} commands, not one")
    return lines[0]


# Bench build
def build(mutants, output):
    objects = output / "obj"
    words = shlex.split(command_of(mutants / "bench0" / "build.log.cmd"))
    if "--Mdir" not in words or words[0] != "cd" or words[2] != "&&":
        fail("the bench's build command has no --Mdir or no folder")
    words[words.index("--Mdir") + 1] = str(objects)
    words.append(str(TRACE))
    build_line = shlex.join(words[3:])
    compile_line = command_of(mutants / "bench0" / "compile.log.cmd")
    compile_line = re.sub(r"^cd \S+ &&", f"cd {shlex.quote(str(output))} &&", compile_line)
    output.mkdir(parents=True, exist_ok=True)
    for name, line, folder in (("build", build_line, words[1]), ("compile", compile_line, None)):
        log = output / f"{name}.log"
        with open(log, "w") as stream:
            done = subprocess.run(line, shell=True, cwd=folder, stdout=stream, stderr=subprocess.STDOUT)
        if done.returncode != 0:
            fail(f"the bench's {name} step failed; see {log}")
    return objects / "bench"


# One run, by the command with which sign-off ran it first, on this bench
def simulate(mutants, name, bench, mutant, log):
    words = shlex.split(command_of(mutants / "bench0" / f"{name}.log.cmd"))
    original = str(mutants / "bench0" / "obj" / "bench")
    if words[0] != "cd" or words[2] != "&&" or original not in words:
        fail(f"the sign-off command of run {name} has no folder or no bench")
    command = [str(bench) if word == original else word
               for word in words[3:] if not word.startswith("+signoff_mutant=")]
    command.append(f"+signoff_mutant={mutant}")
    with open(log, "w") as stream:
        done = subprocess.run(command, cwd=words[1], stdout=stream, stderr=subprocess.STDOUT, timeout=600)
    return done.returncode, log.read_text(errors="replace")


STREAMS = ["s_beat", "m_beat", "s_ready", "m_valid", "ring_frame", "ring_idle", "scan_out"]


def events(text):
    found = {stream: [] for stream in STREAMS}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PORT"]:
            found[words[2]].append((int(words[1]), tuple(words[3:])))
    found["figures"] = [line for line in text.splitlines() if line.startswith("FIGURE ")]
    return found


# One stream against the other: values and order, then cycles
def verdict(original, mutated):
    if [value for _, value in original] != [value for _, value in mutated]:
        return "VALUES"
    if original == mutated:
        return "same"
    shifts = [right[0] - left[0] for left, right in zip(original, mutated)]
    moved = sum(shift != 0 for shift in shifts)
    return f"{moved} moved {min(shifts):+d}..{max(shifts):+d}"


def first_difference(original, mutated):
    for index, (left, right) in enumerate(zip(original, mutated)):
        if left != right:
            return (f"event {index}: cycle {left[0]} {' '.join(left[1])[:24]}"
                    f" / cycle {right[0]} {' '.join(right[1])[:24]}")
    return f"{len(original)} events / {len(mutated)}" if len(original) != len(mutated) else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", required=True, type=Path, help="the mutants folder of a sign-off run")
    parser.add_argument("--mutant", required=True, type=int)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--run", action="append", help="plusargs of one run; default every run of design.json")
    arguments = parser.parse_args()
    arguments.mutants = arguments.mutants.resolve()
    arguments.output = arguments.output.resolve()

    design = json.loads((PROJECT / "design.json").read_text())
    runs = arguments.run or design["bench"]["plusargs"]
    mutated_v = (arguments.mutants / "mutated.v").read_text()
    count = re.search(r"^module signoff_select\(output \[(\d+):0\] on\);", mutated_v, re.M)
    if not count:
        fail("mutated.v has no signoff_select")
    none = int(count.group(1)) + 1
    if not 0 <= arguments.mutant < none:
        fail(f"mutant {arguments.mutant} is not among the {none} of mutated.v")

    bench = build(arguments.mutants, arguments.output)
    print(f"mutant {arguments.mutant} against none ({none}), bench {bench}")
    print("Each stream gives same, VALUES where a value or the order differs, or how many events moved")
    print("and by how many cycles (clk, ring_clk for the ring).")
    print(f"{'run':28} {'verdicts':10} " + " ".join(f"{column:>18}" for column in STREAMS) + "  figures")
    changed = 0
    for plusargs in runs:
        name = plusargs.lstrip("+").replace(" +", ",")
        traces, verdicts = [], []
        for mutant in (none, arguments.mutant):
            log = arguments.output / f"{name}.{mutant}.log"
            status, text = simulate(arguments.mutants, name, bench, mutant, log)
            passed = status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
            verdicts.append("pass" if passed else "FAIL")
            if "PORT " not in text:
                fail(f"{log} holds no port event")
            traces.append(events(text))
        if verdicts[0] != "pass":
            fail(f"run {plusargs} fails without the mutant; see {arguments.output}/{name}.{none}.log")
        rows = {column: verdict(traces[0][column], traces[1][column]) for column in STREAMS}
        figures = "same" if traces[0]["figures"] == traces[1]["figures"] else "DIFFERENT"
        print(f"{plusargs:28} {'/'.join(verdicts):10} " + " ".join(f"{rows[column]:>18}" for column in STREAMS)
              + f"  {figures}")
        for column in STREAMS:
            if rows[column] != "same":
                print(f"    {column} first difference, {first_difference(traces[0][column], traces[1][column])}")
        for left, right in zip(traces[0]["figures"], traces[1]["figures"]):
            if left != right:
                print(f"    {left} / {right}")
        values = any(rows[column] == "VALUES" for column in ("s_beat", "m_beat", "ring_frame"))
        changed += verdicts[1] != "pass" or values
    print(f"{changed} of {len(runs)} runs fail or change a value or the order of a stream or ring frame")
    sys.exit(1 if changed else 0)


if __name__ == "__main__":
    main()
