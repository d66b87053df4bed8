#!/usr/bin/env python3
"""Writes the except list of an ECO's [frozen] table from the ECO stage's
record of changed cells (build/ecoN/final/changes.txt): every base cell that
the ECO removes or moves. A cell resized in place keeps its place, which is
what the table freezes, so it is not listed. The list in the configuration stands
between the lines 'except = [' and ']' of its [frozen] table; --check only
compares, and fails when the configuration is out of date."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes", help="changes.txt of the ECO stage")
    parser.add_argument("config", help="the ECO's sign-off configuration")
    parser.add_argument("--check", action="store_true", help="compare only")
    arguments = parser.parse_args()

    names = set()
    for line in Path(arguments.changes).read_text().splitlines():
        kind, name = line.split(" ", 1)
        if kind in ("removed", "moved"):
            names.add(name)
        elif kind not in ("added", "resized"):
            sys.exit(f"frozen_except: unknown line in {arguments.changes}: {line}")
    quoted = [f'"{name}"'.replace("\\", "\\\\") for name in sorted(names)]
    lines, line = [], " "
    for item in quoted:
        if len(line) + len(item) + 2 > 100:
            lines.append(line.rstrip())
            line = " "
        line += f" {item},"
    if line.strip():
        lines.append(line.rstrip())
    if lines:
        lines[-1] = lines[-1].rstrip(",")
    block = "except = [\n" + "\n".join(lines) + "\n]" if lines else "except = []"

    text = Path(arguments.config).read_text()
    pattern = re.compile(r"^except = \[.*?^\]|^except = \[\]", re.M | re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"frozen_except: {arguments.config} has no single except list")
    updated = pattern.sub(lambda _: block, text)
    if arguments.check:
        if updated != text:
            sys.exit(f"frozen_except: {arguments.config} does not list the cells of {arguments.changes}")
        print(f"frozen_except: {arguments.config} lists the {len(names)} changed base cells")
        return
    Path(arguments.config).write_text(updated)
    print(f"frozen_except: {len(names)} base cells written to {arguments.config}")


if __name__ == "__main__":
    main()
