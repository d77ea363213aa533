# deliberate test bug: a spare cell drives a net, has an open input or is clocked behind a gate, or a spare in use leaves its chain
# =====================================================================
# spare_faults.py : DEF copy with one spare cell wired wrong
# =====================================================================

import re
import sys

mode, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
if mode not in ("drives_net", "input_open", "flop_gated", "used_unchained", "unused_drives_net"):
    sys.exit(f"spare_faults: unknown fault {mode}")

# The faults of a changed layout read the spares in use from its
# connection list.
used = []
if mode in ("used_unchained", "unused_drives_net"):
    if len(sys.argv) != 5:
        sys.exit(f"spare_faults: the {mode} fault needs the connection list")
    with open(sys.argv[4]) as reader:
        for line in reader:
            words = line.split("#", 1)[0].split()
            if words and words[0].startswith("spare_") and words[0] not in used:
                used.append(words[0])
    if not used:
        sys.exit(f"spare_faults: {sys.argv[4]} names no spare cell")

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


def holding(terminal):
    return next((statement for statement in statements if terminal in text_of(statement)), None)


def take(statement, terminal):
    for index in range(statement[0], statement[1] + 1):
        if terminal in lines[index]:
            lines[index] = lines[index].replace(terminal + " ", "", 1).replace(terminal, "", 1)
            return
    sys.exit(f"spare_faults: {terminal} not found")


def put(statement, terminal):
    name = name_of(statement)
    lines[statement[0]] = lines[statement[0]].replace(f"- {name} ", f"- {name} {terminal} ", 1)


def drive_load(buffer):
    """The buffer takes over one load of a net with several, on a net of its own."""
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
        lines.insert(end, f"- spare_fault_net ( {buffer} Y ) {load} + USE SIGNAL ;\n")
        count = re.compile(r"^NETS (\d+) ;")
        lines[start] = count.sub(lambda found: f"NETS {int(found.group(1)) + 1} ;", lines[start])
        return f"{buffer}/Y drives {loads[-1][0]}/{loads[-1][1]}, taken off {name_of(statement)}"
    return ""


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

elif mode == "used_unchained":
    # The first spare flop in use goes back to its island's zero tie at SI,
    # and the flop after it takes the chain's link from before it again.
    flop = next((name for name in used if re.fullmatch(r"spare_\S+_flop\d+", name)), None)
    if flop is None:
        sys.exit("spare_faults: the connection list uses no spare flop")
    island = re.fullmatch(r"spare_(\S+)_flop\d+", flop).group(1)
    into = holding(f"( {flop} SI )")
    out = holding(f"( {flop} QN )")
    tie = next((statement for statement in statements if name_of(statement) == f"spare_{island}_zero"), None)
    following = re.search(r"\( (\S+) SI \)", text_of(out)) if out else None
    if into is None or tie is None or following is None:
        sys.exit(f"spare_faults: {flop} has no SI net, zero tie or following flop on its QN net")
    take(into, f"( {flop} SI )")
    take(out, following.group(0))
    put(tie, f"( {flop} SI )")
    put(into, following.group(0))
    done = f"{flop}/SI back on spare_{island}_zero, {following.group(1)}/SI back on {name_of(into)}"

elif mode == "unused_drives_net":
    # An unused buffer of the island of the first spare in use drives a load.
    island = re.fullmatch(r"spare_(\S+?)_(?:tie_\S+|[a-z0-9]+?\d+)", used[0]).group(1)
    buffers = sorted({match.group(1) for match in re.finditer(rf"\( (spare_{re.escape(island)}_buf\d+) A \)",
                                                            "".join(lines[start:end]))} - set(used))
    if not buffers:
        sys.exit(f"spare_faults: island {island} has no unused buffer")
    done = drive_load(buffers[0])

else:
    # The first spare buffer takes over one load of a net with several.
    done = drive_load("spare_g00_buf1")

if not done:
    sys.exit(f"spare_faults: no place found for the {mode} fault")
with open(target, "w") as writer:
    writer.writelines(lines)
print(f"spare_faults: {done}")
