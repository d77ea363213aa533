#!/usr/bin/env python3
# =====================================================================
# check_floorplan.py : floorplan, pin and scan targets of a layout
# =====================================================================

import argparse
import fnmatch
import re

import layout_reader
import scan_chains
from check_report import Report, run

UTILIZATION          = 52.0
UTILIZATION_BAND     = 1.0
LAYOUT_UTILIZATION   = 62.0
FROZEN_DIE           = "0 0 206.946 148.903"
FROZEN_CORE          = "2.052 2.160 204.930 146.880"
ASPECT_RATIO         = 1.4
ASPECT_BAND          = 0.02
MIN_CHANNEL_UM       = 5.0
EDGE_TOLERANCE_UM    = 0.5
CHAINS_ON_CLOCK      = {"clk": 7, "ring_clk": 1}
# Three stages in each synchronizer, and the core's last stage copied for
# each of its seven units
RESET_STAGES         = 3 + 3 + 7
PIN_LAYERS           = {"north": "M5", "south": "M5", "west": "M4"}
NON_LOGIC_CELLS      = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--north", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the floorplan utilization")
    parser.add_argument("--routed", action="store_true", help="the layout must carry signal wires")
    parser.add_argument("--legal", action="store_true", help="the cells must stand on row sites")
    parser.add_argument("--first-stage", action="append", default=[], metavar="PATTERN",
                        help="a synchronizer first stage besides SYNC_FIRST_STAGES, such as one made from a spare")
    parser.add_argument("--pending")
    return parser.parse_args()


# =====================================================================
# Shared measurements
# =====================================================================

