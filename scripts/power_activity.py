#!/usr/bin/env python3
"""Switching activity of a level's netlist under a bench, as SAIF, for the flow's own power report.

The bench runs in Verilator with the level's netlist in place of its RTL and
the kit's zero-delay cell models (scripts/cell_models.py). For the lane, the
top's bench runs with the top as RTL and the lane netlist in place of the
lane RTL (every lane then runs the netlist; only dut.u_lane0 is traced);
for the top, the top netlist runs with the lanes as RTL (their ports are
traced, not their insides). The whole run is dumped, reset included, as
sign-off's activity is, and state that nothing sets starts at 0.

The bench is a file list (default tb/bench.f), its top module (prf_tb) and
plusargs (+test=workload), so another bench such as prf_power_tb in
tb/power.f with +test=idle runs the same way. Paths in the file list are
taken from --bench-root (default the repository; an ECO revision's patched
copy in its place).
"""

import argparse
import filecmp
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_NS = "1.111111"
DESIGNS = {"lane": "prf_lane", "top": "prf_top"}


def fail(message):
    sys.exit(f"power_activity: FAIL, {message}")


def keep_if_same(temporary, path):
    """Puts a new file in place only when its content differs, so that an
    unchanged build is not verilated again."""
    if os.path.exists(path) and filecmp.cmp(temporary, path, shallow=False):
        os.remove(temporary)
    else:
        os.replace(temporary, path)


def write_text(path, text):
    with open(path + ".new", "w") as handle:
        handle.write(text)
    keep_if_same(path + ".new", path)


def run(command, log, cwd):
    with open(log, "w") as handle:
        handle.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(DESIGNS), required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist (a stage's .v)")
    parser.add_argument("--out", required=True, help="work folder; the SAIF is OUT/activity.saif")
    parser.add_argument("--bench-files", default="tb/bench.f", help="bench file list (default tb/bench.f)")
    parser.add_argument("--bench-top", default="prf_tb", help="bench top module (default prf_tb)")
    parser.add_argument("--plusargs", default="+test=workload", help="run plusargs (default +test=workload)")
    parser.add_argument("--bench-root", default=ROOT, help="folder the file list's paths start from")
    parser.add_argument("--period-ns", default=PERIOD_NS, help="clock period given to the bench")
    parser.add_argument("--scope", help="instance of the level in the bench (default BENCH_TOP.dut.u_lane0 "
                                         "for the lane, BENCH_TOP.dut for the top)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4, help="build threads")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    bench_root = os.path.abspath(arguments.bench_root)
    netlist = os.path.abspath(arguments.netlist)
    bench_files = os.path.join(bench_root, arguments.bench_files)
    for path in (netlist, bench_files):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(out, exist_ok=True)
    for stale in ("activity.saif", "run.log"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))

    # The netlist without fill and taps, the cell models and the dump; the
    # file list's own copy of the level's module is never read, since a
    # module named on the command line wins over the -y folders
    design = DESIGNS[arguments.level]
    copy = os.path.join(out, f"{design}.v")
    cell_models.strip_physical(netlist, copy + ".new")
    keep_if_same(copy + ".new", copy)
    with open(copy) as handle:
        if not re.search(rf"^\s*module\s+{design}\b", handle.read(), re.M):
            fail(f"{netlist} has no module {design}")
    models = os.path.join(out, "cells.v")
    cell_models.write_models(models + ".new", zero_start=True)
    keep_if_same(models + ".new", models)
    # Only the level's own scope is traced: the SAIF then holds one tree,
    # and the build stays small
    scope = arguments.scope or (f"{arguments.bench_top}.dut.u_lane0" if arguments.level == "lane"
                                else f"{arguments.bench_top}.dut")
    config = os.path.join(out, "trace.vlt")
    # At the top, the lanes are RTL: their ports are traced, not their insides
    inside_lanes = f'tracing_off -scope "{scope}.u_lane*.*.*"\n' if arguments.level == "top" else ""
    write_text(config, f"""`verilator_config
tracing_off -scope "*"
tracing_on -scope "{scope}.*"
{inside_lanes}""")
    saif = os.path.join(out, "activity.saif")
    dump = os.path.join(out, "power_dump.sv")
    write_text(dump, f"""// Whole-run activity of the bench, as SAIF
module power_dump;
  initial begin
    $dumpfile("{saif}");
    $dumpvars(0, {arguments.bench_top});
  end
endmodule

bind {arguments.bench_top} power_dump u_power_dump ();
""")

    build = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
             "-j", str(arguments.threads), "--build-jobs", str(arguments.threads), "-O1", "-fno-dfg",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--timescale", "1ns/1ps",
             "--x-initial", "unique", "--x-assign", "unique",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
             "--top-module", arguments.bench_top, "-Mdir", os.path.join(out, "obj"), "-o", "bench",
             config, models, copy, "-f", bench_files, dump]
    started = time.time()
    if run(build, os.path.join(out, "build.log"), bench_root):
        fail(f"the bench did not build (see {out}/build.log)")
    built = time.time()
    log = os.path.join(out, "run.log")
    # State that nothing sets starts at 0, as in sign-off's activity run:
    # memories and RTL registers hold 0 (Verilator's default) and each flop
    # of the netlist the state that a 0 on its data input loads (QN high).
    # Random contents would toggle the read checks on rows that no test
    # wrote, and flops at QN 0 would hold the data value 1.
    command = [os.path.join(out, "obj", "bench"), f"+verilator+seed+{arguments.seed}",
               *shlex.split(arguments.plusargs), f"+period_ns={arguments.period_ns}"]
    status = run(command, log, bench_root)
    ran = time.time()
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    # A bench that prints a verdict must pass; one that prints none must end
    # with status 0 and no error
    verdict = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if status or "BENCH FAIL" in verdict or any("%Error" in line for line in lines):
        fail(f"the bench run did not pass (see {log})")
    ending = verdict[-1] if verdict else "ended with no verdict line"
    if not os.path.isfile(saif) or os.path.getsize(saif) == 0:
        fail(f"the run wrote no activity ({saif})")
    print(f"power_activity {arguments.level}: {os.path.relpath(netlist, ROOT) if netlist.startswith(ROOT) else netlist} "
          f"under {arguments.bench_top} {arguments.plusargs}: {ending}, "
          f"build {built - started:.0f} s, run {ran - built:.0f} s, "
          f"{os.path.getsize(saif) / 1e6:.0f} MB of SAIF")


if __name__ == "__main__":
    main()
