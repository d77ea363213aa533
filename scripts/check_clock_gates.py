#!/usr/bin/env python3
# =====================================================================
# check_clock_gates.py : layout clock gates against the RTL's
# =====================================================================

import argparse
import re

import layout_reader
from check_report import Report, run

GATE_MASTER = re.compile(r"^ICG")
MACRO_CLOCK_PINS = {"fakeram_256x128": ("clk",), "fakeregfile_128x64": ("wclk", "rclk")}
MACROS           = 13


# Instance paths of the kit's gate cell in the elaborated RTL, one a line
# as the elaborator lists a selection (top/path).
def rtl_gates(path):
    gates = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"[A-Za-z_]\w*/(\S+)", line)
            if not match:
                raise layout_reader.ReadError(f"{path}: unparsed line '{line}'")
            gates.add(layout_reader.unescape(match.group(1)))
    if not gates:
        raise layout_reader.ReadError(f"{path} lists no clock gate")
    return gates


# The driver (component, pin) of each net, and the net of each pin.
def connectivity(design, library):
    driver = {}
    net_of = {}
    for net in design.nets.values():
        for owner, terminal in net.connections:
            net_of[(owner, terminal)] = net.name
            if owner == "PIN":
                pin = design.pins.get(terminal)
                if pin is not None and pin.direction == "INPUT":
                    driver[net.name] = ("PIN", terminal)
                continue
            component = design.components.get(owner)
            if component is None:
                raise layout_reader.ReadError(f"net {net.name} joins unknown component {owner}")
            master = library.masters.get(component.master)
            if master is None:
                raise layout_reader.ReadError(f"component {owner} has master {component.master}, in no LEF given")
            if master.pins.get(terminal) == "OUTPUT":
                driver[net.name] = (owner, terminal)
    return driver, net_of


# Walks from a clock pin up through buffers to the port, and returns the
# gates passed on the way.
def gates_above(design, driver, net_of, net, limit=64):
    gates = []
    for _ in range(limit):
        source = driver.get(net)
        if source is None:
            raise layout_reader.ReadError(f"clock net {net} has no driver")
        owner, terminal = source
        if owner == "PIN":
            return gates
        master = design.components[owner].master
        if GATE_MASTER.match(master):
            gates.append(owner)
            net = net_of.get((owner, "CLK"))
        else:
            net = net_of.get((owner, "A"))
        if net is None:
            raise layout_reader.ReadError(f"clock path stops at {owner} ({master}) with no input net")
    raise layout_reader.ReadError(f"clock path above {net} is longer than {limit} cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-gates", required=True, help="gate cell paths of the elaborated RTL")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending")
    arguments = parser.parse_args()

    report = Report("clock_gates", arguments.pending)
    expected = rtl_gates(arguments.rtl_gates)
    library = layout_reader.read_lef(arguments.lef)
    design = layout_reader.read_def(arguments.layout)
    placed = {name for name, component in design.components.items() if GATE_MASTER.match(component.master)}

    report.item("count", len(placed) == len(expected),
                f"{len(placed)} clock gates in the layout, {len(expected)} in the RTL")
    extra = sorted(placed - expected)
    missing = sorted(expected - placed)
    report.item("names", not extra and not missing,
                f"{len(extra)} gates not in the RTL ({', '.join(extra[:3]) or 'none'}), "
                f"{len(missing)} RTL gates not in the layout ({', '.join(missing[:3]) or 'none'})")

    # Macro clock pins stay on ungated branches of the tree.
    driver, net_of = connectivity(design, library)
    macros = 0
    pins = 0
    gated = []
    for name, component in design.components.items():
        if component.master not in MACRO_CLOCK_PINS:
            continue
        macros += 1
        for pin in MACRO_CLOCK_PINS[component.master]:
            net = net_of.get((name, pin))
            if net is None:
                raise layout_reader.ReadError(f"macro {name} has no net on {pin}")
            pins += 1
            if gates_above(design, driver, net_of, net):
                gated.append(f"{name}/{pin}")
    report.item("macros_ungated", macros == MACROS and not gated,
                f"{pins} clock pins of {macros} macros traced to the clock port, {len(gated)} behind a gate "
                f"({', '.join(gated[:3]) or 'none'})")
    return report.finish()


if __name__ == "__main__":
    run("clock_gates", main)
