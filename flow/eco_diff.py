#!/usr/bin/env python3
"""Functional patch from the base netlist to an ECO netlist, for the routed database.

Both netlists are simulated on the same random values of ports and
registers. An endpoint (a register, clock gate or macro input, or an output
port) whose value differs has changed. The ECO revision behaves as the base
while its new registers hold still, so each of its nets that differs then
from nothing of the base stands in for the base net that it equals. Such a
base net is driven instead by a copy of the ECO net's cone, where that
brings endpoints nearer to the ECO; endpoints still wrong after that take a
copy of their whole cone. A copy reads every base net that already has the
function that it needs.
"""

import argparse
import json
import subprocess
import gzip
import heapq
import itertools
import random
import re
import sys
import zlib
from pathlib import Path

# Random patterns simulated at once, one bit each
PATTERNS = 32768
MASK = (1 << PATTERNS) - 1

# Leaf biases: draws of random bits taken together by AND or OR
BIASES = [(1, None), (1, None), (2, int.__and__), (2, int.__or__),
          (3, int.__and__), (3, int.__or__), (5, int.__and__), (5, int.__or__)]

# A net is matched by its simulated value alone only if it is neither almost
# always 0 nor almost always 1; rarer functions must match gate for gate
RARE_LIMIT = 16

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"x[0-9p]+f?_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")

# Scan pins of the routed base's flops: the chains are outside the patch
SCAN_PINS = ("SI", "SE")


def function_name(master):
    """Cell function without drive strength and threshold voltage."""
    return DRIVE.sub("", master)


