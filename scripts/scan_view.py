#!/usr/bin/env python3
# =====================================================================
# scan_view.py : scan chain view of a final layout
# =====================================================================

import argparse
import sys

import layout_reader
import scan_chains

CHAINS = 8

HEADER = """\
# {design} scan chains, written by scripts/scan_view.py from the final DEF.
# Not for editing.
#
# A polarity is that of the bit at an element's input against the bit
# shifted in at scan_in: + the same, - inverted. Every scan flop of the
# kit shifts out of QN, which inverts, and so does every inverter on the
# path. A clock marked ! reaches the flops inverted.
"""

SUMMARY = "{:<7}{:<14}{:<15}{:<16}{:<8}{:<12}{}"
ELEMENT = "{:<7}{:<10}{:<10}{:<10}{:<26}{}"


def sign(parity):
    return "-" if parity else "+"


def lines_of(design, connectivity, chains):
    lines = HEADER.format(design=design.name).splitlines()
    elements = {chain.number: scan_chains.chain_elements(connectivity, chain) for chain in chains}
    lines += ["", SUMMARY.format("chain", "scan_in", "scan_out", "clock", "length", "inversions", "polarity_out")]
    for chain in chains:
        inversions = sum(kind in ("flop", "inverter") for kind, _, _, _, _ in elements[chain.number])
        lines.append(SUMMARY.format(chain.number, f"scan_in[{chain.number}]", chain.end,
                                    scan_chains.chain_clocks(connectivity, chain), len(chain.flops), inversions,
                                    sign(chain.out_parity)))
    for chain in chains:
        lines += ["", ELEMENT.format("chain", "element", "position", "polarity", "cell", "instance")]
        for kind, position, parity, cell, name in elements[chain.number]:
            lines.append(ELEMENT.format(chain.number, kind, position, sign(parity), cell, name))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    library = layout_reader.read_lef(arguments.lef)
    design = layout_reader.read_def(arguments.layout)
    connectivity = scan_chains.Connectivity(design, library)
    chains = scan_chains.trace_chains(connectivity, CHAINS)
    broken = [f"chain {chain.number} {chain.error}" for chain in chains if chain.error]
    if broken:
        sys.exit(f"scan_view: {arguments.layout}: {broken[0]}")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines_of(design, connectivity, chains)) + "\n")
    print(f"scan_view: {sum(len(chain.flops) for chain in chains)} flops in {len(chains)} chains "
          f"written to {arguments.output}")


if __name__ == "__main__":
    main()
