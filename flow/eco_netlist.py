#!/usr/bin/env python3
"""Gate netlists of the routed top for the ECO patches: reading, patch records and writing.

A patch is a list of records applied to the routed base's netlist:

    cell NAME MASTER              a new logic gate
    flop NAME MASTER CLOCK        a new register on the clock net at CLOCK
    connect NAME PIN REFERENCE    a new cell's input reads REFERENCE
    rewire NAME PIN REFERENCE     a base cell's input reads REFERENCE instead

A reference is pin:INSTANCE:PIN (an output pin) or port:NAME.
"""

import gzip
import re
from pathlib import Path

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")

# Scan pins of the routed base's flops: the chains are outside the patch
SCAN_PINS = ("SI", "SE")


def database_name(name):
    """Instance name as the layout database keeps it."""
    return name.replace("[", "\\[").replace("]", "\\]")


# Liberty

def read_liberty(paths):
    """Input pins, and output pins with their functions, of each cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(CELL_SUFFIX.sub("", match.group(1)), {"inputs": [], "outputs": {}})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    else:
                        cell["outputs"][pin] = None
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
    for cell in cells.values():
        cell["inputs"].sort()
        cell["functions"] = {pin: compile_function(text, cell["inputs"])
                             for pin, text in cell["outputs"].items() if text}
    return cells


def compile_function(text, inputs):
    """Liberty function as a Python function of one-bit input values."""
    if text.strip() in ("0", "1"):
        return (lambda v: 0) if text.strip() == "0" else (lambda v: 1)
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"v['{pin}']", expression)
    return eval(f"lambda v: ({expression}) & 1")


# Netlists

class Netlist:
    """A flat gate netlist as synthesis writes it, with every bus bit its own net."""

    def __init__(self, path, library):
        self.library = library
        text = Path(path).read_text()
        self.inputs = []
        self.outputs = []
        for direction, high, low, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                      text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.cells = {}
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                nets = [net.strip() for net in expression.strip(" {}").split(",")]
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            self.cells[name.lstrip("\\")] = (master, pins)

        # Drivers: cell outputs from Liberty; a macro pin drives its net when
        # no cell or input port does
        self.driver = {net: ("port", net) for net in self.inputs}
        for name, (master, pins) in self.cells.items():
            outputs = library.get(CELL_SUFFIX.sub("", master), {}).get("outputs", {})
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
        for name, (master, pins) in self.cells.items():
            if CELL_SUFFIX.sub("", master) not in library:
                for pin, net in pins.items():
                    self.driver.setdefault(net, (name, pin))
        self.registers = {name for name, (master, _) in self.cells.items() if SEQUENTIAL.match(master)}

    def cell(self, name):
        master, pins = self.cells[name]
        return self.library[CELL_SUFFIX.sub("", master)], pins

    def is_gate(self, name):
        master = self.cells[name][0]
        return CELL_SUFFIX.sub("", master) in self.library and not SEQUENTIAL.match(master)

    def gate(self, net):
        """The logic gate that drives a net, or None for a port, register or macro."""
        driver = self.driver.get(net)
        if driver is None or driver[0] == "port" or not self.is_gate(driver[0]):
            return None
        return driver[0]

    def gate_inputs(self, name):
        cell, pins = self.cell(name)
        return [pins[pin] for pin in cell["inputs"]]


# Patch records

def apply_records(base, records):
    """Instances of the base netlist with the records applied."""
    cells = {name: (master, dict(pins)) for name, (master, pins) in base.cells.items() if pins}

    def plain(name):
        return name.replace("\\[", "[").replace("\\]", "]")

    def net_of(reference):
        kind, *where = reference.split(":")
        if kind == "port":
            return where[0]
        name, pin = plain(where[0]), where[1]
        if name not in cells:
            raise SystemExit(f"eco_netlist: the patch reads {reference}, which is not there")
        return cells[name][1].setdefault(pin, f"{name}_{pin}".replace("[", "_").replace("]", "_").replace(".", "_").replace("$", "_"))

    for line in records:
        kind, *arguments = line.split(" ")
        if kind in ("cell", "flop"):
            cells[plain(arguments[0])] = (arguments[1], {})
            if kind == "flop":
                cells[plain(arguments[0])][1]["CLK"] = net_of(arguments[2])
        elif kind in ("connect", "rewire"):
            name, pin, reference = arguments
            cells[plain(name)][1][pin] = net_of(reference)
        else:
            raise SystemExit(f"eco_netlist: unknown record {kind}")
    return cells


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def write_netlist(path, base_path, cells):
    """A Verilog netlist: the base's header and declarations, then every instance."""
    text = Path(base_path).read_text()
    instance = re.compile(r"^\s*(?!module\b|input\b|output\b|wire\b|inout\b|assign\b)\w+\s+(\\\S+|[\w$]+)\s*\(", re.M)
    header = [text[:instance.search(text).start()].rstrip("\n")]
    declared = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
    used = {net for _, pins in cells.values() for net in pins.values()}
    with open(path, "w") as handle:
        handle.write("\n".join(header) + "\n")
        for net in sorted(used):
            if net not in declared and "[" not in net and "'" not in net and not net.startswith("\\"):
                handle.write(f" wire {net};\n")
        for name, (master, pins) in cells.items():
            buses = {}
            for pin, net in pins.items():
                net = f"{net} " if net.startswith("\\") else net
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match:
                    buses.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    buses[pin] = net
            connections = []
            for pin, net in buses.items():
                if isinstance(net, dict):
                    bits = [net[bit] for bit in sorted(net, reverse=True)]
                    net = "{" + ", ".join(bits) + "}"
                connections.append(f".{pin}({net})")
            handle.write(f" {master} {identifier(name)}({', '.join(connections)});\n")
        handle.write("endmodule\n")
