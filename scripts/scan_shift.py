#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a level's netlist and checks what comes out."""

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ("final", "route", "cts", "place")
MACRO_MODELS = ["tb/prf_sim_pkg.sv", "tb/models/fakeregfile_64x64.sv", "tb/models/fakeram7_64x256.sv",
                "tb/models/asap7_icg.sv"]

# Bits compared beyond the longest chain
EXTRA_BITS = 256

# Tester drive in shift mode; other inputs are held at 0
TESTER_PORTS = {"clk": "clk", "axi_clk": "clk", "rst_n": "1'b1", "axi_rst_n": "1'b1", "scan_en": "1'b1",
                "scan_in": "scan_in"}


def latest_stage(level):
    for stage in STAGES:
        if os.path.exists(os.path.join(ROOT, "build", level, f"{stage}.v")):
            return stage
    sys.exit(f"scan_shift: FAIL, no placed or later netlist of {level} in build/{level}")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[0] == "chain":
                chains.append({"port": int(words[1]), "clock": words[2], "length": int(words[3]),
                               "inverted": int(words[4])})
    return chains


def module_ports(netlist, module):
    """Direction and width of each port of one module in a netlist."""
    ports = {}
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{module}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
            elif re.match(r"\s*(wire|assign|endmodule)\b|\s*\w+\s+\\?\S+\s*\(", line):
                break
    return ports


def write_bench(path, design, ports, chain_count, cycles):
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name == "scan_out":
            connections.append("    .scan_out(scan_out)")
        elif name in TESTER_PORTS:
            connections.append(f"    .{name}({TESTER_PORTS[name]})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'b0)")
    with open(path, "w") as handle:
        handle.write(f"""// Scan shift bench for {design}
`timescale 1ns/1ps
module scan_shift_bench;
  logic clk = 1'b0;
  logic [{chain_count - 1}:0] scan_in;
  wire [{chain_count - 1}:0] scan_out;
  logic [{chain_count - 1}:0] pattern [{cycles}];

  {design} dut (
{(","+chr(10)).join(connections)}
  );

  // Shift at 100 MHz: scan_in changes with the falling edge, scan_out is read just before it
  initial begin
    $readmemb("pattern.mem", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #5 clk = 1'b1;
      #4 $display("OUT %b", scan_out);
      #1 clk = 1'b0;
    end
    $finish;
  end
endmodule
""")


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def matches(sent, received, length, inverted):
    """Mismatches between the bits received and those sent length cycles earlier."""
    errors = 0
    compared = 0
    for cycle in range(length - 1, len(received)):
        expected = sent[cycle - length + 1] ^ inverted
        compared += 1
        if received[cycle] != str(expected):
            errors += 1
    return errors, compared


