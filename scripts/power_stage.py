#!/usr/bin/env python3
"""The flow's own power report of one layout stage on a bench's activity.

Three steps, each with its log in the output folder:
  1. scripts/power_activity.py: the stage's netlist under the bench in
     Verilator, gate level, whole-run activity as SAIF (the lane in the
     top's bench at dut.u_lane0, the top with its lanes as RTL);
  2. scripts/power_instances.tcl in openroad: that activity on the stage's
     layout, at TT, with the stage's SPEF where there is one (final) and
     estimated parasitics otherwise, into a per-instance table;
  3. scripts/power_report.py: the table by class and unit, plus the macros'
     analysis power (1.5 mW per fakeregfile_64x64, 3 mW per fakeram7_64x256)
     and, at the top, the lane's total for each of the four lanes.
"""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS = {"lane": ["fakeregfile_64x64=1.5"], "top": ["fakeram7_64x256=3"]}


def fail(message):
    sys.exit(f"power_stage: FAIL, {message}")


def step(name, command, log, environment=None):
    started = time.time()
    with open(log, "w") as handle:
        handle.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                env=dict(os.environ, **(environment or {}))).returncode
    took = time.time() - started
    if status:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join(tail))
        fail(f"{name} failed (see {os.path.relpath(log, ROOT)})")
    return took


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--stage", default="cts", help="stage whose STAGE.v and STAGE.def are read (default cts)")
    parser.add_argument("--from", dest="source", default="build",
                        help="build folder that holds the stage (default build; another run's for calibration)")
    parser.add_argument("--revision", default="top", help="the top's folder in it: top, eco1 or eco2")
    parser.add_argument("--bench-files", default="tb/bench.f")
    parser.add_argument("--bench-top", default="prf_tb")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--dut", default="dut", help="instance of prf_top in the bench (default dut)")
    parser.add_argument("--bench-root", default=".", help="folder the bench file list's paths start from")
    parser.add_argument("--parasitics", default="global_route", choices=("placement", "global_route"),
                        help="estimate for a stage without SPEF (default global_route)")
    parser.add_argument("--lane-mw", help="the lane's total for the top (default: the lane's own report "
                                          "at the same stage and tag)")
    parser.add_argument("--tag", default="", help="suffix of the output folder build/power/LEVEL_STAGE")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    level = arguments.level
    folder = level if level == "lane" else arguments.revision
    source = os.path.abspath(os.path.join(ROOT, arguments.source))
    name = f"{folder}_{arguments.stage}{arguments.tag}"
    out = os.path.join(ROOT, "build", "power", name)
    os.makedirs(out, exist_ok=True)
    netlist = os.path.join(source, folder, f"{arguments.stage}.v")
    layout = os.path.join(source, folder, f"{arguments.stage}.def")
    spef = os.path.join(source, folder, f"{arguments.stage}_TT.spef")
    abstract = os.path.join(source, "abstract")
    for path in (netlist, layout):
        if not os.path.isfile(path):
            fail(f"{path} is missing (make {arguments.stage}-{level} builds it in build/)")

    analysis = list(MACROS[level])
    extra = []
    if level == "top":
        lane_mw = arguments.lane_mw
        if lane_mw is None:
            lane_report = os.path.join(ROOT, "build", "power", f"lane_{arguments.stage}{arguments.tag}", "report.json")
            if not os.path.isfile(lane_report):
                fail(f"no lane figure: run the lane at this stage first ({os.path.relpath(lane_report, ROOT)} "
                     f"is missing) or give LANE_MW")
            with open(lane_report) as handle:
                lane_mw = f"{json.load(handle)['level_mw']:.6f}"
        analysis.append(f"prf_lane={lane_mw}")
        extra = ["--block", "prf_lane", "--liberty", os.path.join(abstract, "prf_lane_TT.lib")]

    # The level's instance in the bench: the top, or its first lane
    scope = [arguments.bench_top, *arguments.dut.split(".")] + (["u_lane0"] if level == "lane" else [])
    times = {}
    times["activity"] = step("activity", [
        sys.executable, "scripts/power_activity.py", "--level", level, "--netlist", netlist,
        "--out", os.path.join(out, "sim"), "--bench-files", arguments.bench_files,
        "--bench-top", arguments.bench_top, "--plusargs", arguments.plusargs,
        "--bench-root", os.path.abspath(os.path.join(ROOT, arguments.bench_root)),
        "--scope", ".".join(scope),
        "--threads", str(arguments.threads)], os.path.join(out, "activity.log"))

    environment = {"LEVEL": level, "DEF": layout, "SAIF": os.path.join(out, "sim", "activity.saif"),
                   "SCOPE": "/".join(scope), "ABSTRACT": abstract, "OUT": os.path.join(out, "instances.tsv"),
                   "PARASITICS": arguments.parasitics, "SPEF": spef if os.path.isfile(spef) else ""}
    times["power"] = step("power", ["openroad", "-no_splash", "-no_init", "-threads", str(arguments.threads),
                                    "-exit", "scripts/power_instances.tcl"],
                          os.path.join(out, "power.log"), environment)

    parasitics = f"SPEF {os.path.basename(spef)}" if environment["SPEF"] else f"estimated ({arguments.parasitics})"
    title = (f"{level} {arguments.stage} of {os.path.relpath(source, ROOT) if source.startswith(ROOT) else source}"
             f"{'/' + folder if level == 'top' else ''}, {arguments.bench_top} {arguments.plusargs}, "
             f"TT, {parasitics}")
    times["report"] = step("report", [
        sys.executable, "scripts/power_report.py", "--table", os.path.join(out, "instances.tsv"),
        "--netlist", netlist, "--title", title, "--json", os.path.join(out, "report.json"),
        *[word for item in analysis for word in ("--analysis", item)], *extra],
        os.path.join(out, "report.txt"))
    with open(os.path.join(out, "report.txt")) as handle:
        sys.stdout.write("".join(handle.readlines()[1:]))
    with open(os.path.join(out, "report.json")) as handle:
        result = json.load(handle)
    result["times_s"] = {key: round(value, 1) for key, value in times.items()}
    with open(os.path.join(out, "report.json"), "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    print(f"power_stage {name}: {result['level_mw']:.3f} mW (table {result['table_mw']:.3f} mW); "
          f"activity {times['activity']:.0f} s, power {times['power']:.0f} s, report {times['report']:.0f} s; "
          f"{os.path.relpath(out, ROOT)}")


if __name__ == "__main__":
    main()
