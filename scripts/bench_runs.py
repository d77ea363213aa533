#!/usr/bin/env python3
# =====================================================================
# bench_runs.py : expected passes and misses of testbench runs
# =====================================================================

import argparse
import os
import re

from check_report import Report, run

# Exit statuses of a run that did not finish on its own
STOPPED = {124: "time-out", 126: "not executable", 127: "not found"}


def read_run(path):
    test = os.path.splitext(os.path.basename(path))[0]
    lines = []
    if os.path.isfile(path):
        with open(path, errors="replace") as handle:
            lines = [line.rstrip() for line in handle]
    status = None
    if os.path.isfile(path + ".status"):
        with open(path + ".status") as handle:
            text = handle.read().strip()
        status = int(text) if text.isdigit() else None
    seconds = None
    if os.path.isfile(path + ".seconds"):
        with open(path + ".seconds") as handle:
            text = handle.read().strip()
        seconds = float(text) if re.fullmatch(r"\d+(\.\d+)?", text) else None

    header = any(re.match(rf"^test {re.escape(test)}, seed \d+, W = \d+, D_MAX = \d+$", line) for line in lines)
    cycles = None
    for line in lines:
        match = re.match(rf"^{re.escape(test)}: \d+ beats in, \d+ beats out, (\d+) cycles", line)
        if match:
            cycles = int(match.group(1))
    verdicts = [line for line in lines if line == "BENCH PASS" or line.startswith("BENCH FAIL")]
    errors = [line for line in lines if line.startswith("ERROR ")]
    watchdog = [line for line in errors if "watchdog:" in line]

    # The bench stops by itself after 20 errors, before its summary line.
    # The cycle count is then that of the last error.
    stopped = any(re.match(r"^stopping after \d+ errors$", line) for line in lines)
    if cycles is None and stopped and errors:
        match = re.search(r" cycle (\d+): ", errors[-1])
        cycles = int(match.group(1)) if match else None

    # A run finished when it printed its test line, its summary or its
    # early stop, and a verdict, with no watchdog, and the simulator ended
    # by itself.
    if not lines:
        trouble = "no log" if not os.path.isfile(path) else "empty log"
    elif status is None:
        trouble = "no exit status"
    elif status in STOPPED or status > 128:
        trouble = f"simulator exit status {status} ({STOPPED.get(status, 'signal')})"
    elif not header:
        trouble = "no test line"
    elif watchdog:
        trouble = watchdog[0]
    elif cycles is None:
        trouble = "no summary line and no early stop"
    elif not verdicts:
        trouble = "no verdict"
    else:
        trouble = None
    return {"test": test, "lines": lines, "status": status, "seconds": seconds, "cycles": cycles,
            "stopped": stopped, "verdict": verdicts[-1] if verdicts else None, "errors": errors, "trouble": trouble}


def figures(result):
    cycles = f"{result['cycles']:,} cycles" if result["cycles"] is not None else "no cycle count"
    if result["stopped"]:
        cycles = f"stopped by the bench at {cycles}"
    seconds = f"{result['seconds']:.1f} s" if result["seconds"] is not None else "time not recorded"
    return f"{cycles}, {seconds}"


def judge_pass(report, result):
    if result["trouble"]:
        report.item(f"{result['test']}_pass", False, f"did not finish: {result['trouble']}")
        return
    passed = result["verdict"] == "BENCH PASS" and not result["errors"] and result["status"] == 0
    first = f", first: {result['errors'][0]}" if result["errors"] else ""
    report.item(f"{result['test']}_pass", passed,
                f"{result['verdict']}, exit status {result['status']}, {len(result['errors'])} error lines, "
                f"{figures(result)}{first}")


# A miss is a catch only in a run that finished with the fail verdict. At
# least one error line must match names, and every one must match only.
def judge_miss(report, result, names, only):
    key = f"{result['test']}_miss"
    if result["trouble"]:
        report.item(key, False, f"no catch, the run did not finish: {result['trouble']}")
        return
    if result["verdict"] == "BENCH PASS" or result["status"] == 0 or not result["errors"]:
        report.item(key, False, f"no catch: {result['verdict']}, exit status {result['status']}, "
                                f"{len(result['errors'])} error lines")
        return
    named = [line for line in result["errors"] if names and re.search(names, line)]
    other = [line for line in result["errors"] if only and not re.search(only, line)]
    passed = (not names or bool(named)) and not other
    text = f"{result['verdict']}, exit status {result['status']}, {len(result['errors'])} error lines, {figures(result)}"
    if names:
        text += f", {len(named)} name {names}" + (f", first: {named[0]}" if named else "")
    if only:
        text += f", {len(other)} other" + (f", first other: {other[0]}" if other else f", each: {result['errors'][0]}")
    report.item(key, passed, text)


# The lines must appear in the given order
def judge_shows(report, result, patterns):
    found = []
    position = 0
    for pattern in patterns:
        index = next((index for index in range(position, len(result["lines"]))
                      if re.search(pattern, result["lines"][index])), None)
        if index is None:
            report.item(f"{result['test']}_shows", False,
                        f"no line {pattern!r}" + (f" after {found[-1]!r}" if found else ""))
            return
        found.append(result["lines"][index])
        position = index + 1
    report.item(f"{result['test']}_shows", True, "; ".join(found))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="name of the check, the prefix of its keys")
    parser.add_argument("--pending")
    parser.add_argument("--pass", dest="passes", nargs="*", default=[], help="logs of runs that must pass")
    parser.add_argument("--miss", dest="misses", nargs="*", default=[], help="logs of runs that must fail")
    parser.add_argument("--miss-names", help="an error line of every miss matches this")
    parser.add_argument("--miss-only", help="every error line of every miss matches this")
    parser.add_argument("--shows", action="append", default=[], metavar="TEST=PATTERN",
                        help="a line that run TEST must print, in the order given")
    arguments = parser.parse_args()

    shows = {}
    for entry in arguments.shows:
        test, separator, pattern = entry.partition("=")
        if not separator or not pattern:
            raise ValueError(f"--shows {entry!r} is not TEST=PATTERN")
        shows.setdefault(test, []).append(pattern)
    tests = [os.path.splitext(os.path.basename(path))[0] for path in arguments.passes + arguments.misses]
    if len(set(tests)) != len(tests):
        raise ValueError(f"a test is given twice: {' '.join(tests)}")
    missing = sorted(set(shows) - set(tests))
    if missing:
        raise ValueError(f"--shows names runs that are not judged: {' '.join(missing)}")

    report = Report(arguments.name, arguments.pending)
    for path in arguments.passes:
        result = read_run(path)
        judge_pass(report, result)
        if result["test"] in shows:
            judge_shows(report, result, shows[result["test"]])
    for path in arguments.misses:
        result = read_run(path)
        judge_miss(report, result, arguments.miss_names, arguments.miss_only)
        if result["test"] in shows:
            judge_shows(report, result, shows[result["test"]])
    return report.finish()


if __name__ == "__main__":
    run("eco_bench_runs", main)
