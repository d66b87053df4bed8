#!/usr/bin/env python3
"""ECO 1 gate patch for the routed base: its gate netlist and its cut.

The base's read arbitration stays, fed with the ports that still contend
under the new order in place of the valid ports, so that the base picks the
winners' bank ports and rows as before. The patch computes the contending
ports from the tags' bank bits, the valid bits and the loss bits, and the
replay and the loss bits' next state. It reads base nets that already hold
the match of two ports' banks, which the base keeps for every pair, or else
the comparison of one bank bit wherever the base has one.

Writes a gate netlist and a cut file for flow/eco_gates.py.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from eco_netlist import Netlist, read_liberty  # noqa: E402

PORTS = 8
FLAVOUR = "_ASAP7_75t_R"


def flop_named(base, prefix):
    """The base register whose name starts with prefix and a synthesis suffix."""
    found = [name for name in base.cells if name.startswith(prefix + "$")]
    if len(found) != 1:
        raise SystemExit(f"arb_gates: {len(found)} base registers named {prefix}")
    return found[0]


def output_net(base, name):
    for pin, net in base.cells[name][1].items():
        if base.driver.get(net) == (name, pin):
            return pin, net
    raise SystemExit(f"arb_gates: {name} drives no net")


class Patch:
    def __init__(self):
        self.cells = []
        self.wires = []
        self.inputs = {}
        self.outputs = {}
        self.count = 0

    def input(self, name, reference):
        self.inputs[name] = reference
        return name

    def gate(self, master, **pins):
        self.count += 1
        net = f"n{self.count}"
        output = "Y"
        self.wires.append(net)
        self.cells.append((master + FLAVOUR, f"g{self.count}", {**pins, output: net}))
        return net

    def flop(self, name, data, master="DFFHQNx1"):
        self.count += 1
        net = f"n{self.count}"
        self.wires.append(net)
        self.cells.append((master + FLAVOUR, name, {"CLK": "clk", "D": data, "QN": net}))
        return net

    def output(self, name, net, reference):
        self.outputs[name] = (net, reference)

    def write(self, path):
        names = list(self.inputs) + ["clk"] + list(self.outputs)
        lines = [f"module prf_eco1_arb ({', '.join(names)});"]
        lines += [f"  input {name};" for name in list(self.inputs) + ["clk"]]
        lines += [f"  output {name};" for name in self.outputs]
        for net in self.wires:
            lines.append(f"  wire {net};")
        for master, name, pins in self.cells:
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            identifier = name if re.fullmatch(r"\w+", name) else f"\\{name} "
            lines.append(f"  {master} {identifier}({connections});")
        for name, (net, _) in self.outputs.items():
            lines.append(f"  assign {name} = {net};")
        lines.append("endmodule")
        Path(path).write_text("\n".join(lines) + "\n")

    def write_cut(self, path, source):
        lines = [f"# ECO 1 cut, written by eco/eco1/arb_gates.py from {source}",
                 "# input PORT REFERENCE | output PORT REFERENCE_OF_THE_BASE_NET | output PORT load:INSTANCE:PIN"]
        for name, reference in self.inputs.items():
            lines.append(f"input {name} {reference}")
        lines.append("input clk port:clk")
        for name, (_, reference) in self.outputs.items():
            lines.append(f"output {name} {reference}")
        Path(path).write_text("\n".join(lines) + "\n")


def support(base, net, limit=12):
    """Registers that a base net reads through gates, or None past limit gates."""
    leaves, seen, waiting = set(), set(), [net]
    while waiting:
        current = waiting.pop()
        gate = base.gate(current)
        if gate is None:
            driver = base.driver.get(current)
            leaves.add(driver[0] if driver else current)
            continue
        if gate in seen:
            continue
        seen.add(gate)
        if len(seen) > limit:
            return None
        waiting.extend(base.gate_inputs(gate))
    return leaves


def evaluate(base, net, values):
    """Value of a base net from values of the nets at its leaves."""
    if net in values:
        return values[net]
    gate = base.gate(net)
    cell, pins = base.cell(gate)
    inputs = {pin: evaluate(base, pins[pin], values) for pin in cell["inputs"]}
    for pin, function in cell["functions"].items():
        if pins.get(pin) == net:
            return function(inputs) & 1
    raise SystemExit(f"arb_gates: no function for {net}")


def xnor_nets(base, tag_nets):
    """Base nets equal to the XNOR of one bank bit of two ports: {(i, p, bit): reference}."""
    loads = {}
    for name, (master, pins) in base.cells.items():
        for pin, net in pins.items():
            if base.driver.get(net) != (name, pin):
                loads.setdefault(net, []).append(name)
    owner = {base.driver[net][0]: key for key, net in tag_nets.items()}
    found = {}
    frontier = set(tag_nets.values())
    for _ in range(6):
        following = set()
        for net in frontier:
            for name in loads.get(net, ()):
                if not base.is_gate(name):
                    continue
                pin, output = output_net(base, name)
                following.add(output)
                leaves = support(base, output)
                if leaves is None or len(leaves) != 2 or not leaves <= owner.keys():
                    continue
                first, second = sorted(owner[leaf] for leaf in leaves)
                if first[1] != second[1] or first[0] == second[0]:
                    continue
                table = [evaluate(base, output, {tag_nets[first]: a, tag_nets[second]: b}) for a in (0, 1) for b in (0, 1)]
                key = (first[0], second[0], first[1])
                if table == [1, 0, 0, 1] and key not in found:
                    found[key] = f"pin:{name}:{pin}"
        frontier = following
    return found


def match_nets(base, tag_nets):
    """Base nets equal to the bank match of two ports, both bits at once:
    {(i, p): reference}. The base keeps one for every pair of ports."""
    loads = {}
    for name, (master, pins) in base.cells.items():
        for pin, net in pins.items():
            if base.driver.get(net) != (name, pin):
                loads.setdefault(net, []).append(name)
    owner = {base.driver[net][0]: key for key, net in tag_nets.items()}
    found = {}
    frontier = set(tag_nets.values())
    for _ in range(6):
        following = set()
        for net in frontier:
            for name in loads.get(net, ()):
                if not base.is_gate(name):
                    continue
                pin, output = output_net(base, name)
                following.add(output)
                leaves = support(base, output)
                if leaves is None or len(leaves) != 4 or not leaves <= owner.keys():
                    continue
                keys = sorted(owner[leaf] for leaf in leaves)
                ports = sorted({key[0] for key in keys})
                if len(ports) != 2 or [key[1] for key in keys] != [0, 1, 0, 1]:
                    continue
                i, p = ports
                table, expected = [], []
                for bits in range(16):
                    values = {tag_nets[(i, 0)]: bits & 1, tag_nets[(i, 1)]: bits >> 1 & 1,
                              tag_nets[(p, 0)]: bits >> 2 & 1, tag_nets[(p, 1)]: bits >> 3 & 1}
                    table.append(evaluate(base, output, values))
                    expected.append(int(bits & 3 == bits >> 2))
                if table == expected and (i, p) not in found:
                    found[(i, p)] = f"pin:{name}:{pin}"
        frontier = following
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty, one threshold voltage")
    parser.add_argument("--netlist", required=True, help="gate netlist to write")
    parser.add_argument("--cut", required=True, help="cut file to write")
    arguments = parser.parse_args()

    base = Netlist(arguments.base, read_liberty([Path(path) for path in arguments.liberty]))
    patch = Patch()

    def won_pin(prefix):
        """The driver of a register's data net, ahead of any buffers."""
        net = base.cells[flop_named(base, prefix)][1]["D"]
        while True:
            name, pin = base.driver[net]
            if not re.match(r"^(BUF|HB)", base.cells[name][0]):
                break
            net = base.cells[name][1]["A"]
        return f"pin:{name}:{pin}".replace("[", "\\[").replace("]", "\\]")

    # A base register's output reaches the arbitration through buffers. The
    # patch reads it where its buffer tree meets the arbitration's cone, so
    # that its gates stand beside the arbitration and not beside a far
    # register
    loads = {}
    for name, (master, pins) in base.cells.items():
        for pin, net in pins.items():
            if base.driver.get(net) != (name, pin):
                loads.setdefault(net, []).append(name)
    arbitration = [name for name in base.cells if re.match(
        r"u_read_arb\.(iss_replay|ctl_rd_en|ctl_rd_addr|read_won|read_bank_port)\[", name)]
    cone = set()
    waiting = [base.cells[name][1]["D"] for name in arbitration if "D" in base.cells[name][1]]
    while waiting:
        net = waiting.pop()
        if net in cone:
            continue
        cone.add(net)
        gate = base.gate(net)
        if gate is not None:
            waiting.extend(base.gate_inputs(gate))

    def tree_pin(prefix):
        name = flop_named(base, prefix)
        reference, net = f"pin:{name}:QN", base.cells[name][1]["QN"]
        while True:
            buffers = [load for load in loads.get(net, ()) if re.match(r"^(BUF|HB)", base.cells[load][0])
                       and base.cells[load][1]["Y"] in cone]
            if not buffers:
                break
            name = buffers[0]
            reference, net = f"pin:{name}:Y", base.cells[name][1]["Y"]
        return reference.replace("[", "\\[").replace("]", "\\]")

    def flop_pin(prefix):
        return f"pin:{flop_named(base, prefix)}:QN".replace("[", "\\[").replace("]", "\\]")

    # Base registers, all read at their inverted outputs
    valid_n = [patch.input(f"valid_n_{p}", tree_pin(f"u_read_arb.port_valid[{p}]")) for p in range(PORTS)]
    bank_n = {(p, bit): patch.input(f"bank_n_{p}_{bit}", tree_pin(f"u_read_arb.port_tag[{8 * p + bit}]"))
              for p in range(PORTS) for bit in range(2)}
    reset_n = patch.input("reset_n", tree_pin("rst"))
    tag_nets = {(p, bit): base.cells[flop_named(base, f"u_read_arb.port_tag[{8 * p + bit}]")][1]["QN"]
                for p in range(PORTS) for bit in range(2)}
    same_bit = xnor_nets(base, tag_nets)
    for (i, p, bit), reference in sorted(same_bit.items()):
        patch.input(f"same_{i}_{p}_{bit}", reference.replace("[", "\\[").replace("]", "\\]"))
    same_bank = match_nets(base, tag_nets)
    for (i, p), reference in sorted(same_bank.items()):
        patch.input(f"match_{i}_{p}", reference.replace("[", "\\[").replace("]", "\\]"))

    # Loss bits, held true so that they match the ECO's registers, and read inverted
    lost_once_d, lost_twice_d = [None] * PORTS, [None] * PORTS
    # Each loss bit drives about fifteen gates of the pairs
    lost_once_n = [patch.flop(f"u_read_arb.lost_once[{p}]$_SDFF_PP0_", f"lost_once_d_{p}", "DFFHQNx3")
                   for p in range(PORTS)]
    lost_twice_n = [patch.flop(f"u_read_arb.lost_twice[{p}]$_SDFF_PP0_", f"lost_twice_d_{p}", "DFFHQNx3")
                    for p in range(PORTS)]
    reverse_n = patch.flop("u_read_arb.reverse_order$_SDFF_PP0_", "reverse_d")

    # True values where a gate needs them
    valid = [patch.gate("INVx2", A=net) for net in valid_n]
    lost_once = [patch.gate("INVx3", A=net) for net in lost_once_n]
    reverse = patch.gate("INVx4", A=reverse_n)
    # The reset register drives the whole top: the patch takes one load of it
    reset = patch.gate("INVx3", A=reset_n)
    reset_n = patch.gate("INVx4", A=reset)
    # Lost twice with the order not reversed
    twice_forward = [patch.gate("NOR2x2", A=lost_twice_n[p], B=reverse) for p in range(PORTS)]

    # Valid pairs on one bank, and which of each pair goes first
    terms = {p: [] for p in range(PORTS)}
    for p in range(1, PORTS):
        for i in range(p):
            if (i, p) in same_bank:
                pair = patch.gate("AND3x2", A=f"match_{i}_{p}", B=valid[i], C=valid[p])
            else:
                same = []
                for bit in range(2):
                    if (i, p, bit) in same_bit:
                        same.append(f"same_{i}_{p}_{bit}")
                    else:
                        same.append(patch.gate("XNOR2x1", A=bank_n[(i, bit)], B=bank_n[(p, bit)]))
                pair = patch.gate("AND4x2", A=same[0], B=same[1], C=valid[i], D=valid[p])
            # i goes first unless p has more losses, or both two and reversed
            i_first = patch.gate("OA22x2", A1=lost_twice_n[p], A2=twice_forward[i], B1=lost_once_n[p], B2=lost_once[i])
            p_first = patch.gate("INVx1", A=i_first)
            terms[p].append((pair, i_first))
            terms[i].append((pair, p_first))

    # Two or more ahead, a pair of terms at a time; the contending ports
    contending_n = []
    for p in range(PORTS):
        groups = []
        for k in (0, 2, 4):
            (a, sa), (b, sb) = terms[p][k], terms[p][k + 1]
            one = patch.gate("AO22x1", A1=a, A2=sa, B1=b, B2=sb)
            two = patch.gate("AND4x1", A=a, B=sa, C=b, D=sb)
            groups.append((one, two))
        (one_a, two_a), (one_b, two_b), (one_c, two_c) = groups
        two_ab = patch.gate("AO211x2", A1=one_a, A2=one_b, B=two_a, C=two_b)
        one_ab = patch.gate("OR2x2", A=one_a, B=one_b)
        two_abc = patch.gate("AO211x2", A1=one_ab, A2=one_c, B=two_ab, C=two_c)
        one_abc = patch.gate("OR2x2", A=one_ab, B=one_c)
        last, last_first = terms[p][6]
        behind_two = patch.gate("AO31x2", A1=last, A2=last_first, A3=one_abc, B=two_abc)
        contending_n.append(patch.gate("OR2x4", A=valid_n[p], B=behind_two))

    # Replay, and the loss bits' next state, from the base's winners: a
    # winner clears them, a loser counts up, an idle port keeps them, reset
    # clears them
    for p in range(PORTS):
        patch.output(f"contending_n_{p}", contending_n[p], flop_pin(f"u_read_arb.port_valid[{p}]"))
        won = patch.input(f"won_{p}", won_pin(f"u_read_arb.read_won[{p}]"))
        replay = patch.gate("NOR2x1", A=valid_n[p], B=won)
        patch.output(f"replay_{p}", replay,
                     "load:" + flop_named(base, f"u_read_arb.iss_replay[{p}]").replace("[", "\\[").replace("]", "\\]") + ":D")
        lost_once_d[p] = patch.gate("AO32x1", A1=reset_n, A2=lost_once[p], A3=valid_n[p], B1=reset_n, B2=replay)
        neither = patch.gate("OA21x2", A1=valid_n[p], A2=lost_once_n[p], B=lost_twice_n[p])
        lost_twice_d[p] = patch.gate("NOR3x1", A=reset, B=won, C=neither)
    reverse_next = patch.gate("AND2x2", A=reverse_n, B=reset_n)

    # The flops' data nets
    renamed = {f"lost_once_d_{p}": lost_once_d[p] for p in range(PORTS)}
    renamed.update({f"lost_twice_d_{p}": lost_twice_d[p] for p in range(PORTS)})
    renamed["reverse_d"] = reverse_next
    patch.cells = [(master, name, {pin: renamed.get(net, net) for pin, net in pins.items()})
                   for master, name, pins in patch.cells]

    patch.write(arguments.netlist)
    patch.write_cut(arguments.cut, arguments.base)
    gates = sum(1 for master, _, _ in patch.cells if not master.startswith("DFF"))
    flops = len(patch.cells) - gates
    print(f"arb_gates: {gates} gates and {flops} flops; {len(same_bank)} bank matches and "
          f"{len(same_bit)} bank bit comparisons read from the base")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
