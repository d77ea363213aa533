#!/usr/bin/env python3
# =====================================================================
# stage_margins.py : stage slack margins against final timing
# =====================================================================

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Report, run  # noqa: E402

STAGES = ("place", "cts", "grt")
CHECKS = ("setup", "hold")
DEPTH = 1000


class MarginError(Exception):
    pass


def read_margins(path):
    margins = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if header is None:
                header = words
                if header != ["stage", "setup_ps", "hold_ps"]:
                    raise MarginError(f"{path} line {number}: header is not 'stage setup_ps hold_ps'")
                continue
            if len(words) != 3 or words[0] not in STAGES or words[0] in margins:
                raise MarginError(f"{path} line {number} is not a new stage row: {line.strip()}")
            try:
                margins[words[0]] = {"setup": float(words[1]), "hold": float(words[2])}
            except ValueError:
                raise MarginError(f"{path} line {number} holds no numbers: {line.strip()}")
    missing = [stage for stage in STAGES if stage not in margins]
    if missing:
        raise MarginError(f"{path} gives no margin for {' '.join(missing)}")
    return margins


class EndpointTable:
    """Worst slack per endpoint, and the slack below which the table is complete."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise MarginError(f"{path} does not exist")
        self.path = path
        self.slack = {}
        rows = 0
        last = None
        with open(path) as handle:
            first = handle.readline().split()
            if first != ["endpoint", "slack_ps"]:
                raise MarginError(f"{path} does not start with 'endpoint slack_ps'")
            for number, line in enumerate(handle, 2):
                words = line.split()
                if len(words) != 2:
                    raise MarginError(f"{path} line {number} is not an endpoint row")
                try:
                    value = float(words[1])
                except ValueError:
                    raise MarginError(f"{path} line {number} has no slack")
                if last is not None and value < last:
                    raise MarginError(f"{path} line {number} is out of order")
                last = value
                rows += 1
                self.slack[words[0]] = min(value, self.slack.get(words[0], value))
        if not rows:
            raise MarginError(f"{path} lists no endpoint")
        # A full table stops at the depth of the report, and an endpoint that
        # is not in it has at least the last slack. A shorter one is complete.
        self.floor = last if rows >= DEPTH else float("inf")

    def lookup(self, endpoint):
        """Returns (slack, exact): exact slack, or a lower bound."""
        if endpoint in self.slack:
            return self.slack[endpoint], True
        return self.floor, False


def judge(stage_table, final_table, margin):
    """Endpoints that met the margin and fail, endpoints left undecided, and the optimism."""
    failing = []
    undecided = []
    for endpoint, final_slack in final_table.slack.items():
        if final_slack >= 0:
            continue
        stage_slack, exact = stage_table.lookup(endpoint)
        if stage_slack >= margin:
            failing.append((endpoint, stage_slack, exact, final_slack))
        elif not exact:
            undecided.append(endpoint)
    if final_table.floor < 0:
        undecided.append(f"every endpoint beyond the {DEPTH} of {os.path.basename(final_table.path)}, "
                         f"whose last slack is {final_table.floor:.2f} ps")
    matched = [(stage_table.slack[endpoint] - final_slack, endpoint)
               for endpoint, final_slack in final_table.slack.items() if endpoint in stage_table.slack]
    return failing, undecided, matched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margins", required=True)
    parser.add_argument("--reports", required=True, help="folder of the stage endpoint tables")
    parser.add_argument("--finals", nargs="+", required=True, help="extracted stages to judge against")
    parser.add_argument("--pending")
    arguments = parser.parse_args()
    report = Report("stage_margins", arguments.pending)

    margins = read_margins(arguments.margins)
    tables = {}
    for stage in STAGES + tuple(arguments.finals):
        for check in CHECKS:
            tables[stage, check] = EndpointTable(os.path.join(arguments.reports, f"{stage}_{check}.txt"))

    for stage in STAGES:
        for check in CHECKS:
            margin = margins[stage][check]
            stage_table = tables[stage, check]
            notes = []
            bound_notes = []
            passed = True
            covered = True
            for final in arguments.finals:
                failing, undecided, matched = judge(stage_table, tables[final, check], margin)
                passed = passed and not failing and not undecided
                for endpoint, stage_slack, exact, final_slack in failing[:3]:
                    relation = "" if exact else ">= "
                    print(f"      {stage} {check}: {endpoint} at {relation}{stage_slack:.2f} ps, "
                          f"{final} {final_slack:.2f} ps")
                for endpoint in undecided[:3]:
                    print(f"      {stage} {check}: undecided against {final}: {endpoint}")
                at_margin = sum(1 for value in stage_table.slack.values() if value >= margin)
                notes.append(f"{final}: {len(failing)} fail, {at_margin} listed at or above the margin"
                             + (f", {len(undecided)} undecided" if undecided else ""))
                if not matched:
                    covered = False
                    bound_notes.append(f"{final}: no endpoint in both tables")
                    continue
                worst, endpoint = max(matched)
                covered = covered and worst <= margin
                bound_notes.append(f"{final}: {worst:+.2f} ps at most over {len(matched)} matched endpoints")
                if worst > margin:
                    print(f"      {stage} {check}: {endpoint} is {worst:.2f} ps better at {stage} than at {final}")
            report.item(f"{stage}_{check}", passed, f"margin {margin:g} ps; " + "; ".join(notes))
            report.item(f"{stage}_{check}_bound", covered,
                        f"stage slack over final, margin {margin:g} ps; " + "; ".join(bound_notes))
    return report.finish()


if __name__ == "__main__":
    sys.exit(run("stage_margins", main))
