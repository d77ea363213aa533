# deliberate test bug: two neighbouring flops of the ring chain trade places in the scan view
# =====================================================================
# views_scan_flops_swapped.py : scan view copy with two flops swapped
# =====================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
chain = "7"
position = 10

with open(source) as handle:
    lines = handle.readlines()

# The cell and instance of flops 10 and 11 of the chain trade rows, so
# that the view keeps its length, ports and polarities.
rows = {}
for index, line in enumerate(lines):
    words = line.split()
    if len(words) == 6 and words[0] == chain and words[1] == "flop" and words[2] in (str(position), str(position + 1)):
        rows[words[2]] = index
if len(rows) != 2:
    sys.exit(f"views_scan_flops_swapped: flops {position} and {position + 1} of chain {chain} not found in {source}")

first, second = rows[str(position)], rows[str(position + 1)]
head = re.compile(r"^(?:\S+\s+){4}")
split_first = head.match(lines[first]).end()
split_second = head.match(lines[second]).end()
lines[first], lines[second] = (lines[first][:split_first] + lines[second][split_second:],
                               lines[second][:split_second] + lines[first][split_first:])

with open(target, "w") as handle:
    handle.writelines(lines)
print(f"views_scan_flops_swapped: flops {position} and {position + 1} of chain {chain} swapped")
