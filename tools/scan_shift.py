#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
EXTRA_CYCLES = 96


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            header = re.match(r"chain (\d+) (\S+) (\d+)$", line.strip())
            if header:
                index, clock, length = header.groups()
                if int(index) != len(chains):
                    sys.exit(f"scan_shift: chain {index} out of order in {path}")
                chains.append({"clock": clock, "length": int(length), "flops": []})
            elif chains and line.startswith("  "):
                chains[-1]["flops"].append(line.strip())
            else:
                sys.exit(f"scan_shift: cannot read '{line.rstrip()}' in {path}")
    return chains


def read_scan_flops(path):
    flops = set()
    pattern = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                flops.add(match.group(2).lstrip("\\").replace("\\", ""))
    return flops


def check_structure(chains, flops):
    problems = []
    if len(chains) != CHAINS:
        problems.append(f"{len(chains)} chains listed, {CHAINS} expected")
    listed = set()
    for index, chain in enumerate(chains):
        if chain["clock"] not in ("clk", "reg_clk"):
            problems.append(f"chain {index} is on clock {chain['clock']}")
        if len(chain["flops"]) != chain["length"]:
            problems.append(f"chain {index} lists {len(chain['flops'])} flops but gives length {chain['length']}")
        for name in chain["flops"]:
            if name in listed:
                problems.append(f"{name} is listed twice")
            listed.add(name)
    missing = sorted(listed - flops)
    unlisted = sorted(flops - listed)
    if missing:
        problems.append(f"{len(missing)} listed flops are not scan flops of the netlist, first {missing[0]}")
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops of the netlist are on no chain, first {unlisted[0]}")
    return problems


def write_bench(path, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    on_reg_clk = ", ".join("1'b1" if chain["clock"] == "reg_clk" else "1'b0" for chain in chains)
    clk_cycles = max([c["length"] for c in chains if c["clock"] == "clk"], default=0) + EXTRA_CYCLES
    reg_cycles = max([c["length"] for c in chains if c["clock"] == "reg_clk"], default=0) + EXTRA_CYCLES
    text = f"""`timescale 1ns/1ps

module tsd_scan_tb;

  localparam int CHAINS = {len(chains)};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit ON_REG_CLK [CHAINS] = '{{{on_reg_clk}}};
  localparam int CLK_CYCLES = {clk_cycles};
  localparam int REG_CLK_CYCLES = {reg_cycles};

  // DUT IN SHIFT MODE

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic        mb_valid = 1'b0;
  wire         mb_ready;
  logic        mb_first = 1'b0;
  logic [63:0] mb_orig = '0;
  logic [63:0] mb_pred = '0;
  logic [31:0] mb_header = '0;
  wire         lev_valid;
  logic        lev_ready = 1'b0;
  wire         lev_first;
  wire  [63:0] lev_data;
  wire         rec_valid;
  logic        rec_ready = 1'b0;
  wire         rec_first;
  wire  [63:0] rec_data;
  logic        ctx_valid = 1'b0;
  wire         ctx_ready;
  logic [34:0] ctx_data = '0;
  logic        rb_req = 1'b0;
  logic        rb_we = 1'b0;
  logic [11:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  wire         rb_ack;
  wire  [31:0] rb_rdata;

  tsd dut (.*);

  // CLOCKS

  always #2.5 clk = ~clk;

  initial begin
    #1.1;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // CHAINS
  // Each chain shifts its own pseudo-random pattern. After n rising edges the output carries the bit
  // sent LENGTH edges earlier, inverted when LENGTH is odd.

  int checked [CHAINS];
  int errors [CHAINS];
  bit done [CHAINS];

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    initial begin
      logic [31:0] state;
      bit sent [$];
      bit expected;
      int cycles;
      state = 32'h1234_5677 + 32'(c) * 32'h9e37_79b9;
      cycles = ON_REG_CLK[c] ? REG_CLK_CYCLES : CLK_CYCLES;
      for (int n = 0; n <= cycles; n++) begin
        if (ON_REG_CLK[c])
          @(negedge reg_clk);
        else
          @(negedge clk);
        if (n >= LENGTH[c]) begin
          expected = sent[n - LENGTH[c]] ^ LENGTH[c][0];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (errors[c] <= 3)
              $display("chain %0d: scan_out is %b after %0d shifts, %b expected", c, scan_out[c], n, expected);
          end
        end
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent.push_back(state[0]);
        scan_in[c] = state[0];
      end
      done[c] = 1'b1;
    end
  end

  // REPORT

  initial begin
    int failed;
    wait (done.and());
    failed = 0;
    $display("chain  length  checked  errors");
    for (int c = 0; c < CHAINS; c++) begin
      $display("%5d  %6d  %7d  %6d", c, LENGTH[c], checked[c], errors[c]);
      if (errors[c] != 0 || checked[c] == 0)
        failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL (%0d chains)", failed);
      $error("tsd_scan_tb: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Writes the scan shift testbench for a stitched netlist.")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    flops = read_scan_flops(args.netlist)
    problems = check_structure(chains, flops)
    for problem in problems:
        print(f"scan_shift: {problem}")
    if problems:
        return 1

    write_bench(args.bench, chains)
    total = sum(chain["length"] for chain in chains)
    print(f"scan_shift: {len(chains)} chains, {total} scan flops, all on a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
