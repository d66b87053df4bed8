#!/usr/bin/env python3
"""A level's power by class and by unit, from a per-instance power table and the matching netlist.

The table is the tab-separated file that sign-off's power step and the flow's
own (make power-lane, power-top) write: a header 'instance cell internal_w
switching_w leakage_w total_w' and one line an instance. The netlist is the
flat Verilog of the same layout; Liberty views give each pin's direction and
tell registers, clock gates and clock pins apart.

Classes
  registers      flops and latches
  clock tree     clock gates, and every cell that drives a clock net or has an
                 input on one (clock nets: from each clock pin of a register,
                 clock gate, macro or block back to the clock port, through
                 clock gates and single-input cells)
  macros         cells that are not the kit's standard cells (memories; a
                 block named by --block is listed as 'blocks')
  combinational  every other cell with a function

Units
  A register, clock gate or macro belongs to the RTL instance in its name
  (u_wb_pipe.bypass_data[0]$_DFF_P_ to u_wb_pipe; --depth 2 keeps two
  levels); one with a flat name to '(top)'. A block is a unit of its own
  (u_lane0). Clock buffers and other clock
  cells with flat names are 'clock tree'; buffers and inverters between a
  port and the logic are 'port buffers'.
  A combinational cell belongs, by default (--rule fanout), to the units that
  its output cone reaches through combinational cells: the unit of each
  register, clock gate enable, macro or block input pin at its end, 'scan'
  for the scan pins SE and SI, 'outputs' for an output port and 'clock tree'
  for a clock cell. Where the cone reaches several units the cell's power is
  shared equally among them. With --rule fanin the units are those of the
  registers, macros, blocks ('inputs' for input ports) whose outputs reach
  the cell's inputs through combinational cells.

With --analysis CELL=MW the level total adds that figure for every instance
of CELL (the macros' analysis power, 1.5 mW per fakeregfile_64x64 and 3 mW per
fakeram7_64x256; a lane's own total per prf_lane at the top).

The script fails on a line of the table it cannot parse, on a missing file,
on an instance of the table that the netlist lacks (or the other way round,
or under another cell) and on a cell no Liberty view describes.
"""

import argparse
import gzip
import json
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
KIT_CELL_PREFIX = "asap7sc7p5t_"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ("combinational", "registers", "clock tree", "macros", "blocks")
SCAN_PINS = {"SE", "SI"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# Liberty ----------------------------------------------------------------

def default_liberty():
    """The kit's TT cells, the macro views and any lane abstract in build/."""
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "AO", "OA", "SIMPLE"):
            found = sorted(name for name in os.listdir(KIT_LIB_DIR)
                           if name.startswith(f"asap7sc7p5t_{group}_{vt}_TT_nldm"))
            if not found:
                fail(f"no {group} {vt} TT Liberty in {KIT_LIB_DIR}")
            files.append(os.path.join(KIT_LIB_DIR, found[0]))
    return files


LIB_TOKEN = re.compile(rb'^[ \t]*(cell|pin|bus|direction|clock|ff|latch|statetable|'
                       rb'clock_gating_integrated_cell|memory)\b([^\n{}]*)', re.M)
LIB_NAME = re.compile(rb'\(\s*"?([^")\s]+)"?\s*\)')


