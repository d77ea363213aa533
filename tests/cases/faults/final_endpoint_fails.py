# deliberate test bug: an endpoint that met its stage margin fails at final
# =====================================================================
# final_endpoint_fails.py : final setup table with one failing endpoint
# =====================================================================

import os
import sys

margins_path, folder, stage = sys.argv[1], sys.argv[2], sys.argv[3]

margin = None
with open(margins_path) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 3 and words[0] == stage:
            margin = float(words[1])
if margin is None:
    sys.exit(f"final_endpoint_fails: no {stage} row in {margins_path}")

# The endpoint with the most stage slack that the final table also lists
# is given a final slack of -5 ps.
def rows(path):
    with open(path) as handle:
        return [line.split() for line in handle.readlines()[1:]]

stage_slack = {name: float(value) for name, value in rows(os.path.join(folder, f"{stage}_setup.txt"))}
final_path = os.path.join(folder, "final_setup.txt")
final_rows = rows(final_path)
chosen = max((stage_slack[name], name) for name, _ in final_rows if name in stage_slack)
if chosen[0] < margin:
    sys.exit(f"final_endpoint_fails: no listed endpoint meets the {stage} margin of {margin} ps")

final_rows = [[name, "-5.00" if name == chosen[1] else value] for name, value in final_rows]
final_rows.sort(key=lambda row: float(row[1]))
with open(final_path, "w") as handle:
    handle.write(f"{'endpoint':<80} {'slack_ps':>10}\n")
    for name, value in final_rows:
        handle.write(f"{name:<80} {float(value):10.2f}\n")
print(f"final_endpoint_fails: {chosen[1]} ({stage} {chosen[0]:.2f} ps) set to -5.00 ps at final")
