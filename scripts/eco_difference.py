#!/usr/bin/env python3
# =====================================================================
# eco_difference.py : logic difference of two synthesized netlists
# =====================================================================

import argparse
import gzip
import hashlib
import multiprocessing
import re
import subprocess
import sys
from collections import Counter, defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIES = {"TIELOx1_ASAP7_75t_L": 0, "TIEHIx1_ASAP7_75t_L": 1}
DRIVE = re.compile(r"x\d+(p\d+)?_ASAP7_75t_\w+$")
DRIVE_NUMBER = re.compile(r"x(\d+(?:p\d+)?)_ASAP7_75t_\w+$")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell views with the cell functions")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--layout", required=True, help="Tcl data file for the layout script")
    parser.add_argument("--prefix", default="eco_timesteps", help="name prefix of the new cells and nets")
    parser.add_argument("--solver", default="z3", help="SMT solver that proves restructured cones equal")
    parser.add_argument("--proofs", required=True, help="list of the SMT-LIB files of the proofs")
    parser.add_argument("--jobs", type=int, default=4, help="solver processes side by side")
    parser.add_argument("--timeout", type=int, default=10, help="seconds for each proof")
    parser.add_argument("--layout-netlist", required=True,
                        help="netlist of the start layout, whose nets the new logic may reuse")
    parser.add_argument("--changed-units", nargs="*", default=None,
                        help="instances whose RTL the patch changes; other units' registers are not proved")
    return parser.parse_args()


# =====================================================================
# Cell functions
# =====================================================================

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')