def read_liberty(path, cells):
    """Pins (direction, clock) and kind of every cell of one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(need(path), "rb") as handle:
        text = handle.read()
    standard = os.path.basename(path).startswith(KIT_CELL_PREFIX)
    depth = 0
    last = 0
    cell = None
    cell_depth = 0
    stack = []  # (body depth, name) of the open pin and bus groups
    for match in LIB_TOKEN.finditer(text):
        depth += text.count(b"{", last, match.start()) - text.count(b"}", last, match.start())
        last = match.start()
        while stack and depth < stack[-1][0]:
            stack.pop()
        if cell is not None and depth < cell_depth:
            cell = None
        keyword, rest = match.group(1).decode(), match.group(2)
        if keyword in ("cell", "pin", "bus"):
            found = LIB_NAME.match(rest.strip())
            if not found:
                continue
            name = found.group(1).decode()
            if keyword == "cell":
                cell = {"pins": {}, "clock_pins": set(), "sequential": False, "clock_gate": False,
                        "standard": standard}
                cells[name] = cell
                cell_depth = depth + 1
                stack = []
            elif cell is not None:
                stack.append((depth + 1, name))
                cell["pins"].setdefault(name, None)
            continue
        if cell is None:
            continue
        if keyword == "direction" and stack:
            value = rest.split(b":", 1)[-1].strip(b" ;\t\r\"").decode()
            for _, name in stack:
                if cell["pins"].get(name) is None:
                    cell["pins"][name] = value
            cell["pins"][stack[-1][1]] = value
        elif keyword == "clock" and stack and b"true" in rest:
            for _, name in stack:
                cell["clock_pins"].add(name)
        elif keyword in ("ff", "latch", "statetable") and not stack:
            cell["sequential"] = True
        elif keyword == "clock_gating_integrated_cell":
            cell["clock_gate"] = True
        elif keyword == "memory" and not stack:
            cell["memory"] = True


# Verilog ----------------------------------------------------------------

RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")


STATEMENT_END = re.compile(r"\\\S*|;|\bendmodule\b")
TOKEN = re.compile(r"\s+|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(.)")


def statements(path):
    """Statements of a netlist, with the line each starts on, comments dropped."""
    with open(need(path)) as handle:
        text = handle.read()
    if "/*" in text:
        text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    if "//" in text:
        text = re.sub(r"(?<!\S)//[^\n]*|^//[^\n]*", "", text, flags=re.M)
    line = 1
    start = 0
    for found in STATEMENT_END.finditer(text):
        mark = found.group(0)
        if mark.startswith("\\"):
            continue
        body = text[start:found.start()]
        first = line + body[:len(body) - len(body.lstrip())].count("\n")
        line += body.count("\n")
        if mark == ";":
            yield first, body.strip()
        else:
            if body.strip():
                fail(f"{path}:{first}: statement without ';' before endmodule: {body.strip()[:60]}")
            yield line, "endmodule"
        start = found.end()
    if text[start:].strip():
        fail(f"{path}:{line}: the netlist ends inside a statement")


def tokens(expression):
    """Identifiers (escaped ones unescaped), numbers and punctuation of a Verilog expression."""
    found = []
    for escaped, name, number, symbol in TOKEN.findall(expression):
        if escaped:
            found.append(("name", escaped))
        elif name:
            found.append(("name", name))
        elif number:
            found.append(("number", number))
        elif symbol:
            found.append(("symbol", symbol))
    return found


class Netlist:
    """Flat netlist: instances with their cells and connections, ports, nets."""

    def __init__(self, path, top=None):
        self.path = path
        self.modules = {}
        self.instances = {}   # name -> cell
        self.connections = {}  # name -> [(pin, net or None)]
        self.ports = {}       # bit name -> direction
        self.ranges = {}      # net or port name -> (high, low)
        self.aliases = {}
        self.read(top)

    def read(self, top):
        module = None
        for line, text in statements(self.path):
            if not text:
                continue
            if text == "endmodule":
                module = None
                continue
            head = text.split(None, 1)[0]
            if head == "module":
                name = tokens(text)[1][1]
                self.modules[name] = {"line": line, "statements": []}
                module = name
                continue
            if module is None:
                fail(f"{self.path}:{line}: statement outside a module: {text[:60]}")
            self.modules[module]["statements"].append((line, text))
        if not self.modules:
            fail(f"{self.path}: no module")
        if top is None:
            instantiated = set()
            for body in self.modules.values():
                for _, text in body["statements"]:
                    words = text.split(None, 1)
                    if words[0] in self.modules:
                        instantiated.add(words[0])
            tops = [name for name in self.modules if name not in instantiated]
            if len(tops) != 1:
                fail(f"{self.path}: {len(tops)} top modules ({' '.join(tops)}); name one with --top")
            top = tops[0]
        if top not in self.modules:
            fail(f"{self.path}: no module {top}")
        if len(self.modules) > 1:
            fail(f"{self.path}: {len(self.modules)} modules; the report needs a flat netlist")
        self.top = top
        for line, text in self.modules[top]["statements"]:
            self.statement(line, text)

    def bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def statement(self, line, text):
        words = tokens(text)
        head = words[0][1] if words and words[0][0] == "name" else None
        if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            found = RANGE.search(text.split(None, 1)[1]) if len(text.split(None, 1)) > 1 else None
            names = [value for kind, value in words[1:] if kind == "name"]
            if found:
                high, low = int(found.group(1)), int(found.group(2))
            for name in names:
                if found:
                    self.ranges[name] = (high, low)
                if head in ("input", "output", "inout"):
                    for bit in (self.bits(name, high, low) if found else [name]):
                        self.ports[bit] = head
            return
        if head == "assign":
            target, _, source = text[len("assign"):].partition("=")
            left = self.expand(tokens(target), line)
            right = self.expand(tokens(source), line)
            if len(left) != len(right):
                fail(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
            for one, other in zip(left, right):
                if one is not None and other is not None:
                    self.join(one, other)
            return
        if head is None or len(words) < 3 or words[1][0] != "name" or words[2] != ("symbol", "("):
            fail(f"{self.path}:{line}: cannot read statement: {text[:80]}")
        cell, name = head, words[1][1]
        if name in self.instances:
            fail(f"{self.path}:{line}: instance {name} twice")
        body = words[3:]
        if not body or body[-1] != ("symbol", ")"):
            fail(f"{self.path}:{line}: instance {name} does not end with ')'")
        body = body[:-1]
        pins = []
        position = 0
        while position < len(body):
            if body[position] == ("symbol", ","):
                position += 1
                continue
            if body[position] != ("symbol", ".") or position + 2 >= len(body) or body[position + 2] != ("symbol", "("):
                fail(f"{self.path}:{line}: instance {name}: cannot read its connections (positional?)")
            pin = body[position + 1][1]
            depth = 1
            end = position + 3
            while end < len(body) and depth:
                if body[end] == ("symbol", "("):
                    depth += 1
                elif body[end] == ("symbol", ")"):
                    depth -= 1
                end += 1
            if depth:
                fail(f"{self.path}:{line}: instance {name}: unbalanced connection of {pin}")
            for net in self.expand(body[position + 3:end - 1], line):
                pins.append((pin, net))
            if end - 1 == position + 3:
                pins.append((pin, None))
            position = end
        self.instances[name] = cell
        self.connections[name] = pins

    def expand(self, words, line):
        """Bit nets of a connection: a name, a bit, a range, a constant or a concatenation."""
        nets = []
        position = 0
        while position < len(words):
            kind, value = words[position]
            if (kind, value) in (("symbol", "{"), ("symbol", "}"), ("symbol", ",")):
                position += 1
                continue
            if kind == "number":
                width = re.match(r"(\d*)'", value)
                nets.extend([None] * (int(width.group(1)) if width and width.group(1) else 1))
                position += 1
                continue
            if kind != "name":
                fail(f"{self.path}:{line}: cannot read '{value}' in a connection")
            if position + 1 < len(words) and words[position + 1] == ("symbol", "["):
                close = position + 2
                while close < len(words) and words[close] != ("symbol", "]"):
                    close += 1
                inside = "".join(text for _, text in words[position + 2:close])
                if ":" in inside:
                    high, low = (int(part) for part in inside.split(":"))
                    nets.extend(self.bits(value, high, low))
                else:
                    nets.append(f"{value}[{int(inside)}]")
                position = close + 1
                continue
            if value in self.ranges:
                nets.extend(self.bits(value, *self.ranges[value]))
            else:
                nets.append(value)
            position += 1
        return nets

    def join(self, one, other):
        first, second = self.find(one), self.find(other)
        if first != second:
            self.aliases[second] = first

    def find(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


# Table ------------------------------------------------------------------

def read_table(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}:1: the header is {' '.join(header)!r}, not {' '.join(HEADER)!r}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: cannot parse, {len(fields)} fields in {line.strip()[:80]!r}")
            name, cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse, a power that is no number in {line.strip()[:80]!r}")
            # Internal power may be slightly negative (Liberty tables can be)
            if not name or not cell or any(value != value or abs(value) == float("inf") for value in values):
                fail(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: total {values[3]} is not internal + switching + leakage")
            if name in rows:
                fail(f"{path}:{number}: instance {name} twice")
            rows[name] = (cell, values)
    if not rows:
        fail(f"{path}: no instance")
    return rows


# Analysis ---------------------------------------------------------------

def unit_of(name, depth, flat_unit):
    parts = [part for part in re.split(r"\.(?![^\[]*\])", name)]
    if len(parts) == 1:
        return flat_unit
    return ".".join(parts[:min(depth, len(parts) - 1)])


def analyse(netlist, rows, cells, arguments):
    blocks = set(arguments.block)
    # Instances against the table
    absent = sorted(name for name in rows if name not in netlist.instances)
    if absent:
        fail(f"{len(absent)} instances of the table are absent from the netlist {netlist.path}, "
             f"such as {' '.join(absent[:5])}")
    for name, cell in netlist.instances.items():
        if cell not in cells:
            # Fill without a view: no pin, nothing to report
            if not netlist.connections[name]:
                cells[cell] = {"pins": {}, "clock_pins": set(), "sequential": False, "clock_gate": False,
                               "standard": True}
                continue
            fail(f"no Liberty view of cell {cell} (instance {name}); add it with --liberty")
    missing = sorted(name for name, cell in netlist.instances.items()
                     if name not in rows and cells[cell]["pins"])
    if missing:
        fail(f"{len(missing)} instances of the netlist are absent from the table, such as {' '.join(missing[:5])}")
    for name, (cell, _) in rows.items():
        if netlist.instances[name] != cell:
            fail(f"instance {name} is a {netlist.instances[name]} in the netlist and a {cell} in the table")

    # Drivers and loads of every net
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for port, direction in netlist.ports.items():
        net = netlist.find(port)
        if direction == "input":
            drivers[net].append((None, port))
        elif direction == "output":
            loads[net].append((None, port))
    kinds = {}
    for name, cell in netlist.instances.items():
        view = cells[cell]
        if cell in blocks:
            kinds[name] = "blocks"
        elif not view["standard"]:
            kinds[name] = "macros"
        elif view["clock_gate"]:
            kinds[name] = "clock gate"
        elif view["sequential"]:
            kinds[name] = "registers"
        elif not view["pins"]:
            kinds[name] = "physical"
        else:
            kinds[name] = "combinational"
        for pin, net in netlist.connections[name]:
            direction = view["pins"].get(pin)
            if direction is None and pin not in view["pins"]:
                fail(f"instance {name}: cell {cell} has no pin {pin}")
            if net is None:
                continue
            net = netlist.find(net)
            if direction == "output":
                drivers[net].append((name, pin))
            elif direction == "input":
                loads[net].append((name, pin))
            else:
                drivers[net].append((name, pin))
                loads[net].append((name, pin))

    def inputs(name):
        view = cells[netlist.instances[name]]
        return [(pin, netlist.find(net)) for pin, net in netlist.connections[name]
                if net is not None and view["pins"].get(pin) == "input"]

    def outputs(name):
        view = cells[netlist.instances[name]]
        return [(pin, netlist.find(net)) for pin, net in netlist.connections[name]
                if net is not None and view["pins"].get(pin) in ("output", "inout")]

    def is_clock_pin(name, pin):
        return pin in cells[netlist.instances[name]]["clock_pins"]

    # Clock nets: back from every clock pin through clock gates and single-input cells
    clock_nets = set()
    clock_cells = set()
    work = []
    for name, kind in kinds.items():
        if kind in ("registers", "macros", "blocks", "clock gate"):
            for pin, net in inputs(name):
                if is_clock_pin(name, pin):
                    work.append(net)
    while work:
        net = work.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for driver, pin in drivers[net]:
            if driver is None or kinds[driver] in ("registers", "macros", "blocks"):
                continue
            clock_cells.add(driver)
            ins = inputs(driver)
            if kinds[driver] == "clock gate":
                work.extend(net for pin, net in ins if is_clock_pin(driver, pin))
            elif len(ins) == 1:
                work.append(ins[0][1])
    for net in list(clock_nets):
        for load, pin in loads[net]:
            if load is not None and kinds[load] == "combinational":
                clock_cells.add(load)

    # Class and own unit of every instance
    flat_unit = "(top)"
    classes = {}
    units = {}
    for name, kind in kinds.items():
        if kind == "physical":
            continue
        if kind == "clock gate" or name in clock_cells:
            classes[name] = "clock tree"
            units[name] = unit_of(name, arguments.depth, "clock tree")
        elif kind == "combinational":
            classes[name] = "combinational"
        else:
            classes[name] = kind
            units[name] = name if kind == "blocks" else unit_of(name, arguments.depth, flat_unit)
    port_buffers = set()
    for name, kind in classes.items():
        if kind != "combinational":
            continue
        ins, outs = inputs(name), outputs(name)
        if len(ins) == 1 and len(outs) == 1 and (
                any(driver is None for driver, _ in drivers[ins[0][1]]) or
                any(load is None for load, _ in loads[outs[0][1]])):
            port_buffers.add(name)

    # Combinational units by cone, in topological order of the combinational cells
    unit_names = sorted(set(units.values()) | {"scan", "outputs", "inputs", "clock tree", "(unreached)"})
    index = {unit: position for position, unit in enumerate(unit_names)}
    logic = [name for name, kind in classes.items() if kind == "combinational"]
    own_mask = {}
    following = {}
    for name in logic:
        mask = 0
        neighbours = set()
        if arguments.rule == "fanout":
            for _, net in outputs(name):
                for load, pin in loads[net]:
                    if load is None:
                        mask |= 1 << index["outputs"]
                    elif classes.get(load) == "combinational":
                        neighbours.add(load)
                    elif load in classes:
                        if kinds[load] in ("registers", "clock gate") and pin in SCAN_PINS:
                            mask |= 1 << index["scan"]
                        else:
                            mask |= 1 << index[units[load]]
        else:
            for _, net in inputs(name):
                for driver, _pin in drivers[net]:
                    if driver is None:
                        mask |= 1 << index["inputs"]
                    elif classes.get(driver) == "combinational":
                        neighbours.add(driver)
                    elif driver in classes:
                        mask |= 1 << index[units[driver]]
        own_mask[name] = mask
        following[name] = neighbours
    # Cells with no combinational neighbour left are done first; a loop keeps its own ends only
    waiting = {name: len(following[name]) for name in logic}
    leading = defaultdict(list)
    for name in logic:
        for neighbour in following[name]:
            leading[neighbour].append(name)
    ready = [name for name in logic if waiting[name] == 0]
    masks = {}
    while ready:
        name = ready.pop()
        mask = own_mask[name]
        for neighbour in following[name]:
            mask |= masks.get(neighbour, 0)
        masks[name] = mask
        for other in leading[name]:
            waiting[other] -= 1
            if waiting[other] == 0:
                ready.append(other)
    for name in logic:
        if name not in masks:
            masks[name] = own_mask[name]

    shares = {}
    for name, kind in classes.items():
        if kind != "combinational":
            shares[name] = {units[name]: 1.0}
        elif name in port_buffers:
            shares[name] = {"port buffers": 1.0}
        else:
            mask = masks[name] or 1 << index["(unreached)"]
            reached = [unit for unit in unit_names if mask >> index[unit] & 1]
            shares[name] = {unit: 1.0 / len(reached) for unit in reached}
    return classes, shares, len(clock_nets)


def summarise(netlist, rows, classes, shares, clock_net_count, arguments):
    by_class = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    by_unit = defaultdict(lambda: {"cells": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                   "total": 0.0, **{name: 0.0 for name in CLASSES}})
    shared = [0, 0.0]
    for name, kind in classes.items():
        values = rows[name][1]
        entry = by_class[kind]
        entry[0] += 1
        for position in range(4):
            entry[position + 1] += values[position] * 1e3
        if len(shares[name]) > 1:
            shared[0] += 1
            shared[1] += values[3] * 1e3
        for unit, share in shares[name].items():
            record = by_unit[unit]
            record["cells"] += share
            record["internal"] += share * values[0] * 1e3
            record["switching"] += share * values[1] * 1e3
            record["leakage"] += share * values[2] * 1e3
            record["total"] += share * values[3] * 1e3
            record[kind] += share * values[3] * 1e3
    table_total = sum(values[3] for _, values in rows.values()) * 1e3
    counted = sum(entry[4] for entry in by_class.values())
    analysis = {}
    for item in arguments.analysis:
        cell, _, figure = item.partition("=")
        try:
            milliwatts = float(figure)
        except ValueError:
            fail(f"--analysis {item}: not CELL=MW")
        count = sum(1 for name in classes if netlist.instances[name] == cell)
        analysis[cell] = {"count": count, "each_mw": milliwatts, "mw": count * milliwatts}
    result = {
        "design": netlist.top,
        "table": os.path.abspath(arguments.table),
        "netlist": os.path.abspath(arguments.netlist),
        "rule": arguments.rule,
        "depth": arguments.depth,
        "instances": len(rows),
        "clock_nets": clock_net_count,
        "classes": {name: {"cells": entry[0], "internal_mw": entry[1], "switching_mw": entry[2],
                           "leakage_mw": entry[3], "total_mw": entry[4]} for name, entry in by_class.items()},
        "units": {unit: {"cells": record["cells"], "internal_mw": record["internal"],
                         "switching_mw": record["switching"], "leakage_mw": record["leakage"],
                         "total_mw": record["total"],
                         **{f"{name.replace(' ', '_')}_mw": record[name] for name in CLASSES}}
                  for unit, record in by_unit.items()},
        "shared_cells": shared[0],
        "shared_mw": shared[1],
        "table_mw": table_total,
        "physical_mw": table_total - counted,
        "analysis": analysis,
        "level_mw": table_total + sum(entry["mw"] for entry in analysis.values()),
    }
    return result


def print_report(result, title):
    print(f"power_report {result['design']}: {title}")
    print(f"  table {result['table']}, {result['instances']} instances")
    print(f"  netlist {result['netlist']}, {result['clock_nets']} clock nets; unit rule {result['rule']}")
    print()
    line = "{:<16s} {:>8s} {:>12s} {:>12s} {:>11s} {:>10s}"
    print(line.format("class", "cells", "internal_mW", "switching_mW", "leakage_mW", "total_mW"))
    for name, entry in result["classes"].items():
        if entry["cells"] == 0 and entry["total_mw"] == 0:
            continue
        print(line.format(name, str(entry["cells"]), f"{entry['internal_mw']:.3f}", f"{entry['switching_mw']:.3f}",
                          f"{entry['leakage_mw']:.4f}", f"{entry['total_mw']:.3f}"))
    internal = sum(entry["internal_mw"] for entry in result["classes"].values())
    switching = sum(entry["switching_mw"] for entry in result["classes"].values())
    leakage = sum(entry["leakage_mw"] for entry in result["classes"].values())
    print(line.format("table total", str(sum(entry["cells"] for entry in result["classes"].values())),
                      f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}", f"{result['table_mw']:.3f}"))
    for cell, entry in result["analysis"].items():
        print(f"{'+ ' + cell:<26s} {entry['count']:d} x {entry['each_mw']:g} mW = {entry['mw']:.3f} mW")
    print(f"{'level total':<16s} {result['level_mw']:.3f} mW")
    print()
    line = "{:<26s} {:>8s} {:>9s} {:>9s} {:>9s} {:>9s} {:>9s} {:>9s} {:>9s}"
    print(line.format("unit", "cells", "intern", "switch", "total", "comb", "regs", "clock", "macro"))
    ordered = sorted(result["units"].items(), key=lambda item: -item[1]["total_mw"])
    for unit, record in ordered:
        print(line.format(unit, f"{record['cells']:.0f}", f"{record['internal_mw']:.3f}",
                          f"{record['switching_mw']:.3f}", f"{record['total_mw']:.3f}",
                          f"{record['combinational_mw']:.3f}", f"{record['registers_mw']:.3f}",
                          f"{record['clock_tree_mw']:.3f}", f"{record['macros_mw'] + record['blocks_mw']:.3f}"))
    print(f"(mW; combinational cells whose cone reaches several units are shared equally: "
          f"{result['shared_cells']} cells, {result['shared_mw']:.3f} mW)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", required=True, help="per-instance power table (tsv)")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the same layout")
    parser.add_argument("--top", help="module of the level (default: the netlist's only top module)")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file for macros and blocks (repeatable); the kit's TT cells and "
                             "build/views are always read")
    parser.add_argument("--block", action="append", default=[],
                        help="cell that is a hardened block (such as prf_lane), listed as 'blocks'")
    parser.add_argument("--rule", choices=("fanout", "fanin"), default="fanout",
                        help="unit of a combinational cell: the units its output cone reaches (fanout, "
                             "default) or those that reach its inputs (fanin)")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance name that make a unit")
    parser.add_argument("--analysis", action="append", default=[], metavar="CELL=MW",
                        help="power added to the level total for every instance of CELL")
    parser.add_argument("--title", default="", help="line that names the run")
    parser.add_argument("--json", help="also write the figures to this file")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table)
        netlist = Netlist(arguments.netlist, arguments.top)
        cells = {}
        views = sorted(os.path.join(ROOT, "build", "views", name)
                       for name in os.listdir(os.path.join(ROOT, "build", "views"))) \
            if os.path.isdir(os.path.join(ROOT, "build", "views")) else []
        for path in default_liberty() + views + arguments.liberty:
            read_liberty(path, cells)
        classes, shares, clock_net_count = analyse(netlist, rows, cells, arguments)
        result = summarise(netlist, rows, classes, shares, clock_net_count, arguments)
    except Failure as failure:
        print(f"power_report: FAIL, {failure}", file=sys.stderr)
        sys.exit(1)
    print_report(result, arguments.title or arguments.table)
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
            handle.write("\n")


if __name__ == "__main__":
    main()
