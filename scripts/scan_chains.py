# =====================================================================
# scan_chains.py : scan chains and clock roots traced in a DEF
# =====================================================================

import fnmatch
import re

from layout_reader import ReadError

SCAN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")


def is_scan_flop(master):
    return master.startswith("SDF")


def is_sequential(master):
    return re.match(r"^(SDF|DFF|DHL|DLL|ASYNC)", master) is not None


def is_clock_gate(master):
    return master.startswith("ICG")


def is_buffer(master):
    return re.match(r"^(BUF|HB\d)", master) is not None


def is_inverter(master):
    return master.startswith("INV")


# =====================================================================
# Connectivity
# =====================================================================

class Connectivity:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.pin_net = {}
        self.driver = {}
        self.sinks = {}
        for net in design.nets.values():
            sinks = []
            for owner, terminal in net.connections:
                if owner == "PIN":
                    pin = design.pins.get(terminal)
                    if pin is None:
                        raise ReadError(f"net {net.name} names port {terminal}, which PINS lacks")
                    if pin.direction == "INPUT":
                        self._drive(net.name, ("PIN", terminal))
                    else:
                        sinks.append(("PIN", terminal))
                    continue
                component = design.components.get(owner)
                if component is None:
                    raise ReadError(f"net {net.name} names instance {owner}, which COMPONENTS lacks")
                master = library.master(component.master)
                if terminal not in master.pins:
                    raise ReadError(f"net {net.name} names pin {terminal} of {component.master}, which its LEF lacks")
                self.pin_net[(owner, terminal)] = net.name
                if master.pins[terminal] == "OUTPUT":
                    self._drive(net.name, (owner, terminal))
                else:
                    sinks.append((owner, terminal))
            self.sinks[net.name] = sinks

    def _drive(self, net, terminal):
        if net in self.driver:
            raise ReadError(f"net {net} has two drivers, {self.driver[net]} and {terminal}")
        self.driver[net] = terminal

    def master_of(self, instance):
        return self.design.components[instance].master

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def output_net(self, instance):
        master = self.library.master(self.master_of(instance))
        for pin, direction in master.pins.items():
            if direction == "OUTPUT" and (instance, pin) in self.pin_net:
                return self.pin_net[(instance, pin)]
        return None


# =====================================================================
# Clock roots
# =====================================================================

def clock_root(connectivity, instance, pin="CLK"):
    """Port at the root of a clock pin, through buffers and clock gates."""
    inverted = False
    net = connectivity.net_of(instance, pin)
    for _ in range(64):
        if net is None:
            return "(unconnected)", inverted
        driver = connectivity.driver.get(net)
        if driver is None:
            return "(undriven)", inverted
        owner, terminal = driver
        if owner == "PIN":
            return terminal, inverted
        master = connectivity.master_of(owner)
        if is_clock_gate(master):
            net = connectivity.net_of(owner, "CLK")
        elif is_buffer(master) or is_inverter(master):
            inverted ^= is_inverter(master)
            net = connectivity.net_of(owner, "A")
        else:
            return f"({master} {owner})", inverted
    return "(loop)", inverted


# =====================================================================
# Idle spares
# =====================================================================

def idle_spares(connectivity, pattern):
    """Spare scan flops whose SI, SE and D sit on tie cells and whose QN drives nothing."""
    idle = set()
    for name, component in connectivity.design.components.items():
        if not is_scan_flop(component.master) or not fnmatch.fnmatchcase(name, pattern):
            continue
        tied = True
        for pin in ("SI", "SE", "D"):
            driver = connectivity.driver.get(connectivity.net_of(name, pin))
            if driver is None or driver[0] == "PIN" or not connectivity.master_of(driver[0]).startswith("TIE"):
                tied = False
        output = connectivity.net_of(name, "QN")
        if tied and (output is None or not connectivity.sinks.get(output)):
            idle.add(name)
    return idle


# =====================================================================
# Chains
# =====================================================================

class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []
        self.parities = []
        self.links = []
        self.out_parity = 0
        self.end_link = []
        self.end = None
        self.error = ""


def _reach(connectivity, net):
    """Scan inputs and scan outputs that a net reaches through buffers, with the buffers on the way."""
    found = []
    frontier = [(net, 0, ())]
    seen = set()
    for _ in range(8):
        following = []
        for name, parity, path in frontier:
            if name in seen:
                continue
            seen.add(name)
            for owner, terminal in connectivity.sinks.get(name, []):
                if owner == "PIN":
                    if terminal.startswith("scan_out["):
                        found.append(("PIN", terminal, parity, path))
                    continue
                master = connectivity.master_of(owner)
                if is_scan_flop(master) and terminal == "SI":
                    found.append((owner, terminal, parity, path))
                elif is_buffer(master) or is_inverter(master):
                    output = connectivity.output_net(owner)
                    if output is not None:
                        following.append((output, parity ^ is_inverter(master), path + (owner,)))
        frontier = following
    return found