def read_north_order(path):
    order = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
            if match:
                name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                order += [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            elif re.fullmatch(r"\w+", line):
                order.append(line)
            else:
                raise layout_reader.ReadError(f"unparsed line in {path}: {line}")
    return order


def pin_centre(pin):
    if pin.x is None or not pin.shapes:
        return None
    _, rect = pin.shapes[0]
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    turned = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
              "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[pin.orient]
    return (pin.x + turned[0], pin.y + turned[1])


def pin_side(design, pin):
    centre = pin_centre(pin)
    if centre is None:
        return "unplaced"
    x_low, y_low, x_high, y_high = design.die
    tolerance = EDGE_TOLERANCE_UM * design.units
    sides = []
    if abs(centre[1] - y_high) <= tolerance:
        sides.append("north")
    if abs(centre[1] - y_low) <= tolerance:
        sides.append("south")
    if abs(centre[0] - x_low) <= tolerance:
        sides.append("west")
    if abs(centre[0] - x_high) <= tolerance:
        sides.append("east")
    if len(sides) != 1:
        return "inside" if not sides else "corner"
    return sides[0]


def expected_side(name):
    if name.startswith(("s_axis_", "m_axis_")):
        return "north"
    if name.startswith("ring_"):
        return "west"
    if name in ("clk", "rst_n", "scan_en", "test_mode") or name.startswith(("scan_in[", "scan_out[")):
        return "south"
    return "none"


def signal_ports(design):
    return {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}


def check_pins(report, design, north_order):
    ports = signal_ports(design)
    sides = {name: pin_side(design, pin) for name, pin in ports.items()}
    for side in ("north", "west", "south", "east"):
        wanted = sorted(name for name in ports if expected_side(name) == side)
        found = sorted(name for name in ports if sides[name] == side)
        missing = [name for name in wanted if sides[name] != side]
        extra = [name for name in found if expected_side(name) != side]
        text = f"{len(found)} pins, {len(wanted)} expected"
        if missing:
            text += f", {len(missing)} elsewhere ({', '.join(missing[:4])}{' ...' if len(missing) > 4 else ''})"
        if extra:
            text += f", {len(extra)} foreign ({', '.join(extra[:4])}{' ...' if len(extra) > 4 else ''})"
        report.item(f"pins_{side}", not missing and not extra, text)
    stray = sorted(name for name in ports if expected_side(name) == "none" or sides[name] in ("unplaced", "inside", "corner"))
    report.item("pins_placed", not stray,
                f"{len(stray)} ports unplaced, off the edge or of no known interface"
                + (f" ({', '.join(stray[:4])})" if stray else ""))

    if sorted(north_order) != sorted(name for name in ports if expected_side(name) == "north"):
        report.item("north_order", False, "the pin order file does not list each stream port exactly once")
    else:
        placed = sorted((pin_centre(ports[name])[0], name) for name in north_order if sides[name] == "north")
        actual = [name for _, name in placed]
        wrong = [index for index, (want, got) in enumerate(zip(north_order, actual)) if want != got]
        text = f"{len(actual)} of {len(north_order)} north pins in the file's order west to east"
        if wrong or len(actual) != len(north_order):
            first = wrong[0] if wrong else len(actual)
            got = actual[first] if first < len(actual) else "nothing"
            text = f"{len(wrong)} positions differ, first at {first} ({north_order[first]} expected, {got} found)"
        report.item("north_order", not wrong and len(actual) == len(north_order), text)

    wrong_layer = []
    for name, pin in ports.items():
        wanted = PIN_LAYERS.get(sides[name])
        if wanted and any(layer != wanted for layer, _ in pin.shapes):
            wrong_layer.append(f"{name} on {pin.shapes[0][0]}")
    report.item("pin_layers", not wrong_layer,
                f"{len(wrong_layer)} pins off M5 on the north and south edges or off M4 on the west edge"
                + (f" ({', '.join(wrong_layer[:4])})" if wrong_layer else ""))


def cell_areas(design, library):
    logic = macros = 0.0
    for component in design.components.values():
        master = library.master(component.master)
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macros += area
        elif not NON_LOGIC_CELLS.match(component.master):
            logic += area
    return logic, macros


def netlist_area(path, library):
    area = 0.0
    count = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master = library.masters.get(match.group(1))
            if master is None:
                raise layout_reader.ReadError(f"netlist cell {match.group(1)} is in no LEF file given")
            area += master.width * master.height
            count += 1
    if count == 0:
        raise layout_reader.ReadError(f"no cell instance read from {path}")
    return area, count


def core_area(design):
    core = layout_reader.core_box(design)
    return core, design.um(core[2] - core[0]) * design.um(core[3] - core[1])


def check_floorplan_utilization(report, design, library, netlist, settings):
    _, area = core_area(design)
    die = " ".join(settings.get("DIE_AREA", "").split())
    core = " ".join(settings.get("CORE_AREA", "").split())
    report.item("outline_setting", die == FROZEN_DIE and core == FROZEN_CORE,
                f"DIE_AREA = {die or 'unset'}, CORE_AREA = {core or 'unset'}, the outline fixed at RTL freeze "
                f"({FROZEN_DIE}; {FROZEN_CORE})")

    # The outline was sized for 52% at RTL freeze and is kept since, so a
    # later netlist may fill less of it but never more than the band.
    cells, count = netlist_area(netlist, library)
    value = 100.0 * cells / area
    report.item("utilization", value <= UTILIZATION + UTILIZATION_BAND,
                f"{value:.1f}% of the {area:,.0f} um2 core for the synthesized netlist's {count} cells and macros "
                f"({cells:,.0f} um2), at most {UTILIZATION:g} + {UTILIZATION_BAND:g}")
    return value


# =====================================================================
# Outline and macros
# =====================================================================

def macro_role(name):
    if name.startswith("u_ingress."):
        return "posterior"
    if name.startswith("u_traceback."):
        return "traceback"
    match = re.match(r"u_merge\.g_lane\[(\d+)\]\.u_lane\.u_bank_([ab])\.", name)
    if match:
        return f"lane{match.group(1)}{match.group(2)}"
    return "unknown"


def pin_edge(design, library, component):
    """Side of the placed macro on which its signal pins lie."""
    master = library.master(component.master)
    width = master.width * design.units
    height = master.height * design.units
    edges = set()
    for pin, shapes in master.pin_shapes.items():
        if pin.upper() in ("VDD", "VSS") or not shapes:
            continue
        for _, rect in shapes:
            scaled = [value * design.units for value in rect]
            box = layout_reader.transform_rect(scaled, component.orient, width, height)
            distances = {"west": box[0], "east": width - box[2], "south": box[1], "north": height - box[3]}
            edges.add(min(distances, key=distances.get))
    return edges


def cells_off_rows(design, macros):
    sites = {}
    for row in design.rows:
        sites.setdefault(row["y"], []).append(row)
    count = 0
    for component in design.components.values():
        if component.name in macros:
            continue
        rows = sites.get(component.y, [])
        if not any(row["x"] <= component.x < row["x"] + row["count_x"] * row["step_x"]
                   and (component.x - row["x"]) % row["step_x"] == 0 for row in rows):
            count += 1
    return count


def check_outline_and_macros(report, design, library, settings, legal):
    core, area = core_area(design)
    width = design.um(core[2] - core[0])
    height = design.um(core[3] - core[1])
    ratio = width / height
    report.item("aspect_ratio", abs(ratio - ASPECT_RATIO) <= ASPECT_BAND,
                f"core {width:.2f} x {height:.2f} um, {ratio:.3f}:1 against {ASPECT_RATIO}:1 +- {ASPECT_BAND}, "
                f"long edges north and south")

    logic, macro_area = cell_areas(design, library)
    value = 100.0 * (logic + macro_area) / area
    report.item("layout_utilization", value <= LAYOUT_UTILIZATION,
                f"{value:.1f}% of the core for placed cells and macros ({logic:,.0f} + {macro_area:,.0f} um2, "
                f"tap, fill and decap cells left out), at most {LAYOUT_UTILIZATION:g}%")

    macros = {}
    for component in design.components.values():
        master = library.master(component.master)
        if master.kind.startswith("BLOCK"):
            box = layout_reader.placed_box(component.x, component.y, component.orient,
                                           round(master.width * design.units), round(master.height * design.units))
            macros[component.name] = (component, box)
    roles = {}
    for name in macros:
        roles.setdefault(macro_role(name), []).append(name)
    counts = {role: len(names) for role, names in roles.items()}
    wanted = {"posterior": 3, "traceback": 2}
    wanted.update({f"lane{lane}{bank}": 1 for lane in range(4) for bank in "ab"})
    report.item("macro_count", counts == wanted,
                f"{len(macros)} macros: {counts.get('posterior', 0)} posterior, {counts.get('traceback', 0)} traceback, "
                f"{sum(count for role, count in counts.items() if role.startswith('lane'))} bank, "
                f"{counts.get('unknown', 0)} of no known role")

    outside = [name for name, (component, box) in macros.items()
               if component.status not in ("FIXED", "PLACED")
               or box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    names = list(macros)
    touching = [f"{first} and {second}" for index, first in enumerate(names) for second in names[index + 1:]
                if layout_reader.overlap(macros[first][1], macros[second][1])]
    report.item("macro_placement", not outside and not touching,
                f"{len(outside)} macros unplaced or outside the core, {len(touching)} overlapping pairs"
                + (f" ({(outside + touching)[0]})" if outside or touching else ""))

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "nan")) * design.units
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "nan")) * design.units
    if halo_x != halo_x or halo_y != halo_y:
        report.item("macro_halo", False, "MACRO_ROWS_HALO_X or MACRO_ROWS_HALO_Y is unset")
    else:
        zones = [(name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
                 for name, (_, box) in macros.items()]
        inside = []
        for component in design.components.values():
            if component.name in macros:
                continue
            master = library.master(component.master)
            if component.x is None:
                inside.append(f"{component.name} unplaced")
                continue
            box = layout_reader.placed_box(component.x, component.y, component.orient,
                                           round(master.width * design.units), round(master.height * design.units))
            for name, zone in zones:
                if layout_reader.overlap(box, zone):
                    inside.append(f"{component.name} in the halo of {name}")
                    break
        text = (f"{len(inside)} standard cells over a macro or inside its "
                f"{design.um(halo_x):g} x {design.um(halo_y):g} um halo" + (f" ({inside[0]})" if inside else ""))
        off_rows = cells_off_rows(design, macros)
        if off_rows and not legal:
            report.not_applicable("macro_halo", f"global placement, {off_rows} cells not yet on row sites: {text}; "
                                                f"judged on a legalized layout")
        else:
            report.item("macro_halo", not inside and not off_rows,
                        text + (f", {off_rows} cells off the row sites" if off_rows else ""))

    check_orientation(report, design, library, macros, core)


def check_orientation(report, design, library, macros, core):
    # The two traceback macros face each other across the traceback logic.
    wanted = {"posterior": ("N", "west"), "traceback": ("FN", "east"), "traceback_upper": ("N", "west")}
    for lane in range(4):
        wanted[f"lane{lane}a"] = ("FN", "east")
        wanted[f"lane{lane}b"] = ("N", "west")
    names = {"N": "R0", "FN": "MY"}
    wrong = []
    edges = {}
    for name, (component, _) in sorted(macros.items()):
        role = macro_role(name)
        if name.startswith("u_traceback.u_row_upper."):
            role = "traceback_upper"
        if role not in wanted:
            continue
        orient, side = wanted[role]
        if component.orient not in ("N", "FN"):
            wrong.append(f"{name} is {component.orient}, not upright")
            continue
        edge = pin_edge(design, library, component)
        edges[name] = edge
        if component.orient != orient or edge != {side}:
            wrong.append(f"{name} is {names.get(component.orient)} with pins {'/'.join(sorted(edge))}, "
                         f"{names[orient]} with pins {side} expected")
    report.item("macro_orientation", not wrong,
                f"{len(wrong)} of {len(macros)} macros off their orientation (posterior R0, lower traceback MY, upper traceback R0, "
                f"set A banks MY, set B banks R0)" + (f": {wrong[0]}" if wrong else ""))

    # Every pin edge must open onto a channel free of other macros.
    blocked = []
    minimum = MIN_CHANNEL_UM * design.units
    for name, (component, box) in sorted(macros.items()):
        if edges.get(name) == {"east"}:
            strip = (box[2], box[1], box[2] + minimum, box[3])
        elif edges.get(name) == {"west"}:
            strip = (box[0] - minimum, box[1], box[0], box[3])
        else:
            continue
        others = [other for other, (_, second) in macros.items() if other != name and layout_reader.overlap(strip, second)]
        if others or strip[0] < core[0] or strip[2] > core[2]:
            blocked.append(f"{name} faces {others[0] if others else 'the core edge'}")

    for lane in range(4):
        bank_a = [name for name in macros if macro_role(name) == f"lane{lane}a"]
        bank_b = [name for name in macros if macro_role(name) == f"lane{lane}b"]
        if len(bank_a) != 1 or len(bank_b) != 1:
            blocked.append(f"lane {lane} has no bank pair")
            continue
        box_a, box_b = macros[bank_a[0]][1], macros[bank_b[0]][1]
        channel = (box_a[2], max(box_a[1], box_b[1]), box_b[0], min(box_a[3], box_b[3]))
        between = [other for other, (_, second) in macros.items()
                   if other not in (bank_a[0], bank_b[0]) and channel[0] < channel[2] and layout_reader.overlap(channel, second)]
        if channel[0] >= channel[2] or channel[1] >= channel[3] or between:
            blocked.append(f"lane {lane} banks do not face one shared channel")
        else:
            channel_width = design.um(channel[2] - channel[0])
            if channel_width < MIN_CHANNEL_UM:
                blocked.append(f"lane {lane} channel is {channel_width:.1f} um")
    report.item("macro_channels", not blocked,
                f"{len(blocked)} pin edges or lane pairs without a free channel of {MIN_CHANNEL_UM:g} um or more"
                + (f": {blocked[0]}" if blocked else ""))


# =====================================================================
# Scan
# =====================================================================

def check_scan(report, design, library, settings, added_stages):
    connectivity = scan_chains.Connectivity(design, library)
    count = sum(CHAINS_ON_CLOCK.values())
    chains = scan_chains.trace_chains(connectivity, count)
    first_stages = settings.get("SYNC_FIRST_STAGES", "").split()
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    if not first_stages or not excluded:
        raise layout_reader.ReadError("SYNC_FIRST_STAGES or SCAN_EXCLUDE is unset in the flow settings")
    unmatched = [pattern for pattern in added_stages
                 if not any(fnmatch.fnmatchcase(name, pattern) for name in design.components)]
    if unmatched:
        raise layout_reader.ReadError(f"first stage {unmatched[0]} names no instance of the layout")
    first_stages += added_stages

    clocks_of_chains = {}
    for chain in chains:
        chain_roots = {}
        for flop in chain.flops:
            root, inverted = scan_chains.clock_root(connectivity, flop)
            if inverted:
                root += " inverted"
            chain_roots[root] = chain_roots.get(root, 0) + 1
        clock = next(iter(chain_roots)) if len(chain_roots) == 1 else None
        clocks_of_chains[chain.number] = clock
        end = chain.flops[-1] if chain.flops else "none"
        text = f"{len(chain.flops)} flops on {', '.join(f'{root} ({number})' for root, number in chain_roots.items()) or 'no clock'}"
        if chain.error:
            text += f", {chain.error}"
        else:
            text += f", {chain.end} after {end}"
        report.item(f"scan_chain{chain.number}", not chain.error and clock is not None and len(chain.flops) > 0, text)

    tally = {}
    for clock in clocks_of_chains.values():
        tally[clock] = tally.get(clock, 0) + 1
    report.item("scan_chain_clocks", tally == CHAINS_ON_CLOCK,
                f"chains by clock {dict(sorted((str(key), value) for key, value in tally.items()))}, "
                f"{CHAINS_ON_CLOCK} expected")

    # Idle spare flops stay out of the chains; a spare in use must be in one.
    spare_pattern = settings.get("SPARE_PATTERN", "")
    if not spare_pattern:
        raise layout_reader.ReadError("SPARE_PATTERN is unset in the flow settings")
    idle = scan_chains.idle_spares(connectivity, spare_pattern)
    scan_flops = {name for name, component in design.components.items()
                  if scan_chains.is_scan_flop(component.master) and name not in idle}
    seen = {}
    for chain in chains:
        for flop in chain.flops:
            seen[flop] = seen.get(flop, 0) + 1
    missing = sorted(scan_flops - set(seen))
    repeated = sorted(flop for flop, number in seen.items() if number > 1)
    report.item("scan_membership", not missing and not repeated,
                f"{len(scan_flops)} scan flops and {len(idle)} idle spares, {len(missing)} in no chain, "
                f"{len(repeated)} in more than one"
                + (f" ({(missing + repeated)[0]})" if missing or repeated else ""))

    bad_ends = [f"chain {chain.number} ends on {chain.flops[-1]}" for chain in chains if chain.flops
                and any(fnmatch.fnmatchcase(chain.flops[-1], pattern) for pattern in first_stages)]
    report.item("scan_chain_ends", not bad_ends and all(chain.flops for chain in chains),
                f"{len(bad_ends)} chains end on a synchronizer first stage ({' '.join(first_stages)})"
                + (f": {bad_ends[0]}" if bad_ends else ""))

    # The shift path out of a first stage goes to its own second stage
    # alone, so that no other flop samples it.
    stages = 0
    misplaced = []
    for chain in chains:
        for position, flop in enumerate(chain.flops):
            if not any(fnmatch.fnmatchcase(flop, pattern) for pattern in first_stages):
                continue
            stages += 1
            second = scan_chains.next_stages(connectivity, flop)
            following = chain.flops[position + 1] if position + 1 < len(chain.flops) else chain.end
            if following not in second:
                misplaced.append(f"{flop} shifts into {following}, its second stage is "
                                 + (" or ".join(sorted(second)) or "not found"))
    report.item("scan_first_stages", stages > 0 and not misplaced,
                f"{stages} synchronizer first stages in the chains, {len(misplaced)} not followed by their own "
                f"second stage" + (f" ({misplaced[0]})" if misplaced else ""))

    reset_stages = {name: component.master for name, component in design.components.items()
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)
                    and scan_chains.is_sequential(component.master)}
    scanned = [name for name, master in reset_stages.items() if scan_chains.is_scan_flop(master) or name in seen]
    report.item("reset_sync_unscanned", len(reset_stages) == RESET_STAGES and not scanned,
                f"{len(reset_stages)} reset synchronizer stages ({' '.join(excluded)}), {RESET_STAGES} expected, "
                f"{len(scanned)} of them scanned")

    others = sorted(name for name, component in design.components.items()
                    if scan_chains.is_sequential(component.master) and not scan_chains.is_scan_flop(component.master)
                    and name not in reset_stages)
    report.item("nonscan_flops", not others,
                f"{len(others)} sequential cells outside the reset synchronizers are not scan flops"
                + (f" ({others[0]})" if others else ""))


