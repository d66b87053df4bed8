#!/usr/bin/env python3
"""Patch records from an ECO's own gate module, cut into the routed base, and their proof.

The gate module (synthesized on its own with the block's cells) is copied
into the base cell for cell. A cut file names what its ports meet in the base:

    input  PORT_BIT REFERENCE   the module input reads that base pin
    output PORT_BIT REFERENCE   the logic loads of the base net on that pin
                                read the module output instead

A reference is pin:INSTANCE:PIN (an output pin) or port:NAME. Logic loads are
found through the base's buffers; scan inputs keep their nets, so the scan
chains stay as they are. An output may instead name one base input pin as
load:INSTANCE:PIN, which alone reads the module output.

Flops of the module keep their names, which must be those of the ECO
netlist's new registers, and become scan flops of the clock that their CLK
port meets; the layout stitches them into a chain. The patched netlist is
then proved register by register against the ECO's synthesized netlist by the
command that --prove gives, and the records are written only if that proof
holds.
"""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import SCAN_PINS, SEQUENTIAL, Netlist, apply_records, database_name, read_liberty, write_netlist  # noqa: E402


def read_cut(path):
    inputs, outputs = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 3 or words[0] not in ("input", "output"):
            raise SystemExit(f"eco_gates: {path}:{number}: cannot read '{line}'")
        (inputs if words[0] == "input" else outputs)[words[1]] = words[2]
    return inputs, outputs


def base_net(base, reference):
    """The base net on a reference's pin."""
    kind, *where = reference.split(":")
    if kind == "port":
        return where[0]
    name, pin = where[0].replace("\\[", "[").replace("\\]", "]"), where[1]
    if name not in base.cells or pin not in base.cells[name][1]:
        raise SystemExit(f"eco_gates: the base has no pin {reference}")
    return base.cells[name][1][pin]


def logic_loads(base, loads, net):
    """Loads of a base net, through its buffers, but no scan input."""
    found = []
    for name, pin in loads.get(net, ()):
        master, pins = base.cells[name]
        if pin in SCAN_PINS and SEQUENTIAL.match(master):
            continue
        if re.match(r"^(BUF|HB)", master) and pin == "A" and "Y" in pins:
            found.extend(logic_loads(base, loads, pins["Y"]))
        else:
            found.append((name, pin))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--gates", required=True, help="the synthesized gate module")
    parser.add_argument("--cut", required=True, help="what the module's ports meet in the base")
    parser.add_argument("--eco", required=True, help="the ECO revision's synthesized netlist, for the proof")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty, one threshold voltage")
    parser.add_argument("--proof-liberty", nargs="+", required=True, help="Liberty of every cell of the routed base")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells")
    parser.add_argument("--prove", required=True,
                        help="register-by-register proof command, given --golden, --candidate, --liberty, --threads "
                             "and --work; exit 0 equal, 1 different")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True, help="patch file")
    arguments = parser.parse_args()

    library = read_liberty([Path(path) for path in arguments.liberty])
    base = Netlist(arguments.base, library)
    gates = Netlist(arguments.gates, library)
    inputs, outputs = read_cut(arguments.cut)
    missing = [bit for bit in gates.inputs if bit not in inputs] + [bit for bit in gates.outputs if bit not in outputs]
    if missing:
        raise SystemExit(f"eco_gates: the cut names no base pin for {', '.join(missing)}")
    text = Path(arguments.gates).read_text()
    assigned = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))

    # Cells of the module, renamed; each net's reference in the patched base
    flops = sorted(name for name, (master, _) in gates.cells.items() if SEQUENTIAL.match(master))
    logic = sorted(name for name in gates.cells if name not in flops)
    names = {name: f"{arguments.prefix}_cell_{index}" for index, name in enumerate(logic, 1)}
    names.update({name: database_name(name) for name in flops})
    reference = {}
    for name, (master, pins) in gates.cells.items():
        if name in flops:
            if not master.startswith("DFF"):
                raise SystemExit(f"eco_gates: {master} {name}: only plain flops are supported")
        elif not gates.is_gate(name):
            raise SystemExit(f"eco_gates: {master} {name} is not a logic gate")
        for pin, net in pins.items():
            if gates.driver.get(net) == (name, pin):
                reference[net] = f"pin:{names[name]}:{pin}"
    for bit, target in inputs.items():
        reference[bit] = target

    def source(net):
        net = assigned.get(net, net)
        if net not in reference:
            raise SystemExit(f"eco_gates: net {net} of the gate module has no driver")
        return reference[net]

    # Every cell first, so that any connection finds its driver
    records = []
    for name in flops:
        master, pins = gates.cells[name]
        records.append(f"flop {names[name]} {master} {source(pins['CLK'])}")
    for name in logic:
        records.append(f"cell {names[name]} {gates.cells[name][0]}")
    for name in flops:
        records.append(f"connect {names[name]} D {source(gates.cells[name][1]['D'])}")
    for name in logic:
        master, pins = gates.cells[name]
        for pin in gates.cell(name)[0]["inputs"]:
            records.append(f"connect {names[name]} {pin} {source(pins[pin])}")

    loads = {}
    for name, (master, pins) in base.cells.items():
        for pin, net in pins.items():
            if base.driver.get(net) != (name, pin):
                loads.setdefault(net, []).append((name, pin))
    rewired = 0
    for bit, target in sorted(outputs.items()):
        if target.startswith("load:"):
            _, name, pin = target.split(":")
            plain = name.replace("\\[", "[").replace("\\]", "]")
            if plain not in base.cells or pin not in base.cells[plain][1]:
                raise SystemExit(f"eco_gates: the base has no pin {target}")
            records.append(f"rewire {name} {pin} {source(bit)}")
            rewired += 1
            continue
        found = logic_loads(base, loads, base_net(base, target))
        if not found:
            raise SystemExit(f"eco_gates: the base net at {target} has no logic load")
        for name, pin in found:
            records.append(f"rewire {database_name(name)} {pin} {source(bit)}")
            rewired += 1

    # Proof of the patched base against the ECO netlist
    work = Path(arguments.out).parent / "proof"
    work.mkdir(parents=True, exist_ok=True)
    patched = work / "patched_gates.v"
    write_netlist(patched, arguments.base, apply_records(base, records))
    command = shlex.split(arguments.prove) + [
        "--golden", arguments.eco, "--candidate", str(patched), "--liberty", *arguments.proof_liberty,
        "--threads", str(arguments.threads), "--work", str(work / "attempt_gates")]
    result = subprocess.run(command)
    if result.returncode == 1:
        differences = (work / "attempt_gates" / "differences.txt").read_text().split()
        print(f"eco_gates: proof: {len(differences)} registers or ports differ")
        sys.exit(1)
    if result.returncode:
        sys.exit(f"eco_gates: the proof gave no answer (exit {result.returncode})")
    print("eco_gates: proof: 0 registers and 0 ports differ")

    summary = (f"{len(flops)} new registers, {len(logic)} new gates from {arguments.gates}, "
               f"{rewired} base pins rewired")
    with open(arguments.out, "w") as handle:
        handle.write(f"# {summary}\n")
        handle.write("\n".join(records) + "\n")
    print(f"eco_gates: {summary}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
