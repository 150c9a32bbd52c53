import argparse
import re
import sys
from collections import defaultdict

from liberty_models import TOKEN, LibertyError, attribute, cell_blocks, groups, parse_group, read_text, unquote

CONSTRAINTS = {("setup", "rise"): "setup_rising", ("setup", "fall"): "setup_falling",
               ("hold", "rise"): "hold_rising", ("hold", "fall"): "hold_falling"}
EDGES = {"rise": "rising_edge", "fall": "falling_edge"}
TREE_PATHS = {"min_clock_tree_path", "max_clock_tree_path"}


# LIBERTY WRITING
def simple(name, value):
    return {"name": name, "args": [], "value": value, "children": []}


def complex_attribute(name, *args):
    return {"name": name, "args": list(args), "value": None, "children": []}


def group(name, args, children):
    return {"name": name, "args": list(args), "value": None, "children": children, "group": True}


def quoted(values):
    return '"' + ", ".join(f"{value:.4f}" for value in values) + '"'


def write_node(node, depth, lines):
    indent = "  " * depth
    if node["value"] is not None:
        lines.append(f"{indent}{node['name']} : {node['value']};")
    elif node.get("group"):
        lines.append(f"{indent}{node['name']} ({', '.join(node['args'])}) {{")
        for child in node["children"]:
            write_node(child, depth + 1, lines)
        lines.append(f"{indent}}}")
    else:
        lines.append(f"{indent}{node['name']} ({', '.join(node['args'])});")


