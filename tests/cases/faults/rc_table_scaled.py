# deliberate test bug: every wire value of the fitted table is 20% high
# =====================================================================
# rc_table_scaled.py : copy of the RC table with raised values
# =====================================================================

import re
import sys

SCALE = 1.2

source, target = sys.argv[1], sys.argv[2]
changed = 0
with open(source) as handle, open(target, "w") as output:
    for line in handle:
        if line.startswith(("set_layer_rc -layer", "set_wire_rc")):
            line, count = re.subn(r"(-resistance|-capacitance) (\S+)",
                                  lambda match: f"{match.group(1)} {float(match.group(2)) * SCALE:.5e}", line)
            changed += count
        output.write(line)
if changed < 12:
    sys.exit(f"rc_table_scaled: only {changed} values raised in {source}")
print(f"rc_table_scaled: {changed} values raised by {SCALE}")
