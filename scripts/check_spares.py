# =====================================================================
# check_spares.py : spare islands held to the specification
# =====================================================================

import argparse
import fnmatch
import math
import re
import sys

import layout_reader
import scan_chains
from check_report import Report, run

# Specification, section on spare cells
MIN_FLOPS         = 36
MIN_RING_FLOPS    = 2
MIN_GATES         = 260
CELLS_RANGE       = (300, 500)
REACH_UM          = 20.0
GATE_KINDS        = ("nand2", "nor2", "aoi21", "oai21", "xor2", "inv", "buf", "delay")
MIN_LVT_GATE_PART = 0.25
CLOCKS            = ("clk", "ring_clk")

KIND_OF_MASTER = [
    ("flop", r"^SDFH"), ("tie_one", r"^TIEHI"), ("tie_zero", r"^TIELO"), ("nand2", r"^NAND2"),
    ("nor2", r"^NOR2"), ("aoi21", r"^AOI21"), ("oai21", r"^OAI21"), ("xor2", r"^XOR2"),
    ("inv", r"^INV"), ("buf", r"^BUF"), ("delay", r"^HB\d"),
]


def kind_of(master):
    for kind, pattern in KIND_OF_MASTER:
        if re.match(pattern, master):
            return kind
    return "other"


def threshold_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "?"


def clock_path(connectivity, instance):
    """Clock port of a flop's clock pin and the cells on the way, or why there is none."""
    net = connectivity.net_of(instance, "CLK")
    cells = []
    for _ in range(64):
        if net is None:
            return None, cells, "unconnected"
        driver = connectivity.driver.get(net)
        if driver is None:
            return None, cells, f"net {net} is undriven"
        owner, terminal = driver
        if owner == "PIN":
            return terminal, cells, ""
        master = connectivity.master_of(owner)
        cells.append((owner, master))
        if scan_chains.is_clock_gate(master):
            net = connectivity.net_of(owner, "CLK")
        elif scan_chains.is_buffer(master) or scan_chains.is_inverter(master):
            net = connectivity.net_of(owner, "A")
        else:
            return None, cells, f"driven by {master} {owner}"
    return None, cells, "loop"


def scan_enable_path(connectivity, instance):
    """Port at the root of a flop's SE pin through buffers and inverters, and whether it arrives inverted."""
    net = connectivity.net_of(instance, "SE")
    inverted = False
    for _ in range(64):
        driver = connectivity.driver.get(net) if net else None
        if driver is None:
            return None, inverted, "unconnected" if net is None else f"net {net} is undriven"
        owner, terminal = driver
        if owner == "PIN":
            return terminal, inverted, ""
        master = connectivity.master_of(owner)
        if not (scan_chains.is_buffer(master) or scan_chains.is_inverter(master)):
            return None, inverted, f"driven by {master} {owner}"
        inverted ^= scan_chains.is_inverter(master)
        net = connectivity.net_of(owner, "A")
    return None, inverted, "loop"


