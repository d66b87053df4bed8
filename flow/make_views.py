#!/usr/bin/env python3
"""Run-time copies of the macro Liberty views without internal power or leakage.

Sign-off adds each macro's specified power (1.5 mW for fakeregfile_64x64,
3 mW for fakeram7_64x256), so the views carry none of their own and the
power and IR figures rest on exactly the specified values.
"""

import argparse
import os
import re
import sys

GROUP_START = re.compile(r"\binternal_power\s*\(\s*\)\s*\{")


def strip_internal_power(text):
    kept = []
    removed = 0
    position = 0
    while True:
        match = GROUP_START.search(text, position)
        if match is None:
            kept.append(text[position:])
            break
        line_start = text.rfind("\n", 0, match.start()) + 1
        kept.append(text[position:line_start])
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            raise ValueError("unbalanced internal_power group")
        line_end = text.find("\n", index)
        position = len(text) if line_end < 0 else line_end + 1
        removed += 1
    return "".join(kept), removed


LEAKAGE = re.compile(r"(\bcell_leakage_power\s*:\s*)[0-9.eE+-]+(\s*;)")


def zero_leakage(text):
    """Sets every cell_leakage_power to 0 and returns the text and the count."""
    return LEAKAGE.subn(r"\g<1>0\g<2>", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("views", nargs="+", help="Liberty files of the macros")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for view in arguments.views:
        with open(view) as handle:
            text = handle.read()
        stripped, removed = strip_internal_power(text)

        # A view without power groups means the kit changed under us
        if removed == 0:
            sys.exit(f"{view}: no internal_power group found")
        if "internal_power" in stripped:
            sys.exit(f"{view}: internal_power left after stripping")
        stripped, zeroed = zero_leakage(stripped)
        if zeroed == 0:
            sys.exit(f"{view}: no cell_leakage_power found")
        if re.search(r"\bleakage_power\s*\(", stripped):
            sys.exit(f"{view}: state-dependent leakage groups are not handled")

        target = os.path.join(arguments.out, os.path.basename(view))
        with open(target, "w") as handle:
            handle.write(stripped)
        print(f"{target}: {removed} internal_power groups removed, "
              f"{zeroed} cell_leakage_power set to 0")


if __name__ == "__main__":
    main()
