#!/usr/bin/env python3
"""Zero-delay simulation models of the kit's standard cells, from the Liberty functions."""

import argparse
import gzip
import os
import re
import sys

KIT_LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
VTS = ("LVT", "RVT", "SLVT")
GROUPS = ("SEQ", "INVBUF", "AO", "OA", "SIMPLE")

# Cells with no function of their own
PHYSICAL_CELLS = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")

# The clock gate is a statetable in Liberty; its model is written by hand
HAND_MODELS = ("ICG",)


def liberty_files():
    files = []
    for vt in VTS:
        for group in GROUPS:
            matches = sorted(name for name in os.listdir(KIT_LIB_DIR)
                             if name.startswith(f"asap7sc7p5t_{group}_{vt}_TT_nldm"))
            if not matches:
                sys.exit(f"cell_models: no {group} {vt} Liberty in {KIT_LIB_DIR}")
            files.append(os.path.join(KIT_LIB_DIR, matches[0]))
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_cells(path):
    """Pins, directions, functions and flop groups of every cell in one file."""
    cells = {}
    text = read_text(path)
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        start = match.end()
        following = text.find("\n  cell (", start)
        body = text[start:following if following > 0 else len(text)]
        cell = {"pins": [], "functions": {}, "flops": []}
        starts = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M))
        for index, pin in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
            pin_body = body[pin.end():end]
            direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
            cell["pins"].append((pin.group(1), direction.group(1) if direction else "input"))
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if function and direction and direction.group(1) == "output":
                cell["functions"][pin.group(1)] = function.group(1)
        for flop in re.finditer(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body):
            clocked = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop.group(3))
            following_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3))
            cell["flops"].append((flop.group(1), flop.group(2), clocked.group(1), following_state.group(1)))
        cells[name] = cell
    return cells


TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def to_verilog(expression):
    """Liberty Boolean expression to a Verilog expression."""
    tokens = [(word, symbol) for word, symbol in TOKEN.findall(expression) if word or symbol.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        word, symbol = take()
        if symbol == "!":
            result = f"~{primary()}"
        elif symbol == "(":
            result = f"({disjunction()})"
            take()
        elif word in ("0", "1"):
            result = f"1'b{word}"
        elif word:
            result = word
        else:
            raise ValueError(f"unexpected '{symbol}' in {expression}")
        while peek()[1] == "'":
            take()
            result = f"~{result}"
        return result

    def conjunction():
        terms = [primary()]
        while True:
            word, symbol = peek()
            if symbol in ("*", "&"):
                take()
                terms.append(primary())
            elif word or symbol in ("!", "("):
                terms.append(primary())
            else:
                return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek()[1] == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(terms)

    def disjunction():
        terms = [exclusive()]
        while peek()[1] in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {expression}")
    return result


def module_text(name, cell, zero_start=False):
    """One cell's model. With zero_start each flop starts holding the state
    that a 0 on every data input would load, so that a register that is
    never loaded reads 0 (QN 1), as a zero-initialised RTL register does."""
    ports = [pin for pin, _ in cell["pins"]]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin, direction in cell["pins"]:
        lines.append(f"  {direction} {pin};")
    for state, complement, clocked, following_state in cell["flops"]:
        clock = to_verilog(clocked)
        if zero_start:
            start = re.sub(r"\b(?!1'b)[A-Za-z_]\w*\b", "1'b0", to_verilog(following_state))
            lines.append(f"  reg {state} = {start};")
        else:
            lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        edge = f"negedge {clock[1:]}" if clock.startswith("~") else f"posedge {clock}"
        lines.append(f"  always @({edge}) {state} <= {to_verilog(following_state)};")
    for pin, function in cell["functions"].items():
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(path, zero_start=False):
    cells = {}
    for library in liberty_files():
        cells.update(read_cells(library))
    written = 0
    with open(path, "w") as handle:
        handle.write("// Generated from the kit's Liberty functions\n")
        handle.write("/* verilator lint_off DECLFILENAME */\n/* verilator lint_off UNUSEDSIGNAL */\n")
        for name in sorted(cells):
            cell = cells[name]
            if name.startswith(HAND_MODELS):
                continue
            if not cell["functions"] and not PHYSICAL_CELLS.match(name):
                continue
            handle.write(module_text(name, cell, zero_start) + "\n\n")
            written += 1
    return written


def strip_physical(source, destination):
    """Copy of a netlist without fill, tap and decap instances."""
    kept = 0
    dropped = 0
    pattern = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)\s+\S+\s*\(\s*\)\s*;\s*$")
    with open(source) as reader, open(destination, "w") as writer:
        for line in reader:
            if pattern.match(line):
                dropped += 1
                continue
            writer.write(line)
            kept += 1
    return dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    arguments = parser.parse_args()
    count = write_models(arguments.output)
    print(f"{count} cell models in {arguments.output}")


if __name__ == "__main__":
    main()
