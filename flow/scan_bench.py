"""Scan shift testbench from the chain order"""

import re
import sys


def read_chains(path):
    chains = {}
    current = None
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if not line:
                continue
            header = re.match(r"^chain (\d+) (\d+) (\d+)$", line)
            if header:
                current = int(header.group(1))
                chains[current] = {"flops": [], "out": int(header.group(3))}
                continue
            name, inversions = line.rsplit(" ", 1)
            chains[current]["flops"].append((name, int(inversions)))
    return chains


def read_ports(netlist):
    ports = []
    with open(netlist) as text:
        for line in text:
            found = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if found:
                width = int(found.group(3)) - int(found.group(4)) + 1 if found.group(2) else 1
                ports.append((found.group(1), found.group(5), width))
            if line.startswith("endmodule"):
                break
    return ports


def verilog_name(name):
    # The database escapes brackets with a backslash; Verilog takes the name as an escaped identifier
    return "\\" + name.replace("\\", "") + " "


def main():
    chains_file, netlist, bench = sys.argv[1:4]
    chains = read_chains(chains_file)
    ports = read_ports(netlist)
    longest = max(len(chain["flops"]) for chain in chains.values())
    extra = 64
    cycles = longest + extra

    text = []
    text.append("`timescale 1ns/1ps\n")
    text.append("module scan_shift_tb;\n")
    text.append("  localparam int CYCLES = %d;\n" % cycles)
    text.append("  localparam int CHAINS = %d;\n" % len(chains))
    # Count the inversions from scan_in to each flop's QN and to scan_out
    flips = {}
    out_flips = []
    for chain in sorted(chains):
        total = 0
        flips[chain] = []
        for name, inversions in chains[chain]["flops"]:
            total += inversions + 1
            flips[chain].append(total % 2)
        out_flips.append((total + chains[chain]["out"]) % 2)
    text.append("  int length [CHAINS] = '{%s};\n" % ", ".join(str(len(chains[k]["flops"])) for k in sorted(chains)))
    text.append("  logic out_flip [CHAINS] = '{%s};\n" % ", ".join("1'b%d" % flip for flip in out_flips))
    text.append("  localparam int READS = 8;\n")
    text.append("  logic pattern [CHAINS][CYCLES + READS];\n")
    text.append("  int errors = 0;\n")
    text.append("  int checked = 0;\n")
    for direction, name, width in ports:
        text.append("  logic %s%s;\n" % ("[%d:0] " % (width - 1) if width > 1 else "", name))
    text.append("\n  // Design under test, every functional input held low\n")
    text.append("  wsched dut (\n")
    text.append(",\n".join("    .%s(%s)" % (name, name) for _, name, _ in ports))
    text.append("\n  );\n\n")

    # Drive the inputs and the shift controls
    text.append("  initial begin\n")
    for direction, name, width in ports:
        if direction == "input" and name not in ("clk", "ring_clk"):
            text.append("    %s = '0;\n" % name)
    text.append("    clk = 0;\n    ring_clk = 0;\n    rst_n = 1;\n    ring_rst_n = 1;\n")
    text.append("    scan_en = 1;\n    test_mode = 1;\n  end\n\n")

    # Check a flop's output against the pattern
    text.append("  task automatic check_flop(int extra, int chain, int position, logic flip, logic value);\n")
    text.append("    logic expected;\n")
    text.append("    expected = pattern[chain][CYCLES + extra - position] ^ flip;\n")
    text.append("    checked++;\n")
    text.append("    if (value !== expected) begin\n")
    text.append("      errors++;\n")
    text.append("      if (errors <= 10) $display(\"scan: chain %0d flop %0d holds %b, %b expected\", chain, position, value, expected);\n")
    text.append("    end\n")
    text.append("  endtask\n\n")

    # Read every flop of every chain
    text.append("  task automatic check_all(int extra);\n")
    for chain in sorted(chains):
        for position, (name, inversions) in enumerate(chains[chain]["flops"], start=1):
            flip = flips[chain][position - 1]
            text.append("    check_flop(extra, %d, %d, 1'b%d, dut.%s.QN);\n" % (chain, position, flip, verilog_name(name)))
    text.append("  endtask\n\n")

    # Shift the pattern in and watch each scan output
    text.append("  initial begin\n")
    text.append("    for (int chain = 0; chain < CHAINS; chain++)\n")
    text.append("      for (int cycle = 0; cycle < CYCLES + READS; cycle++)\n")
    text.append("        pattern[chain][cycle] = logic'($urandom_range(1));\n")
    text.append("    #20;\n")
    text.append("    $display(\"scan: shifting %0d cycles through %0d chains\", CYCLES, CHAINS);\n")
    text.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin\n")
    text.append("      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];\n")
    text.append("      #5 clk = 1; ring_clk = 1;\n")
    text.append("      #5 clk = 0; ring_clk = 0;\n")
    text.append("      for (int chain = 0; chain < CHAINS; chain++) begin\n")
    text.append("        if (cycle + 1 >= length[chain]) begin\n")
    text.append("          logic expected;\n")
    text.append("          expected = pattern[chain][cycle + 1 - length[chain]] ^ out_flip[chain];\n")
    text.append("          checked++;\n")
    text.append("          if (scan_out[chain] !== expected) begin\n")
    text.append("            errors++;\n")
    text.append("            if (errors <= 10) $display(\"scan: scan_out[%0d] is %b after cycle %0d, %b expected\", chain, scan_out[chain], cycle, expected);\n")
    text.append("          end\n")
    text.append("        end\n")
    text.append("      end\n")
    text.append("    end\n")
    text.append("    $display(\"scan: scan outputs checked, %0d errors so far\", errors);\n\n")

    # Then read every flop in place, shifting one more cycle between reads
    text.append("    // Read every flop of every chain in its place, several cycles in a row\n")
    text.append("    for (int extra = 0; extra < READS; extra++) begin\n")
    text.append("      check_all(extra);\n")
    text.append("      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][CYCLES + extra];\n")
    text.append("      #5 clk = 1; ring_clk = 1;\n")
    text.append("      #5 clk = 0; ring_clk = 0;\n")
    text.append("    end\n")
    text.append("    $display(\"scan: %0d values checked, %0d errors\", checked, errors);\n")
    text.append("    if (errors == 0) $display(\"SCAN PASS\");\n")
    text.append("    else $error(\"SCAN FAIL\");\n")
    text.append("    $finish;\n")
    text.append("  end\n\n")
    text.append("endmodule\n")

    with open(bench, "w") as output:
        output.write("".join(text))
    print(f"scan: bench for {len(chains)} chains of up to {longest} flops, {cycles} cycles, written to {bench}")


if __name__ == "__main__":
    main()
