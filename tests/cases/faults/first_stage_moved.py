# deliberate test bug: a synchronizer first stage shifts into a flop other than its second stage
# =====================================================================
# first_stage_moved.py : DEF copy with a first stage behind its second
# =====================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
first_stage = re.compile(r"\( (\S+\.sync_first_q\S*) QN \)")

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


def holding(terminal):
    return next(statement for statement in statements if terminal in text_of(statement))


def take(statement, terminal):
    for index in range(statement[0], statement[1] + 1):
        if terminal in lines[index]:
            lines[index] = lines[index].replace(terminal + " ", "", 1).replace(terminal, "", 1)
            return
    sys.exit(f"first_stage_moved: {terminal} not found")


def put(statement, terminal):
    name = lines[statement[0]].split()[1]
    lines[statement[0]] = lines[statement[0]].replace(f"- {name} ", f"- {name} {terminal} ", 1)


# The first stage F shifts straight into its second stage S, and S into
# the next flop N. The scan inputs of F, S and N trade nets, so that the
# chain runs S, F, N and F's output reaches N alone.
found = None
for statement in statements:
    text = text_of(statement)
    stage = first_stage.search(text)
    second = re.search(r"\( (\S+) SI \)", text)
    if stage and second:
        found = (stage.group(1), second.group(1), statement)
        break
if found is None:
    sys.exit("first_stage_moved: no first stage shifts directly into a flop")
flop, second, out_of_first = found
out_of_second = next(statement for statement in statements
                     if f"( {second} QN )" in text_of(statement) and re.search(r"\( \S+ SI \)", text_of(statement)))
following = re.search(r"\( (\S+) SI \)", text_of(out_of_second)).group(1)
into_first = holding(f"( {flop} SI )")

moves = [(f"( {second} SI )", out_of_first, into_first),
         (f"( {flop} SI )", into_first, out_of_second),
         (f"( {following} SI )", out_of_second, out_of_first)]
for terminal, old, new in moves:
    take(old, terminal)
for terminal, old, new in moves:
    put(new, terminal)

with open(target, "w") as writer:
    writer.writelines(lines)
print(f"first_stage_moved: {flop} now shifts into {following}, behind its second stage {second}")