def database_name(name):
    """Instance name as the layout database keeps it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def ones(value):
    return bin(value).count("1")


def rare(value):
    """Whether a simulated value is too nearly constant to identify a function."""
    return not RARE_LIMIT <= ones(value) <= PATTERNS - RARE_LIMIT


def reset_value(name):
    """Value that a register of synthesis takes at reset, from its name ($_SDFF_PP0_ and kin)."""
    match = re.search(r"\$_S?DFFE?_[PN]{2}([01])", name)
    return int(match.group(1)) if match else 0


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
    """Liberty function as a Python function of the input values."""
    if text.strip() in ("0", "1"):
        # A tie cell: all patterns 0 or all 1
        return (lambda v: 0) if text.strip() == "0" else (lambda v: MASK)
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"v['{pin}']", expression)
    return eval(f"lambda v: ({expression}) & MASK")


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

    def endpoints(self):
        """Every input pin of a register, clock gate or macro, and every output port."""
        # Scan outputs and scan pins are the chains', which the patch keeps
        found = {f"port:{net}": net for net in self.outputs if not net.startswith("scan_out")}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master) or CELL_SUFFIX.sub("", master) not in self.library:
                for pin, net in pins.items():
                    if self.driver.get(net) != (name, pin) and not (pin in SCAN_PINS and SEQUENTIAL.match(master)):
                        found[f"pin:{name}:{pin}"] = net
        return found


class Simulation:
    """Values of every net on the random patterns, from values of the ports, registers and macros
    that both netlists share; fixed gives some of them other values."""

    def __init__(self, netlist, fixed=None):
        self.netlist = netlist
        self.fixed = fixed or {}
        self.value = {}
        self.level = {}

    def leaf(self, key):
        """Random value of a port or register bit: an eighth of the patterns at each bias, from even
        to nearly always 0 or 1, so that rare combinations of many bits come up too."""
        if key in self.fixed:
            return self.fixed[key]
        generator = random.Random(zlib.crc32(key.encode()))
        block = PATTERNS // 8
        value = 0
        # Each leaf takes the biases in an order of its own, so that one
        # leaf is nearly always 1 where another is nearly always 0
        order = list(BIASES)
        generator.shuffle(order)
        for index, (draws, combine) in enumerate(order):
            bits = generator.getrandbits(block)
            for _ in range(draws - 1):
                bits = combine(bits, generator.getrandbits(block))
            value |= bits << (index * block)
        return value

    def evaluate(self, net):
        if net in self.value:
            return self.value[net]
        name = self.netlist.gate(net)
        if name is None:
            driver = self.netlist.driver.get(net)
            if driver is None:
                value = 0
            elif driver[0] == "port":
                value = self.leaf(f"port:{net}")
            else:
                value = self.leaf(f"pin:{driver[0]}:{driver[1]}")
            self.value[net], self.level[net] = value, 0
            return value
        cell, pins = self.netlist.cell(name)
        values = {pin: self.evaluate(pins[pin]) for pin in cell["inputs"]}
        self.level[net] = 1 + max((self.level[pins[pin]] for pin in cell["inputs"]), default=0)
        for pin, function in cell["functions"].items():
            if pin in pins:
                self.value[pins[pin]] = function(values)
                self.level[pins[pin]] = self.level[net]
        return self.value[net]


# Patch

# One-gate substitutions of a base net with a new register
TEMPLATES = {
    "AND2x2_ASAP7_75t_R": lambda old, register: old & register,
    "OR2x2_ASAP7_75t_R": lambda old, register: old | register,
}

class Patch:
    """The records that turn the base database into the ECO revision."""

    def __init__(self, base, eco, present, prefix):
        self.base, self.eco, self.present, self.prefix = base, eco, present, prefix
        self.new_registers = sorted(eco.registers - base.registers)
        self.removed_registers = sorted(base.registers - eco.registers)
        self.base_sim = Simulation(base)
        self.eco_sim = Simulation(eco)
        for net in base.driver:
            self.base_sim.evaluate(net)
        for net in eco.driver:
            self.eco_sim.evaluate(net)
        base_endpoints = base.endpoints()
        self.shared = {key: (net, base_endpoints[key]) for key, net in eco.endpoints().items()
                       if key in base_endpoints}
        self.dormant_sim = self.dormant_simulation()

        self.records = []
        self.implemented = {}
        self.new_gates = {}
        self.substituted = {}
        self.fresh_gates = []
        self.proven = {}
        self.distrusted = set()
        self.changed_keys = set()

    def dormant_simulation(self):
        """The ECO netlist with its new registers held where it comes nearest to the base: all at 0,
        all at 1, or each at its reset value."""
        best, best_agreement = None, -1
        for held in ("0", "1", "reset"):
            fixed = {}
            for name in self.new_registers:
                value = reset_value(name) if held == "reset" else int(held)
                fixed[f"pin:{name}:QN"] = 0 if value else MASK
            simulation = Simulation(self.eco, fixed)
            agreement = sum(PATTERNS - ones(simulation.evaluate(net) ^ self.base_sim.value[base_net])
                            for net, base_net in self.shared.values())
            if agreement > best_agreement:
                best, best_agreement = simulation, agreement
        for net in self.eco.driver:
            best.evaluate(net)
        return best

    # Substitutions, tried on a simulation of the base

    def propagate(self, values, starts):
        """Nets of the base whose values change when some nets take new values."""
        changed = dict(starts)
        waiting = [(self.base_sim.level[net], net) for net in starts]
        heapq.heapify(waiting)
        while waiting:
            _, source = heapq.heappop(waiting)
            for name in self.base_loads.get(source, ()):
                cell, pins = self.base.cell(name)
                inputs = {pin: changed.get(pins[pin], values[pins[pin]]) for pin in cell["inputs"]}
                for pin, function in cell["functions"].items():
                    output = pins.get(pin)
                    if output is None or output in starts:
                        continue
                    result = function(inputs)
                    if result != changed.get(output, values[output]):
                        changed[output] = result
                        heapq.heappush(waiting, (self.base_sim.level[output], output))
        return changed

    def find_substitutions(self):
        """Base nets to drive from ECO cones, chosen one by one while they bring endpoints nearer."""
        self.base_loads = {}
        for name in self.base.cells:
            if self.base.is_gate(name):
                for net in self.base.gate_inputs(name):
                    self.base_loads.setdefault(net, []).append(name)
        endpoints_of = {}
        for key, (net, base_net) in self.shared.items():
            endpoints_of.setdefault(base_net, []).append(key)

        base_by_value = {}
        for net, value in self.base_sim.value.items():
            name = self.base.gate(net)
            if (name is None and net in self.base_loads) or (name in self.present and not rare(value)):
                base_by_value.setdefault(value, []).append(net)
        candidates = []
        for net in self.eco.driver:
            if self.eco.gate(net) is None or self.eco_sim.value[net] == self.dormant_sim.value[net]:
                continue
            base_nets = base_by_value.get(self.dormant_sim.value[net], [])
            if base_nets:
                candidates.append((self.eco_sim.level[net], net, base_nets))

        def effect(values, changed):
            """Endpoint bits mended and broken by a change, and bits broken at unchanged endpoints."""
            mended = broken = kept_broken = 0
            for changed_net, value in changed.items():
                for key in endpoints_of.get(changed_net, ()):
                    target = self.eco_sim.value[self.shared[key][0]]
                    mended += ones((values[changed_net] ^ target) & ~(value ^ target))
                    lost = ones(~(values[changed_net] ^ target) & (value ^ target) & MASK)
                    broken += lost
                    if self.base_sim.value[self.shared[key][1]] == target:
                        kept_broken += lost
            return mended, broken, kept_broken

        values = dict(self.base_sim.value)

        def accept(starts, substitution):
            """A substitution stands if it mends more endpoint bits than it breaks."""
            changed = self.propagate(values, starts)
            mended, broken, _ = effect(values, changed)
            if mended > broken:
                values.update(changed)
                for base_net in starts:
                    self.substituted[base_net] = substitution
                return True
            return False

        # Where an ECO gate reads a new register beside an old net, the base
        # net of that function may take the register through one gate
        new_outputs = {self.eco.cells[name][1]["QN"]: name for name in self.new_registers}
        for name in sorted(self.eco.cells):
            if not self.eco.is_gate(name):
                continue
            inputs = self.eco.gate_inputs(name)
            registers = [net for net in inputs if net in new_outputs]
            for old in inputs:
                if old in new_outputs or self.eco_sim.value[old] != self.dormant_sim.value[old]:
                    continue
                for base_net in base_by_value.get(self.eco_sim.value[old], []):
                    for register, (master, operation) in itertools.product(registers, TEMPLATES.items()):
                        if base_net in self.substituted:
                            break
                        value = operation(values[base_net], self.eco_sim.value[register])
                        if value != values[base_net]:
                            accept({base_net: value}, (master, base_net, new_outputs[register]))

        # Then ECO nets that stand in for base nets. A base net that an
        # unchanged endpoint still needs stays; the others of the function
        # change together, else one by one.
        for _, net, base_nets in sorted(candidates):
            wanted = self.eco_sim.value[net]
            group = [base_net for base_net in base_nets if base_net not in self.substituted
                     and values[base_net] != wanted
                     and not effect(values, self.propagate(values, {base_net: wanted}))[2]]
            for trial in [group] + [[base_net] for base_net in group] if len(group) > 1 else [group]:
                trial = [base_net for base_net in trial if base_net not in self.substituted]
                if trial:
                    accept({base_net: wanted for base_net in trial}, net)
        return values

    # Cones

    def reference(self, netlist, net, own=False):
        """Patch reference to the driver of a net; own names the base driver even of a substituted net."""
        if netlist is self.base and net in self.substituted and not own:
            substitution = self.substituted[net]
            if isinstance(substitution, tuple):
                return f"pin:{self.new_gates[net]}:Y"
            return self.implement(substitution)
        name, pin = netlist.driver[net]
        return f"port:{pin}" if name == "port" else f"pin:{database_name(name)}:{pin}"

    def implement(self, net):
        """Reference to a net that computes the ECO net's function in the patched database."""
        if net in self.implemented:
            return self.implemented[net]
        if net not in self.eco.driver:
            raise SystemExit(f"eco_diff: net {net} of the ECO netlist has no driver")
        if self.eco.gate(net) is None:
            reference = self.reference(self.eco, net)
        elif self.eco_sim.value[net] in self.reusable:
            reference = self.reference(self.base, self.reusable[self.eco_sim.value[net]])
        else:
            reference = self.new_gate(net)
        self.implemented[net] = reference
        return reference

    def new_gate(self, net):
        """A copy of the ECO gate, after the gates that feed it."""
        name, pin = self.eco.driver[net]
        if name not in self.new_gates:
            master, pins = self.eco.cells[name]
            sources = [(input_pin, self.implement(pins[input_pin])) for input_pin in self.eco.cell(name)[0]["inputs"]]
            self.new_gates[name] = f"{self.prefix}_cell_{len(self.new_gates) + 1}"
            self.records.append(f"cell {self.new_gates[name]} {master}")
            for input_pin, source in sources:
                self.records.append(f"connect {self.new_gates[name]} {input_pin} {source}")
        return f"pin:{self.new_gates[name]}:{pin}"

    def logic_loads(self, net):
        """Loads of a base net, through the base's buffers: a buffer that also
        feeds a scan input keeps its net, so the chains stay as they are."""
        if not hasattr(self, "pin_loads"):
            self.pin_loads = {}
            for name, (master, pins) in self.base.cells.items():
                for pin, load_net in pins.items():
                    if self.base.driver.get(load_net) != (name, pin):
                        self.pin_loads.setdefault(load_net, []).append((name, pin))
        found = []
        for name, pin in self.pin_loads.get(net, ()):
            master, pins = self.base.cells[name]
            if pin in SCAN_PINS and SEQUENTIAL.match(master):
                continue
            if re.match(r"^(BUF|HB)", master) and pin == "A" and "Y" in pins:
                found.extend(self.logic_loads(pins["Y"]))
            else:
                found.append((name, pin))
        return found

    def build(self):
        values = self.find_substitutions()

        # A copy may read a base net of the same function, but none that a
        # substituted net feeds, which would close a loop
        downstream = set()
        waiting = list(self.substituted)
        while waiting:
            net = waiting.pop()
            for name in self.base_loads.get(net, ()):
                for output in self.base.cell(name)[1].values():
                    if self.base.driver.get(output, (None,))[0] == name and output not in downstream:
                        downstream.add(output)
                        waiting.append(output)
        self.reusable = {}
        for net, value in self.base_sim.value.items():
            name = self.base.gate(net)
            if net in downstream or net in self.substituted or (name is not None and name not in self.present):
                continue
            if name is None or not rare(value):
                self.reusable.setdefault(value, net)

        # New registers first, so that any cone may read them
        for name in self.new_registers:
            master, pins = self.eco.cells[name]
            if not master.startswith("DFF"):
                raise SystemExit(f"eco_diff: new {master} {name}; only new flops are supported")
            self.records.append(f"flop {database_name(name)} {master} {self.reference(self.eco, pins['CLK'])}")
        for name in self.removed_registers:
            self.records.append(f"remove {database_name(name)}")
        # A substituted gate output changes its driver; the loads of a
        # substituted register, port or macro output change their input
        for base_net in sorted(self.substituted):
            substitution = self.substituted[base_net]
            loads = self.logic_loads(base_net)
            if isinstance(substitution, tuple):
                # The gate goes in where the base net meets its first load,
                # behind whatever buffers the base has there
                master, old, register = substitution
                cell = f"{self.prefix}_cell_{len(self.new_gates) + 1}"
                self.new_gates[base_net] = cell
                self.records.append(f"cell {cell} {master}")
                self.records.append(f"connect {cell} B pin:{database_name(register)}:QN")
                name, pin = loads.pop(0)
                self.records.append(f"insert {cell} A {database_name(name)} {pin}")
                source = f"pin:{cell}:Y"
            else:
                source = self.implement(substitution)
                if self.base.gate(base_net) is not None:
                    self.records.append(f"drive {self.reference(self.base, base_net, own=True)} {source}")
                    continue
            for name, pin in loads:
                self.records.append(f"rewire {database_name(name)} {pin} {source}")
            if base_net in self.base.outputs:
                self.records.append(f"port {base_net} {source}")

        # Endpoints still wrong take their cone, which may read any base net
        # as the substitutions leave it: a register ends every loop there
        self.reusable = {}
        for net, value in values.items():
            name = self.base.gate(net)
            if name is None or (name in self.present and not rare(value)):
                self.reusable.setdefault(value, net)
        # An endpoint whose ECO function reads a new register, while its
        # patched base function reads nothing that the patch drives, takes
        # its cone even where the random values showed no difference: the
        # two may differ only where the new registers hold values that they
        # never reach, which equivalence with registers paired still sees
        eco_loads = {}
        for name in self.eco.cells:
            if self.eco.is_gate(name):
                for net in self.eco.gate_inputs(name):
                    eco_loads.setdefault(net, []).append(name)
        reads_new = set()
        waiting = [self.eco.cells[name][1]["QN"] for name in self.new_registers]
        while waiting:
            net = waiting.pop()
            if net in reads_new:
                continue
            reads_new.add(net)
            for name in eco_loads.get(net, ()):
                waiting.extend(output for output in self.eco.cells[name][1].values()
                               if self.eco.driver.get(output, (None,))[0] == name)
        patched = downstream | set(self.substituted)
        changed = []
        for key, net in sorted(self.eco.endpoints().items()):
            if key in self.shared and values[self.shared[key][1]] == self.eco_sim.value[net] \
                    and not (net in reads_new and self.shared[key][1] not in patched):
                continue
            changed.append(key)
            kind, *where = key.split(":")
            if kind == "port":
                self.records.append(f"port {where[0]} {self.implement(net)}")
                continue
            name, pin = where
            if name in self.new_registers:
                if pin != "CLK":
                    self.records.append(f"connect {database_name(name)} {pin} {self.implement(net)}")
            elif pin == "CLK" and name in self.eco.registers:
                self.records.append(f"clock {database_name(name)} {self.reference(self.eco, net)}")
            else:
                self.records.append(f"rewire {database_name(name)} {pin} {self.implement(net)}")
        self.changed_keys = set(changed)
        return changed


    # Fresh cones: a copy of an endpoint's whole ECO cone that reads only
    # registers, ports and macro pins, correct whatever the base nets hold

    def fresh(self, net, made):
        if net in made:
            return made[net]
        if net in self.proven:
            reference = self.proven[net]
        elif net not in self.distrusted:
            reference = self.implement(net)
        elif self.eco.gate(net) is None:
            reference = self.reference(self.eco, net)
        else:
            name, pin = self.eco.driver[net]
            master, pins = self.eco.cells[name]
            sources = [(input_pin, self.fresh(pins[input_pin], made)) for input_pin in self.eco.cell(name)[0]["inputs"]]
            cell = f"{self.prefix}_fresh_{len(self.fresh_gates) + 1}"
            self.fresh_gates.append(cell)
            self.records.append(f"cell {cell} {master}")
            for input_pin, source in sources:
                self.records.append(f"connect {cell} {input_pin} {source}")
            reference = f"pin:{cell}:{pin}"
        made[net] = reference
        return reference

    def cone(self, net):
        """Gate outputs of the ECO netlist in the cone of a net."""
        nets, waiting = set(), [net]
        while waiting:
            net = waiting.pop()
            name = self.eco.gate(net)
            if name is None or net in nets:
                continue
            nets.add(net)
            waiting.extend(self.eco.gate_inputs(name))
        return nets

    def refresh(self, registers, ports, cells):
        """Endpoints that the proof found wrong take fresh cones. A fresh
        cone may also read the net at any endpoint that the proof found
        right, in the patched netlist: that net is proved to have the
        function of the ECO net at the same endpoint."""
        made = {}
        endpoints = self.eco.endpoints()
        drivers = {}
        for name, (master, pins) in cells.items():
            outputs = self.base.library.get(CELL_SUFFIX.sub("", master), {}).get("outputs", {})
            for pin, net in pins.items():
                if pin in outputs:
                    drivers[net] = f"pin:{database_name(name)}:{pin}"
        self.proven = {}
        for key, net in endpoints.items():
            kind, *where = key.split(":")
            if kind != "pin" or where[0] in registers or where[0] not in cells or self.eco.gate(net) is None:
                continue
            patched_net = cells[where[0]][1].get(where[1])
            if patched_net in drivers:
                self.proven.setdefault(net, drivers[patched_net])
        for key, net in sorted(endpoints.items()):
            kind, *where = key.split(":")
            if kind == "port" and where[0] in ports:
                self.records.append(f"port {where[0]} {self.fresh(net, made)}")
            elif kind == "pin" and (where[0] in registers or f"{where[0]}.{where[1]}" in ports) and where[1] != "CLK":
                name, pin = where
                verb = "connect" if name in self.new_registers else "rewire"
                self.records.append(f"{verb} {database_name(name)} {pin} {self.fresh(net, made)}")
        return len(made)


