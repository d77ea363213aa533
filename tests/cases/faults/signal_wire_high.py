# deliberate test bug: a signal net is routed on M8
# =====================================================================
# signal_wire_high.py : DEF copy with a signal wire above M7
# =====================================================================

import sys

source, target = sys.argv[1], sys.argv[2]
wire = "+ ROUTED M7 ( 10000 10000 ) ( 12000 10000 ) VIA78 NEW M8 ( 12000 10000 ) ( 12000 14000 ) "
in_nets = False
done = False

with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets and not done and line.lstrip().startswith("- ") and "+ USE SIGNAL ;" in line:
            line = line.replace("+ USE SIGNAL ;", wire + "+ USE SIGNAL ;", 1)
            done = True
        writer.write(line)

if not done:
    sys.exit("signal_wire_high: no signal net found")
print("signal_wire_high: one net given an M8 wire")
