# deliberate test bug: one north pin of the abstract stands 72 nm east
# =====================================================================
# views_lef_pin_moved.py : abstract copy with one stream pin moved
# =====================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
name = "s_axis_tdata[100]"
shift = 0.072

with open(source) as handle:
    text = handle.read()

match = re.search(r"  PIN " + re.escape(name) + r"\n.*?  END " + re.escape(name) + r"\n", text, re.S)
if match is None:
    sys.exit(f"views_lef_pin_moved: pin {name} not found in {source}")


def moved(rect):
    x1, y1, x2, y2 = (float(value) for value in rect.group(2).split())
    return f"{rect.group(1)}{x1 + shift:.3f} {y1:.3f} {x2 + shift:.3f} {y2:.3f}"


block, count = re.subn(r"(RECT\s+)([-\d. ]+?)(?= ;)", moved, match.group(0))
if count == 0:
    sys.exit(f"views_lef_pin_moved: pin {name} has no RECT")

with open(target, "w") as handle:
    handle.write(text[:match.start()] + block + text[match.end():])
print(f"views_lef_pin_moved: {name} moved {shift} um east in {count} shapes")
