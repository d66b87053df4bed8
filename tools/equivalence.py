#!/usr/bin/env python3
"""Equivalence of a level's netlist with its RTL, in functional mode.

The reference comes from gatesyn ref and the proof from eqcheck. scan_en is
held at 0, and where the chains are stitched the scan outputs leave both
sides, so the scan chains are outside the claim; the shift simulation covers
them. The lane is proved on its placed netlist. The top, and each ECO revision
of it given by --rtl, --netlist, --hints and --work, is proved on its
synthesized netlist, with the lanes and macros compared at their pins.

"equivalence.py registers" proves two netlists of the top equal register by
register (registers paired by name): an ECO's patched or routed netlist
against the ECO's synthesized one. It exits 0 when they are equal, 1 with the
differing registers and pins listed in WORK/differences.txt, and 2 when
eqcheck gives no answer.
"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = {
    "lane": {
        "design": "prf_lane",
        "macros": ["fakeregfile_64x64"],
        "boxes": [],
        "netlist": "build/lane/place.v",
        "hints": "build/lane/synth/stages",
        "work": "build/lane/equivalence",
        "clocks": ["clk"],
        "resets": ["rst_n"],
        "scan_stitched": True,
    },
    "top": {
        "design": "prf_top",
        "macros": ["fakeram7_64x256"],
        "boxes": ["prf_lane"],
        "netlist": "build/top/synth/prf_top.v",
        "hints": "build/top/synth/stages",
        "work": "build/top/equivalence",
        "clocks": ["clk", "axi_clk"],
        "resets": ["rst_n", "axi_rst_n"],
        "scan_stitched": False,
    },
}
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


def verdict_of(report):
    """The verdict that eqcheck wrote and its first difference, or a word
    for their absence."""
    if not os.path.exists(report):
        return "NO_REPORT", None
    with open(report) as handle:
        result = json.load(handle)
    verdict = str(result.get("verdict", "NO_VERDICT")).replace(" ", "_")
    differences = (result.get("comparison") or {}).get("differences") or []
    if not differences:
        return verdict, None
    first = differences[0]
    return verdict, f"{first.get('golden')} in frame {first.get('frames')}"


def prove_registers(work, golden, candidate, liberty, threads):
    """Differing registers, and output ports and macro or lane pins (INSTANCE.PIN),
    of the candidate against the golden netlist, or None for want of an answer."""
    work = os.path.realpath(work)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)
    for source, name in ((golden, "golden.v"), (candidate, "candidate.v")):
        with open(source) as handle:
            text = without_port(handle.read(), "scan_out")
        with open(os.path.join(inputs, name), "w") as handle:
            handle.write(text)
    report = os.path.join(work, "report.json")
    if os.path.exists(report):
        os.remove(report)
    job = [
        "input_paths: [in/golden.v, in/candidate.v]",
        "verilog_design1_top: prf_top",
        "verilog_design2_top: prf_top",
        "liberty_files: [" + ", ".join(f"'{os.path.realpath(lib)}'" for lib in liberty) + "]",
        "ignored_cells: [TAPCELL_ASAP7_75t_L]",
        "registers: paired",
        "clock: [clk, axi_clk]",
        # Two clocks: eqcheck gives no answer under its pulse rule
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {threads}",
        f"budget_wall_s: {WALL_SECONDS}",
        "max_reported_differences: 4000",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    with open(os.path.join(work, "eqcheck.out"), "w") as output:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=output,
                                stderr=subprocess.STDOUT)
    if result.returncode == 0:
        return set(), set()
    if result.returncode != 1 or not os.path.exists(report):
        print(f"register proof: no answer (eqcheck exit {result.returncode}, {work})")
        return None
    with open(report) as handle:
        differences = (json.load(handle).get("comparison") or {}).get("differences") or []
    if not differences:
        print(f"register proof: a difference was found but none named ({work})")
        return None
    registers, ports = set(), set()
    for difference in differences:
        point = str(difference.get("golden"))
        if point.endswith(":data"):
            registers.add(point[:-len(":data")])
        else:
            ports.add(point)
    return registers, ports


def registers_main(argv):
    parser = argparse.ArgumentParser(prog="equivalence.py registers")
    parser.add_argument("--golden", required=True, help="the ECO revision's synthesized netlist")
    parser.add_argument("--candidate", required=True, help="the patched or routed netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of every cell of both")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True, help="folder of the proof")
    arguments = parser.parse_args(argv)
    found = prove_registers(arguments.work, arguments.golden, arguments.candidate, arguments.liberty,
                            arguments.threads)
    if found is None:
        sys.exit(2)
    registers, ports = found
    points = sorted(registers | ports)
    with open(os.path.join(os.path.realpath(arguments.work), "differences.txt"), "w") as handle:
        handle.write("".join(f"{point}\n" for point in points))
    print(f"register proof: {len(registers)} registers and {len(ports)} ports differ")
    for point in points:
        print(f"register proof: differs: {point}")
    sys.exit(1 if points else 0)


def main():
    if sys.argv[1:2] == ["registers"]:
        registers_main(sys.argv[2:])
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--rtl", nargs="+", help="sources in place of rtl/*.sv")
    parser.add_argument("--netlist", help="netlist in place of the level's own")
    parser.add_argument("--hints", help="synthesis stages of that netlist")
    parser.add_argument("--work", help="folder of the check in place of the level's own")
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()
    level = LEVELS[arguments.level]
    design = level["design"]
    macros = level["macros"]
    work = os.path.realpath(os.path.join(ROOT, arguments.work or level["work"]))
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)

    # A stale report must not stand for this run
    report = os.path.join(work, "report.json")
    if os.path.exists(report):
        os.remove(report)

    # Reference from the RTL, without the scan outputs where the netlist has
    # its chains stitched
    libs = cell_libs() + [os.path.join(ROOT, "build/views", f"{macro}.lib") for macro in macros]
    rtl = [os.path.abspath(path) for path in arguments.rtl or sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))]
    rtl = [path for path in rtl if path.endswith("_pkg.sv")] + [path for path in rtl if not path.endswith("_pkg.sv")]
    rtl = [path for path in rtl if os.path.splitext(os.path.basename(path))[0] not in macros]
    command = ["gatesyn", "ref", "--top", design, "-o", "in/ref.v"]
    if level["scan_stitched"]:
        command += ["--remove-port", "scan_out"]
    for box in level["boxes"]:
        command += ["--blackbox", box]
    for lib in libs:
        command += ["--lib", lib]
    subprocess.run(command + rtl, cwd=work, check=True)

    # Netlist, without the scan outputs where its chains are stitched
    with open(os.path.join(ROOT, arguments.netlist or level["netlist"])) as handle:
        netlist = handle.read()
    if level["scan_stitched"]:
        netlist = without_port(netlist, "scan_out")
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    stages = os.path.realpath(os.path.join(ROOT, arguments.hints or level["hints"]))
    if not os.path.isdir(stages):
        sys.exit(f"no synthesis stages in {stages}")
    clocks = level["clocks"]
    resets = ", ".join(f"{reset}: 0" for reset in level["resets"])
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
        "clock: [" + ", ".join(clocks) + "]",
    ]
    # With more than one clock eqcheck gives no answer under its pulse rule,
    # so the rule is off and glitches on clocks and resets go unchecked here
    if len(clocks) > 1:
        job.append("control_rule: off")
    job += [
        "constants: {scan_en: 0}",
        "reset: {" + resets + "}",
        "reset_cycles: 2",
        f"hints: ['{stages}']",
        f"budget_wall_s: {WALL_SECONDS}",
        f"threads: {arguments.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Only exit 0 is a proof
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict, difference = verdict_of(report)
    if difference:
        print(f"first difference: {difference}")
    print(f"equivalence of {design}: {verdict}, exit {result.returncode}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
