#!/usr/bin/env python3
# =====================================================================
# net_lengths.py : nets of a metal-only change, before and after
# =====================================================================

import argparse
import sys

import layout_reader

# Orientation of a placed cell: the pin point (x, y) of a cell of size
# (width, height) as it stands after the turn.
TURNS = {
    "N":  lambda x, y, w, h: (x, y),
    "FN": lambda x, y, w, h: (w - x, y),
    "S":  lambda x, y, w, h: (w - x, h - y),
    "FS": lambda x, y, w, h: (x, h - y),
}


def connection_nets(path):
    pins, nets = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise layout_reader.ReadError(f"line {number} of {path} is not instance, pin and net")
            pins.append((words[0], words[1]))
            if words[2] not in nets:
                nets.append(words[2])
    return pins, nets


def pin_point(design, library, instance, pin):
    component = design.components[instance]
    master = library.masters[component.master]
    shapes = master.pin_shapes.get(pin)
    if not shapes:
        raise layout_reader.ReadError(f"{component.master} has no shape for pin {pin}")
    x_low, y_low, x_high, y_high = shapes[0][1]
    x, y = (x_low + x_high) / 2, (y_low + y_high) / 2
    turn = TURNS.get(component.orient)
    if turn is None:
        raise layout_reader.ReadError(f"{instance} has orientation {component.orient}")
    x, y = turn(x, y, master.width, master.height)
    units = design.units
    return component.x / units + x, component.y / units + y


def half_perimeter(design, library, net_name):
    net = design.nets.get(net_name)
    if net is None:
        return None, 0
    points = []
    for instance, pin in net.connections:
        if instance == "PIN":
            port = design.pins[pin]
            points.append((port.x / design.units, port.y / design.units))
        else:
            points.append(pin_point(design, library, instance, pin))
    if len(points) < 2:
        return 0.0, len(points)
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys)), len(points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connections", required=True)
    parser.add_argument("--before", required=True, help="DEF before the change")
    parser.add_argument("--after", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    library = layout_reader.read_lef(arguments.lef)
    before = layout_reader.read_def(arguments.before)
    after = layout_reader.read_def(arguments.after)
    pins, nets = connection_nets(arguments.connections)

    # The nets that the listed pins leave count too.
    for instance, pin in pins:
        for name, net in before.nets.items():
            if (instance, pin) in net.connections and name not in nets:
                nets.append(name)

    print(f"{'net':<34} {'before_um':>10} {'pins':>5} {'after_um':>10} {'pins':>5}")
    rows = []
    for name in nets:
        length_before, count_before = half_perimeter(before, library, name)
        length_after, count_after = half_perimeter(after, library, name)
        if length_after is None:
            raise layout_reader.ReadError(f"net {name} is not in {arguments.after}")
        rows.append((length_after, name, length_before, count_before, count_after))
    for length_after, name, length_before, count_before, count_after in sorted(rows, reverse=True):
        shown = "new" if length_before is None else f"{length_before:.1f}"
        print(f"{name:<34} {shown:>10} {count_before:>5} {length_after:>10.1f} {count_after:>5}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (layout_reader.ReadError, KeyError) as error:
        print(f"net_lengths: {error}")
        sys.exit(1)
