# deliberate test bug: one start cell is shifted four sites to the east
# =====================================================================
# start_cell_moved.py : DEF copy with one logic cell moved
# =====================================================================

import re
import sys

SHIFT = 216

source, target = sys.argv[1], sys.argv[2]
pattern = re.compile(r"^(\s*- (u_\S+) \S+ \+ (?:SOURCE \S+ \+ )?PLACED \( )(-?\d+)( -?\d+ \) \S+ ;)")
moved = None

with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        match = pattern.match(line) if moved is None else None
        if match:
            line = pattern.sub(lambda found: f"{found.group(1)}{int(found.group(3)) + SHIFT}{found.group(4)}", line)
            moved = match.group(2)
        writer.write(line)

if moved is None:
    sys.exit("start_cell_moved: no placed logic cell found")
print(f"start_cell_moved: {moved} moved by {SHIFT} database units")
