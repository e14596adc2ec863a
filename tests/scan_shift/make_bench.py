#!/usr/bin/env python3
"""Scan shift testbench generator."""

import argparse
import re
import sys

MARGIN = 64
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
CHAIN_LINE = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s")
CLOCKS = ("clk", "pclk")


def read_ports(netlist, module):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {module} "):
                inside = True
            elif inside:
                found = PORT_LINE.match(line)
                if found:
                    direction, high, low, name = found.groups()
                    width = int(high) - int(low) + 1 if high is not None else 1
                    ports.append((direction, name, width))
                elif ports and line.strip():
                    break
    if not ports:
        sys.exit(f"make_bench: no ports of {module} in {netlist}")
    return ports


def count_instances(netlist, module):
    with open(netlist) as handle:
        return sum(1 for line in handle if re.match(rf"^\s*{module}\s", line))


def read_chains(report):
    chains = {}
    with open(report) as handle:
        for line in handle:
            found = CHAIN_LINE.match(line)
            if found:
                chains[int(found.group(1))] = (int(found.group(3)), found.group(2))
    if not chains:
        sys.exit(f"make_bench: no chains in {report}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dut", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--block", help="module placed in the DUT whose chains it wires through")
    parser.add_argument("--block-report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.dut)
    chains = read_chains(args.report)

    # Number the chains of the placed blocks as the top does, block b holding chains
    # b * N to b * N + N - 1.
    if args.block:
        block_chains = read_chains(args.block_report)
        placed = count_instances(args.netlist, args.block)
        if placed == 0:
            sys.exit(f"make_bench: no {args.block} in {args.netlist}")
        for block in range(placed):
            for index, (length, clock) in block_chains.items():
                chains[block * len(block_chains) + index] = (length, clock)
        print(f"make_bench: {placed} x {args.block}, {len(block_chains)} chains each")

    width = dict((name, size) for _, name, size in ports)
    count = width.get("scan_in", 0)
    if sorted(chains) != list(range(count)) or width.get("scan_out") != count:
        sys.exit(f"make_bench: {args.dut} has {count} scan inputs, the reports list chains "
                 f"{min(chains)} to {max(chains)} ({len(chains)} in all)")
    lengths = [chains[index][0] for index in range(count)]
    clocks = sorted(set(clock for _, clock in chains.values()))
    missing = [clock for clock in clocks if clock not in width]
    if missing:
        sys.exit(f"make_bench: no port for clock {', '.join(missing)}")
    print(f"make_bench: {args.dut}, {count} chains on {', '.join(clocks)}, "
          f"{min(lengths)} to {max(lengths)} flops")

    lines = []
    lines.append(f"// Scan shift testbench of {args.dut}")
    lines.append("")
    lines.append("`timescale 1ns/1ps")
    lines.append("")
    lines.append("module scan_shift_tb;")
    lines.append("")
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int SPAN = {max(max(lengths), count) + MARGIN};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};")
    lines.append("")
    for direction, name, size in ports:
        lines.append(f"  logic [{size - 1}:0] {name};" if size > 1 else f"  logic {name};")
    lines.append("")
    connections = [f"    .{name} ({name})" for _, name, _ in ports]
    lines.append(f"  {args.dut} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  logic shift_clk;")
    lines.append("  int shifts = 0;")
    lines.append("  int failed = 0;")
    lines.append("  int mismatches [CHAINS];")
    lines.append("  int first_bad [CHAINS];")
    lines.append("  string first_text [CHAINS];")
    lines.append("")
    lines.append("  // Shift clock, 100 MHz on every clock pin")
    lines.append("  initial begin")
    lines.append("    shift_clk = 1'b0;")
    lines.append("    forever #5 shift_clk = ~shift_clk;")
    lines.append("  end")
    lines.append("")
    for clock in CLOCKS:
        if clock in width:
            lines.append(f"  assign {clock} = shift_clk;")
    lines.append("")
    lines.append("  // Alternate for one span, then send a single one, later by one shift on each chain")
    lines.append("  function automatic logic pattern(int chain, int shift);")
    lines.append("    if (shift < SPAN)")
    lines.append("      return 1'((shift + chain) % 2);")
    lines.append("    return 1'(shift - SPAN == chain + 1);")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // Each scan flop drives the next from QN, so a chain of odd length inverts.")
    lines.append("  function automatic logic expected(int chain, int shift);")
    lines.append("    return pattern(chain, shift - LENGTH[chain]) ^ 1'(LENGTH[chain] % 2);")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  initial begin")
    for direction, name, size in ports:
        if direction == "input" and name not in CLOCKS and name not in ("scan_in", "scan_en"):
            value = "'1" if name in ("rst_n", "presetn") else "'0"
            lines.append(f"    {name} = {value};")
    lines.append("    scan_en = 1'b1;")
    lines.append("    foreach (mismatches[c]) begin")
    lines.append("      mismatches[c] = 0;")
    lines.append("      first_bad[c] = -1;")
    lines.append("    end")
    lines.append("    for (int c = 0; c < CHAINS; c++)")
    lines.append("      scan_in[c] = pattern(c, 0);")
    lines.append("    $display(\"scan_shift: %0d chains, %0d shifts of an alternating and a walking pattern\", CHAINS, 2 * SPAN);")
    lines.append("")
    lines.append("    // Compare between edges, then present the next bit")
    lines.append("    repeat (2 * SPAN) begin")
    lines.append("      @(posedge shift_clk);")
    lines.append("      shifts++;")
    lines.append("      @(negedge shift_clk);")
    lines.append("      for (int c = 0; c < CHAINS; c++) begin")
    lines.append("        if (shifts >= LENGTH[c] && scan_out[c] !== expected(c, shifts)) begin")
    lines.append("          mismatches[c]++;")
    lines.append("          if (first_bad[c] < 0) begin")
    lines.append("            first_bad[c] = shifts;")
    lines.append("            first_text[c] = $sformatf(\"%b for %b\", scan_out[c], expected(c, shifts));")
    lines.append("          end")
    lines.append("        end")
    lines.append("        scan_in[c] = pattern(c, shifts);")
    lines.append("      end")
    lines.append("      if (shifts % 500 == 0)")
    lines.append("        $display(\"scan_shift: %0d shifts\", shifts);")
    lines.append("    end")
    lines.append("")
    lines.append("    // Report every chain")
    lines.append("    begin")
    lines.append("      for (int c = 0; c < CHAINS; c++) begin")
    lines.append("        if (mismatches[c] == 0) begin")
    lines.append("          $display(\"scan_shift: chain %0d, %0d flops, pass\", c, LENGTH[c]);")
    lines.append("        end else begin")
    lines.append("          failed++;")
    lines.append("          $display(\"scan_shift: chain %0d, %0d flops, FAIL, %0d of %0d bits wrong, first after %0d shifts (%s)\",")
    lines.append("                   c, LENGTH[c], mismatches[c], 2 * SPAN - LENGTH[c] + 1, first_bad[c], first_text[c]);")
    lines.append("        end")
    lines.append("      end")
    lines.append("      if (failed == 0) begin")
    lines.append("        $display(\"scan_shift: PASS, %0d chains\", CHAINS);")
    lines.append("      end else begin")
    lines.append("        $display(\"scan_shift: FAIL, %0d of %0d chains\", failed, CHAINS);")
    lines.append("        $error(\"scan_shift failed\");")
    lines.append("      end")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
