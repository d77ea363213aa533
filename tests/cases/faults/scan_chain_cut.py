# deliberate test bug: one scan input is cut loose from its chain
# =====================================================================
# scan_chain_cut.py : DEF copy with one scan chain cut
# =====================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
connection = re.compile(r"\( (\S+) SI \)")
in_nets = False
cut = None
chains = 0

with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False

        # Cut the hundredth link that joins one flop to the next.
        if in_nets and cut is None and " QN )" in line:
            match = connection.search(line)
            if match:
                chains += 1
                if chains == 100:
                    cut = match.group(1)
                    line = line.replace(match.group(0) + " ", "", 1)
        writer.write(line)

if cut is None:
    sys.exit("scan_chain_cut: no scan link found to cut")
print(f"scan_chain_cut: SI of {cut} left unconnected")
