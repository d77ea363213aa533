#!/usr/bin/env python3
# =====================================================================
# check_proofs.py : verdicts of the mutant equivalence proofs
# =====================================================================

import argparse
import os

from check_report import Report, run

# Each proof folder holds one job for each side: the mutant's netlist
# against the mutated RTL, then against the frozen RTL.
SIDES = {"mutated": "netlist of the mutated RTL against that RTL",
         "frozen": "netlist of the mutated RTL against the frozen RTL"}


def judge(report, folder):
    name = os.path.basename(os.path.normpath(folder))
    for side, what in SIDES.items():
        log_path = os.path.join(folder, side, "eqcheck.log")
        status_path = os.path.join(folder, side, "eqcheck.status")
        if not os.path.isfile(log_path) or not os.path.isfile(status_path):
            report.item(f"{name}_{side}", False, f"{what}: no log or exit status, the proof did not run")
            continue
        with open(status_path) as handle:
            text = handle.read().strip()
        status = int(text) if text.isdigit() else None
        with open(log_path, errors="replace") as handle:
            lines = handle.read().splitlines()
        verdicts = [line.split("Verdict:", 1)[1].strip() for line in lines if "Verdict:" in line]
        places = [line.split("Found difference for PO:", 1)[1].strip() for line in lines
                  if "Found difference for PO:" in line]
        verdict = verdicts[-1] if verdicts else "missing"
        proved = status == 0 and verdict.startswith("EQUIVALENT")
        report.item(f"{name}_{side}", proved, f"{what}: exit {status}, {verdict[:160]}"
                    + (f", first difference at {places[0]}" if places and not proved else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending")
    parser.add_argument("folders", nargs="+", help="one proof folder for each mutant")
    arguments = parser.parse_args()

    report = Report("mutant", arguments.pending)
    for folder in arguments.folders:
        if not os.path.isdir(folder):
            raise FileNotFoundError(f"proof folder {folder} does not exist")
        judge(report, folder)
    return report.finish()


if __name__ == "__main__":
    run("mutant", main)
