#!/usr/bin/env python3
"""Netlist change of the register port ECO.

Compares the flattened synthesis netlists of the frozen and the patched RTL
by function, since synthesis restructures a changed module anew. Both are
simulated together on random words: primary inputs, register and latch
outputs and SRAM outputs take the same values in both, by name. Every
register and SRAM input and every primary output is a point. A point that
only the patched netlist has belongs to a new register, and a point whose
value differs is rewired. For each such point the patched netlist's cone is
followed back until it reaches a net whose value some frozen net has; the
cells passed on the way are the cells to add, and the frozen nets reached are
the existing signals that they take.
"""

import argparse
import json
import random
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1


def block_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    index = start
    while depth:
        next_open = text.find("{", index)
        next_close = text.find("}", index)
        if next_open != -1 and next_open < next_close:
            depth += 1
            index = next_open + 1
        else:
            depth -= 1
            index = next_close + 1
    return index


def read_liberty(path):
    """Output functions of combinational cells, and the names of the others."""
    functions = {}
    sequential = set()
    text = open(path).read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = text[match.end():block_end(text, match.end())]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            sequential.add(name)
            continue
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():block_end(body, pin.end())]
            function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
            if function:
                pins[pin.group(1)] = function.group(1)
        functions[name] = pins
    if not functions:
        sys.exit(f"regport_derive: no cell read from {path}")
    return functions, sequential


