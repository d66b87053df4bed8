#!/usr/bin/env python3
"""Run a command and record how much memory it and its descendants held.

Usage: peak_memory.py --name NAME --out FILE [--interval S] -- COMMAND..

Every S seconds (2 by default) it sums, over the command's process tree, the
proportional set size (Pss of /proc/PID/smaps_rollup: shared pages split
among the processes that share them) and the resident set size (which counts
shared pages once per process, so it is an upper bound). It also reads the
machine's MemAvailable. At the end it writes one line to FILE and to the
standard output:

    peak_memory NAME: tree Pss 12.34 GiB, tree RSS 13.01 GiB (at 00:41:07),
      largest process 8.10 GiB, machine available at least 20.5 GiB,
      1 234 samples, 5 000 s, exit 0

The largest process is the most that any one waited-for descendant held
(getrusage of the children), so it also covers a peak between two samples
for that process. A peak of the sum that lasted less than a sampling
interval can be missed; the line says how often it sampled.

It judges nothing. It exits with the command's status, or with 1 where the
command passed but not one sample could be taken, so a missing figure never
stands as a measurement.
"""

import argparse
import os
import resource
import subprocess
import sys
import threading
import time

PAGE = os.sysconf("SC_PAGE_SIZE")
GIB = float(1 << 30)


def children_map():
    """Parent of every process that /proc shows."""
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                text = handle.read()
        except OSError:
            continue
        # The command name is in parentheses and may hold spaces
        fields = text[text.rindex(")") + 2:].split()
        parents[int(entry)] = int(fields[1])
    return parents


def tree(root):
    parents = children_map()
    kids = {}
    for pid, parent in parents.items():
        kids.setdefault(parent, []).append(pid)
    found, todo = [], [root]
    while todo:
        pid = todo.pop()
        found.append(pid)
        todo.extend(kids.get(pid, ()))
    return found


def memory_of(pid):
    """Pss and RSS of one process in bytes, or None once it has ended."""
    try:
        with open(f"/proc/{pid}/statm") as handle:
            rss = int(handle.read().split()[1]) * PAGE
    except (OSError, IndexError, ValueError):
        return None
    pss = rss
    try:
        with open(f"/proc/{pid}/smaps_rollup") as handle:
            for line in handle:
                if line.startswith("Pss:"):
                    pss = int(line.split()[1]) * 1024
                    break
    except OSError:
        pass
    return pss, rss


def available():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) * 1024
    raise OSError("/proc/meminfo has no MemAvailable")


def clock(seconds):
    seconds = int(seconds)
    return f"{seconds // 3600:02d}:{seconds % 3600 // 60:02d}:{seconds % 60:02d}"


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments:
        sys.exit(__doc__)
    split = arguments.index("--")
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    options = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]
    if not command:
        sys.exit("peak_memory: no command")

    start = time.time()
    process = subprocess.Popen(command)
    peak = {"pss": 0, "rss": 0, "at": 0.0, "samples": 0, "least_available": None}
    done = threading.Event()

    def sample():
        while not done.is_set():
            pss = rss = 0
            for pid in tree(process.pid):
                held = memory_of(pid)
                if held:
                    pss += held[0]
                    rss += held[1]
            free = available()
            peak["samples"] += 1
            if pss > peak["pss"]:
                peak["pss"], peak["at"] = pss, time.time() - start
            peak["rss"] = max(peak["rss"], rss)
            if peak["least_available"] is None or free < peak["least_available"]:
                peak["least_available"] = free
            done.wait(options.interval)

    sampler = threading.Thread(target=sample, daemon=True)
    sampler.start()
    status = process.wait()
    done.set()
    sampler.join()
    largest = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss * 1024
    seconds = time.time() - start

    if not peak["samples"]:
        line = f"peak_memory {options.name}: not measured (no sample taken), {seconds:.0f} s, exit {status}"
        status = status or 1
    else:
        line = (f"peak_memory {options.name}: tree Pss {peak['pss'] / GIB:.2f} GiB, "
                f"tree RSS {peak['rss'] / GIB:.2f} GiB (Pss peak at {clock(peak['at'])}), "
                f"largest process {largest / GIB:.2f} GiB, "
                f"machine available at least {peak['least_available'] / GIB:.1f} GiB, "
                f"{peak['samples']} samples every {options.interval:g} s, {seconds:.0f} s, exit {status}")
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write(line + "\n")
    print(line, flush=True)
    sys.exit(status)


if __name__ == "__main__":
    main()
