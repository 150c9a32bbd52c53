"""Proves registers' next states equal in two netlists with binary decision diagrams.

Both netlists are flat gate-level Verilog of the kit's cells. For every
register whose name matches a pattern, the cone of its D pin is built back to
register outputs and ports, as a BDD in each netlist, and the two must be the
same function. Leaves are matched by name, so a register output stands for
the same variable in both. An exclusive-OR tree has a BDD of linear size in
any variable order, however the tree is grouped.
"""

import argparse
import fnmatch
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_models import cell_blocks, parse_group, read_text, to_verilog, attribute, groups, TOKEN  # noqa: E402

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
REGISTER = re.compile(r"^(DFF|SDF)")


# BINARY DECISION DIAGRAMS
class Manager:
    def __init__(self):
        self.nodes = [(None, 0, 0), (None, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.order = {}

    def variable(self, name):
        if name not in self.order:
            self.order[name] = len(self.order)
        return self.make(self.order[name], 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        if key not in self.unique:
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def apply(self, operation, left, right):
        if left <= 1 and right <= 1:
            return operation(left, right)
        key = (operation, left, right)
        if key in self.cache:
            return self.cache[key]
        left_level = self.nodes[left][0] if left > 1 else 1 << 30
        right_level = self.nodes[right][0] if right > 1 else 1 << 30
        level = min(left_level, right_level)
        left_low, left_high = (self.nodes[left][1:]) if left_level == level else (left, left)
        right_low, right_high = (self.nodes[right][1:]) if right_level == level else (right, right)
        result = self.make(level, self.apply(operation, left_low, right_low),
                           self.apply(operation, left_high, right_high))
        self.cache[key] = result
        return result


AND = lambda a, b: a & b  # noqa: E731
OR = lambda a, b: a | b  # noqa: E731
XOR = lambda a, b: a ^ b  # noqa: E731


class Function:
    def __init__(self, manager, node):
        self.manager = manager
        self.node = node

    def __and__(self, other):
        return Function(self.manager, self.manager.apply(AND, self.node, other.node))

    def __or__(self, other):
        return Function(self.manager, self.manager.apply(OR, self.node, other.node))

    def __xor__(self, other):
        return Function(self.manager, self.manager.apply(XOR, self.node, other.node))

    def __invert__(self):
        return Function(self.manager, self.manager.apply(XOR, self.node, 1))


# CELL FUNCTIONS
def cell_functions(liberty_paths, wanted):
    functions = {}
    for path in liberty_paths:
        text = read_text(path)
        for name, block in cell_blocks(text, wanted - set(functions)).items():
            nodes, _ = parse_group([token for token in TOKEN.findall(block)])
            pins = {}
            for pin in groups({"children": nodes}, "pin"):
                direction = attribute(pin, "direction")
                function = attribute(pin, "function")
                if direction == "output" and function and not function.strip('"').startswith("I"):
                    pins[pin["args"][0].strip('"')] = function
            inputs = [pin["args"][0].strip('"') for pin in groups({"children": nodes}, "pin")
                      if attribute(pin, "direction") == "input"]
            functions[name] = {output: to_verilog(function, set(inputs)) for output, function in pins.items()}
    return functions


# NETLISTS
def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
    return cells


class Cones:
    def __init__(self, cells, functions, manager):
        self.cells = cells
        self.functions = functions
        self.manager = manager
        self.drivers = {}
        for name, (master, pins) in cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if net and (pin in outputs or (REGISTER.match(master) and pin in ("QN", "Q"))):
                    self.drivers[net] = (name, pin)
        self.memo = {}

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'h0"):
            return Function(self.manager, 0)
        if net in ("1'b1", "1'h1"):
            return Function(self.manager, 1)
        driver = self.drivers.get(net)
        if driver is None:
            result = Function(self.manager, self.manager.variable("port " + net.lstrip("\\")))
        else:
            name, pin = driver
            master, pins = self.cells[name]
            if REGISTER.match(master):
                result = Function(self.manager, self.manager.variable(register_key(name) + "/" + pin))
            else:
                expression = self.functions[master][pin]
                names = {input_pin: self.net(input_net) for input_pin, input_net in pins.items()
                         if input_pin not in self.functions[master]}
                result = evaluate(expression, names, self.manager)
        self.memo[net] = result
        return result


def evaluate(expression, names, manager):
    python = expression.replace("1'b0", "ZERO").replace("1'b1", "ONE")
    scope = dict(names)
    scope["ZERO"] = Function(manager, 0)
    scope["ONE"] = Function(manager, 1)
    return eval(python, {"__builtins__": {}}, scope)


def register_key(name):
    return re.sub(r"\$.*", "", name)


def registers(cells, patterns):
    found = {}
    for name, (master, pins) in cells.items():
        if REGISTER.match(master):
            key = register_key(name)
            if any(fnmatch.fnmatchcase(key, pattern) for pattern in patterns):
                found[key] = pins["D"]
    return found


# The synthesised netlist gets one exclusive-NOR of a register's cone turned
# into the exclusive-OR of the same drive, which the comparison must catch.
def self_test(final, synth, final_registers, synth_registers, functions):
    bad = dict(synth)
    manager = Manager()
    cones = Cones(bad, functions, manager)
    for name in sorted(synth_registers):
        cones.net(synth_registers[name])
        for cell in sorted(cones.cells):
            master, pins = bad[cell]
            if master.startswith("XNOR2") and pins.get("Y") in cones.memo:
                bad[cell] = (master.replace("XNOR2", "XOR2"), pins)
                manager = Manager()
                bad_cones = Cones(bad, functions, manager)
                final_cones = Cones(final, functions, manager)
                if bad_cones.net(synth_registers[name]).node == final_cones.net(final_registers[name]).node:
                    sys.exit(f"FAIL  self-test: {cell} made an exclusive-OR, and {name} still compares equal")
                print(f"self-test: {cell} made an exclusive-OR, {name} differs as it must")
                return
    sys.exit("FAIL  self-test: no exclusive-NOR in any cone")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="layout netlist")
    parser.add_argument("--synth", required=True, help="synthesised netlist")
    parser.add_argument("--registers", nargs="+", required=True, help="register name patterns, * as wildcard")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--self-test", action="store_true",
                        help="first show that an exclusive-NOR turned into an exclusive-OR is caught")
    args = parser.parse_args()

    final = read_netlist(args.final)
    synth = read_netlist(args.synth)
    masters = {master for master, _ in list(final.values()) + list(synth.values())}
    functions = cell_functions(args.liberty, masters)
    missing = sorted(master for master in masters
                     if master not in functions and not master.startswith(("fake", "TAPCELL", "FILLER", "DECAP")))
    if missing:
        sys.exit(f"FAIL  no Liberty function for {', '.join(missing)}")

    final_registers = registers(final, args.registers)
    synth_registers = registers(synth, args.registers)
    if not final_registers:
        sys.exit("FAIL  no register matches " + " ".join(args.registers))
    only = sorted(set(final_registers) ^ set(synth_registers))
    if only:
        sys.exit(f"FAIL  {len(only)} registers are in one netlist only: {', '.join(only[:5])}")

    if args.self_test:
        self_test(final, synth, final_registers, synth_registers, functions)

    manager = Manager()
    final_cones = Cones(final, functions, manager)
    synth_cones = Cones(synth, functions, manager)
    differ = []
    for name in sorted(final_registers):
        if final_cones.net(final_registers[name]).node != synth_cones.net(synth_registers[name]).node:
            differ.append(name)
    for name in differ:
        print(f"differs  {name}")
    print(f"{len(final_registers) - len(differ)} of {len(final_registers)} registers have the same next state,"
          f" {len(manager.nodes)} BDD nodes")
    if differ:
        sys.exit(f"FAIL  {len(differ)} registers differ")
    print("PASS")


if __name__ == "__main__":
    main()
