# deliberate test bug: scan flops trade places between chains
# =====================================================================
# scan_flops_swapped.py : DEF copy with sixteen pairs of flops renamed
# =====================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]

with open(source) as handle:
    text = handle.read()

# Each pair swaps names, so the chains keep their length and inversions
# and only the order of the flops along them changes.
flops = re.findall(r"^\s*- (\S+) SDFH\w+ ", text, re.M)
if len(flops) < 4000:
    sys.exit("scan_flops_swapped: too few scan flops found")
pairs = [(flops[97 * index], flops[97 * index + 3001]) for index in range(16)]
names = {}
for first, second in pairs:
    names[first] = second
    names[second] = first

pattern = re.compile(r"(?<=- )(\S+)(?= SDFH)|(?<=\( )(\S+)(?= \w+ \))")
text = pattern.sub(lambda match: names.get(match.group(0), match.group(0)), text)

with open(target, "w") as handle:
    handle.write(text)
print(f"scan_flops_swapped: {len(pairs)} pairs of scan flops renamed")
