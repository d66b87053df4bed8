#!/usr/bin/env python3
"""Compares two per-pin arrival counts written by scripts/arrival_counts.tcl.

Prints each file's total, how many pins keep more arrivals in the first, and
the pins nearest the inputs (lowest level) where the first keeps at least
MIN_DIFF more: where the difference starts. It explains run times and judges
nothing; an unreadable line stops it with an error.
"""
import argparse
import sys


def load(path):
    counts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"arrival_compare: FAIL, {path} line {number} is not 'pin level count': {line.strip()!r}")
            counts[fields[0]] = (int(fields[1]), int(fields[2]))
    if not counts:
        sys.exit(f"arrival_compare: FAIL, {path} holds no pin")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--min-diff", type=int, default=200)
    parser.add_argument("--show", type=int, default=12)
    args = parser.parse_args()
    first, second = load(args.first), load(args.second)
    print(f"arrival_compare: {args.first} {sum(c for _, c in first.values())} arrivals on {len(first)} pins, "
          f"{args.second} {sum(c for _, c in second.values())} on {len(second)}")
    common = set(first) & set(second)
    more = sum(1 for pin in common if first[pin][1] > second[pin][1])
    fewer = sum(1 for pin in common if first[pin][1] < second[pin][1])
    change = sum(first[pin][1] - second[pin][1] for pin in common)
    print(f"arrival_compare: on the {len(common)} pins in both, {more} keep more in the first and {fewer} fewer; "
          f"net difference {change}")
    starts = sorted((first[pin][0], -(first[pin][1] - second[pin][1]), pin) for pin in common
                    if first[pin][1] - second[pin][1] >= args.min_diff)
    for level, negative, pin in starts[:args.show]:
        print(f"arrival_compare: level {level} {pin}: {first[pin][1]} against {second[pin][1]}")


if __name__ == "__main__":
    main()