def read_liberty(paths):
    """Output pins and their Boolean functions, by cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        stack = []
        pin = None
        for match in GROUP.finditer(text):
            if match.group(1):
                argument = match.group(2).strip().strip('"')
                stack.append((match.group(1), argument))
                if match.group(1) == "cell":
                    cells.setdefault(argument, {"inputs": [], "outputs": {}})
                if match.group(1) == "pin":
                    pin = {"name": argument}
            elif match.group(3):
                if stack:
                    kind, name = stack.pop()
                    if kind == "pin" and pin is not None:
                        cell = cells[[n for k, n in stack if k == "cell"][-1]]
                        if pin.get("direction") == "output":
                            cell["outputs"][pin["name"]] = pin.get("function")
                        elif pin.get("direction") == "input":
                            cell["inputs"].append(pin["name"])
                        pin = None
            elif pin is not None and stack and stack[-1][0] == "pin":
                key, value = match.group(4), match.group(5).strip().strip('"')
                if key in ("direction", "function"):
                    pin[key] = value
    return cells


def compile_function(text):
    """A Liberty function as Python over integers holding bit vectors."""
    tokens = re.findall(r"\w+|[!()&|*+^']", text)
    output = []
    previous = None
    for token in tokens:
        operand = re.match(r"\w", token) or token == "("
        if previous is not None and operand and (re.match(r"\w", previous) or previous in (")", "'")):
            output.append("&")
        if token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token == "!":
            output.append("~")
        elif token == "'":
            output[-1] = f"(~{output[-1]})"
        elif token in ("(", ")"):
            output.append(token)
        elif token in ("0", "1"):
            output.append("0" if token == "0" else "MASK")
        else:
            output.append(f"v['{token}']")
        previous = token
    return eval(f"lambda v, MASK: ({' '.join(output)}) & MASK")


# =====================================================================
# Netlists
# =====================================================================

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);", re.M)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, registers_path):
        with open(path) as file:
            text = file.read()
        self.inputs, self.outputs = [], []
        for direction, _, high, low, name in PORT.findall(text):
            bits = [name] if not high else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = [unescape(bit) for bit in net[1:-1].split(",")]
                    pins.update({f"{pin}[{index}]": bit for index, bit in enumerate(reversed(bits))})
                elif net:
                    pins[pin] = unescape(net)
            self.cells[unescape(name)] = (master, pins)
        self.registers = read_registers(registers_path)
        self.register_of = {instance: source for source, instance in self.registers.items()}

    def index(self, library):
        self.library = library
        for name, (master, pins) in self.cells.items():
            outputs = library[master]["outputs"] if master in library else {}
            for pin, net in pins.items():
                if pin in outputs or (master.startswith("fake") and self.is_macro_output(master, pin)):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def is_macro_output(master, pin):
        return pin.startswith("rd_out") or pin.startswith("rdata_out")

    def kind(self, name):
        master = self.cells[name][0]
        if master in TIES:
            return "tie"
        if SEQUENTIAL.match(master):
            return "sequential"
        if master.startswith("fake"):
            return "macro"
        return "logic"

    def leaf(self, net):
        """The name of a cone leaf, or None where logic drives the net."""
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind == "tie":
            return ("const", str(TIES[self.cells[name][0]]))
        if kind == "sequential":
            return ("reg", self.register_of.get(name, name), pin)
        if kind == "macro":
            return ("macro", name, pin)
        return None

    def endpoints(self):
        """Register D pins, macro and clock-gate inputs and output ports, with their nets."""
        points = {}
        for name, (master, pins) in self.cells.items():
            kind = self.kind(name)
            if kind == "sequential":
                for pin, net in pins.items():
                    if pin not in ("QN", "Q", "GCLK", "CLK"):
                        points[("reg", self.register_of.get(name, name), pin)] = net
            elif kind == "macro":
                for pin, net in pins.items():
                    if not self.is_macro_output(master, pin) and pin not in ("clk", "rclk", "wclk"):
                        points[("macro", name, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points


def read_registers(path):
    registers = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[1] == "kept" and fields[2] != "-":
                registers[fields[0]] = fields[2]
    return registers


# =====================================================================
# Cones
# =====================================================================

def leaf_value(leaf):
    if leaf[0] == "const":
        return MASK if leaf[1] == "1" else 0
    digest = hashlib.shake_256(repr(leaf).encode()).digest(PATTERNS // 8)
    return int.from_bytes(digest, "little")


class Cones:
    """Structure and random-pattern value of every net, from the leaves on."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.structure = {}
        self.value = {}
        self.shapes = {}

    def shape_id(self, key):
        return self.shapes.setdefault(key, len(self.shapes))

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                self.value[current] = leaf_value(leaf)
                self.structure[current] = ("leaf",) + leaf
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = {p: n for p, n in pins.items() if p != pin and p in self.netlist.library[master]["inputs"]}
            pending = [n for n in inputs.values() if n not in self.value]
            if pending:
                stack.extend(pending)
                continue
            values = {p: self.value[n] for p, n in inputs.items()}
            self.value[current] = self.functions[(master, pin)](values, MASK)
            family = DRIVE.sub("", master)
            if family.startswith("BUF") and not family.startswith("BUFx"):
                family = "BUF"
            if family == "BUF":
                self.structure[current] = self.structure[inputs["A"]]
            else:
                self.structure[current] = self.shape_id(
                    (family, pin, tuple(sorted((p, self.shape_key(n)) for p, n in inputs.items()))))
            stack.pop()
        return self.value[net]

    def shape_key(self, net):
        shape = self.structure[net]
        return shape if isinstance(shape, int) else ("leaf",) + shape

    def cells_of(self, net, stop=None):
        """The logic cells of a net's cone, up to the leaves, or up to the
        nets for which stop gives true."""
        cells, stack, seen = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.netlist.leaf(current) is not None:
                continue
            if stop is not None and stop(current):
                continue
            name, pin = self.netlist.driver[current]
            cells.add(name)
            for other_pin, other_net in self.netlist.cells[name][1].items():
                if other_net != current:
                    stack.append(other_net)
        return cells


# =====================================================================
# Proofs
# =====================================================================

class Term:
    """A Boolean term in SMT-LIB, built by the compiled cell functions."""

    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return self if other is MASK else Term(f"(and {self.text} {other.text})")

    def __or__(self, other):
        return Term(f"(or {self.text} {other.text})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {other.text})")

    def __invert__(self):
        return Term(f"(not {self.text})")


def smt_name(text):
    return "|" + text.replace("|", "/").replace("\\", "/") + "|"


