# deliberate test bug: a third of the cells are moved to SLVT
# =====================================================================
# slvt_heavy.py : DEF copy with too many SLVT cells
# =====================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
pattern = re.compile(r"^(\s*- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(L|R)( )")
changed = 0
seen = 0

with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        match = pattern.match(line)
        if match:
            seen += 1
            if seen % 3 == 0:
                line = pattern.sub(r"\1SL\3", line, count=1)
                changed += 1
        writer.write(line)

if not changed:
    sys.exit("slvt_heavy: no cell changed")
print(f"slvt_heavy: {changed} cells moved to SLVT")
