#!/usr/bin/env python3
"""Equivalence of a level's placed netlist with its RTL, in functional mode.

The reference comes from gatesyn ref and the proof from eqcheck. The scan
outputs leave both sides, and scan_en is held at 0, so the scan chains are
outside the claim; the shift simulation covers them.
"""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = {"lane": ("prf_lane", ["fakeregfile_64x64"])}
VTS = ["LVT", "RVT", "SLVT"]
WALL_SECONDS = 1800


def cell_libs():
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for vt in VTS:
        files.append(f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
        files.append(f"{lib_dir}/asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz")
        for group in ("AO", "OA", "SIMPLE"):
            files.append(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_211120.lib.gz")
    return files


def without_port(netlist, port):
    """The netlist with an output port turned into a plain wire."""
    header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
    match = header.search(netlist)
    ports = [name.strip() for name in match.group(2).split(",")]
    if port not in ports:
        sys.exit(f"netlist has no port {port}")
    ports.remove(port)
    netlist = netlist[:match.start(2)] + ",\n    ".join(ports) + netlist[match.end(2):]
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    netlist, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", netlist)
    if count != 1:
        sys.exit(f"netlist declares {port} {count} times")
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--rtl", nargs="+", help="sources in place of rtl/*.sv")
    arguments = parser.parse_args()
    level = arguments.level
    design, macros = LEVELS[level]
    work = os.path.realpath(os.path.join(ROOT, "build", level, "equivalence"))
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)

    # Reference from the RTL, without the scan outputs
    libs = cell_libs() + [os.path.join(ROOT, "build/views", f"{macro}.lib") for macro in macros]
    rtl = [os.path.abspath(path) for path in arguments.rtl or sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))]
    rtl = [path for path in rtl if path.endswith("_pkg.sv")] + [path for path in rtl if not path.endswith("_pkg.sv")]
    rtl = [path for path in rtl if os.path.splitext(os.path.basename(path))[0] not in macros]
    command = ["gatesyn", "ref", "--top", design, "--remove-port", "scan_out", "-o", "in/ref.v"]
    for lib in libs:
        command += ["--lib", lib]
    subprocess.run(command + rtl, cwd=work, check=True)

    # Placed netlist, without the scan outputs
    with open(os.path.join(ROOT, "build", level, "place.v")) as handle:
        netlist = handle.read()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(without_port(netlist, "scan_out"))

    stages = os.path.realpath(os.path.join(ROOT, "build", level, "synth", "stages"))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {design}",
        f"verilog_design2_top: {design}",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "ignored_cells: [TAPCELL_ASAP7_75t_L]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [clk]",
        "constants: {scan_en: 0}",
        "reset: {rst_n: 0}",
        "reset_cycles: 2",
        f"hints: ['{stages}']",
        f"budget_wall_s: {WALL_SECONDS}",
        "threads: 8",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Only exit 0 is a proof
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equivalence of {design}: exit {result.returncode}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
