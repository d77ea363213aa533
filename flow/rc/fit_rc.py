#!/usr/bin/env python3
# =====================================================================
# fit_rc.py : per-layer wire values fitted to the extraction
# =====================================================================

import argparse
import math
import os
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
OTHER_LAYERS = ["M1", "M8", "M9"]

# Liberty units of the kit are kohm and fF, so the table is in kohm/um,
# fF/um and kohm a cut.
OHM_PER_KOHM = 1000.0
FF_PER_PF = 1000.0


class FitError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# =====================================================================
# LEF and DEF
# =====================================================================

def read_via_layers(lef_paths):
    """Names each fixed via of the technology LEF by its cut layer."""
    cut_layers = set()
    via_layers = {}
    for path in lef_paths:
        via = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "CUT":
                    cut_layers.add(layer)
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                elif via and words[0] == "LAYER" and words[1].rstrip(";") in cut_layers:
                    via_layers[via] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) == 2:
                    if via and words[1] == via:
                        via = None
                    elif layer and words[1] == layer:
                        layer = None
    if not via_layers:
        raise FitError("the LEF files define no via on a cut layer")
    return cut_layers, via_layers


def def_statements(handle, section):
    """Yields the statements of one DEF section as word lists."""
    inside = False
    words = []
    for line in handle:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    raise FitError(f"DEF section {section} is missing or not closed")


class NetWires:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.rule = None
        self.length = {}
        self.vias = {}


def read_def_wires(path, cut_layers, via_layers):
    with open(path) as handle:
        units = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break
        if not units:
            raise FitError(f"{path} has no UNITS DISTANCE MICRONS")

        for words in def_statements(handle, "VIAS"):
            name = words[1]
            layers = [word for word in words if word in cut_layers]
            if not layers:
                raise FitError(f"DEF via {name} names no cut layer")
            via_layers[name] = layers[0]

        nets = {}
        for words in def_statements(handle, "NETS"):
            net = read_net(words, units, via_layers)
            nets[net.name] = net
    if not nets:
        raise FitError(f"{path} holds no routed net")
    return nets