def measure(sent, received):
    """Length and inversion at which a chain's output follows its input, if any."""
    plain = "".join(str(bit) for bit in sent)
    flipped = "".join(str(1 - bit) for bit in sent)
    for length in range(1, len(received) - 63):
        for inverted, expected in ((0, plain), (1, flipped)):
            if received[length - 1:] == expected[:len(received) - length + 1]:
                return length, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--stage", help="place, cts, route or final (default: the latest that exists)")
    parser.add_argument("--netlist", help="netlist of the level (default build/LEVEL/STAGE.v)")
    parser.add_argument("--lane-netlist", help="lane netlist linked into the top (default build/lane/STAGE.v)")
    parser.add_argument("--chains", help="chain record (default build/LEVEL/scan/chains.txt)")
    parser.add_argument("--out", help="work folder (default build/own/scan_LEVEL_STAGE)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    level = arguments.level
    stage = arguments.stage or latest_stage(level)
    netlist = arguments.netlist or os.path.join(ROOT, "build", level, f"{stage}.v")
    chains_file = arguments.chains or os.path.join(ROOT, "build", level, "scan", "chains.txt")
    out = os.path.abspath(arguments.out or os.path.join(ROOT, "build", "own", f"scan_{level}_{stage}"))
    needed = [netlist, chains_file]
    lane_netlist = None
    if level == "top":
        lane_netlist = arguments.lane_netlist or os.path.join(ROOT, "build", "lane", f"{stage}.v")
        needed += [lane_netlist, os.path.join(ROOT, "build", "lane", "scan", "chains.txt")]
    for path in needed:
        if not os.path.exists(path):
            sys.exit(f"scan_shift: FAIL, {path} is missing")
    os.makedirs(out, exist_ok=True)

    # Chains by scan port, each lane's ports with the lane's own record
    chains = read_chains(chains_file)
    if level == "top":
        own_count = len(chains)
        lane_chains = read_chains(os.path.join(ROOT, "build", "lane", "scan", "chains.txt"))
        for lane in range(4):
            for chain in lane_chains:
                chains.append(dict(chain, port=own_count + len(lane_chains) * lane + chain["port"]))
    design = f"prf_{level}"
    ports = module_ports(netlist, design)
    chain_count = ports.get("scan_out", (None, 0))[1]
    if sorted(chain["port"] for chain in chains) != list(range(chain_count)):
        sys.exit(f"scan_shift: FAIL, the record covers ports {sorted(chain['port'] for chain in chains)}, "
                 f"the netlist has {chain_count}")

    # Netlists without physical cells, the cell models and the bench
    sources = []
    for path in filter(None, (netlist, lane_netlist)):
        copy = os.path.join(out, os.path.basename(os.path.dirname(path)) + "_" + os.path.basename(path))
        cell_models.strip_physical(path, copy)
        sources.append(copy)
    models = os.path.join(out, "cells.v")
    cell_models.write_models(models)
    cycles = max(chain["length"] for chain in chains) + EXTRA_BITS
    generator = random.Random(arguments.seed)
    sent = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chain_count)]
    with open(os.path.join(out, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sent[port][cycle]) for port in reversed(range(chain_count))) + "\n")
    bench = os.path.join(out, "scan_shift_bench.sv")
    write_bench(bench, design, ports, chain_count, cycles)

    # Build and run
    files = [models] + [os.path.join(ROOT, path) for path in MACRO_MODELS] + sources + [bench]
    build = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "-O1",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--x-initial", "unique",
             "--top-module", "scan_shift_bench", "-Mdir", os.path.join(out, "obj"), "-o", "scan_shift_bench"] + files
    if run(build, os.path.join(out, "build.log"), out):
        sys.exit(f"scan_shift: FAIL, the bench did not build (see {out}/build.log)")
    log = os.path.join(out, "run.log")
    if run([os.path.join(out, "obj", "scan_shift_bench"), "+verilator+rand+reset+2",
            f"+verilator+seed+{arguments.seed}"], log, out):
        sys.exit(f"scan_shift: FAIL, the bench stopped (see {log})")
    with open(log) as handle:
        lines = [line.split()[1] for line in handle if line.startswith("OUT ")]
    if len(lines) != cycles:
        sys.exit(f"scan_shift: FAIL, {len(lines)} of {cycles} cycles came out (see {log})")

    # Each chain's output against its input, the recorded length earlier
    failures = 0
    for chain in sorted(chains, key=lambda entry: entry["port"]):
        port = chain["port"]
        received = "".join(line[chain_count - 1 - port] for line in lines)
        errors, compared = matches(sent[port], received, chain["length"], chain["inverted"])
        if errors == 0:
            print(f"chain {port:2d} {chain['clock']:8s} {chain['length']:5d} flops, "
                  f"inverted {chain['inverted']}: {compared} bits out as shifted in")
            continue
        failures += 1
        found = measure(sent[port], received)
        seen = f"it follows at length {found[0]}, inverted {found[1]}" if found else "no length and polarity fit"
        print(f"chain {port:2d} {chain['clock']:8s} {chain['length']:5d} flops, inverted {chain['inverted']}: "
              f"FAIL, {errors} of {compared} bits wrong, {seen}")
    netlists = " with ".join(os.path.relpath(path, ROOT) for path in filter(None, (netlist, lane_netlist)))
    if failures:
        print(f"scan_shift {level}: FAIL, {failures} of {len(chains)} chains ({netlists})")
        sys.exit(1)
    print(f"scan_shift {level}: PASS, {len(chains)} chains ({netlists})")


if __name__ == "__main__":
    main()
