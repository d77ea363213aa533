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


def check(arguments):
    report = Report("spares", arguments.pending)
    library = layout_reader.read_lef(arguments.lef)
    design = layout_reader.read_def(arguments.layout)
    settings = layout_reader.read_make_settings(arguments.settings)
    pattern = settings.get("SPARE_PATTERN", "")
    if not pattern:
        raise layout_reader.ReadError("SPARE_PATTERN is unset in the flow settings")
    prefix = pattern.rstrip("*")
    connectivity = scan_chains.Connectivity(design, library)
    units = design.units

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

    # Ties: every input but a flop's clock on a tie cell of its own island,
    # and tie nets that reach nothing but spares
    untied = []
    for island, members in islands.items():
        for name in members:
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
                f"{len(untied)} spare inputs not on a tie cell of their island, {len(tie_loads)} tie loads "
                f"outside the spares" + (f" ({(untied + tie_loads)[0]})" if untied or tie_loads else ""))

    # Open outputs
    driving = []
    for name in spares:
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
                f"{len(driving)} spare outputs drive a net" + (f" ({driving[0]})" if driving else ""))

    # Clocks on ungated leaves, ring_clk flops beside the ring node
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
        island = re.fullmatch(re.escape(prefix) + r"([a-z0-9_]+?)_flop\d+", name)
        if root == "ring_clk" and not (island and island.group(1).startswith("ring")):
            wrong_clock.append(f"{name}: on ring_clk away from the ring node")
    report.item("clocks", not wrong_clock and clock_count.get("ring_clk", 0) >= MIN_RING_FLOPS,
                f"flops by clock {dict(sorted(clock_count.items()))} (ring_clk at least {MIN_RING_FLOPS}), "
                f"{len(wrong_clock)} behind a gate, inverted or off the clocks"
                + (f" ({wrong_clock[0]})" if wrong_clock else ""))

    # Out of the chains while idle
    count = int(settings.get("SCAN_CHAINS", "8"))
    chained = sorted({flop for chain in scan_chains.trace_chains(connectivity, count) for flop in chain.flops}
                     & set(flops))
    report.item("unchained", not chained, f"{len(chained)} idle spare flops in a scan chain"
                + (f" ({chained[0]})" if chained else ""))

    for island, box in sorted(boxes.items()):
        members = islands[island]
        print(f"      island {island:<10} at ({box[0] / units:7.2f}, {box[1] / units:7.2f}) um: "
              + ", ".join(f"{kind} {sum(kinds[name] == kind for name in members)}"
                          for kind in ("flop",) + GATE_KINDS if any(kinds[name] == kind for name in members)))
    return report.finish()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--pending")
    arguments = parser.parse_args()
    return run("spares", lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
