import argparse
import collections
import glob
import gzip
import os
import re
import sys

UNITS = [
    ("g_lane", "lane capture and FIFOs (4)"),
    ("u_aligner", "aligner and allocation table"),
    ("u_demux", "slot demux"),
    ("u_packet_credit", "packet credit"),
    ("u_packet_decoder", "packet decoder"),
    ("g_store", "packet stores (4)"),
    ("u_pixel_credit", "pixel credit"),
    ("u_unpacker", "pixel unpacker"),
    ("u_funnel", "pixel funnel"),
    ("u_crc", "frame CRC"),
    ("g_ring", "delay rings (4)"),
    ("u_output", "output stage"),
    ("u_events", "event queue"),
    ("u_core_regs", "core registers"),
    ("u_ahb_regs", "AHB registers"),
    ("u_core_reset", "core reset synchronizer"),
    ("u_hclk_mux", "hclk scan mux"),
]
UNIT_ORDER = {unit: index for index, (unit, _) in enumerate(UNITS)}
MACRO = re.compile(r"fake(ram|regfile)")

TOKEN = re.compile(
    r"\\\S+(?:\s*\[\d+(?::\d+)?\])?"
    r"|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?"
    r"|\d+'[bhd][0-9a-fA-FxXzZ_]+"
    r"|[(){},.]"
)
SELECT = re.compile(r"^(.*?)\s*\[(\d+)(?::(\d+))?\]$")


class ParseError(Exception):
    pass


# LIBERTY PIN DIRECTIONS
def read_directions(paths, wanted):
    directions = {}
    group = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)"?')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in group.finditer(text):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell = name if name in wanted and name not in directions else None
                if cell:
                    directions[cell] = {}
            elif kind:
                pin = name
            elif cell and pin and pin not in directions[cell]:
                directions[cell][pin] = direction
    missing = sorted(wanted - set(directions))
    if missing:
        raise ParseError(f"no Liberty cell for {', '.join(missing)}")
    return directions


# NETLIST
def expand(token, widths):
    match = SELECT.match(token)
    if match:
        base, high, low = match.group(1), int(match.group(2)), match.group(3)
        if low is None:
            return [f"{base}[{high}]" if not base.startswith("\\") else token]
        low = int(low)
        step = 1 if high < low else -1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if token in widths:
        high, low = widths[token]
        step = 1 if high < low else -1
        return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
    return [token]


def connection_bits(tokens, widths, where):
    bits = []
    for token in tokens:
        if token in "{},":
            continue
        if re.match(r"\d+'", token):
            bits.extend([None] * int(token.split("'")[0]))
            continue
        if token in "().":
            raise ParseError(f"{where}: unexpected '{token}' in a connection")
        bits.extend(expand(token, widths))
    return bits


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    widths = {}
    ports = set()
    cells = []
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        raise ParseError(f"{path}: the netlist does not end with endmodule")
    for statement in statements[:-1]:
        body = " ".join(statement.split())
        if not body:
            continue
        if body.startswith("module "):
            if cells or widths:
                raise ParseError(f"{path}: more than one module")
            continue
        match = re.match(r"^(wire|input|output)(?: \[(\d+):(\d+)\])? (\\\S+|[A-Za-z_][\w$]*)$", body)
        if match:
            kind, high, low, name = match.groups()
            if high is not None:
                widths[name] = (int(high), int(low))
            if kind != "wire":
                ports.add(name)
            continue
        match = re.match(r"^(\w+) (\\\S+|[A-Za-z_][\w$]*) \((.*)\)$", body)
        if not match:
            raise ParseError(f"{path}: cannot parse '{body[:120]}'")
        cell_type, name, pins_text = match.groups()
        tokens = TOKEN.findall(pins_text)
        if "".join(tokens).replace(" ", "") != pins_text.replace(" ", ""):
            raise ParseError(f"{path}: cannot tokenize the pins of {name}")
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise ParseError(f"{path}: cannot parse the pins of {name}")
            pin = tokens[index + 1]
            depth = 1
            end = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            pins[pin] = connection_bits(tokens[index + 3:end - 1], widths, name)
            index = end
        cells.append((name, cell_type, pins))
    return cells, ports


def read_stat(path):
    total = None
    types = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\d+)\s+\S+\s+cells$", line)
            if match:
                total = int(match.group(1))
                continue
            match = re.match(r"^\s*(\d+)\s+\S+\s+(\w+)$", line)
            if match and total is not None and not match.group(2).endswith("wires"):
                types[match.group(2)] = int(match.group(1))
    if total is None:
        raise ParseError(f"{path}: no cell total")
    return total, types


# CONNECTIVITY
def build_graph(cells, directions):
    driver = {}
    readers = collections.defaultdict(list)
    outputs = []
    inputs = []
    for index, (name, cell_type, pins) in enumerate(cells):
        cell_outputs = set()
        cell_inputs = set()
        for pin, bits in pins.items():
            direction = directions[cell_type].get(pin)
            if direction not in ("input", "output"):
                raise ParseError(f"{name}: pin {pin} of {cell_type} has direction {direction}")
            for bit in bits:
                if bit is None:
                    continue
                if direction == "output":
                    if bit in driver:
                        raise ParseError(f"net {bit} has two drivers")
                    driver[bit] = index
                    cell_outputs.add(bit)
                else:
                    readers[bit].append(index)
                    cell_inputs.add(bit)
        outputs.append(cell_outputs)
        inputs.append(cell_inputs)
    fanout = [set() for _ in cells]
    fanin = [set() for _ in cells]
    for index in range(len(cells)):
        for bit in outputs[index]:
            fanout[index].update(readers.get(bit, ()))
        for bit in inputs[index]:
            if bit in driver:
                fanin[index].add(driver[bit])
    return fanout, fanin