def trace_chains(connectivity, count):
    chains = []
    for number in range(count):
        chain = Chain(number)
        chains.append(chain)
        port = f"scan_in[{number}]"
        pin = connectivity.design.pins.get(port)
        if pin is None or not pin.net:
            chain.error = f"{port} is missing or unconnected"
            continue
        net = pin.net
        parity = 0
        members = set()
        while True:
            found = _reach(connectivity, net)
            flops = [entry for entry in found if entry[0] != "PIN"]
            outputs = [entry for entry in found if entry[0] == "PIN"]
            if len(flops) + len(outputs) == 0:
                where = chain.flops[-1] if chain.flops else port
                chain.error = f"breaks after {where}: its net reaches no scan input or scan output"
                break
            if len(flops) + len(outputs) > 1:
                where = chain.flops[-1] if chain.flops else port
                names = ", ".join(entry[1] if entry[0] == "PIN" else entry[0] for entry in found)
                chain.error = f"forks after {where} into {names}"
                break
            if outputs:
                chain.end = outputs[0][1]
                chain.out_parity = parity ^ outputs[0][2]
                chain.end_link = list(outputs[0][3])
                break
            flop, _, step, path = flops[0]
            if flop in members:
                chain.error = f"loops back to {flop}"
                break
            members.add(flop)
            parity ^= step
            chain.flops.append(flop)
            chain.parities.append(parity)
            chain.links.append(list(path))
            net = connectivity.net_of(flop, "QN")
            if net is None:
                chain.error = f"breaks at {flop}, whose QN is unconnected"
                break
            # QN carries the stored bit inverted.
            parity ^= 1
        if not chain.error and chain.end != f"scan_out[{number}]":
            chain.error = f"starts at {port} but ends at {chain.end}"
    return chains


# =====================================================================
# Synchronizer stages
# =====================================================================

def next_stages(connectivity, flop, levels=6):
    """Scan flops whose D the flop's QN reaches first, through at most the given levels of logic."""
    nets = [connectivity.net_of(flop, "QN")]
    seen = set()
    for _ in range(levels):
        found = set()
        following = []
        for net in nets:
            if net is None or net in seen:
                continue
            seen.add(net)
            for owner, terminal in connectivity.sinks.get(net, []):
                if owner == "PIN":
                    continue
                master = connectivity.master_of(owner)
                if is_scan_flop(master):
                    if terminal == "D":
                        found.add(owner)
                    continue
                if is_sequential(master):
                    continue
                following.append(connectivity.output_net(owner))
        if found:
            return found
        nets = following
    return set()


# =====================================================================
# Scan view
# =====================================================================

def chain_elements(connectivity, chain):
    """Ports, path cells and flops of a chain in shift order, each with the
    polarity at its input against the bit at scan_in."""
    elements = [("port", "-", 0, "-", f"scan_in[{chain.number}]")]
    parity = 0
    for position, (flop, link) in enumerate(zip(chain.flops, chain.links)):
        for cell in link:
            master = connectivity.master_of(cell)
            elements.append(("inverter" if is_inverter(master) else "buffer", "-", parity, master, cell))
            parity ^= is_inverter(master)
        elements.append(("flop", str(position), parity, connectivity.master_of(flop), flop))
        parity ^= 1
    for cell in chain.end_link:
        master = connectivity.master_of(cell)
        elements.append(("inverter" if is_inverter(master) else "buffer", "-", parity, master, cell))
        parity ^= is_inverter(master)
    elements.append(("port", "-", parity, "-", chain.end or "-"))
    return elements


def chain_clocks(connectivity, chain):
    """Clock roots of a chain's flops, an inverted root marked with a leading !."""
    roots = set()
    for flop in chain.flops:
        root, inverted = clock_root(connectivity, flop)
        roots.add(("!" if inverted else "") + root)
    return ",".join(sorted(roots)) or "-"


def write_chain_list(chains, path):
    with open(path, "w") as handle:
        handle.write("# chain position instance inversions\n")
        for chain in chains:
            for position, (flop, parity) in enumerate(zip(chain.flops, chain.parities)):
                handle.write(f"{chain.number} {position} {flop} {parity}\n")
            handle.write(f"{chain.number} end {chain.end} {chain.out_parity}\n")