def write_definitions(cones, nets, prefix, lines, leaves, defined):
    """define-fun lines for the nets' cones, inputs first."""
    for net in nets:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in defined:
                stack.pop()
                continue
            leaf = cones.netlist.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    defined[current] = "true" if leaf[1] == "1" else "false"
                else:
                    name = smt_name("leaf " + " ".join(leaf))
                    if name not in leaves:
                        leaves.add(name)
                        lines.append(f"(declare-const {name} Bool)")
                    defined[current] = name
                stack.pop()
                continue
            cell, pin = cones.netlist.driver[current]
            master, pins = cones.netlist.cells[cell]
            inputs = {p: n for p, n in pins.items() if p != pin and p in cones.netlist.library[master]["inputs"]}
            pending = [n for n in inputs.values() if n not in defined]
            if pending:
                stack.extend(pending)
                continue
            term = cones.functions[(master, pin)]({p: Term(defined[n]) for p, n in inputs.items()}, MASK)
            name = smt_name(f"{prefix} {current}")
            lines.append(f"(define-fun {name} () Bool {term.text})")
            defined[current] = name
            stack.pop()


def prove_batch(job):
    """Runs one SMT-LIB file; one answer for each check."""
    path, count, solver, timeout = job
    result = subprocess.run([solver, "-smt2", f"-T:{timeout * count + 60}", path], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != count or set(answers) - {"sat", "unsat", "unknown"}:
        raise RuntimeError(f"{solver} gave no verdict for every endpoint of {path}: "
                           f"{result.stdout[:200]} {result.stderr[:200]}")
    return answers


def prove_equal(release_cones, patched_cones, pairs, path, solver, jobs, timeout, batch=100):
    """Splits the pairs of nets into proved equal and not proved.

    Each batch of pairs gets a file of its own with only the cones that it
    needs, and each check a time limit. An answer other than unsat (a
    difference, or no answer in time) leaves the pair unproved, and its
    cone is then copied as changed."""
    files = []
    for start in range(0, len(pairs), batch):
        chunk = pairs[start:start + batch]
        lines, leaves = ["(set-option :produce-models false)", f"(set-option :timeout {timeout * 1000})"], set()
        release_defined, patched_defined = {}, {}
        write_definitions(release_cones, [old for old, new in chunk], "release", lines, leaves, release_defined)
        write_definitions(patched_cones, [new for old, new in chunk], "patched", lines, leaves, patched_defined)
        for old, new in chunk:
            lines += ["(push 1)", f"(assert (not (= {release_defined[old]} {patched_defined[new]})))",
                      "(check-sat)", "(pop 1)"]
        name = f"{path}.{len(files):04d}.smt2"
        with open(name, "w") as file:
            file.write("\n".join(lines) + "\n")
        files.append((name, len(chunk), solver, timeout))
    with multiprocessing.Pool(jobs) as pool:
        answers = [answer for batch_answers in pool.map(prove_batch, files) for answer in batch_answers]
    with open(path, "w") as file:
        for (name, count, _, _) in files:
            file.write(f"{name}\t{count}\n")
    return [answer == "unsat" for answer in answers], Counter(answers)


# =====================================================================
# Comparison
# =====================================================================

def point_name(point):
    if point[0] == "reg":
        return f"{point[1]}/{point[2]}"
    if point[0] == "macro":
        return f"{point[1]}/{point[2]}"
    return point[1]


def leaf_reference(leaf, release):
    """A leaf as the layout script finds it: register, port, macro pin or constant.
    A register goes by the release's instance, which the layout keeps."""
    if leaf[0] == "reg":
        if leaf[1] not in release.registers and leaf[1] not in release.cells:
            raise ValueError(f"register {leaf[1]} is not in the release netlist")
        return f"reg {{{release.registers.get(leaf[1], leaf[1])}}} {leaf[2]}"
    if leaf[0] == "port":
        return f"port {{{leaf[1]}}}"
    if leaf[0] == "macro":
        return f"macro {{{leaf[1]}}} {leaf[2]}"
    if leaf[0] == "const":
        return f"const {leaf[1]}"
    raise ValueError(f"no reference for leaf {leaf}")


def main():
    arguments = parse_arguments()
    library = read_liberty(arguments.liberty)
    functions = {(cell, pin): compile_function(text)
                 for cell, data in library.items() for pin, text in data["outputs"].items() if text}

    release = Netlist(arguments.release, arguments.release[:-2] + ".registers.tsv")
    patched = Netlist(arguments.patched, arguments.patched[:-2] + ".registers.tsv")
    for netlist in (release, patched):
        netlist.index(library)
    release_cones = Cones(release, functions)
    patched_cones = Cones(patched, functions)

    release_points = release.endpoints()
    patched_points = patched.endpoints()
    new = sorted(set(patched_points) - set(release_points))
    removed = sorted(set(release_points) - set(patched_points))
    changed, restructured = [], []
    for point in sorted(set(patched_points) & set(release_points)):
        old_net, new_net = release_points[point], patched_points[point]
        old_value = release_cones.evaluate(old_net)
        new_value = patched_cones.evaluate(new_net)
        if old_value != new_value:
            changed.append(point)
        elif release_cones.shape_key(old_net) != patched_cones.shape_key(new_net):
            restructured.append(point)

    # Random patterns can miss a rare difference, so every restructured
    # cone that they pass is proved equal or taken as changed: the ports,
    # the macro pins, the top's registers and those of the units that the
    # patch changes. A register of a unit whose RTL stays as it was keeps
    # its function, and synthesis only rebuilt its gates; its cone stays.
    def to_prove(point):
        if arguments.changed_units is None or point[0] != "reg" or "." not in point[1]:
            return True
        return point[1].split(".")[0] in arguments.changed_units

    unproved = [p for p in restructured if not to_prove(p)]
    restructured = [p for p in restructured if to_prove(p)]
    proved, answers = prove_equal(release_cones, patched_cones,
                                  [(release_points[p], patched_points[p]) for p in restructured],
                                  arguments.proofs, arguments.solver, arguments.jobs, arguments.timeout)
    changed_rare = [p for p, equal in zip(restructured, proved) if not equal]
    restructured = [p for p, equal in zip(restructured, proved) if equal]
    changed = sorted(changed + changed_rare)

    # New cone cells, and old cone cells that no unchanged point still reads.
    # A net of the new cones whose function a net of the start layout
    # already has, over the same leaves, is taken from that net rather
    # than built again: the layout then reads that net's driver, such as
    # the buffered core reset. The layout's own netlist is read, not the
    # release synthesis, because the layout's repair reuses gate names for
    # other functions (an inverter behind an inserted inverter). Constants
    # aside, the driver of the highest drive serves.
    layout = Netlist(arguments.layout_netlist, arguments.release[:-2] + ".registers.tsv")
    layout.index(library)
    layout_cones = Cones(layout, functions)
    release_by_value = {}
    for net, (name, pin) in sorted(layout.driver.items()):
        if layout.leaf(net) is not None or layout.kind(name) != "logic" or layout.cells[name][0] not in library:
            continue
        value = layout_cones.evaluate(net)
        if value in (0, MASK):
            continue
        drive = DRIVE_NUMBER.search(layout.cells[name][0])
        strength = float(drive.group(1).replace("p", ".")) if drive else 0.0
        if value not in release_by_value or strength > release_by_value[value][0]:
            release_by_value[value] = (strength, name, pin)
    # Equal patterns only propose a match: each is proved by the solver
    # before it stands, and a net whose match is not proved is built anew,
    # which may propose matches further up its cone in the next round.
    target = changed + new
    rejected, proved_matches, rounds = set(), set(), 0
    while True:
        matched = {}

        def reuse(net):
            if net in rejected:
                return False
            value = patched_cones.evaluate(net)
            if value in release_by_value:
                matched[net] = release_by_value[value][1:]
                return True
            return False

        added = set()
        for point in target:
            patched_cones.evaluate(patched_points[point])
            added |= patched_cones.cells_of(patched_points[point], reuse)
        pending = sorted(net for net in matched if net not in proved_matches)
        if not pending:
            break
        pairs = [(layout.cells[matched[net][0]][1][matched[net][1]], net) for net in pending]
        equal, _ = prove_equal(layout_cones, patched_cones, pairs, f"{arguments.proofs}.match{rounds}",
                               arguments.solver, arguments.jobs, arguments.timeout)
        for net, good in zip(pending, equal):
            (proved_matches if good else rejected).add(net)
        rounds += 1
    kept_points = [p for p in release_points if p not in set(changed) | set(removed)]
    still_read = set()
    for point in kept_points:
        still_read |= release_cones.cells_of(release_points[point])
    dropped = set()
    for point in changed + removed:
        dropped |= release_cones.cells_of(release_points[point])
    dropped -= still_read

    registers_new = sorted({p[1] for p in new if p[0] == "reg"})
    registers_changed = sorted({p[1] for p in changed if p[0] == "reg"})
    registers_removed = sorted({p[1] for p in removed if p[0] == "reg"})
    other_points = [p for p in changed + new + removed if p[0] != "reg"]

    # Nets of the new cones: inner nets get new names, leaves stay named
    inner_nets = {}
    for name in sorted(added):
        for pin, net in patched.cells[name][1].items():
            if patched.leaf(net) is None and net not in matched and net not in inner_nets:
                inner_nets[net] = f"{arguments.prefix}_net_{len(inner_nets)}"
    new_register_nets = {}
    for register in registers_new:
        instance = patched.registers[register]
        for pin, net in patched.cells[instance][1].items():
            if pin == "QN":
                base, _, bit = register.partition("[")
                new_register_nets[net] = f"{base}_n[{bit}" if bit else f"{base}_n"

    def reference(net):
        if net in matched:
            return f"pin {{{matched[net][0]}}} {matched[net][1]}"
        if net in new_register_nets:
            return f"net {{{new_register_nets[net]}}}"
        if net in inner_nets:
            return f"net {inner_nets[net]}"
        return leaf_reference(patched.leaf(net), release)

    cell_names = {name: f"{arguments.prefix}_{index}" for index, name in enumerate(sorted(added))}
    masters = Counter(patched.cells[name][0] for name in added)
    dropped_masters = Counter(release.cells[name][0] for name in dropped)

    # Estimate of the layout figures
    flops = len(registers_new)
    gates = len(added)
    nets_new = len(inner_nets) + len(new_register_nets)
    leaf_nets = set()
    for name in added:
        for pin, net in patched.cells[name][1].items():
            if patched.leaf(net) is not None:
                leaf_nets.add(patched.leaf(net))
            elif net in matched:
                leaf_nets.add(("net",) + matched[net])
    for entry in registers_new:
        for pin, net in patched.cells[patched.registers[entry]][1].items():
            if net in matched:
                leaf_nets.add(("net",) + matched[net])
    rerouted_low = nets_new + len(leaf_nets) + len(registers_changed)
    rerouted_high = 2 * rerouted_low + 3 * flops
    added_low = gates + flops
    added_high = 2 * (gates + flops) + 40

    # Data file for the layout script
    with open(arguments.layout, "w") as file:
        file.write("# Written by scripts/eco_difference.py; not for editing.\n")
        file.write(f"# {arguments.patched} against {arguments.release}\n\n")
        file.write("set eco_nets {\n")
        for net in sorted(set(inner_nets.values()) | set(new_register_nets.values())):
            file.write(f"    {{{net}}}\n")
        file.write("}\n\n")
        file.write("# New registers: name, release master, clock port, pin references\n")
        file.write("set eco_registers {\n")
        for register in registers_new:
            instance = patched.registers[register]
            master, pins = patched.cells[instance]
            clock = pins["CLK"]
            connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()) if pin != "CLK")
            file.write(f"    {{{{{instance}}} {master} {clock} {{{connections}}}}}\n")
        file.write("}\n\n")
        file.write("# New gates: name, master, pin references\n")
        file.write("set eco_cells {\n")
        for name in sorted(added, key=lambda n: cell_names[n]):
            master, pins = patched.cells[name]
            connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
            file.write(f"    {{{cell_names[name]} {master} {{{connections}}}}}\n")
        file.write("}\n\n")
        file.write("# Changed registers: release instance, input pin, new reference\n")
        file.write("set eco_reconnect {\n")
        for point in changed:
            if point[0] != "reg":
                continue
            instance = release.registers.get(point[1], point[1])
            file.write(f"    {{{{{instance}}} {point[2]} {{{reference(patched_points[point])}}}}}\n")
        file.write("}\n\n")
        file.write("set eco_estimate {\n")
        file.write(f"    cells_added {{{added_low} {added_high}}}\n")
        file.write(f"    cells_moved {{0 0}}\n")
        file.write(f"    nets_rerouted {{{rerouted_low} {rerouted_high}}}\n")
        file.write("}\n")

    # Summary
    def units(points):
        return Counter(p[1].split(".")[0] if p[0] == "reg" else p[0] for p in points)

    lines = [
        "Logic difference of the patched RTL",
        "",
        f"Release netlist: {arguments.release}",
        f"Patched netlist: {arguments.patched}",
        f"Registers compared by name: {len(release.registers)} in the release, {len(patched.registers)} patched",
        f"Endpoint cones compared on {PATTERNS} random patterns, leaves named by register, port, macro pin",
        f"Cones of other structure but equal patterns proved by {arguments.solver} ({arguments.proofs}),",
        f"  in the units {' '.join(arguments.changed_units) if arguments.changed_units is not None else 'all'},"
        " the top's registers, the ports and the macro pins",
        "",
        f"{'Registers new':<34}{len(registers_new):>6}",
        f"{'Registers changed':<34}{len(registers_changed):>6}",
        f"{'Registers removed':<34}{len(registers_removed):>6}",
        f"{'Other endpoints changed':<34}{len(other_points):>6}",
        f"{'Restructured, proved equal':<34}{len(restructured):>6}",
        f"{'Restructured in unchanged units':<34}{len(unproved):>6}",
        f"{'Changes missed by the patterns':<34}{answers['sat']:>6}",
        f"{'Cones unproved in time (copied)':<34}{answers['unknown']:>6}",
        f"{'Gates to add':<34}{gates:>6}",
        f"{'Gates to remove':<34}{len(dropped):>6}",
        f"{'New nets':<34}{nets_new:>6}",
        f"{'Existing nets gaining loads':<34}{len(leaf_nets):>6}",
        f"{'  of them inner nets reused':<34}{len({m for m in matched.values()}):>6}",
        f"{'Matches proved, refused':<34}{len(proved_matches):>6}{len(rejected):>6}",
        "",
        "New registers:",
    ] + [f"  {r}" for r in registers_new] + ["", "Changed registers:"] + \
        [f"  {r}" for r in registers_changed] + ["", "Removed registers:"] + \
        [f"  {r}" for r in registers_removed] + ["", "Other changed endpoints:"] + \
        [f"  {point_name(p)}" for p in other_points] + [""] + \
        ["Restructured endpoints proved equal, by unit:"] + \
        [f"  {unit:<24}{count:>6}" for unit, count in sorted(units(restructured).items())] + [""] + \
        ["Restructured endpoints of units that the patch leaves unchanged (equal on the patterns):"] + \
        [f"  {unit:<24}{count:>6}" for unit, count in sorted(units(unproved).items())] + [""] + \
        ["Gates to add by master:"] + [f"  {m:<28}{c:>4}" for m, c in sorted(masters.items())] + [""] + \
        ["Gates to remove by master:"] + [f"  {m:<28}{c:>4}" for m, c in sorted(dropped_masters.items())] + [""]
    with open(arguments.summary, "w") as file:
        file.write("\n".join(lines))

    with open(arguments.estimate, "w") as file:
        file.write("ECO estimate from the synthesized difference\n\n")
        file.write(f"{'cells_added':<16}{added_low:>6} to {added_high}\n")
        file.write(f"{'cells_moved':<16}{0:>6} to 0\n")
        file.write(f"{'nets_rerouted':<16}{rerouted_low:>6} to {rerouted_high}\n\n")
        file.write(f"{gates} gates and {flops} flops are added by the difference. The upper bounds allow\n")
        file.write("twice as many for timing repair, hold buffers and ties. Rerouted nets are\n")
        file.write("the new nets, the existing nets that gain loads and the changed registers'\n")
        file.write("inputs, doubled for repair and for clock and scan nets of the new flops.\n")
    print("\n".join(lines[:22]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
