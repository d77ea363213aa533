# deliberate test bug: one stream input of the model needs 600 ps more setup
# =====================================================================
# views_lib_setup_late.py : Liberty copy with one setup arc raised
# =====================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
name = "s_axis_tvalid"
added = 600.0

with open(source) as handle:
    text = handle.read()

start = text.find(f'pin("{name}") {{')
if start < 0:
    sys.exit(f"views_lib_setup_late: pin {name} not found in {source}")
arc = re.compile(r"timing_type : setup_rising;(.*?)\n      \}", re.S).search(text, start)
if arc is None or text.find("pin(", start + 1, arc.start()) >= 0:
    sys.exit(f"views_lib_setup_late: pin {name} has no setup arc")


def raised(values):
    return re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + added:g}", values.group(0))


body = re.sub(r'values\((.*?)\);', raised, arc.group(1), flags=re.S)
text = text[:arc.start(1)] + body + text[arc.end(1):]

with open(target, "w") as handle:
    handle.write(text)
print(f"views_lib_setup_late: setup of {name} raised by {added:g} ps")