# Proof of a patch: the records applied to the routed base's netlist, and
# that netlist compared with the ECO netlist register by register

def apply_records(base, records):
    """Instances of the base netlist with the records applied, and assignments of output ports."""
    cells = {name: (master, dict(pins)) for name, (master, pins) in base.cells.items() if pins}
    assigns = {}

    def plain(name):
        return name.replace("\\[", "[").replace("\\]", "]")

    def net_of(reference):
        kind, *where = reference.split(":")
        if kind == "port":
            return where[0]
        name, pin = plain(where[0]), where[1]
        if name not in cells:
            raise SystemExit(f"eco_diff: the patch reads {reference}, which is not there")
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
        elif kind == "insert":
            name, pin, load, load_pin = arguments
            cells[plain(name)][1][pin] = cells[plain(load)][1][load_pin]
            cells[plain(load)][1][load_pin] = net_of(f"pin:{name}:Y")
        elif kind == "drive":
            old, new = net_of(arguments[0]), net_of(arguments[1])
            driver = plain(arguments[0].split(":")[1]), arguments[0].split(":")[2]
            for name, (master, pins) in cells.items():
                for pin, net in pins.items():
                    if net == old and (name, pin) != driver:
                        pins[pin] = new
            if old in base.outputs:
                assigns[old] = new
        elif kind == "port":
            assigns[arguments[0]] = net_of(arguments[1])
        elif kind == "remove":
            del cells[plain(arguments[0])]
        else:
            raise SystemExit(f"eco_diff: unknown record {kind}")
    return cells, assigns


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def write_netlist(path, base_path, cells, assigns, outputs):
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
        for port, net in sorted(assigns.items()):
            net = f"{net} " if net.startswith("\\") else net
            handle.write(f" assign {port} = {net};\n")
        handle.write("endmodule\n")


