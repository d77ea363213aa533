# deliberate test bug: one posterior macro is turned to face west
# =====================================================================
# macro_turned.py : DEF copy with a posterior macro in R0
# =====================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
pattern = re.compile(r"^(\s*- u_ingress\S+ fakeram_256x128 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FN ;")
turned = 0

with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if not turned and pattern.match(line):
            line = pattern.sub(r"\1N ;", line)
            turned = 1
        writer.write(line)

if not turned:
    sys.exit("macro_turned: no posterior macro in MY found")
print("macro_turned: one posterior macro set to R0")