def nearest(named, forward, backward):
    near = {}
    frontier = {}
    for index in range(len(forward)):
        if named[index] is None:
            found = {other for other in forward[index] if named[other] is not None}
            if found:
                frontier[index] = found
    while frontier:
        near.update(frontier)
        candidates = collections.defaultdict(set)
        for index, found in frontier.items():
            for other in backward[index]:
                if named[other] is None and other not in near:
                    candidates[other] |= found
        frontier = dict(candidates)
    return near


def vote(found, named, among=None):
    counts = collections.Counter(named[index] for index in found)
    if among is not None:
        counts = collections.Counter({unit: counts[unit] for unit in among})
    if not counts:
        return []
    best = max(counts.values())
    if best == 0:
        return []
    return sorted((unit for unit, count in counts.items() if count == best), key=UNIT_ORDER.get)


def attribute(cells, fanout, fanin):
    named = []
    for name, _, _ in cells:
        if name.startswith("\\") and "." in name:
            unit = re.sub(r"\[\d+\]$", "", name[1:].split(".")[0])
            if unit not in UNIT_ORDER:
                raise ParseError(f"{name}: top-level instance {unit} is not a known unit")
            named.append(unit)
        elif name.startswith("\\"):
            raise ParseError(f"{name}: named cell without an RTL path")
        else:
            named.append(None)

    downstream = nearest(named, fanout, fanin)
    upstream = nearest(named, fanin, fanout)
    units = list(named)
    how = collections.Counter()
    for index, unit in enumerate(named):
        if unit is not None:
            how["named"] += 1
            continue
        ahead = vote(downstream.get(index, ()), named)
        if len(ahead) == 1:
            units[index] = ahead[0]
            how["fan-out"] += 1
            continue
        behind = vote(upstream.get(index, ()), named, ahead or None)
        if behind:
            units[index] = behind[0]
            how["fan-in" if len(behind) == 1 else "order"] += 1
        elif ahead:
            units[index] = ahead[0]
            how["order"] += 1
        else:
            how["none"] += 1
    return units, how


# TABLE
def table(cells, units, how):
    standard = collections.Counter()
    macros = collections.Counter()
    for (_, cell_type, _), unit in zip(cells, units):
        key = unit or "unattributed"
        if MACRO.match(cell_type):
            macros[key] += 1
        else:
            standard[key] += 1
    total = len(cells)
    labels = list(UNITS)
    if standard["unattributed"] or macros["unattributed"]:
        labels.append(("unattributed", "unattributed (no register in either cone)"))

    caption = (
        "Cells per unit at synthesis, where an unnamed cell goes to the unit that owns most "
        "of the nearest registers, macros and named cells in its fan-out, a tie or an empty "
        "fan-out is settled the same way over its fan-in, and a tie left after that goes to "
        "the unit listed first"
    )
    lines = [
        f".. list-table:: {caption}",
        "   :header-rows: 1",
        "",
        "   * - unit",
        "     - standard cells",
        "     - macros",
        "     - cells",
        "     - share",
    ]
    for unit, label in labels:
        count = standard[unit] + macros[unit]
        lines += [
            f"   * - {label}",
            f"     - {standard[unit]:,}",
            f"     - {macros[unit] or ''}",
            f"     - {count:,}",
            f"     - {100.0 * count / total:.1f}%",
        ]
    lines += [
        "   * - total",
        f"     - {sum(standard.values()):,}",
        f"     - {sum(macros.values())}",
        f"     - {total:,}",
        "     - 100.0%",
    ]
    summary = ", ".join(f"{key} {value}" for key, value in sorted(how.items()))
    return "\n".join(line.rstrip() for line in lines), summary


def default_liberty():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ParseError("FLOW_HOME is not set and no --liberty was given")
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_LVT_SS_*.lib*")))
    paths += sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_SLVT_SS_*.lib*")))
    paths += sorted(glob.glob(os.path.join(directory, "fake*.lib")))
    if not paths:
        raise ParseError(f"no Liberty files in {directory}")
    return paths


def main():
    parser = argparse.ArgumentParser(description="Standard cells per RTL unit in the flat synthesis netlist.")
    parser.add_argument("netlist", help="1_synth.v")
    parser.add_argument("--stat", required=True, help="synthesis statistics of the same run")
    parser.add_argument("--liberty", nargs="+", help="Liberty files that define every cell type used")
    arguments = parser.parse_args()

    try:
        cells, _ = parse_netlist(arguments.netlist)
        total, stat_types = read_stat(arguments.stat)
        types = collections.Counter(cell_type for _, cell_type, _ in cells)
        if len(cells) != total:
            raise ParseError(f"{len(cells)} cells in the netlist, {total} in the statistics")
        if dict(types) != stat_types:
            differ = sorted(set(types) | set(stat_types))
            differ = [name for name in differ if types.get(name) != stat_types.get(name)]
            raise ParseError(f"cell types differ from the statistics: {', '.join(differ)}")
        directions = read_directions(arguments.liberty or default_liberty(), set(types))
        fanout, fanin = build_graph(cells, directions)
        units, how = attribute(cells, fanout, fanin)
        text, summary = table(cells, units, how)
    except (OSError, ParseError) as error:
        sys.exit(f"unit_cells: FAIL: {error}")

    if sum(how.values()) != total:
        sys.exit(f"unit_cells: FAIL: {sum(how.values())} cells attributed of {total}")
    print(text)
    print(f"unit_cells: {total} cells; decided by {summary}", file=sys.stderr)


if __name__ == "__main__":
    main()
