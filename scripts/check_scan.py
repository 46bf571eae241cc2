#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist, in the chain order of the stitch report."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kit_cells  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = ("tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_256x32.sv")
SHIFT_PERIOD_NS = 5.0
EXTRA_CYCLES = 64


def read_chains(path):
    """Lines of 'scan_in[i] FLOP ... scan_out[i]', first flop nearest scan_in."""
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        first = re.fullmatch(r"scan_in\[(\d+)\]", words[0])
        last = re.fullmatch(r"scan_out\[(\d+)\]", words[-1])
        if not first or not last or first.group(1) != last.group(1):
            raise SystemExit("%s:%d: a chain runs from scan_in[i] to scan_out[i]" % (path, number))
        chain = int(first.group(1))
        if chain in chains:
            raise SystemExit("%s:%d: chain %d listed twice" % (path, number, chain))
        if len(words) < 3:
            raise SystemExit("%s:%d: chain %d has no flop" % (path, number, chain))
        chains[chain] = words[1:-1]
    count = len(chains)
    if sorted(chains) != list(range(count)):
        raise SystemExit("%s: chains %s are not numbered from 0" % (path, sorted(chains)))
    return [chains[chain] for chain in range(count)]


def escaped(name):
    return "\\" + name + " "


def bench_text(chains):
    count = len(chains)
    longest = max(len(flops) for flops in chains)
    cycles = longest + EXTRA_CYCLES
    lengths = ", ".join(str(len(flops)) for flops in chains)

    # First, middle and last flop of each chain, to check the order as well as the length
    probes = []
    for chain, flops in enumerate(chains):
        for position in sorted({1, (len(flops) + 1) // 2, len(flops)}):
            probes.append((chain, position, flops[position - 1]))
    probe_lines = []
    for chain, position, name in probes:
        probe_lines.append(
            "      check_bit(%d, %d, dut.%s.QN, \"%s\");" % (chain, position, escaped(name), name.replace("\\", "\\\\")))

    return """`timescale 1ns / 1ps

module alf_scan_tb;

  localparam int CHAINS = %(count)d;
  localparam int CYCLES = %(cycles)d;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam real PERIOD_NS = %(period)s;

  logic         core_clk;
  logic         core_rst_n;
  logic         pix_in_valid;
  logic         pix_in_ready;
  logic [39:0]  pix_in_data;
  logic [2:0]   pix_in_side;
  logic         pix_out_valid;
  logic         pix_out_ready;
  logic [19:0]  pix_out_data;
  logic         ref_in_valid;
  logic [511:0] ref_in_data;
  logic         ref_out_valid;
  logic [511:0] ref_out_data;
  logic         scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  alf_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_data(pix_in_data),
    .pix_in_side(pix_in_side),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_data(pix_out_data),
    .ref_in_valid(ref_in_valid),
    .ref_in_data(ref_in_data),
    .ref_out_valid(ref_out_valid),
    .ref_out_data(ref_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // sent[i][n] is scan_in[i] at rising edge n
  logic        sent [CHAINS][CYCLES + 1];
  logic [31:0] random_state;
  int          edges;
  int          checks;
  int          errors;

  function automatic logic next_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  // A flop at position k (1 at scan_in) holds after edge m the bit sent at edge m - k + 1,
  // inverted once for every SDFH flop it has passed
  task automatic check_bit(int chain, int position, logic value, string name);
    logic expected;
    if (edges < position) return;
    expected = sent[chain][edges - position + 1] ^ position[0];
    checks++;
    if (value !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("SCAN mismatch after edge %%0d: chain %%0d position %%0d (%%s) is %%b, expected %%b",
                 edges, chain, position, name, value, expected);
      end
    end
  endtask

  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    random_state = 32'h6d2b79f5;
    edges = 0;
    checks = 0;
    errors = 0;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    pix_in_valid = 1'b0;
    pix_in_data = '0;
    pix_in_side = '0;
    pix_out_ready = 1'b0;
    ref_in_valid = 1'b0;
    ref_in_data = '0;
    for (int i = 0; i < CHAINS; i++) scan_in[i] = next_bit();
  end

  // Record at the rising edge, check and drive at the falling edge
  always @(posedge core_clk) begin
    edges = edges + 1;
    for (int i = 0; i < CHAINS; i++) sent[i][edges] = scan_in[i];
  end

  always @(negedge core_clk) begin
    if (edges > 0) begin
      for (int i = 0; i < CHAINS; i++) check_bit(i, LENGTH[i], scan_out[i], "scan_out");
%(probes)s
    end
    for (int i = 0; i < CHAINS; i++) scan_in[i] = next_bit();
    if (edges == CYCLES) begin
      $display("SCAN %%0d chains, %(shortest)d to %%0d flops, %%0d shift cycles at %%0.1f ns, %%0d checks, %%0d mismatches",
               CHAINS, %(longest)d, edges, PERIOD_NS, checks, errors);
      if (errors != 0) $error("SCAN FAIL");
      else $display("SCAN PASS");
      $finish;
    end
  end

endmodule
""" % {"count": count, "cycles": cycles, "lengths": lengths, "period": SHIFT_PERIOD_NS,
       "probes": "\n".join(probe_lines), "shortest": min(len(flops) for flops in chains), "longest": longest}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist of alf_top")
    parser.add_argument("--chains", default="build/alf/scan_chains.txt", help="stitch report, one chain a line")
    parser.add_argument("--work", default="build/verif/scan", help="folder for the bench, file list and log")
    options = parser.parse_args()

    command = os.environ.get("FOURSTATE_SIM")
    if not command:
        raise SystemExit("FOURSTATE_SIM is not set: it gives the simulator's command, "
                         "which takes a file list as its last argument")
    os.chdir(ROOT)
    for path in (options.netlist, options.chains):
        if not os.path.isfile(path):
            raise SystemExit("scan check: no %s" % path)
    chains = read_chains(options.chains)
    os.makedirs(options.work, exist_ok=True)

    bench = os.path.join(options.work, "alf_scan_tb.sv")
    with open(bench, "w") as handle:
        handle.write(bench_text(chains))
    cells = kit_cells.write_models(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), os.path.join(options.work, "cells"))
    file_list = os.path.join(options.work, "scan.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([options.netlist, bench] + ["-v " + path for path in list(MACRO_MODELS) + [cells]]) + "\n")

    log_path = os.path.join(options.work, "scan.log")
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command) + [file_list], stdout=log, stderr=subprocess.STDOUT)
    lines = open(log_path).read().splitlines()
    for line in lines:
        if line.startswith("SCAN") or "error" in line.lower():
            print(line)
    passed = result.returncode == 0 and "SCAN PASS" in lines
    print("scan shift check, %d chains: %s (log %s)" % (len(chains), "PASS" if passed else "FAIL", log_path))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