# =====================================================================
# Layers
# =====================================================================

def layer_rank(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def check_layers(report, design, library, settings, routed):
    wanted = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7", "MIN_SUPPLY_LAYER": "M8", "MAX_SUPPLY_LAYER": "M9"}
    wrong = [f"{name} = {settings.get(name, 'unset')}" for name, value in wanted.items() if settings.get(name) != value]
    report.item("routing_settings", not wrong,
                "signals M2 to M7 and supply M8 to M9 in the flow settings"
                + (f", but {', '.join(wrong)}" if wrong else ""))

    supply_pins = [pin for pin in design.pins.values() if pin.use in ("POWER", "GROUND")]
    pin_layers = sorted({layer for pin in supply_pins for layer, _ in pin.shapes})
    stripes = {}
    for net, layers in design.special_layers.items():
        for layer, shapes in layers.items():
            if any(width > 0 and shape == "STRIPE" for width, shape in shapes):
                stripes.setdefault(layer, set()).add(net)
    mesh = all(len(stripes.get(layer, ())) == 2 for layer in ("M8", "M9"))
    report.item("supply_layers", bool(supply_pins) and pin_layers == ["M9"] and mesh,
                f"supply pins on {', '.join(pin_layers) or 'nothing'}, stripes of both rails on "
                f"{', '.join(sorted(layer for layer, nets in stripes.items() if len(nets) == 2)) or 'nothing'}; "
                f"M9 pins and an M8 and M9 mesh expected")

    wires = {}
    for net in design.nets.values():
        for layer, count in net.layers.items():
            wires[layer] = wires.get(layer, 0) + count
        for via, count in net.vias.items():
            layers = design.via_layers.get(via) or library.via_layers.get(via)
            if layers is None:
                raise layout_reader.ReadError(f"via {via} of net {net.name} is defined in neither the DEF nor the LEF")
            for layer in layers:
                if layer_rank(layer) is not None:
                    wires[layer] = wires.get(layer, 0) + count
    if not wires:
        if routed:
            report.item("signal_layers", False, "the layout holds no signal wire, but a routed layout was given")
        else:
            report.not_applicable("signal_layers", "no signal wires in this layout; judged on the routed DEF")
        return
    high = {layer: count for layer, count in wires.items() if layer_rank(layer) is None or layer_rank(layer) > 7}
    report.item("signal_layers", not high,
                f"signal wire segments and via layers by metal: "
                + ", ".join(f"{layer} {wires[layer]}" for layer in sorted(wires, key=lambda name: layer_rank(name) or 99))
                + "; none above M7 allowed")


# =====================================================================
# Main
# =====================================================================

def main():
    arguments = parse_arguments()
    report = Report("floorplan", arguments.pending)
    library = layout_reader.read_lef(arguments.lef)
    design = layout_reader.read_def(arguments.layout)
    settings = layout_reader.read_make_settings(arguments.settings)
    north = read_north_order(arguments.north)
    print(f"floorplan: {arguments.layout}, {len(design.components)} components, {len(design.nets)} nets", flush=True)

    check_floorplan_utilization(report, design, library, arguments.netlist, settings)
    check_outline_and_macros(report, design, library, settings, arguments.routed or arguments.legal)
    check_pins(report, design, north)
    check_scan(report, design, library, settings, arguments.first_stage)
    check_layers(report, design, library, settings, arguments.routed)
    return report.finish()


if __name__ == "__main__":
    run("floorplan", main)
