#!/usr/bin/env python3
"""Four-state run of the top from X: both resets at their minimum length, inputs idle, no unknown control output."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.path.join(ROOT, "tools", "simulate.sh")
PERIOD_NS = 1.111111

# Minimum reset lengths of the specification, in each domain's own cycles
CORE_RESET_CYCLES = 16
AXI_RESET_CYCLES = 8

# A domain enters reset at most three of its cycles after the pin falls and
# then needs about five to clear, so outputs are judged from its eighth cycle
SETTLE_CYCLES = 8
CYCLES_AFTER_RELEASE = 64

CONTROL_OUTPUTS = re.compile(r"^(ren_\w+|iss_replay|opd_l\d_valid|opd_l\d_perr|wb_credit|"
                             r"axi_\w*(valid|ready|resp)|scan_out)$")
CLOCKS = {"clk", "axi_clk"}
RESETS = {"rst_n", "axi_rst_n"}


def top_ports(path):
    ports = []
    with open(path) as handle:
        text = handle.read()
    start = text.index("module prf_top")
    header = text[start:text.index(");", start)]
    for match in re.finditer(r"\b(input|output)\s+logic\s+(\[[^\]]+\]\s+)?(\w+)", header):
        ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    return ports


def read_drives(path):
    drives = {}
    if path:
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if len(words) == 2:
                    drives[words[0]] = words[1]
    return drives


def write_bench(path, ports, drives):
    declarations = []
    idle = []
    connections = []
    checks = []
    for direction, width, name in ports:
        declarations.append(f"  logic {width + ' ' if width else ''}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in CLOCKS | RESETS:
            idle.append(f"    {name} = {drives.get(name, chr(39) + '0')};")
        if direction == "output" and CONTROL_OUTPUTS.match(name):
            domain = "axi_cycle" if name.startswith("axi_") else "core_cycle"
            start = "AXI_FROM" if name.startswith("axi_") else "CORE_FROM"
            checks.append(f"    if ({domain} >= {start} && $isunknown({name})) begin\n"
                          f"      unknown_count++;\n"
                          f"      $error(\"clk cycle %0d: {name} is %b\", core_cycle, {name});\n"
                          f"    end")
    with open(path, "w") as handle:
        handle.write(f"""// Four-state reset bench for prf_top
`timescale 1ns/1ps
module four_state_bench;
  localparam int CORE_FROM = {SETTLE_CYCLES};
  localparam int AXI_FROM = {SETTLE_CYCLES};
  localparam int LAST_CYCLE = {CORE_RESET_CYCLES + CYCLES_AFTER_RELEASE};

{chr(10).join(declarations)}

  int core_cycle = 0;
  int axi_cycle = 0;
  int unknown_count = 0;
  int checked_count = 0;

  prf_top dut (
{("," + chr(10)).join(connections)}
  );

  // Clocks: axi_clk rises with every other clk rising edge
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #({PERIOD_NS} / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #({PERIOD_NS} / 2.0);
      clk = 1'b0;
    end
  end

  // Inputs idle and known from the start; both reset pins low from time 0
  initial begin
{chr(10).join(idle)}
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
  end

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle + 1 == {CORE_RESET_CYCLES}) begin
      rst_n <= 1'b1;
    end
  end

  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
    if (axi_cycle + 1 == {AXI_RESET_CYCLES}) begin
      axi_rst_n <= 1'b1;
    end
  end

  // Control outputs, judged before each rising edge of clk
  always @(negedge clk) begin
    checked_count++;
{chr(10).join(checks)}
    if (core_cycle == LAST_CYCLE) begin
      if (unknown_count == 0) begin
        $display("FOUR STATE PASS: %0d cycles, control outputs known from clk cycle %0d and axi_clk cycle %0d",
                 core_cycle, CORE_FROM, AXI_FROM);
      end else begin
        $display("FOUR STATE FAIL: %0d unknown control outputs", unknown_count);
      end
      $finish;
    end
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drive", help="file of 'PORT VALUE' lines that replace the idle value of inputs")
    parser.add_argument("--netlist", action="store_true",
                        help="run the synthesized top with the synthesized lane in place of the RTL")
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl"),
                        help="RTL folder (default rtl/; an ECO revision's patched copy in its place)")
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build", "top", "synth", "prf_top.v"),
                        help="top netlist for --netlist (default the synthesized top)")
    parser.add_argument("--out", help="work folder (default build/own/four_state or four_state_netlist)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    default_out = "four_state_netlist" if arguments.netlist else "four_state"
    out = os.path.abspath(arguments.out or os.path.join(ROOT, "build", "own", default_out))
    os.makedirs(out, exist_ok=True)
    ports = top_ports(os.path.join(ROOT, "rtl", "prf_top.sv"))
    drives = read_drives(arguments.drive)
    unknown = sorted(set(drives) - {name for _, _, name in ports})
    if unknown:
        sys.exit(f"four_state: FAIL, no input named {' '.join(unknown)}")
    bench = os.path.join(out, "four_state_bench.sv")
    write_bench(bench, ports, drives)
    sources = [os.path.join(ROOT, "tb", "prf_sim_pkg.sv"), os.path.join(ROOT, "tb", "models", "asap7_icg.sv")]
    if arguments.netlist:
        netlists = [os.path.abspath(arguments.top_netlist), os.path.join(ROOT, "build", "lane", "synth", "prf_lane.v")]
        for path in netlists:
            if not os.path.exists(path):
                sys.exit(f"four_state: FAIL, could not run: {path} is missing")
        models = os.path.join(out, "cells.v")
        cell_models.write_models(models)
        sources += [models, os.path.join(ROOT, "tb", "models", "fakeregfile_64x64.sv"),
                    os.path.join(ROOT, "tb", "models", "fakeram7_64x256.sv")] + netlists
    else:
        rtl = os.path.abspath(arguments.rtl_dir)
        sources = [os.path.join(rtl, "prf_pkg.sv")] + sources + [
            f"-y {rtl}", f"-y {os.path.join(ROOT, 'tb', 'models')}", "+libext+.sv"]
    files = os.path.join(out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(sources + [bench]) + "\n")

    log = os.path.join(out, "run.log")
    with open(log, "w") as handle:
        status = subprocess.run([SIMULATE, files, "four_state_bench", str(arguments.seed)],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=out).returncode
    with open(log) as handle:
        text = handle.read()
    verdict = [line for line in text.splitlines() if line.startswith("FOUR STATE")]
    unknown = [line for line in text.splitlines() if ": clk cycle " in line]
    if unknown:
        print(f"first unknown at clk cycle {unknown[0].split(': clk cycle ', 1)[1]}")
    if status != 0 or not verdict or "PASS" not in verdict[-1]:
        print(verdict[-1] if verdict else f"four_state: the run ended without a verdict (see {log})")
        sys.exit(1)
    print(verdict[-1])


if __name__ == "__main__":
    main()
