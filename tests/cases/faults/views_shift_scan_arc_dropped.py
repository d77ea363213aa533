# deliberate test bug: the last chain's scan output loses its clock-to-output arcs in shift
# =====================================================================
# views_shift_scan_arc_dropped.py : shift Liberty copy without scan_out[7] arcs
# =====================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
name = "scan_out[7]"

with open(source) as handle:
    text = handle.read()

start = text.find(f'pin("{name}") {{')
if start < 0:
    sys.exit(f"views_shift_scan_arc_dropped: pin {name} not found in {source}")
end = text.find("\n    pin(", start + 1)
closing = text.find("\n    }", start)
if closing < 0 or (0 <= end < closing):
    sys.exit(f"views_shift_scan_arc_dropped: pin {name} does not close in {source}")

# Each arc is a timing() group at six spaces, closed at the same depth.
body, count = re.subn(r"\n      timing\(\) \{.*?\n      \}", "", text[start:closing], flags=re.S)
if count == 0:
    sys.exit(f"views_shift_scan_arc_dropped: pin {name} has no timing group")

with open(target, "w") as handle:
    handle.write(text[:start] + body + text[closing:])
print(f"views_shift_scan_arc_dropped: {count} arcs of {name} removed")