def compile_function(expression):
    """Turn a Liberty function into Python over integers of WIDTH bits."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^]|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            text = f"(~{primary()} & MASK)"
        elif token == "(":
            text = parse_or()
            take()
        elif token == "0":
            text = "0"
        elif token == "1":
            text = "MASK"
        else:
            text = f"v['{token}']"
        while peek() == "'":
            take()
            text = f"(~{text} & MASK)"
        return text

    def parse_and():
        text = primary()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            text = f"({text} & {primary()})"
        return text

    def parse_xor():
        text = parse_and()
        while peek() == "^":
            take()
            text = f"({text} ^ {parse_and()})"
        return text

    def parse_or():
        text = parse_xor()
        while peek() in ("+", "|"):
            take()
            text = f"({text} | {parse_xor()})"
        return text

    code = parse_or()
    return eval(f"lambda v: {code}", {"MASK": MASK})


def read_blif(path):
    """Gates of a flattened netlist as (type, name, {pin: net})."""
    gates = []
    constants = {}
    inputs = []
    outputs = []
    lines = open(path).read().replace("\\\n", " ").split("\n")
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == ".inputs":
            inputs.extend(words[1:])
        elif words[0] == ".outputs":
            outputs.extend(words[1:])
        elif words[0] in (".gate", ".subckt"):
            pins = dict(word.split("=", 1) for word in words[2:])
            gates.append([words[1], None, pins])
        elif words[0] == ".cname":
            gates[-1][1] = words[1]
        elif words[0] == ".names":
            nets = words[1:]
            body = []
            while index < len(lines) and lines[index] and not lines[index].startswith("."):
                body.append(lines[index].split())
                index += 1
            if len(nets) == 1:
                constants[nets[0]] = MASK if body == [["1"]] else 0
            elif len(nets) == 2 and body == [["1", "1"]]:
                gates.append(["$buffer", None, {"A": nets[0], "Y": nets[1]}])
            else:
                sys.exit(f"regport_derive: {path}: a .names block of {nets} is not understood")
    return gates, constants, inputs, outputs


class Netlist:
    def __init__(self, path, functions, sequential):
        self.gates, constants, self.inputs, self.outputs = read_blif(path)
        self.functions = functions
        self.sequential = sequential
        self.driver = {}
        self.points = {}
        self.free = {net: "input " + net for net in self.inputs}
        for gate in self.gates:
            cell_type, name, pins = gate
            if cell_type == "$buffer":
                self.driver[pins["Y"]] = gate
                continue
            if cell_type not in functions or cell_type in sequential:
                for pin, net in pins.items():
                    if self.is_output(cell_type, pin):
                        self.free[net] = f"{name}/{pin}"
                    else:
                        self.points[f"{name}/{pin}"] = net
                continue
            for pin in functions[cell_type]:
                self.driver[pins[pin]] = gate
        for name in self.outputs:
            self.points[f"output/{name}"] = name
        self.values = dict(constants)

    def is_output(self, cell_type, pin):
        if cell_type in self.functions:
            return pin in self.functions[cell_type]
        return pin in ("Q", "Q_N", "GCLK") or pin.startswith("A_DOUT") or pin.startswith("A_BIST")

    def simulate(self):
        # Registers, SRAMs and inputs take their values by name, so that both
        # netlists see the same words
        for net, key in self.free.items():
            self.values[net] = random.Random(key).getrandbits(WIDTH)
        for net in list(self.driver):
            self.value(net)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            gate = self.driver.get(current)
            if gate is None:
                self.values[current] = random.Random("undriven " + current).getrandbits(WIDTH)
                stack.pop()
                continue
            cell_type, _, pins = gate
            sources = [pins["A"]] if cell_type == "$buffer" else \
                [net for pin, net in pins.items() if pin not in self.functions[cell_type]]
            missing = [source for source in sources if source not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if cell_type == "$buffer":
                self.values[current] = self.values[pins["A"]]
            else:
                inputs = {pin: self.values[net] for pin, net in pins.items() if pin not in self.functions[cell_type]}
                for pin, expression in self.functions[cell_type].items():
                    self.values[pins[pin]] = compile_cached(expression)(inputs)
            stack.pop()
        return self.values[net]


COMPILED = {}


def compile_cached(expression):
    if expression not in COMPILED:
        COMPILED[expression] = compile_function(expression)
    return COMPILED[expression]


def flat_name(name):
    return name.replace(".", "/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="flattened frozen synthesis (BLIF with cell names)")
    parser.add_argument("patched", help="flattened patched synthesis (BLIF with cell names)")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--change", required=True, help="change list to write (JSON)")
    parser.add_argument("--report", required=True, help="report to write (text)")
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.liberty)
    frozen = Netlist(arguments.frozen, functions, sequential)
    patched = Netlist(arguments.patched, functions, sequential)
    frozen.simulate()
    patched.simulate()
    report = [f"Frozen netlist: {len(frozen.gates)} cells, {len(frozen.points)} points; "
              f"patched: {len(patched.gates)} cells, {len(patched.points)} points; {WIDTH} random patterns"]
    print(report[0])

    # Compare the points
    problems = []
    removed = sorted(set(frozen.points) - set(patched.points))
    added = sorted(set(patched.points) - set(frozen.points))
    changed = sorted(point for point in set(frozen.points) & set(patched.points)
                     if frozen.values[frozen.points[point]] != patched.values[patched.points[point]])
    if removed:
        problems.append(f"points of the frozen netlist missing from the patched one: {removed[:10]}")
    report.append(f"Points: {len(added)} new, {len(changed)} changed, {len(removed)} removed, "
                  f"{len(set(frozen.points) & set(patched.points)) - len(changed)} unchanged")

    # Nets of the frozen netlist by value, preferring register outputs and inputs
    known = {}
    register_output = {}
    for cell_type, name, pins in frozen.gates:
        if cell_type in sequential or cell_type not in functions:
            for pin, net in pins.items():
                if frozen.is_output(cell_type, pin):
                    register_output[net] = (flat_name(name), pin)
    for net, value in frozen.values.items():
        rank = 0 if net in register_output else 1 if net in frozen.inputs else 2
        if value not in known or rank < known[value][0]:
            known[value] = (rank, net)

    # Follow each new or changed point back to known nets
    new_cells = {}
    reused = {}
    patched_register_output = {}
    for cell_type, name, pins in patched.gates:
        if cell_type in sequential or cell_type not in functions:
            for pin, net in pins.items():
                if patched.is_output(cell_type, pin):
                    patched_register_output[net] = (flat_name(name), pin, cell_type)

    def source_of(net):
        value = patched.values[net]
        if net in patched_register_output and patched_register_output[net][0] not in \
                {flat_name(name) for _, name, _ in frozen.gates if name}:
            return {"new_register": patched_register_output[net][0], "pin": patched_register_output[net][1]}
        if value in known:
            frozen_net = known[value][1]
            if frozen_net in register_output:
                instance, pin = register_output[frozen_net]
                reused[net] = f"{instance}/{pin}"
                return {"register": instance, "pin": pin}
            reused[net] = frozen_net
            return {"net": flat_name(frozen_net)}
        gate = patched.driver.get(net)
        if gate is None:
            problems.append(f"net {net} has no driver and no frozen equal")
            return {"net": flat_name(net)}
        cell_type, name, pins = gate
        if cell_type == "$buffer":
            return source_of(pins["A"])
        key = flat_name(name)
        if key not in new_cells:
            new_cells[key] = {"type": cell_type, "inputs": {}, "output": None}
            for pin, input_net in pins.items():
                if pin in functions[cell_type]:
                    new_cells[key]["output"] = {"pin": pin, "net": flat_name(input_net)}
                else:
                    new_cells[key]["inputs"][pin] = source_of(input_net)
        return {"cell": key, "pin": new_cells[key]["output"]["pin"]}

    new_registers = {}
    for point in added:
        instance, pin = point.rsplit("/", 1)
        register = new_registers.setdefault(flat_name(instance), {"pins": {}})
        register["pins"][pin] = source_of(patched.points[point])
    for cell_type, name, pins in patched.gates:
        if name and flat_name(name) in new_registers:
            new_registers[flat_name(name)]["type"] = cell_type
            new_registers[flat_name(name)]["outputs"] = {pin: flat_name(net) for pin, net in pins.items()
                                                         if patched.is_output(cell_type, pin)}
    rewired = []
    for point in changed:
        instance, pin = point.rsplit("/", 1)
        rewired.append({"instance": flat_name(instance), "pin": pin, "source": source_of(patched.points[point])})

    change = {"new_registers": new_registers, "new_cells": new_cells, "rewired": rewired}
    report.append(f"New registers: {len(new_registers)}")
    for name, register in sorted(new_registers.items()):
        report.append(f"  {name} ({register.get('type')}): {register['pins']}")
    report.append(f"New cells: {len(new_cells)}")
    for name, cell in sorted(new_cells.items()):
        report.append(f"  {name} ({cell['type']}): inputs {cell['inputs']}, output {cell['output']}")
    report.append(f"Rewired pins: {len(rewired)}")
    for item in rewired:
        report.append(f"  {item['instance']}/{item['pin']} <- {item['source']}")
    if problems:
        report.extend(f"ERROR {problem}" for problem in problems)
    with open(arguments.report, "w") as handle:
        handle.write("# Generated by eco/scripts/regport_derive.py\n")
        handle.write("\n".join(report) + "\n")
    with open(arguments.change, "w") as handle:
        json.dump(change, handle, indent=2)
    print("\n".join(report[1:]))
    if problems:
        sys.exit("regport_derive: FAIL")
    print("regport_derive: PASS")


if __name__ == "__main__":
    main()
