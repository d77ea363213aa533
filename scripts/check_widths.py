#!/usr/bin/env python3
# =====================================================================
# check_widths.py : testbench runs at other beam widths
# =====================================================================

import argparse
import os
import re

from check_report import Report, run

# The reconfiguration run gives no figure and is judged by its checks.
FIGURES = {"workload": "cycles_per_timestep", "forced": "forced_cycles_per_timestep", "reconfigure": None}

# The testbench ends each budget complaint with these words. Every other
# error line is a failed check of the run.
BUDGET_ERROR = "above 2.5 W"


def depth_limit(width):
    reads_per_row = 1 if width <= 32 else 2
    return (5 * width // 2 - 8) // reads_per_row


def judge(report, path):
    width = int(os.path.basename(os.path.dirname(path)))
    test = os.path.splitext(os.path.basename(path))[0]
    if test not in FIGURES:
        raise ValueError(f"{path} is no run of {', '.join(FIGURES)}")
    key = f"{width}_{test}"
    budget = 2.5 * width

    with open(path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    status_path = path + ".status"
    status = None
    if os.path.isfile(status_path):
        with open(status_path) as handle:
            text = handle.read().strip()
        status = int(text) if text.lstrip("-").isdigit() else None

    # Run: the test reached its summary and verdict, and the simulator's
    # exit status agrees with the verdict.
    verdicts = [line for line in lines if line == "BENCH PASS" or line.startswith("BENCH FAIL")]
    summary = any(re.match(rf"^{test}: \d+ beats in, \d+ beats out, \d+ cycles", line) for line in lines)
    watchdog = [line for line in lines if "watchdog:" in line]
    expected_status = 0 if verdicts[-1:] == ["BENCH PASS"] else 1
    finished = bool(verdicts) and summary and not watchdog and status == expected_status
    report.item(f"{key}_run", finished,
                f"simulator exit status {status if status is not None else 'missing'}, "
                f"verdict {verdicts[-1] if verdicts else 'missing'}, summary line {'seen' if summary else 'missing'}"
                + (f", {watchdog[0]}" if watchdog else ""))

    # Width: the slice that ran is the one that was asked for
    header = None
    for line in lines:
        match = re.match(rf"^test {test}, seed \d+, W = (\d+), D_MAX = (\d+)$", line)
        if match:
            header = (int(match.group(1)), int(match.group(2)))
    seen = f"IDENT gives W = {header[0]}, D_MAX = {header[1]}" if header else "no test line with W and D_MAX"
    report.item(f"{key}_width", header == (width, depth_limit(width)),
                f"{seen}, expected W = {width}, D_MAX = {depth_limit(width)}")

    # Checks: every error of the run other than the budget's
    errors = [line for line in lines if line.startswith("ERROR ")]
    other = [line for line in errors if not line.endswith(BUDGET_ERROR)]
    if not finished:
        report.item(f"{key}_checks", False, "the run did not finish, so its checks are not all made")
    else:
        report.item(f"{key}_checks", not other,
                    f"{len(other)} error lines besides the budget" + (f", first: {other[0]}" if other else ""))

    # Budget: the figure against 2.5 W
    if FIGURES[test] is None:
        return
    figure = None
    for line in lines:
        match = re.match(rf"^FIGURE {FIGURES[test]} ([0-9.]+)$", line)
        if match:
            figure = float(match.group(1))
    what = f"forced traceback at D_MAX = {depth_limit(width)}" if test == "forced" else "workload"
    if figure is None:
        report.item(f"{key}_budget", False, f"{what}: no FIGURE {FIGURES[test]} line")
    else:
        report.item(f"{key}_budget", finished and figure <= budget,
                    f"{what}: {figure:.2f} cycles a timestep against 2.5 W = {budget:g}"
                    + ("" if finished else ", from a run that did not finish"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending")
    parser.add_argument("logs", nargs="+", help="WIDTH/TEST.log, each with its .status beside it")
    arguments = parser.parse_args()

    report = Report("widths", arguments.pending)
    for path in arguments.logs:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"run log {path} does not exist")
        judge(report, path)
    return report.finish()


if __name__ == "__main__":
    run("widths", main)
