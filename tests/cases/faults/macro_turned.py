# deliberate test bug: one posterior macro is turned to face east
# =====================================================================
# macro_turned.py : DEF copy with a posterior macro in MY
# =====================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
pattern = re.compile(r"^(\s*- u_ingress\S+ fakeram_256x128 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )N ;")
turned = 0

with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if not turned and pattern.match(line):
            line = pattern.sub(r"\1FN ;", line)
            turned = 1
        writer.write(line)

if not turned:
    sys.exit("macro_turned: no posterior macro in R0 found")
print("macro_turned: one posterior macro set to MY")