# ARCS
# One line an arc, as flow/views.tcl writes them:
#   setup|hold PORT CLOCK CLOCK_EDGE PORT_EDGE - VALUE
#   late|early PORT CLOCK CLOCK_EDGE PORT_EDGE LOAD DELAY SLEW
#   capacitance PORT MIN MAX
#   driver CELL PIN LIBERTY
#   derate early|late cell|net FACTOR
#   through INPUT OUTPUT - - EDGE -
def read_arcs(path):
    arcs = {"constraints": [], "delays": defaultdict(dict), "capacitances": {}, "derates": {}, "through": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind in ("setup", "hold") and len(fields) == 7:
                arcs["constraints"].append((kind, fields[1], fields[2], fields[3], fields[4], float(fields[6])))
            elif kind in ("late", "early") and len(fields) == 8:
                _, port, clock, clock_edge, edge, load, delay, slew = fields
                arcs["delays"][(port, kind, clock, clock_edge)][edge] = (float(load), float(delay), float(slew))
            elif kind == "capacitance" and len(fields) == 4:
                arcs["capacitances"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "driver" and len(fields) == 4:
                arcs["driver"] = tuple(fields[1:])
            elif kind == "derate" and len(fields) == 4 and fields[1] in ("early", "late") and fields[2] in ("cell", "net"):
                arcs["derates"][(fields[1], fields[2])] = float(fields[3])
            elif kind == "through" and len(fields) == 7:
                arcs["through"].append(f"{fields[1]} -> {fields[2]}")
            else:
                raise LibertyError(f"{path}, line {number}: cannot read {line.strip()!r}")
    if "driver" not in arcs:
        raise LibertyError(f"{path}: no driver line")
    if len(arcs["derates"]) != 4:
        raise LibertyError(f"{path}: expected early and late derates of cells and nets")
    return arcs


# PORT DRIVER
# The measured arcs hold the SDC driver's delay into each input's net. A top
# adds its own driver's delay into the model pin's capacitance, so the delay
# that the same driver gives into that capacitance is taken out: the model
# then equals the block with that driver, however long the port's wire.
# As in OpenSTA, the driver's delay is the table's value at the load less
# that at no load, at the input slew of zero, scaled by the net derate.
def numbers(node, name):
    for child in node["children"]:
        if child["name"] == name:
            return [[float(value) for value in unquote(arg).split(",")] for arg in child["args"]]
    raise LibertyError(f"table {node['args']} has no {name}")


def interpolate(axis, value):
    index = max(0, min(len(axis) - 2, next((i - 1 for i, point in enumerate(axis) if point > value), len(axis) - 2)))
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def table_value(table, slew, load):
    slews, loads, rows = numbers(table, "index_1")[0], numbers(table, "index_2")[0], numbers(table, "values")
    i, u = interpolate(slews, slew)
    j, v = interpolate(loads, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def template_variables(text, name):
    match = re.search(r"lu_table_template\s*\(\s*" + re.escape(name) + r"\s*\)\s*\{([^}]*)\}", text)
    if match is None:
        return []
    return [re.search(rf"variable_{index}\s*:\s*(\w+)", match.group(1)) for index in (1, 2)]


def driver_tables(liberty, cell, pin):
    text = read_text(liberty)
    blocks = cell_blocks(text, {cell})
    if cell not in blocks:
        raise LibertyError(f"{liberty}: no cell {cell}")
    nodes, _ = parse_group(TOKEN.findall(blocks[cell]))
    for node in groups({"children": nodes}, "pin"):
        if unquote(node["args"][0]) == pin:
            timings = [timing for timing in groups(node, "timing") if attribute(timing, "timing_type") in (None, "combinational")]
            if len(timings) != 1:
                raise LibertyError(f"{cell}/{pin}: expected one combinational arc, found {len(timings)}")
            tables = {edge: groups(timings[0], f"cell_{edge}") for edge in ("rise", "fall")}
            if any(len(found) != 1 for found in tables.values()):
                raise LibertyError(f"{cell}/{pin}: expected one cell_rise and one cell_fall table")
            for found in tables.values():
                variables = [match.group(1) if match else None for match in template_variables(text, found[0]["args"][0])]
                if variables != ["input_net_transition", "total_output_net_capacitance"]:
                    raise LibertyError(f"{cell}/{pin}: table axes {variables} are not slew and load")
            return {edge: found[0] for edge, found in tables.items()}
    raise LibertyError(f"{liberty}: {cell} has no pin {pin}")


def drive_delays(arcs):
    cell, pin, liberty = arcs["driver"]
    tables = driver_tables(liberty, cell, pin)
    found = {}
    for port, (low, high) in arcs["capacitances"].items():
        for edge, table in tables.items():
            for side, load in (("min", low), ("max", high)):
                factor = arcs["derates"][("early" if side == "min" else "late", "net")]
                found[(port, edge, side)] = factor * (table_value(table, 0.0, load) - table_value(table, 0.0, 0.0))
    return found


def drive(delays, port, edge, side):
    if (port, edge, side) not in delays:
        raise LibertyError(f"{port}: no capacitance line, so no driver delay")
    return delays[(port, edge, side)]


# Setup takes the late data and the early clock, hold the early data and the
# late clock. The worst register over the port sets the constraint.
def corrected(arcs, delays):
    constraints = defaultdict(dict)
    for kind, port, clock, clock_edge, edge, value in arcs["constraints"]:
        if kind == "setup":
            value += drive(delays, clock, clock_edge, "min") - drive(delays, port, edge, "max")
        else:
            value += drive(delays, port, edge, "min") - drive(delays, clock, clock_edge, "max")
        key = (port, kind, clock, clock_edge)
        constraints[key][edge] = max(value, constraints[key].get(edge, value))
    outputs = {}
    for (port, kind, clock, clock_edge), table in arcs["delays"].items():
        offset = drive(delays, clock, clock_edge, "max" if kind == "late" else "min")
        outputs[(port, kind, clock, clock_edge)] = {edge: (load, delay - offset, slew) for edge, (load, delay, slew) in table.items()}
    factors = {kind: arcs["derates"][(side, "cell")] for kind, side in (("late", "late"), ("early", "early"))}
    return constraints, outputs, arcs["capacitances"], arcs["through"], factors


def constraint_group(kind, clock, clock_edge, values):
    children = [simple("related_pin", f'"{clock}"'), simple("timing_type", CONSTRAINTS[(kind, clock_edge)])]
    for edge in ("rise", "fall"):
        if edge in values:
            table = group(f"{edge}_constraint", ["scalar"], [complex_attribute("values", quoted([values[edge]]))])
            children.append(table)
    return group("timing", [], children)


# OUTPUT TABLES
# The tool's table gives each output's dependence on load, from its driver's
# own table. Its index counts the output pin's capacitance, which OpenSTA adds
# to the top's load. The measured arrival at the SDC's load is put at that
# load's point, and the rest of the table follows the tool's shape, derated.
# Linear interpolation between the points then gives the measured value at
# the SDC's load exactly.
def line_value(axis, values, point):
    index, fraction = interpolate(axis, point)
    return values[index] + fraction * (values[index + 1] - values[index])


def delay_group(port, clock, clock_edge, measured, tool, capacitance, factor):
    children = [simple("related_pin", f'"{clock}"'), simple("timing_type", EDGES[clock_edge])]
    for edge in ("rise", "fall"):
        if edge not in measured:
            raise LibertyError(f"{port}: no {edge} arrival from {clock}")
        load, delay, slew = measured[edge]
        point = capacitance + load
        for table, value, scale in ((f"cell_{edge}", delay, factor), (f"{edge}_transition", slew, 1.0)):
            found = groups(tool, table)
            if len(found) != 1:
                raise LibertyError(f"{port}: the tool's arc from {clock} has no {table}")
            axis, values = numbers(found[0], "index_1")[0], numbers(found[0], "values")[0]
            if len(axis) < 2 or len(axis) != len(values):
                raise LibertyError(f"{port}: the tool's {table} from {clock} is not a load table")
            anchor = line_value(axis, values, point)
            shaped = [value + scale * (entry - anchor) for entry in values]
            index = complex_attribute("index_1", quoted(axis))
            children.append(group(table, found[0]["args"], [index, complex_attribute("values", quoted(shaped))]))
    return group("timing", [], children)


def pins(node):
    for child in node["children"]:
        if child["name"] == "pin":
            yield child
        elif child["name"] in ("bus", "bundle"):
            yield from pins(child)


# MODELS
# The tool's own model gives ports, capacitances, buses and clock tree paths.
# Its arcs are replaced, and every arc it wrote must have a measured one.
def build(skeleton, arcs, library, side):
    constraints, delays, capacitances, through, factors = arcs
    if through:
        raise LibertyError(f"paths from input to output are not modelled: {', '.join(through[:5])}")
    nodes, _ = parse_group(TOKEN.findall(read_text(skeleton)))
    if len(nodes) != 1 or nodes[0]["name"] != "library":
        raise LibertyError(f"{skeleton}: expected one library group")
    root = nodes[0]
    cells = groups(root, "cell")
    if len(cells) != 1:
        raise LibertyError(f"{skeleton}: expected one cell")
    root["args"] = [library]
    for child in root["children"]:
        if child["name"] == "comment":
            child["value"] = f'"{library}: {side} clock-to-output arcs, derated block timing"'
    used = []
    problems = []
    for pin in pins(cells[0]):
        port = unquote(pin["args"][0])
        kept = []
        written = {}
        for timing in groups(pin, "timing"):
            kind = attribute(timing, "timing_type") or "combinational"
            related = attribute(timing, "related_pin")
            if kind in TREE_PATHS:
                kept.append(timing)
            else:
                written[(kind, related)] = timing
        measured = []
        for (name, kind, clock, clock_edge), values in sorted(constraints.items()):
            if name == port:
                measured.append(((CONSTRAINTS[(kind, clock_edge)], clock), constraint_group(kind, clock, clock_edge, values)))
        for (name, kind, clock, clock_edge), table in sorted(delays.items()):
            if name == port and kind == side:
                tool = written.get((EDGES[clock_edge], clock))
                if tool is None:
                    continue
                capacitance = float(attribute(pin, "capacitance") or 0.0)
                measured.append(((EDGES[clock_edge], clock),
                                 delay_group(port, clock, clock_edge, table, tool, capacitance, factors[side])))
        keys = {key for key, _ in measured}
        for kind, related in sorted(set(written) - keys, key=str):
            problems.append(f"{port}: {kind} from {related} has no measured arc")
        for (name, kind, clock, clock_edge) in sorted(delays):
            if name == port and kind == side and (EDGES[clock_edge], clock) not in written:
                problems.append(f"{port}: measured {EDGES[clock_edge]} from {clock} is not in the tool's model")
        for (name, kind, clock, clock_edge) in sorted(constraints):
            if name == port and (CONSTRAINTS[(kind, clock_edge)], clock) not in written:
                problems.append(f"{port}: measured {CONSTRAINTS[(kind, clock_edge)]} from {clock} is not in the tool's model")
        if port in capacitances:
            low, high = capacitances[port]
            for child in pin["children"]:
                if child["name"] == "capacitance":
                    child["value"] = f"{high:.4f}"
            pin["children"] = [child for child in pin["children"] if child["name"] != "timing"]
            pin["children"] += [complex_attribute(f"{edge}_capacitance_range", f"{low:.4f}", f"{high:.4f}")
                                for edge in ("rise", "fall")]
            pin["children"] += kept
        else:
            pin["children"] = [child for child in pin["children"] if child["name"] != "timing"] + kept
        pin["children"] += [timing for _, timing in measured]
        used += [key for key, _ in measured]
    if problems:
        raise LibertyError("; ".join(problems[:20]) + (f"; ... {len(problems) - 20} more" if len(problems) > 20 else ""))
    lines = []
    write_node(root, 0, lines)
    return "\n".join(lines) + "\n", len(used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--skeleton", required=True, help="write_timing_model output of the same session")
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--library", required=True, help="library name, without _min or _max")
    parser.add_argument("--max", required=True)
    parser.add_argument("--min", required=True)
    args = parser.parse_args()

    try:
        raw = read_arcs(args.arcs)
        arcs = corrected(raw, drive_delays(raw))
        for side, path in (("late", args.max), ("early", args.min)):
            suffix = "max" if side == "late" else "min"
            text, count = build(args.skeleton, arcs, f"{args.library}_{suffix}", side)
            with open(path, "w") as handle:
                handle.write(text)
            print(f"timing_model: {count} arcs written to {path}")
    except (LibertyError, OSError, ValueError) as error:
        print(f"timing_model: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
