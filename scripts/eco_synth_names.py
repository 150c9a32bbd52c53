"""Gives the ECO's synthesis the frozen netlist's names for its unnamed registers.

Yosys numbers the registers that it leaves unnamed in the order in which it
creates cells, so added logic shifts their numbers, and the equivalence check
then cannot pair them with the frozen layout's. The unnamed registers of both
netlists are paired in numeric order. Each pair must read the same named
registers and feed the same named registers, or the script fails. Any other
object of the ECO netlist that holds a taken name is renamed out of the way.
"""

import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
UNNAMED = re.compile(r"_(\d+)_")


def read(path):
    text = open(path).read()
    cells = {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
    return text, cells


def register_name(name):
    return re.sub(r"\$.*", "", name.lstrip("\\"))


def signatures(cells):
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)

    def is_register(name):
        return cells[name][0].startswith("DFF")

    def walk(start, forward):
        found = set()
        seen = set()
        stack = [start]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            steps = loads.get(net, []) if forward else [drivers[net]] if net in drivers else []
            for cell in steps:
                if is_register(cell):
                    found.add(register_name(cell))
                    continue
                for pin, other in cells[cell][1].items():
                    if other and (pin in OUTPUTS) == forward:
                        stack.append(other)
        return tuple(sorted(found))

    result = {}
    for name, (master, pins) in cells.items():
        if master.startswith("DFF") and UNNAMED.fullmatch(name):
            result[name] = (walk(pins["D"], False), walk(pins["QN"], True))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesised netlist of the frozen design")
    parser.add_argument("--synth", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, frozen_cells = read(args.frozen)
    text, synth_cells = read(args.synth)
    frozen = signatures(frozen_cells)
    synth = signatures(synth_cells)
    order = lambda name: int(UNNAMED.fullmatch(name).group(1))
    frozen_names = sorted(frozen, key=order)
    synth_names = sorted(synth, key=order)
    if len(frozen_names) != len(synth_names):
        sys.exit(f"eco names: {len(frozen_names)} unnamed registers in the frozen netlist, {len(synth_names)} in the ECO's")

    mapping = {}
    for old, new in zip(synth_names, frozen_names):
        if synth[old] != frozen[new]:
            sys.exit(f"eco names: {old} of the ECO's netlist and {new} of the frozen one read or feed different registers")
        mapping[old] = new

    # Names taken by the pairing are freed in the ECO netlist first
    identifiers = set(re.findall(r"(?<![\\\w$])_\d+_(?![\w$])", text))
    for new in set(mapping.values()):
        if new in identifiers and new not in mapping:
            mapping[new] = f"_eco{new[1:]}"

    pattern = re.compile(r"(?<![\\\w$])(" + "|".join(re.escape(name) for name in mapping) + r")(?![\w$])")
    renamed = pattern.sub(lambda match: mapping[match.group(1)], text) if mapping else text
    with open(args.out, "w") as handle:
        handle.write(renamed)
    paired = len(frozen_names)
    print(f"eco names: {paired} unnamed registers paired, {len(mapping) - paired} other names moved aside")


if __name__ == "__main__":
    main()
