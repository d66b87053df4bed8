#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed.

Usage: stamp.py STAMP INPUT.. -- COMMAND..
The stamp holds a hash of the command and of every input file's content;
folders count with all the files below them.
"""

import hashlib
import os
import subprocess
import sys


def files_of(path):
    if os.path.isdir(path):
        for root, folders, names in os.walk(path):
            folders.sort()
            for name in sorted(names):
                yield os.path.join(root, name)
    else:
        yield path


def digest(inputs, command):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for path in inputs:
        for name in files_of(path):
            if not os.path.exists(name):
                sys.exit(f"stamp: input {name} is missing")
            total.update(name.encode())
            with open(name, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
    return total.hexdigest()


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments or arguments.index("--") < 1:
        sys.exit(__doc__)
    split = arguments.index("--")
    stamp, inputs, command = arguments[0], arguments[1:split], arguments[split + 1:]

    wanted = digest(inputs, command)
    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{stamp}: up to date")
                return

    # A failed stage leaves no stamp, so it runs again next time
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command, shell=len(command) == 1)
    if result.returncode:
        sys.exit(result.returncode)
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")


if __name__ == "__main__":
    main()
