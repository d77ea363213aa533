#!/usr/bin/env python3
# =====================================================================
# layout_netlist.py : flat simulation netlist written from a DEF
# =====================================================================

import argparse
import re

import layout_reader
from check_report import run

SKIPPED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def port_bits(design):
    """Ports as name -> (direction, width or None for a scalar)."""
    ports = {}
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin.name)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        direction, width = ports.get(base, (pin.direction, None if bit is None else 0))
        if direction != pin.direction:
            raise layout_reader.ReadError(f"bits of port {base} differ in direction")
        if bit is not None:
            width = max(width, bit + 1)
        ports[base] = (direction, width)
    return ports


def instance_pins(master, connected):
    """Named connections, with the bits of a bus pin joined in one concatenation."""
    buses = {}
    scalars = []
    for pin in master.pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            buses.setdefault(match.group(1), set()).add(int(match.group(2)))
        elif pin in connected:
            scalars.append(f".{pin}({connected[pin]})")
    for base, bits in sorted(buses.items()):
        if not any(f"{base}[{bit}]" in connected for bit in bits):
            continue
        parts = [connected[f"{base}[{bit}]"] if f"{base}[{bit}]" in connected else "1'bz"
                 for bit in range(max(bits), -1, -1)]
        scalars.append(f".{base}({{{', '.join(parts)}}})")
    unknown = [pin for pin in connected if pin not in master.pins]
    if unknown:
        raise layout_reader.ReadError(f"pin {unknown[0]} is not a pin of {master.name}")
    return ", ".join(sorted(scalars))


def master_name(master):
    """Kit cell of the same function that has a simulation model."""
    if master.startswith("ICG"):
        return master
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


def write_netlist(design, library, path):
    ports = port_bits(design)
    lines = [f"// Written by scripts/layout_netlist.py from the DEF of {design.name}; not for editing.",
             "`timescale 1ns/1ps", f"module {design.name} ("]
    lines.append(",\n".join(f"  {name}" for name in sorted(ports)))
    lines.append(");")
    for name, (direction, width) in sorted(ports.items()):
        kind = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[direction]
        lines.append(f"  {kind} {'[' + str(width - 1) + ':0] ' if width else ''}{name};")

    # A net on an input port is that port's bit. Other nets keep their
    # names, escaped, unless a name is also a port's.
    names = {}
    for net in design.nets.values():
        inputs = [terminal for owner, terminal in net.connections
                  if owner == "PIN" and design.pins[terminal].direction == "INPUT"]
        if len(inputs) > 1:
            raise layout_reader.ReadError(f"net {net.name} joins input ports {', '.join(inputs)}")
        if inputs:
            names[net.name] = inputs[0]
        else:
            name = net.name + "$net" if net.name in ports else net.name
            names[net.name] = identifier(name)
            lines.append(f"  wire {names[net.name]};")
    for net in design.nets.values():
        for owner, terminal in net.connections:
            if owner == "PIN" and design.pins[terminal].direction != "INPUT":
                lines.append(f"  assign {terminal} = {names[net.name]};")

    pins_of = {}
    for net in design.nets.values():
        for owner, terminal in net.connections:
            if owner != "PIN":
                pins_of.setdefault(owner, {})[terminal] = net.name
    for name, component in sorted(design.components.items()):
        if SKIPPED_CELLS.match(component.master):
            continue
        connected = {pin: names[net] for pin, net in pins_of.get(name, {}).items()}
        connections = instance_pins(library.master(component.master), connected)
        lines.append(f"  {master_name(component.master)} {identifier(name)} ({connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def map_netlist(source, target):
    """A synthesized netlist with its cells mapped to modelled ones."""
    with open(source) as handle:
        text = handle.read()
    count = len(re.findall(r"\b\w+_ASAP7_75t_(?:L|SL)\b", text))
    text = re.sub(r"\b\w+_ASAP7_75t_(?:L|SL)\b", lambda match: master_name(match.group(0)), text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"netlist: {count} cell references read from {source}")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="layout")
    source.add_argument("--verilog", help="a synthesized netlist, whose cells are only mapped")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.verilog:
        map_netlist(arguments.verilog, arguments.output)
        return 0
    if not arguments.lef:
        parser.error("--def needs --lef")
    library = layout_reader.read_lef(arguments.lef)
    write_netlist(layout_reader.read_def(arguments.layout), library, arguments.output)
    return 0


if __name__ == "__main__":
    run("netlist", main)