def read_net(words, units, via_layers):
    if words[0] != "-":
        raise FitError("unparsed net: " + " ".join(words[:6]))
    net = NetWires(unescape(words[1]))
    position = 2
    layer = None
    point = None
    while position < len(words):
        word = words[position]
        if word == "+":
            key = words[position + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = words[position + 2]
                point = None
                position += 3
                continue
            layer = None
            if key == "USE":
                net.use = words[position + 2]
            elif key == "NONDEFAULTRULE":
                net.rule = words[position + 2]
            position += 2
            continue
        if layer is None:
            position += 1
            continue
        if word == "NEW":
            layer = words[position + 1]
            point = None
            position += 2
        elif word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            if len(values) < 2:
                raise FitError(f"unparsed point in net {net.name}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                span = abs(x - point[0]) + abs(y - point[1])
                net.length[layer] = net.length.get(layer, 0.0) + span / units
            point = (x, y)
            position = end + 1
        elif word in ("RECT", "VIRTUAL"):
            # Patches and virtual steps carry no length of their own.
            end = words.index(")", position)
            values = words[position + 2:end]
            if word == "VIRTUAL" and point is not None:
                point = (point[0] if values[0] == "*" else int(values[0]),
                         point[1] if values[1] == "*" else int(values[1]))
            position = end + 1
        elif word == "MASK":
            position += 2
        elif word in ("TAPER", ";"):
            position += 1
        elif word in ("TAPERRULE", "STYLE"):
            position += 2
        elif word in via_layers:
            cut = via_layers[word]
            net.vias[cut] = net.vias.get(cut, 0) + 1
            position += 1
        else:
            raise FitError(f"unparsed word {word!r} in the routing of net {net.name}")
    return net


# =====================================================================
# SPEF
# =====================================================================

def read_spef_totals(path):
    """Returns each net's total capacitance (pF) and summed resistance (ohm)."""
    names = {}
    totals = {}
    units = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                units[head] = (float(words[1]), words[2].upper())
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                section = None
                name = names.get(words[1], words[1])
                net = [float(words[2]), 0.0]
                totals[unescape(name)] = net
            elif head in ("*CONN", "*CAP"):
                section = head
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                section = None
                net = None
            elif section == "map" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif section == "res":
                if len(words) != 4:
                    raise FitError(f"unparsed resistor in {path}: {line.strip()}")
                net[1] += float(words[3])
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        raise FitError(f"{path} is not in pF and ohm: {units}")
    if not totals:
        raise FitError(f"{path} holds no D_NET")
    return totals


# =====================================================================
# Non-negative least squares
# =====================================================================

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[row]) + [vector[row]] for row in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            raise FitError("the fit is singular: a layer or via has no data")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                for index in range(column, size + 1):
                    rows[row][index] -= factor * rows[column][index]
    return [rows[row][size] / rows[row][row] for row in range(size)]


def nnls(gram, moment):
    """Lawson and Hanson on the normal equations."""
    size = len(moment)
    solution = [0.0] * size
    free = []
    for _ in range(10 * size):
        gradient = [moment[row] - sum(gram[row][col] * solution[col] for col in range(size))
                    for row in range(size)]
        candidates = [index for index in range(size) if index not in free and gradient[index] > 1e-12]
        if not candidates:
            return solution
        free.append(max(candidates, key=lambda index: gradient[index]))
        while True:
            trial = solve([[gram[row][col] for col in free] for row in free], [moment[row] for row in free])
            if min(trial) > 0:
                for index, value in zip(free, trial):
                    solution[index] = value
                break
            step = min(solution[index] / (solution[index] - value)
                       for index, value in zip(free, trial) if value <= 0)
            for index, value in zip(free, trial):
                solution[index] += step * (value - solution[index])
            free = [index for index in free if solution[index] > 1e-15]
            for index in range(size):
                if index not in free:
                    solution[index] = 0.0
    raise FitError("the non-negative fit did not settle")


def fit(samples, size):
    """Fits measured = sum(coefficient * feature) over (features, measured)."""
    gram = [[0.0] * size for _ in range(size)]
    moment = [0.0] * size
    for features, measured in samples:
        for row in range(size):
            if features[row]:
                moment[row] += features[row] * measured
                for col in range(size):
                    gram[row][col] += features[row] * features[col]
    return nnls(gram, moment)


def residuals(samples, coefficients):
    errors = []
    for features, measured in samples:
        predicted = sum(value * weight for value, weight in zip(features, coefficients))
        errors.append((predicted, measured))
    return errors


def describe(errors):
    """Summed error and the spread of per-net error on nets above the median."""
    predicted = sum(pair[0] for pair in errors)
    measured = sum(pair[1] for pair in errors)
    ranked = sorted(pair[1] for pair in errors)
    median = ranked[len(ranked) // 2]
    ratios = sorted(pair[0] / pair[1] - 1 for pair in errors if pair[1] > median)
    middle = ratios[len(ratios) // 2]
    low = ratios[int(0.05 * len(ratios))]
    high = ratios[int(0.95 * len(ratios)) - 1]
    return f"total {100 * (predicted / measured - 1):+6.2f} %, nets above median: " \
           f"median {100 * middle:+6.2f} %, 5-95 % {100 * low:+6.1f} .. {100 * high:+6.1f} %"


# =====================================================================
# Fit
# =====================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF")
    parser.add_argument("--spef", required=True, help="extraction of the routed DEF")
    parser.add_argument("--steiner-spef", required=True, help="placement estimate at one unit per um")
    parser.add_argument("--route-spef", required=True,
                        help="global-route estimate at one unit on one layer or via, {} standing for its name")
    parser.add_argument("--kit-table", required=True, help="kit values for the layers that carry no signal")
    parser.add_argument("--run", required=True, help="run that the data come from, for the header")
    parser.add_argument("--table", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    cut_layers, via_layers = read_via_layers(arguments.lef)
    nets = read_def_wires(arguments.def_path, cut_layers, via_layers)
    extracted = read_spef_totals(arguments.spef)
    steiner = read_spef_totals(arguments.steiner_spef)
    if "{}" not in arguments.route_spef:
        raise FitError(f"--route-spef {arguments.route_spef} has no {{}} for the layer name")
    route_layers = {layer: read_spef_totals(arguments.route_spef.format(layer)) for layer in LAYERS}
    route_vias = {via: read_spef_totals(arguments.route_spef.format(via)) for via in VIAS[:-1]}

    # Sample selection
    # Clock nets run on a wider rule, so only default-rule signal nets
    # enter the layer fit. Nets with wire on M1 or above M7 are left out,
    # because those layers are not fitted.
    signal = []
    clock = []
    dropped = {"no wire": 0, "no extraction": 0, "no global route": 0, "wire on M1, M8, M9": 0}
    for name, net in nets.items():
        if net.use not in ("SIGNAL", "CLOCK"):
            continue
        if not net.length:
            dropped["no wire"] += 1
            continue
        if name not in extracted:
            dropped["no extraction"] += 1
            continue
        if net.rule or net.use == "CLOCK":
            clock.append(name)
        elif any(net.length.get(layer, 0) > 0.1 for layer in OTHER_LAYERS):
            dropped["wire on M1, M8, M9"] += 1
        elif any(name not in route for route in route_layers.values()):
            dropped["no global route"] += 1
        else:
            signal.append(name)
    if len(signal) < 1000:
        raise FitError(f"only {len(signal)} signal nets to fit")

    # Features
    # The global-route estimate prices each net by the lengths and cuts of
    # its global route, which differ from those of the routed wire. The
    # table is fitted to the global route, and the routed lengths serve
    # for comparison only.
    def route_features(name):
        return [route_layers[layer][name][0] * FF_PER_PF for layer in LAYERS]

    # The estimate gives the pin ends of a global route resistance but no
    # capacitance, so the lengths that resistance is fitted to are read
    # from the resistance of the same estimate.
    def route_resistance_features(name):
        return [route_layers[layer][name][1] / OHM_PER_KOHM for layer in LAYERS]

    def route_via_features(name):
        return [route_vias[via][name][1] / OHM_PER_KOHM if via in route_vias else 0.0 for via in VIAS]

    def routed_features(name):
        return [nets[name].length.get(layer, 0.0) for layer in LAYERS]

    def routed_via_features(name):
        return [float(nets[name].vias.get(via, 0)) for via in VIAS]

    resistance_samples = [(route_resistance_features(name) + route_via_features(name),
                           extracted[name][1] / OHM_PER_KOHM) for name in signal]
    capacitance_samples = [(route_features(name), extracted[name][0] * FF_PER_PF) for name in signal]
    resistance = fit(resistance_samples, len(LAYERS) + len(VIAS))
    capacitance = fit(capacitance_samples, len(LAYERS))
    routed_resistance_samples = [(routed_features(name) + routed_via_features(name),
                                  extracted[name][1] / OHM_PER_KOHM) for name in signal]
    routed_capacitance_samples = [(routed_features(name), extracted[name][0] * FF_PER_PF) for name in signal]

    # Placement values
    # The placement estimate knows no layers. Its values are fitted to the
    # Steiner length that it draws for the same nets, so that they also
    # hold the detours and vias of the routed wire.
    def steiner_fit(names):
        samples_r = [([steiner[name][1] / OHM_PER_KOHM], extracted[name][1] / OHM_PER_KOHM)
                     for name in names if name in steiner and steiner[name][1] > 0]
        samples_c = [([steiner[name][0] * FF_PER_PF], extracted[name][0] * FF_PER_PF)
                     for name in names if name in steiner and steiner[name][0] > 0]
        if len(samples_r) < 10 or len(samples_c) < 10:
            raise FitError(f"only {len(samples_r)} nets with a placement estimate")
        return fit(samples_r, 1)[0], fit(samples_c, 1)[0], samples_r, samples_c

    signal_r, signal_c, signal_samples_r, signal_samples_c = steiner_fit(signal)
    clock_r, clock_c, clock_samples_r, clock_samples_c = steiner_fit(clock)

    # Layers without signal wire
    # M1 only holds pin patches, and V7 and V8 reach the supply layers. Their
    # kit values are taken over, so that the table stands alone.
    kept = []
    with open(arguments.kit_table) as kit:
        for line in kit:
            words = line.split()
            if len(words) > 2 and words[0] == "set_layer_rc" and words[2] in ("M1", "V7", "V8"):
                kept.append(line.strip())
    if len(kept) != 3:
        raise FitError(f"{arguments.kit_table} does not set M1, V7 and V8 once each")
    unused_vias = [via for index, via in enumerate(VIAS) if not resistance[len(LAYERS) + index]]
    if unused_vias != ["V7"]:
        raise FitError(f"vias without a fitted value: {unused_vias}, where only V7 was expected")

    # Result check
    for label, value in list(zip(LAYERS, capacitance)) + list(zip(LAYERS, resistance)):
        if not value > 0 or math.isnan(value):
            raise FitError(f"{label} came out at {value}: the data do not fix it")

    script = os.path.relpath(os.path.abspath(__file__), os.getcwd())
    with open(arguments.table, "w") as table:
        table.write("# " + "=" * 69 + "\n")
        table.write("# bsd_slice_rc.tcl : fitted wire values for estimates\n")
        table.write("# " + "=" * 69 + "\n")
        table.write(f"# Generated by {script} from {arguments.run}. Do not edit.\n\n")
        table.write("# Signal layers\n")
        for layer, value_r, value_c in zip(LAYERS, resistance, capacitance):
            table.write(f"set_layer_rc -layer {layer} -resistance {value_r:.5e} -capacitance {value_c:.5e}\n")
        table.write("\n# Signal vias\n")
        for via, value in zip(VIAS, resistance[len(LAYERS):]):
            if via != "V7":
                table.write(f"set_layer_rc -via {via} -resistance {value:.5e}\n")
        table.write("\n# Kit values, no signal wire\n")
        for line in kept:
            table.write(line + "\n")
        table.write("\n# Placement estimates\n")
        table.write(f"set_wire_rc -signal -resistance {signal_r:.5e} -capacitance {signal_c:.5e}\n")
        table.write(f"set_wire_rc -clock  -resistance {clock_r:.5e} -capacitance {clock_c:.5e}\n")

    with open(arguments.summary, "w") as summary:
        summary.write(f"Fit data of bsd_slice_rc.tcl, written by {script} from {arguments.run}.\n\n")
        summary.write(f"nets in the DEF              {len(nets)}\n")
        summary.write(f"signal nets fitted           {len(signal)}\n")
        summary.write(f"clock nets (wider rule)      {len(clock)}\n")
        for reason, count in dropped.items():
            summary.write(f"left out, {reason:<19} {count}\n")
        summary.write("\nlayer  route_um  routed_um  nets   r_kohm_per_um  c_ff_per_um\n")
        for index, layer in enumerate(LAYERS):
            route_total = sum(route_features(name)[index] for name in signal)
            total = sum(nets[name].length.get(layer, 0.0) for name in signal)
            count = sum(1 for name in signal if route_features(name)[index] > 0)
            summary.write(f"{layer:<6} {route_total:>8.0f} {total:>10.0f} {count:>6}   {resistance[index]:.5e}    "
                          f"{capacitance[index]:.5e}\n")
        summary.write("\nvia    route_cuts  routed_cuts  r_kohm\n")
        for index, via in enumerate(VIAS):
            route_count = sum(route_via_features(name)[index] for name in signal)
            count = sum(nets[name].vias.get(via, 0) for name in signal)
            value = resistance[len(LAYERS) + index]
            summary.write(f"{via:<6} {route_count:>10.0f}  {count:>11}  {value:.5e}\n" if value
                          else f"{via:<6} {route_count:>10.0f}  {count:>11}  kit value\n")
        summary.write("\nfit against extraction, per net, on global-route lengths\n")
        summary.write(f"layer R      {describe(residuals(resistance_samples, resistance))}\n")
        summary.write(f"layer C      {describe(residuals(capacitance_samples, capacitance))}\n")
        summary.write("\nthe same values on routed lengths, for comparison\n")
        summary.write(f"layer R      {describe(residuals(routed_resistance_samples, resistance))}\n")
        summary.write(f"layer C      {describe(residuals(routed_capacitance_samples, capacitance))}\n")
        summary.write("\nplacement values against extraction, per net\n")
        summary.write(f"placement R  {describe(residuals(signal_samples_r, [signal_r]))}\n")
        summary.write(f"placement C  {describe(residuals(signal_samples_c, [signal_c]))}\n")
        summary.write(f"clock R      {describe(residuals(clock_samples_r, [clock_r]))}\n")
        summary.write(f"clock C      {describe(residuals(clock_samples_c, [clock_c]))}\n")
    with open(arguments.summary) as summary:
        print(summary.read(), end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FitError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"fit_rc: {error}", file=sys.stderr)
        sys.exit(2)
