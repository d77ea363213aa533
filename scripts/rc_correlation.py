#!/usr/bin/env python3
# =====================================================================
# rc_correlation.py : global-route delay against extracted delay
# =====================================================================

import argparse
import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Report, run  # noqa: E402

PATH_COUNT = 1000


class PathError(Exception):
    pass


def read_paths(path, with_pins):
    """Reads 'index slack delay pins...' lines, one per path."""
    if not os.path.isfile(path):
        raise PathError(f"{path} does not exist")
    paths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[1] == "missing":
                paths[int(words[0])] = None
                continue
            if len(words) < 5 or (len(words) - 3) % 2:
                raise PathError(f"{path} line {number} is not a path: {line.strip()[:80]}")
            index, slack, delay = int(words[0]), float(words[1]), float(words[2])
            if not delay > 0:
                raise PathError(f"{path} line {number} has no positive delay")
            paths[index] = (slack, delay, words[3:] if with_pins else None)
    return paths


def spread(values):
    ranked = sorted(values)
    count = len(ranked)
    mean = sum(ranked) / count
    deviation = math.sqrt(sum((value - mean) ** 2 for value in ranked) / count)
    return {
        "min": ranked[0], "p05": ranked[int(0.05 * (count - 1))], "median": ranked[count // 2],
        "p95": ranked[int(0.95 * (count - 1))], "max": ranked[-1], "mean": mean, "sigma": deviation,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extracted", required=True, help="paths timed on extracted parasitics")
    parser.add_argument("--estimated", required=True, help="the same paths on global-route estimates")
    parser.add_argument("--limit", type=float, required=True, help="largest delay difference, in percent")
    parser.add_argument("--show", type=int, default=5, help="worst paths to list")
    parser.add_argument("--pending")
    arguments = parser.parse_args()
    report = Report("rc_correlation", arguments.pending)

    extracted = read_paths(arguments.extracted, True)
    estimated = read_paths(arguments.estimated, True)

    # Path set
    # Each estimated path must hold exactly the pins and edges of its
    # extracted twin, or the two delays belong to different paths.
    unmatched = [index for index in extracted
                 if estimated.get(index) is None or estimated[index][2] != extracted[index][2]]
    report.item("path_count", len(extracted) == PATH_COUNT and not unmatched and len(estimated) == len(extracted),
                f"{len(extracted)} extracted paths (want {PATH_COUNT}), {len(estimated)} estimated, "
                f"{len(unmatched)} without the same pins and edges"
                + (f", first {unmatched[0]}" if unmatched else ""))

    # Delay difference
    differences = []
    for index in sorted(extracted):
        if index in unmatched:
            continue
        slack, delay, pins = extracted[index]
        estimate = estimated[index][1]
        differences.append((100.0 * (estimate / delay - 1.0), index, delay, estimate, slack,
                            estimated[index][0], pins[0], pins[-2]))
    if not differences:
        report.item("delay", False, "no path could be compared")
        return report.finish()

    figures = spread([row[0] for row in differences])
    outside = [row for row in differences if abs(row[0]) > arguments.limit]
    print(f"      delay difference over {len(differences)} paths, in percent of extracted:")
    print(f"      min {figures['min']:+6.2f}  5% {figures['p05']:+6.2f}  median {figures['median']:+6.2f}  "
          f"95% {figures['p95']:+6.2f}  max {figures['max']:+6.2f}  mean {figures['mean']:+6.2f}  "
          f"sigma {figures['sigma']:5.2f}")
    slack_shift = spread([row[5] - row[4] for row in differences])
    print(f"      slack, estimated less extracted, in ps: min {slack_shift['min']:+7.2f}  "
          f"median {slack_shift['median']:+7.2f}  max {slack_shift['max']:+7.2f}")
    print(f"      worst paths (difference %, extracted ps, estimated ps, start, end):")
    for row in sorted(differences, key=lambda row: -abs(row[0]))[:arguments.show]:
        print(f"      {row[0]:+6.2f} {row[2]:9.1f} {row[3]:9.1f}  {row[6]} -> {row[7]}")

    report.item("delay", not outside,
                f"{len(outside)} of {len(differences)} paths outside +-{arguments.limit:g} %, "
                f"spread {figures['min']:+.2f} .. {figures['max']:+.2f} %")

    # Paths between registers and macros alone, whose delays the table
    # predicts without a port's own wire and pin
    internal = [row for row in differences if "/" in row[6] and "/" in row[7]]
    internal_outside = [row for row in internal if abs(row[0]) > arguments.limit]
    if not internal:
        report.item("register_delay", False, "no path between registers could be compared")
    else:
        internal_figures = spread([row[0] for row in internal])
        report.item("register_delay", not internal_outside,
                    f"{len(internal_outside)} of {len(internal)} paths between registers outside "
                    f"+-{arguments.limit:g} %, spread {internal_figures['min']:+.2f} .. "
                    f"{internal_figures['max']:+.2f} %")
    return report.finish()


if __name__ == "__main__":
    sys.exit(run("rc_correlation", main))
