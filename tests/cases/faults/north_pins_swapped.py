# deliberate test bug: two north pins trade places
# =====================================================================
# north_pins_swapped.py : DEF copy with two stream pins swapped
# =====================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
first, second = "s_axis_tdata[0]", "m_axis_tvalid"

with open(source) as handle:
    text = handle.read()


def placement(name):
    match = re.search(r"- " + re.escape(name) + r" \+ NET .*?\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.S)
    if match is None:
        sys.exit(f"north_pins_swapped: pin {name} not found")
    return match


one, two = placement(first), placement(second)
spans = sorted([(one.start(2), one.end(3), f"{two.group(2)} {two.group(3)}"),
                (two.start(2), two.end(3), f"{one.group(2)} {one.group(3)}")], reverse=True)
for start, end, location in spans:
    text = text[:start] + location + text[end:]

with open(target, "w") as handle:
    handle.write(text)
print(f"north_pins_swapped: {first} and {second} exchanged")
