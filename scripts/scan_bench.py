#!/usr/bin/env python3
# =====================================================================
# scan_bench.py : scan shift testbench from the stitched chains
# =====================================================================

import argparse
import os
import random

import layout_netlist
import layout_reader
import scan_chains
from check_report import Report, run

CHAINS = 8
MARGIN = 64
SETTLE_NS = 2


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="DEF in which the chains were stitched")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the netlist under test")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="folder for the netlist, chain list and bench")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def bits(values):
    return "".join(str(value) for value in reversed(values))


def write_bench(path, design, chains, seed):
    ports = layout_netlist.port_bits(design)
    longest = max(len(chain.flops) for chain in chains)
    cycles = 2 * longest + MARGIN
    load = longest + MARGIN // 2
    generator = random.Random(seed)

    lines = ["// Written by scripts/scan_bench.py; not for editing.", "`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in sorted(ports.items()):
        declared = f"[{width - 1}:0] " if width else ""
        kind = "logic" if direction == "INPUT" else "wire"
        lines.append(f"  {kind} {declared}{name};")
    lines.append(f"  bsd_slice dut ({', '.join(f'.{name}({name})' for name in sorted(ports))});")
    lines += ["",
              "  int output_errors [8];",
              "  int output_checked [8];",
              "  int flop_errors [8];",
              "  string first_error [8];",
              "",
              "  task automatic check_flop(int chain, int position, logic value, logic expected);",
              "    if (value !== expected) begin",
              "      flop_errors[chain]++;",
              "      if (first_error[chain] == \"\")",
              "        first_error[chain] = $sformatf(\"flop %0d holds %b, %b expected\", position, value, expected);",
              "    end",
              "  endtask",
              ""]

    patterns = []
    for chain in chains:
        length = len(chain.flops)
        sequence = [generator.randint(0, 1) for _ in range(cycles)]
        expected = [0] * cycles
        for edge in range(length, cycles + 1):
            expected[edge - 1] = sequence[edge - length] ^ chain.out_parity
        patterns.append(sequence)
        lines.append(f"  localparam bit [{cycles - 1}:0] PATTERN{chain.number} = {cycles}'b{bits(sequence)};")
        lines.append(f"  localparam bit [{cycles - 1}:0] EXPECTED{chain.number} = {cycles}'b{bits(expected)};")

    inputs = [name for name, (direction, _) in ports.items() if direction == "INPUT"]
    held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "ring_rst_n": 1}
    lines += ["", "  initial begin"]
    for name in sorted(inputs):
        if name not in ("clk", "ring_clk", "scan_in"):
            lines.append(f"    {name} = '{held.get(name, 0)};")
    lines += ["    clk = 0;", "    ring_clk = 0;",
              f"    #{cycles * 10 + 1000} $fatal(1, \"SCAN watchdog\");", "  end", "",
              "  always #5 clk = ~clk;", "  always #5 ring_clk = ~ring_clk;", "",
              "  initial begin"]
    for chain in chains:
        lines.append(f"    scan_in[{chain.number}] = PATTERN{chain.number}[0];")
    lines.append(f"    for (int edge_number = 1; edge_number <= {cycles}; edge_number++) begin")
    lines.append("      @(posedge clk);")
    lines.append(f"      #{SETTLE_NS};")
    for chain in chains:
        number = chain.number
        lines += [f"      if (edge_number >= {len(chain.flops)}) begin",
                  f"        output_checked[{number}]++;",
                  f"        if (scan_out[{number}] !== EXPECTED{number}[edge_number - 1]) begin",
                  f"          output_errors[{number}]++;",
                  f"          if (first_error[{number}] == \"\")",
                  f"            first_error[{number}] = $sformatf(\"scan_out after edge %0d is %b, %b expected\", "
                  f"edge_number, scan_out[{number}], EXPECTED{number}[edge_number - 1]);",
                  "        end",
                  "      end"]
    lines.append(f"      if (edge_number == {load}) begin")
    for chain in chains:
        for position, (flop, parity) in enumerate(zip(chain.flops, chain.parities)):
            stored = patterns[chain.number][load - 1 - position] ^ parity
            lines.append(f"        check_flop({chain.number}, {position}, "
                         f"dut.{layout_netlist.identifier(flop)}.QN, 1'b{1 - stored});")
    lines.append("      end")
    lines.append(f"      if (edge_number < {cycles}) begin")
    lines.append("        #1;")
    for chain in chains:
        lines.append(f"        scan_in[{chain.number}] = PATTERN{chain.number}[edge_number];")
    lines += ["      end", "    end", "    begin", "      int failures;", "      failures = 0;"]
    for chain in chains:
        number = chain.number
        wrong = (f"output_errors[{number}] != 0 || flop_errors[{number}] != 0 || "
                 f"output_checked[{number}] == 0")
        lines += [f"      $display(\"SCAN %s chain{number} %0d flops, %0d of %0d scan_out bits wrong, "
                  f"%0d of %0d flops wrong%s\", ({wrong}) ? \"FAIL\" : \"PASS\", "
                  f"{len(chain.flops)}, output_errors[{number}], output_checked[{number}], "
                  f"flop_errors[{number}], {len(chain.flops)}, "
                  f"first_error[{number}] == \"\" ? \"\" : {{\", first: \", first_error[{number}]}});",
                  f"      if ({wrong}) failures++;"]
    lines += ["      if (failures == 0) $display(\"SCAN RESULT PASS\");",
              "      else $error(\"SCAN RESULT FAIL %0d chains\", failures);",
              "    end",
              "    $finish;",
              "  end",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def main():
    arguments = parse_arguments()
    report = Report("scan_bench")
    library = layout_reader.read_lef(arguments.lef)
    reference = layout_reader.read_def(arguments.reference)
    chains = scan_chains.trace_chains(scan_chains.Connectivity(reference, library), CHAINS)
    broken = [f"chain {chain.number} {chain.error}" for chain in chains if chain.error]
    report.item("reference_chains", not broken,
                f"{sum(len(chain.flops) for chain in chains)} flops in {len(chains)} chains of the reference"
                + (f", {broken[0]}" if broken else ""))
    if broken:
        return report.finish()

    design = layout_reader.read_def(arguments.layout)
    missing = [flop for chain in chains for flop in chain.flops
               if flop not in design.components or not scan_chains.is_scan_flop(design.components[flop].master)]
    report.item("flops_present", not missing,
                f"{len(missing)} reference scan flops missing from the netlist under test"
                + (f" ({missing[0]})" if missing else ""))
    if missing:
        return report.finish()

    os.makedirs(arguments.output, exist_ok=True)
    scan_chains.write_chain_list(chains, os.path.join(arguments.output, "chains.txt"))
    layout_netlist.write_netlist(design, library, os.path.join(arguments.output, "netlist.v"))
    cycles = write_bench(os.path.join(arguments.output, "scan_tb.sv"), design, chains, arguments.seed)
    print(f"scan: bench of {cycles} shift cycles written to {arguments.output}")
    return report.finish()


if __name__ == "__main__":
    run("scan", main)
