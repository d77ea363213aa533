#!/usr/bin/env python3
# =====================================================================
# check_equiv.py : verdicts of the release equivalence proofs
# =====================================================================

import argparse
import os
import re

from check_report import Report, run


def read_config(path):
    """Mode, depth and engine of a job, from the resolved copy in its folder."""
    section = None
    options = {}
    engines = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            heading = re.fullmatch(r"\[(\w+)\]", text)
            if heading:
                section = heading.group(1)
            elif section == "options":
                words = text.split()
                options[words[0]] = words[1] if len(words) > 1 else ""
            elif section == "engines":
                engines.append(text)
    if "mode" not in options or len(engines) != 1:
        raise ValueError(f"{path}: expected a mode and exactly one engine, got {options} and {engines}")
    depth = int(options["depth"]) if "depth" in options else None
    return options["mode"], depth, engines[0]


def read_text(path):
    if not os.path.isfile(path):
        return ""
    with open(path, errors="replace") as handle:
        return handle.read()


def reached(folder, mode, depth, engine):
    """Whether the engine's own log shows the whole bound, or the proof, done."""
    log = read_text(os.path.join(folder, "logfile.txt"))
    engine_log = read_text(os.path.join(folder, "engine_0", "logfile.txt"))
    basecase = read_text(os.path.join(folder, "engine_0", "logfile_basecase.txt"))
    induction = read_text(os.path.join(folder, "engine_0", "logfile_induction.txt"))
    kind = engine.split()[0]
    if mode == "bmc" and kind == "smtbmc":
        last = f"Checking assertions in step {depth - 1}.."
        return last in engine_log or last in log, f"step {depth - 1} of {depth} checked"
    if mode == "bmc" and engine.startswith("abc bmc3"):
        line = f"No output asserted in {depth} frames."
        return line in engine_log, f"{depth} frames without a failing output"
    if mode == "prove" and kind == "smtbmc":
        base = f"Checking assertions in step {depth - 1}.." in basecase
        step = "Temporal induction successful." in induction
        return base and step, f"base case to step {depth - 1} and induction of length {depth}"
    if mode == "prove" and engine.startswith("abc pdr"):
        return "Property proved." in engine_log, "property proved without a bound"
    return False, f"no reading for mode {mode} with engine {engine}"


def judge(report, folder):
    name = os.path.basename(os.path.normpath(folder))
    config_path = os.path.join(folder, "config.sby")
    if not os.path.isfile(config_path):
        report.item(f"{name}_proof", False, "no job folder or configuration, the proof did not run")
        return
    mode, depth, engine = read_config(config_path)
    if mode == "bmc" and depth is None:
        raise ValueError(f"{config_path}: a bounded job without a depth")
    if mode == "prove" and engine.split()[0] == "smtbmc" and depth is None:
        raise ValueError(f"{config_path}: an induction job without a depth")

    # SBY's own verdict: the status file and the closing line agree on PASS.
    status_words = read_text(os.path.join(folder, "status")).split()
    status = status_words[0] if status_words else "missing"
    log = read_text(os.path.join(folder, "logfile.txt"))
    closing = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    elapsed = re.findall(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", log)
    seconds = f", {elapsed[-1]} s" if elapsed else ""
    failed = re.findall(r"failed assertion (\S+ at \S+)", log)
    passed = status == "PASS" and bool(closing) and closing[-1] == ("PASS", "0")
    where = f", first failed assertion {failed[0]}" if failed and not passed else ""
    bound = f"depth {depth}" if depth is not None else "no bound"
    report.item(f"{name}_proof", passed,
                f"{mode}, {bound}, {engine}: status {status}{seconds}"
                + ("" if passed else " (undecided or failed, no pass)") + where)

    # A pass must show the bound reached and a model that asserts something.
    if passed:
        done, what = reached(folder, mode, depth, engine)
        report.item(f"{name}_reach", done, what if done else f"not shown in the engine log: {what}")
    else:
        report.not_applicable(f"{name}_reach", "the proof did not pass")
    model = read_text(os.path.join(folder, "model", "design_prep.il"))
    count = len(re.findall(r"^\s*cell \$assert ", model, re.MULTILINE))
    report.item(f"{name}_assertions", count > 0, f"{count} assertions in the prepared model")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending")
    parser.add_argument("folders", nargs="+", help="one SBY job folder for each proof")
    arguments = parser.parse_args()

    report = Report("equiv", arguments.pending)
    for folder in arguments.folders:
        judge(report, folder)
    return report.finish()


if __name__ == "__main__":
    run("equiv", main)
