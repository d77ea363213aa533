#!/usr/bin/env python3
# =====================================================================
# class_slack.py : worst setup slack by path class, per sign-off run
# =====================================================================

import argparse
import re
import sys

import speed_analysis
from layout_reader import ReadError

# The core reset's last stage, as the third stage or a unit's copy of it
RESET_LAST = re.compile(r"^u_core_reset_sync\.(reset_sync_third_q|g_copies\.reset_sync_last_q)")


def class_of(end, start):
    if RESET_LAST.match(speed_analysis.instance(start)):
        return "reset"
    return speed_analysis.classify(end, start) or "other"


def worst_by_class(path):
    slacks, _, worst = speed_analysis.read_facts(path)
    classes = {}
    for end, (slack, start, _) in slacks["max"].items():
        key = class_of(end, start)
        count, low = classes.get(key, (0, None))
        classes[key] = (count + 1, slack if low is None else min(low, slack))
    return classes, worst["max"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LABEL", "STA_TSV"),
                        help="a label and a sign-off timing file (timing/MODE/CORNER/sta.tsv)")
    arguments = parser.parse_args()

    runs = []
    try:
        for label, path in arguments.run:
            runs.append((label, *worst_by_class(path)))
    except ReadError as error:
        print(f"CHECK ERROR class_slack: {error}")
        return 2

    names = dict(speed_analysis.CLASSES)
    names.update({"reset": "core reset last stage", "other": "all other endpoints"})
    keys = [key for key, _ in speed_analysis.CLASSES if key != "list_lower"] + ["other"]
    print(f"{'class':34s}" + "".join(f" {label + ' n':>10s} {label + ' worst':>12s}" for label, _, _ in runs))
    for key in keys:
        row = f"{names.get(key, key):34s}"
        for _, classes, _ in runs:
            count, low = classes.get(key, (0, None))
            row += f" {count:10d} {'' if low is None else f'{low:+.1f}':>12s}"
        print(row)
    print(f"{'worst setup slack':34s}" + "".join(f" {'':10s} {worst:+12.1f}" for _, _, worst in runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