def read_connections(path):
    """Instance, pin and net of each line of a metal-only change's connection list."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise layout_reader.ReadError(f"line {number} of {path} is not instance, pin and net: {line.strip()}")
            rows.append(tuple(words))
    if not rows:
        raise layout_reader.ReadError(f"{path} lists no connection")
    return rows


def island_clocks(settings):
    """Flop clock of each control island. Grid islands are on clk."""
    words = settings.get("SPARE_CONTROL_ISLANDS", "").split()
    if not words or len(words) % 4:
        raise layout_reader.ReadError("SPARE_CONTROL_ISLANDS is unset or not name, x, y and clock")
    return {words[index]: words[index + 3] for index in range(0, len(words), 4)}


def check(arguments):
    report = Report("spares", arguments.pending)
    library = layout_reader.read_lef(arguments.lef)
    design = layout_reader.read_def(arguments.layout)
    settings = layout_reader.read_make_settings(arguments.settings)
    pattern = settings.get("SPARE_PATTERN", "")
    if not pattern:
        raise layout_reader.ReadError("SPARE_PATTERN is unset in the flow settings")
    prefix = pattern.rstrip("*")
    control_clocks = island_clocks(settings)
    connectivity = scan_chains.Connectivity(design, library)
    units = design.units
    connections = read_connections(arguments.connections) if arguments.connections else []

    # Islands by name, spare_ISLAND_KINDn or spare_ISLAND_tie_LEVEL
    spares = {name: component for name, component in design.components.items()
              if fnmatch.fnmatchcase(name, pattern)}
    islands = {}
    unnamed = []
    for name, component in spares.items():
        match = re.fullmatch(re.escape(prefix) + r"([a-z0-9_]+?)_(tie_(?:one|zero)|[a-z0-9]+?\d+)", name)
        if not match:
            unnamed.append(name)
            continue
        islands.setdefault(match.group(1), []).append(name)
    report.item("names", spares and not unnamed,
                f"{len(spares)} cells of the pattern {pattern} in {len(islands)} islands, "
                f"{len(unnamed)} whose name gives no island" + (f" ({unnamed[0]})" if unnamed else ""))

    kinds = {name: kind_of(component.master) for name, component in spares.items()}
    by_kind = {}
    for kind in kinds.values():
        by_kind[kind] = by_kind.get(kind, 0) + 1
    flops = [name for name in spares if kinds[name] == "flop"]
    gates = [name for name in spares if kinds[name] in GATE_KINDS]
    others = [name for name in spares if kinds[name] == "other"]
    island_of = {name: island for island, members in islands.items() for name in members}

    # A spare is in use where the connection list names it. Without a list
    # every spare is taken as unused, as in the release layout.
    used = sorted({instance for instance, _, _ in connections if instance in spares})
    unused = [name for name in spares if name not in used]
    print("      cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))
    report.item("count", CELLS_RANGE[0] <= len(spares) <= CELLS_RANGE[1] and len(flops) >= MIN_FLOPS
                and len(gates) >= MIN_GATES and not others,
                f"{len(spares)} cells ({CELLS_RANGE[0]} to {CELLS_RANGE[1]}), {len(flops)} flops (at least "
                f"{MIN_FLOPS}), {len(gates)} gates (at least {MIN_GATES}), {len(others)} of no spare kind"
                + (f" ({others[0]})" if others else ""))

    # Each island holds every gate kind and both ties
    short = []
    for island, members in sorted(islands.items()):
        present = {kinds[name] for name in members}
        missing = [kind for kind in GATE_KINDS + ("tie_one", "tie_zero") if kind not in present]
        if missing:
            short.append(f"{island} lacks {' '.join(missing)}")
    report.item("island_kinds", islands and not short,
                f"{len(islands) - len(short)} of {len(islands)} islands hold every gate kind and both ties"
                + (f" ({short[0]})" if short else ""))

    # Thresholds
    by_threshold = {}
    for name in gates + flops:
        key = (kinds[name], threshold_of(spares[name].master))
        by_threshold[key] = by_threshold.get(key, 0) + 1
    print("      cells by kind and threshold: "
          + ", ".join(f"{kind} {threshold} {count}" for (kind, threshold), count in sorted(by_threshold.items())))
    slow_buffers = [name for name in gates if kinds[name] == "buf" and threshold_of(spares[name].master) != "LVT"]
    logic = [name for name in gates if kinds[name] not in ("buf", "delay")]
    lvt_logic = [name for name in logic if threshold_of(spares[name].master) == "LVT"]
    report.item("thresholds", not slow_buffers and logic and len(lvt_logic) >= MIN_LVT_GATE_PART * len(logic),
                f"{len(slow_buffers)} buffers other than LVT, {len(lvt_logic)} of {len(logic)} logic gates LVT "
                f"(at least {MIN_LVT_GATE_PART:.0%})" + (f" ({slow_buffers[0]})" if slow_buffers else ""))

    # Fixed places
    loose = sorted(name for name, component in spares.items() if component.status != "FIXED")
    report.item("fixed", not loose, f"{len(spares) - len(loose)} of {len(spares)} cells FIXED"
                + (f" ({loose[0]} is {spares[loose[0]].status or 'unplaced'})" if loose else ""))

    # Island boxes and the reach of every register
    boxes = {}
    for island, members in islands.items():
        corners = []
        for name in members:
            component = spares[name]
            master = library.master(component.master)
            if component.x is None:
                continue
            corners.append(layout_reader.placed_box(component.x, component.y, component.orient,
                                                    master.width * units, master.height * units))
        if corners:
            boxes[island] = (min(box[0] for box in corners), min(box[1] for box in corners),
                             max(box[2] for box in corners), max(box[3] for box in corners))
    worst = (0.0, "", "")
    registers = 0
    for name, component in design.components.items():
        if name in spares or not scan_chains.is_sequential(component.master) or component.x is None:
            continue
        master = library.master(component.master)
        x = component.x + master.width * units / 2
        y = component.y + master.height * units / 2
        registers += 1
        nearest = (math.inf, "")
        for island, box in boxes.items():
            distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])) / units
            nearest = min(nearest, (distance, island))
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
    report.item("reach", registers > 0 and boxes and worst[0] <= REACH_UM,
                f"{registers} registers, the farthest {worst[0]:.1f} um from an island (at most {REACH_UM:.0f} um)"
                + (f": {worst[1]} to {worst[2]}" if worst[1] else ""))

    # Connection list against the layout
    if connections:
        wrong = []
        for instance, pin, net in connections:
            component = design.components.get(instance)
            if component is None:
                wrong.append(f"no instance {instance}")
            elif pin not in library.master(component.master).pins:
                wrong.append(f"{component.master} {instance} has no pin {pin}")
            elif connectivity.net_of(instance, pin) != net:
                wrong.append(f"{instance}/{pin} on {connectivity.net_of(instance, pin) or 'no net'}, {net} listed")
        report.item("listed", used and not wrong,
                    f"{len(connections)} connections of {arguments.connections}, {len(used)} spare cells in use in "
                    f"{len({island_of.get(name) for name in used})} islands, {len(wrong)} pins not on the listed net"
                    + (f" ({wrong[0]})" if wrong else ""))
    else:
        report.not_applicable("listed", "no connection list, so every spare is taken as unused")

    # Ties: every input of an unused spare but a flop's clock on a tie cell
    # of its own island, and tie nets that reach nothing but spares
    untied = []
    for island, members in islands.items():
        for name in members:
            if name in used:
                continue
            master = library.master(spares[name].master)
            for pin, direction in master.pins.items():
                if direction != "INPUT" or pin in ("VDD", "VSS") or (kinds[name] == "flop" and pin == "CLK"):
                    continue
                net = connectivity.net_of(name, pin)
                driver = connectivity.driver.get(net) if net else None
                if driver is None or driver[0] == "PIN" or kinds.get(driver[0]) not in ("tie_one", "tie_zero") \
                        or driver[0] not in members:
                    untied.append(f"{name}/{pin} " + ("open" if net is None else f"on {net}"))
    tie_loads = []
    for name in spares:
        if kinds[name] not in ("tie_one", "tie_zero"):
            continue
        net = connectivity.output_net(name)
        for owner, terminal in connectivity.sinks.get(net, []) if net else []:
            if owner == "PIN" or owner not in spares:
                tie_loads.append(f"{name} reaches {owner} {terminal}")
    report.item("ties", not untied and not tie_loads,
                f"{len(untied)} inputs of unused spares not on a tie cell of their island, {len(tie_loads)} tie loads "
                f"outside the spares" + (f" ({(untied + tie_loads)[0]})" if untied or tie_loads else ""))

    # Open outputs
    driving = []
    for name in unused:
        if kinds[name] in ("tie_one", "tie_zero"):
            continue
        master = library.master(spares[name].master)
        for pin, direction in master.pins.items():
            if direction != "OUTPUT":
                continue
            net = connectivity.net_of(name, pin)
            if net and connectivity.sinks.get(net):
                driving.append(f"{name}/{pin} drives {net}")
    report.item("outputs_open", not driving,
                f"{len(driving)} outputs of unused spares drive a net" + (f" ({driving[0]})" if driving else ""))

    # Inputs of the spares in use. An input that the list leaves out stays
    # on its island's tie, which the log reports as tied by design.
    undriven = []
    by_design = []
    listed_pins = {(instance, pin) for instance, pin, _ in connections}
    for name in used:
        master = library.master(spares[name].master)
        for pin, direction in master.pins.items():
            if direction != "INPUT" or pin in ("VDD", "VSS") or (kinds[name] == "flop" and pin == "CLK"):
                continue
            net = connectivity.net_of(name, pin)
            driver = connectivity.driver.get(net) if net else None
            if driver is None:
                undriven.append(f"{name}/{pin} " + ("open" if net is None else f"on undriven {net}"))
            elif (name, pin) not in listed_pins:
                if kinds.get(driver[0]) in ("tie_one", "tie_zero") and island_of.get(driver[0]) == island_of[name]:
                    by_design.append(f"{name}/{pin} on {net}")
                else:
                    undriven.append(f"{name}/{pin} on {net}, unlisted and off its island's tie")
    for entry in by_design:
        print(f"      tied by design: {entry}")
    if used:
        report.item("used_inputs", not undriven,
                    f"{len(used)} spares in use, {len(by_design)} unlisted inputs tied by design, {len(undriven)} "
                    f"inputs undriven or off the list and the tie" + (f" ({undriven[0]})" if undriven else ""))
    else:
        report.not_applicable("used_inputs", "no spare in use")

    # Clocks on ungated leaves of their island's clock
    wrong_clock = []
    clock_count = {}
    for name in flops:
        root, cells, why = clock_path(connectivity, name)
        gated = [owner for owner, master in cells if scan_chains.is_clock_gate(master)]
        inverted = sum(scan_chains.is_inverter(master) for _, master in cells) % 2
        if root not in CLOCKS or gated or inverted:
            wrong_clock.append(f"{name}: " + (why or f"root {root}") + (f", behind {gated[0]}" if gated else "")
                               + (", inverted" if inverted else ""))
            continue
        clock_count[root] = clock_count.get(root, 0) + 1
        island = island_of.get(name)
        wanted = control_clocks.get(island, "clk")
        if root != wanted:
            wrong_clock.append(f"{name}: on {root}, island {island} is on {wanted}")
    report.item("clocks", not wrong_clock and clock_count.get("ring_clk", 0) >= MIN_RING_FLOPS,
                f"flops by clock {dict(sorted(clock_count.items()))} (ring_clk at least {MIN_RING_FLOPS}), "
                f"{len(wrong_clock)} behind a gate, inverted or off their island's clock"
                + (f" ({wrong_clock[0]})" if wrong_clock else ""))

    # Out of the chains while idle
    count = int(settings.get("SCAN_CHAINS", "8"))
    chains = scan_chains.trace_chains(connectivity, count)
    chain_of = {flop: chain for chain in chains for flop in chain.flops}
    chained = sorted(name for name in flops if name in chain_of and name not in used)
    report.item("unchained", not chained, f"{len(chained)} unused spare flops in a scan chain"
                + (f" ({chained[0]})" if chained else ""))

    # A flop in use joins an unbroken chain of its own clock, with its SE on
    # the scan-enable tree.
    used_flops = [name for name in used if kinds[name] == "flop"]
    unstitched = []
    for name in used_flops:
        chain = chain_of.get(name)
        if chain is None:
            unstitched.append(f"{name} is in no chain")
            continue
        if chain.error:
            unstitched.append(f"{name} is in chain {chain.number}, which {chain.error}")
            continue
        roots = {scan_chains.clock_root(connectivity, flop) for flop in chain.flops}
        if len(roots) != 1:
            unstitched.append(f"{name} is in chain {chain.number}, whose flops hang on " + ", ".join(
                sorted(root + (" inverted" if inverted else "") for root, inverted in roots)))
            continue
        position = chain.flops.index(name)
        before = chain.flops[position - 1] if position else f"scan_in[{chain.number}]"
        after = chain.flops[position + 1] if position + 1 < len(chain.flops) else chain.end
        print(f"      {name} in chain {chain.number} at {position} of {len(chain.flops)}, after {before}, "
              f"before {after}")
    if used_flops:
        report.item("used_chains", not unstitched,
                    f"{len(used_flops) - len(unstitched)} of {len(used_flops)} spare flops in use in an unbroken "
                    f"chain of their own clock" + (f" ({unstitched[0]})" if unstitched else ""))
    else:
        report.not_applicable("used_chains", "no spare flop in use")

    off_tree = []
    for name in used_flops:
        root, inverted, why = scan_enable_path(connectivity, name)
        if root != "scan_en" or inverted:
            off_tree.append(f"{name}/SE " + (why or f"from {root}") + (", inverted" if inverted else ""))
    if used_flops:
        report.item("used_scan_enable", not off_tree,
                    f"{len(used_flops) - len(off_tree)} of {len(used_flops)} spare flops in use with SE on the "
                    f"scan_en tree" + (f" ({off_tree[0]})" if off_tree else ""))
    else:
        report.not_applicable("used_scan_enable", "no spare flop in use")

    # What each island has left
    left = {}
    for name in unused:
        left[kinds[name]] = left.get(kinds[name], 0) + 1
    print("      left in all islands: " + ", ".join(f"{kind} {left.get(kind, 0)}" for kind in ("flop",) + GATE_KINDS))
    for island, box in sorted(boxes.items()):
        members = islands[island]
        taken = sorted(name[len(prefix) + len(island) + 1:] for name in members if name in used)
        print(f"      island {island:<10} at ({box[0] / units:7.2f}, {box[1] / units:7.2f}) um, left "
              + ", ".join(f"{kind} {sum(kinds[name] == kind and name not in used for name in members)}"
                          for kind in ("flop",) + GATE_KINDS if any(kinds[name] == kind for name in members))
              + (f", used {' '.join(taken)}" if taken else ""))
    return report.finish()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--connections", help="connection list of a metal-only change, whose spares are in use")
    parser.add_argument("--pending")
    arguments = parser.parse_args()
    return run("spares", lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
