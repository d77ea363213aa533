# deliberate test bug: a spare cell drives a net, has an open input, or is clocked behind a gate
# =====================================================================
# spare_faults.py : DEF copy with one spare cell wired wrong
# =====================================================================

import re
import sys

mode, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
if mode not in ("drives_net", "input_open", "flop_gated"):
    sys.exit(f"spare_faults: unknown fault {mode}")

with open(source) as reader:
    lines = reader.readlines()

# Statements of the NETS section, as line ranges
start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
statements = []
first = None
for index in range(start + 1, end):
    if first is None and lines[index].lstrip().startswith("- "):
        first = index
    if first is not None and lines[index].rstrip().endswith(";"):
        statements.append((first, index))
        first = None


def text_of(statement):
    return "".join(lines[statement[0]:statement[1] + 1])


def name_of(statement):
    return lines[statement[0]].split()[1]


done = ""
if mode == "input_open":
    # The A input of the first spare NAND gate leaves its tie net.
    for statement in statements:
        match = re.search(r"\( (spare_\S+_nand2\d+) A \)", text_of(statement))
        if match and name_of(statement).startswith("spare_"):
            for index in range(statement[0], statement[1] + 1):
                if match.group(0) in lines[index]:
                    lines[index] = lines[index].replace(match.group(0) + " ", "", 1).replace(match.group(0), "", 1)
                    break
            done = f"{match.group(1)}/A left open"
            break

elif mode == "flop_gated":
    # The first spare flop's clock moves onto the output of a clock gate.
    gated = next((name_of(statement) for statement in statements
                  if re.search(r"\( \S+ GCLK \)", text_of(statement))), None)
    for statement in statements:
        match = re.search(r"\( (spare_\S+_flop\d+) CLK \)", text_of(statement))
        if match and gated:
            for index in range(statement[0], statement[1] + 1):
                if match.group(0) in lines[index]:
                    lines[index] = lines[index].replace(match.group(0) + " ", "", 1).replace(match.group(0), "", 1)
                    break
            for other in statements:
                if name_of(other) == gated:
                    lines[other[0]] = lines[other[0]].rstrip("\n") + f" {match.group(0)}\n"
                    break
            done = f"{match.group(1)}/CLK moved onto {gated}"
            break

else:
    # The first spare buffer takes over one load of a net with several.
    for statement in statements:
        text = text_of(statement)
        loads = re.findall(r"\( (\S+) (A|A1|B) \)", text)
        if name_of(statement).startswith("spare_") or len(loads) < 3 or "GCLK" in text or " CLK " in text:
            continue
        load = f"( {loads[-1][0]} {loads[-1][1]} )"
        for index in range(statement[0], statement[1] + 1):
            if load in lines[index]:
                lines[index] = lines[index].replace(load + " ", "", 1).replace(load, "", 1)
                break
        lines.insert(end, f"- spare_fault_net ( spare_g00_buf1 Y ) {load} + USE SIGNAL ;\n")
        count = re.compile(r"^NETS (\d+) ;")
        lines[start] = count.sub(lambda found: f"NETS {int(found.group(1)) + 1} ;", lines[start])
        done = f"spare_g00_buf1/Y drives {loads[-1][0]}/{loads[-1][1]}, taken off {name_of(statement)}"
        break

if not done:
    sys.exit(f"spare_faults: no place found for the {mode} fault")
with open(target, "w") as writer:
    writer.writelines(lines)
print(f"spare_faults: {done}")