def prove(work, eco_path, patched_path, liberty, threads):
    """Register by register proof of the patched netlist against the ECO netlist: the
    registers, and the output ports and macro or lane pins (INSTANCE.PIN), that differ,
    or an error for want of an answer."""
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
    from equivalence import without_port
    work = Path(work).resolve()
    (work / "in").mkdir(parents=True, exist_ok=True)
    for source, name in ((eco_path, "golden.v"), (patched_path, "candidate.v")):
        (work / "in" / name).write_text(without_port(Path(source).read_text(), "scan_out"))
    report = work / "report.json"
    if report.exists():
        report.unlink()
    job = [
        "input_paths: [in/golden.v, in/candidate.v]",
        "verilog_design1_top: prf_top",
        "verilog_design2_top: prf_top",
        "liberty_files: [" + ", ".join(f"'{Path(lib).resolve()}'" for lib in liberty) + "]",
        "ignored_cells: [TAPCELL_ASAP7_75t_L]",
        "registers: paired",
        "clock: [clk, axi_clk]",
        # Two clocks: eqcheck gives no answer under its pulse rule
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {threads}",
        "budget_wall_s: 1800",
        "max_reported_differences: 4000",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    (work / "eqcheck.out").write_text(result.stdout)
    if result.returncode == 0:
        return set(), set()
    if result.returncode != 1 or not report.exists():
        raise SystemExit(f"eco_diff: the proof gave no answer (eqcheck exit {result.returncode}, {work})")
    differences = (json.loads(report.read_text()).get("comparison") or {}).get("differences") or []
    registers, ports = set(), set()
    for difference in differences:
        point = str(difference.get("golden"))
        if point.endswith(":data"):
            registers.add(point[:-len(":data")])
        else:
            ports.add(point)
    if not differences:
        raise SystemExit(f"eco_diff: the proof found a difference but named none ({work})")
    return registers, ports


def present_instances(path):
    """Instance names of the routed database, from its netlist."""
    names = set()
    pattern = re.compile(r"^\s*\w+\s+(\\\S+|[\w$]+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="the netlist of the routed base database (with --prove-only, the netlist to prove)")
    parser.add_argument("--eco", required=True, help="the ECO revision's synthesized netlist")
    parser.add_argument("--layout", help="netlist written from the routed base database")
    parser.add_argument("--liberty", nargs="+", help="standard cell Liberty, one threshold voltage")
    parser.add_argument("--prefix", help="name prefix of new cells")
    parser.add_argument("--out", required=True, help="patch file")
    parser.add_argument("--proof-liberty", nargs="+", help="Liberty of every cell of the routed base, for the proof")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--prove-only", action="store_true",
                        help="prove the --base netlist against the --eco netlist register by register, and patch nothing")
    arguments = parser.parse_args()
    if arguments.prove_only:
        registers, ports = prove(Path(arguments.out).parent, arguments.eco, arguments.base,
                                 arguments.proof_liberty, arguments.threads)
        print(f"eco_diff: proof layout: {len(registers)} registers and {len(ports)} ports differ")
        for point in sorted(registers | ports):
            print(f"eco_diff: differs: {point}")
        sys.exit(1 if registers or ports else 0)
    for name in ("layout", "liberty", "prefix", "proof_liberty"):
        if getattr(arguments, name) is None:
            parser.error(f"--{name.replace('_', '-')} is required to make a patch")

    library = read_liberty([Path(path) for path in arguments.liberty])
    patch = Patch(Netlist(arguments.base, library), Netlist(arguments.eco, library),
                  present_instances(arguments.layout), arguments.prefix)
    changed = patch.build()

    # Proof, and fresh cones for whatever it finds wrong, then proof again
    proof_liberty = arguments.proof_liberty or arguments.liberty
    work = Path(arguments.out).parent / "proof"
    def attempt(name):
        cells, assigns = apply_records(patch.base, patch.records)
        work.mkdir(parents=True, exist_ok=True)
        patched = work / f"patched_{name}.v"
        write_netlist(patched, arguments.base, cells, assigns, patch.base.outputs)
        registers, ports = prove(work / f"attempt_{name}", arguments.eco, patched, proof_liberty, arguments.threads)
        print(f"eco_diff: proof {name}: {len(registers)} registers and {len(ports)} ports differ")
        return cells, registers, ports

    cells, registers, ports = attempt("patch")
    new_gates_before = len(patch.new_gates)
    if registers or ports:
        # The endpoints found wrong take fresh cones. A fresh cone may read
        # the patch's own nets that also feed right endpoints, but not all of
        # them can be right: the search finds how many of them, nearest the
        # endpoints first, must be copied as well, so that the proof holds
        records = list(patch.records)
        implemented, new_gates = dict(patch.implemented), dict(patch.new_gates)
        wrong = set()
        for key, net in patch.eco.endpoints().items():
            kind, *where = key.split(":")
            if (kind == "port" and where[0] in ports) or (kind == "pin" and (where[0] in registers or f"{where[0]}.{where[1]}" in ports)):
                wrong |= patch.cone(net)
        doubtful = sorted(wrong, key=lambda net: (-patch.eco_sim.level[net], net))

        def fresh_with(count):
            patch.records = list(records)
            patch.implemented, patch.new_gates = dict(implemented), dict(new_gates)
            patch.fresh_gates = []
            patch.distrusted = set(doubtful[:count])
            patch.refresh(registers, ports, cells)
            _, still_registers, still_ports = attempt(f"fresh_{count}")
            return not still_registers and not still_ports

        low, high = -1, len(doubtful)
        while high - low > 1:
            middle = (low + high) // 2
            if fresh_with(middle):
                high = middle
            else:
                low = middle
        if not fresh_with(high):
            raise SystemExit("eco_diff: the patch with fresh cones still differs from the ECO netlist")
        print(f"eco_diff: fresh cones for {', '.join(sorted(registers | ports))}, "
              f"the {high} of their {len(doubtful)} cone nets nearest them copied: {len(patch.fresh_gates)} gates")

    summary = (f"{len(patch.new_registers)} new registers, {len(patch.removed_registers)} removed, "
               f"{len(patch.substituted)} base nets driven anew, {len(patch.new_gates)} new gates, "
               f"{len(patch.fresh_gates)} gates in fresh cones, "
               f"{len(patch.new_gates) - new_gates_before} more gates that fresh cones read, "
               f"{len(changed)} endpoints set again")
    with open(arguments.out, "w") as handle:
        handle.write(f"# {summary}\n")
        for key in changed:
            handle.write(f"# endpoint {key}\n")
        handle.write("\n".join(patch.records) + "\n")
    print(f"eco_diff: {summary}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
