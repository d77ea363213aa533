#!/usr/bin/env python3
# =====================================================================
# check_sim_log.py : item lines of a self-checking simulation
# =====================================================================

import argparse
import os
import re

from check_report import Report, run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="name of the check, the prefix of its keys")
    parser.add_argument("--prefix", required=True, help="word that opens every line the bench judges")
    parser.add_argument("--items", type=int, required=True, help="item lines the bench must print")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending")
    arguments = parser.parse_args()

    report = Report(arguments.name, arguments.pending)
    if not os.path.isfile(arguments.log):
        raise FileNotFoundError(f"simulation log {arguments.log} does not exist")
    item_line = re.compile(rf"^{re.escape(arguments.prefix)} (PASS|FAIL) (\w+) (.*)$")
    result_line = re.compile(rf"{re.escape(arguments.prefix)} RESULT (PASS|FAIL)")
    items = 0
    result = None
    with open(arguments.log, errors="replace") as handle:
        for line in handle:
            match = item_line.match(line.strip())
            if match:
                items += 1
                report.item(match.group(2), match.group(1) == "PASS", match.group(3))
                continue
            match = result_line.search(line)
            if match:
                result = match.group(1)

    report.item("items", items == arguments.items, f"{items} item lines, {arguments.items} expected")
    report.item("result", result == "PASS" and arguments.status == 0,
                f"bench result {result or 'missing'}, simulator exit status {arguments.status}")
    return report.finish()


if __name__ == "__main__":
    run("simulation", main)
