#!/usr/bin/env python3
"""Copies a netlist with the scan input of one flop in the middle of a chain left open."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=1)
    arguments = parser.parse_args()

    # Flop halfway along the chain
    order = []
    current = None
    with open(arguments.chains) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                current = int(words[1])
            elif words and current == arguments.chain:
                order.append(words[0].replace("\\", ""))
    if not order:
        sys.exit(f"cut_scan_link: chain {arguments.chain} is not recorded")
    victim = order[len(order) // 2]

    # Its SI connection becomes an open pin
    cut = False
    inside = False
    with open(arguments.netlist) as reader, open(arguments.output, "w") as writer:
        for line in reader:
            if not cut and re.match(rf"\s*SDFH\w+\s+\\?{re.escape(victim)}\s+\(", line):
                inside = True
            if inside:
                line, count = re.subn(r"\.SI\([^)]*\)", ".SI()", line)
                if count:
                    inside = False
                    cut = True
            writer.write(line)
    if not cut:
        sys.exit(f"cut_scan_link: no SI pin found on {victim}")
    print(f"chain {arguments.chain} cut at {victim}, flop {len(order) // 2 + 1} of {len(order)}")


if __name__ == "__main__":
    main()
