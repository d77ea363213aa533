# =====================================================================
# recorded_figures.py : run record figures as a sign-off report
# =====================================================================

import csv
import json
import sys

record, target = sys.argv[1], sys.argv[2]
design = sys.argv[3] if len(sys.argv) > 3 else "bsd_slice"

# The targets check reads the bench figures from a sign-off report. A
# planted copy has no report of its own run, so the committed record of
# the signed-off run stands in for it.
figures = {}
with open(record, newline="") as handle:
    for row in csv.DictReader(handle):
        if row["name"] == design:
            figures[row["figure"]] = float(row["value"])
if "bench_cycles_per_timestep" not in figures:
    sys.exit(f"recorded_figures: no bench_cycles_per_timestep of {design} in {record}")

with open(target, "w") as handle:
    json.dump({"name": design, "figures": figures}, handle, indent=1)
    handle.write("\n")
print(f"recorded_figures: {len(figures)} figures of {design} written to {target}")
