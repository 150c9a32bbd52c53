import argparse
import gzip
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[(){}:;,]|[^\s(){}:;,"]+')
BRACE = re.compile(r"[{}]")


class LibertyError(Exception):
    pass


# LIBERTY READING
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def cell_blocks(text, wanted):
    blocks = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted or name in blocks:
            continue
        depth = 1
        position = match.end()
        while depth:
            brace = BRACE.search(text, position)
            if brace is None:
                raise LibertyError(f"cell {name}: unbalanced braces")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        blocks[name] = text[match.end():position - 1]
    return blocks


# A simple attribute may end at the line end instead of a semicolon, so line
# ends are tokens and are skipped everywhere else.
def parse_group(tokens, index=0):
    def skip(position):
        while position < len(tokens) and tokens[position] == "\n":
            position += 1
        return position

    nodes = []
    index = skip(index)
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        index = skip(index + 1)
        node = {"name": name, "args": [], "value": None, "children": []}
        if index < len(tokens) and tokens[index] == ":":
            index += 1
            value = []
            while tokens[index] not in (";", "}", "\n"):
                value.append(tokens[index])
                index += 1
            if tokens[index] == ";":
                index += 1
            node["value"] = " ".join(value)
        elif index < len(tokens) and tokens[index] == "(":
            index += 1
            while tokens[index] != ")":
                if tokens[index] not in (",", "\n"):
                    node["args"].append(tokens[index])
                index += 1
            index = skip(index + 1)
            if index < len(tokens) and tokens[index] == "{":
                node["children"], index = parse_group(tokens, index + 1)
                node["group"] = True
                index += 1
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
        else:
            raise LibertyError(f"unexpected token after {name}")
        nodes.append(node)
        index = skip(index)
    return nodes, index


def unquote(value):
    value = value.strip()
    return value[1:-1] if value.startswith('"') and value.endswith('"') else value


def attribute(node, name):
    for child in node["children"]:
        if child["name"] == name and child["value"] is not None:
            return unquote(child["value"])
    return None


def groups(node, name):
    return [child for child in node["children"] if child["name"] == name]


# BOOLEAN FUNCTIONS
# Liberty precedence from high to low: ! and ', ^, & * and space, | and +.
# Every operation is put in parentheses so Verilog precedence never applies.
def to_verilog(expression, names):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'^&*|+()]|\S", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = peek()
        if token == "!":
            take()
            return f"(~{primary()})"
        if token == "(":
            take()
            inner = either()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in {expression!r}")
            result = inner
        elif token in ("0", "1"):
            take()
            result = f"1'b{token}"
        elif token is not None and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            if token not in names:
                raise LibertyError(f"unknown name {token} in {expression!r}")
            take()
            result = token
        else:
            raise LibertyError(f"cannot read {expression!r}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("|", "+"):
            take()
            result = f"({result} | {both()})"
        return result

    result = either()
    if peek() is not None:
        raise LibertyError(f"trailing text in {expression!r}")
    return result


# MODEL WRITING
# Sequential state is four-state exact per event: an edge that only may have
# happened, or an X on an enable, clear or preset, keeps a state bit only
# where every possible outcome agrees, and makes it X elsewhere. An
# uninitialized state bit is X, so a flop without reset powers up unknown.
# Icarus may settle initial values before any process waits on them, so a
# latch is evaluated once at time zero and a flop samples whether its clock
# is X.
INTERNAL = {"clocked", "clocked_unknown", "clear", "preset", "enable", "data", "seen", "merge"}
LEVELS = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}
MERGE = ["  function merge(input a, input b);", "    merge = a === b ? a : 1'bx;", "  endfunction"]


def merged(values):
    distinct = list(dict.fromkeys(values))
    constants = [value for value in distinct if value in LEVELS.values()]
    if "1'bx" in distinct or len(constants) > 1:
        return "1'bx"
    result = distinct[0]
    for value in distinct[1:]:
        result = f"merge({result}, {value})"
    return result


def flop_lines(group, names):
    state, inverse = group["args"]
    clear = attribute(group, "clear")
    preset = attribute(group, "preset")
    held = {state: f"{state}_held", inverse: f"{inverse}_held"}
    lines = [f"  reg {state}, {inverse}, {held[state]}, {held[inverse]};", "  reg clocked_unknown;"]
    next_state = to_verilog(attribute(group, "next_state"), names)

    # A clock on one pin, true or inverted, is used as it is, to spare a net
    # per flop
    clock = to_verilog(attribute(group, "clocked_on"), names)
    inverted = re.fullmatch(r"\(~([A-Za-z_][A-Za-z0-9_]*)\)", clock)
    if inverted:
        clock, rise, fall, high = inverted.group(1), "negedge", "posedge", "1'b0"
    else:
        rise, fall, high = "posedge", "negedge", "1'b1"
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", clock):
            lines.append(f"  wire clocked = {clock};")
            clock = "clocked"
    low = "1'b1" if high == "1'b0" else "1'b0"

    # Outcome of each concrete clear and preset level
    outcomes = {(0, 0): (held[state], held[inverse]), (1, 0): ("1'b0", "1'b1"), (0, 1): ("1'b1", "1'b0")}
    if clear and preset:
        both = []
        for variable in ("clear_preset_var1", "clear_preset_var2"):
            level = attribute(group, variable)
            if level not in LEVELS:
                raise LibertyError(f"{variable} {level} is not supported")
            both.append(LEVELS[level])
        outcomes[(1, 1)] = tuple(both)
    controls = []
    if clear:
        lines.append(f"  wire clear = {to_verilog(clear, names)};")
        controls.append("clear")
    if preset:
        lines.append(f"  wire preset = {to_verilog(preset, names)};")
        controls.append("preset")

    # An X level stands for both concrete levels
    def settle(levels):
        choices = [[0] if level == 0 else [1] if level == 1 else [0, 1] for level in levels]
        cases = [(0, 0)]
        if len(controls) == 1:
            cases = [(value, 0) if controls[0] == "clear" else (0, value) for value in choices[0]]
        elif len(controls) == 2:
            cases = [(first, second) for first in choices[0] for second in choices[1]]
        values = [outcomes[case] for case in cases]
        return f"begin {state} <= {merged([value[0] for value in values])}; " \
               f"{inverse} <= {merged([value[1] for value in values])}; end"

    def branches(depth, levels):
        if depth == len(controls):
            return settle(levels)
        name = controls[depth]
        inner = [branches(depth + 1, levels + [level]) for level in (0, 1, "x")]
        if depth + 1 < len(controls):
            inner = [f"begin\n      {branch.replace(chr(10), chr(10) + '  ')}\n    end" for branch in inner]
        return (f"if ({name} === 1'b0) {inner[0]}\n    else if ({name} === 1'b1) {inner[1]}\n"
                f"    else {inner[2]}")

    # CLOCK
    # The rising event also fires from and to X, and clocked_unknown tells a
    # rise from X apart from a clean one. The falling event sets it on a fall
    # to X and clears it on a fall to the low level.
    lines += [f"  initial clocked_unknown = {clock} !== 1'b0 && {clock} !== 1'b1;",
              f"  always @({fall} {clock}) clocked_unknown = {clock} !== {low};",
              f"  always @({rise} {clock}) begin",
              f"    if ({clock} === {high} && clocked_unknown === 1'b0) begin "
              f"{held[state]} = {next_state}; {held[inverse]} = ~{held[state]}; end",
              f"    else begin {held[state]} = merge({state}, {next_state}); "
              f"{held[inverse]} = merge({inverse}, ~{next_state}); end",
              f"    clocked_unknown = {clock} !== {high};",
              "    " + branches(0, []),
              "  end"]

    # ASYNCHRONOUS CONTROLS
    # Only a level other than 0 acts, so a release never undoes an edge of
    # the same time step.
    if controls:
        condition = " || ".join(f"{name} !== 1'b0" for name in controls)
        lines += [f"  always @({' or '.join(controls)}) begin",
                  f"    {held[state]} = {state};",
                  f"    {held[inverse]} = {inverse};",
                  f"    if ({condition}) begin",
                  "      " + branches(0, []).replace("\n", "\n  "),
                  "    end",
                  "  end"]
    return [state, inverse], lines


def latch_lines(group, names):
    if attribute(group, "clear") or attribute(group, "preset"):
        raise LibertyError("latch with clear or preset is not supported")
    state, inverse = group["args"]
    return [state, inverse], [
        f"  reg {state}, {inverse};",
        f"  wire enable = {to_verilog(attribute(group, 'enable'), names)};",
        f"  wire data = {to_verilog(attribute(group, 'data_in'), names)};",
        "  always begin",
        f"    if (enable === 1'b1) {state} = data;",
        f"    else if (enable !== 1'b0) {state} = merge({state}, data);",
        f"    {inverse} = ~{state};",
        "    @(enable or data);",
        "  end",
    ]


# Every row that the present levels may match contributes its outcome, so
# an X input gives the merge of the rows it could select.
def statetable_lines(group, names):
    inputs = unquote(group["args"][0]).split()
    states = unquote(group["args"][1]).split()
    table = attribute(group, "table")
    if table is None:
        raise LibertyError("statetable without a table")
    lines = [f"  reg {', '.join(states)};", f"  reg seen, {', '.join(name + '_next' for name in states)};",
             "  always begin", "    seen = 1'b0;"]
    lines += [f"    {name}_next = {name};" for name in states]
    for row in table.split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[1]) != len(states) or len(fields[2]) != len(states):
            raise LibertyError(f"statetable row {row.strip()!r} is not read")
        terms = []
        for name, symbol in list(zip(inputs, fields[0])) + list(zip(states, fields[1])):
            if symbol == "L":
                terms.append(f"{name} !== 1'b1")
            elif symbol == "H":
                terms.append(f"{name} !== 1'b0")
            elif symbol != "-":
                raise LibertyError(f"statetable symbol {symbol} is not supported")
        updates = []
        for name, symbol in zip(states, fields[2]):
            if symbol in LEVELS:
                value = LEVELS[symbol]
            elif symbol == "N":
                value = name
            else:
                raise LibertyError(f"statetable next state {symbol} is not supported")
            updates.append(f"{name}_next = seen ? merge({name}_next, {value}) : {value};")
        condition = " && ".join(terms) if terms else "1'b1"
        lines.append(f"    if ({condition}) begin {' '.join(updates)} seen = 1'b1; end")
    lines += [f"    {name} = {name}_next;" for name in states]
    lines += [f"    @({' or '.join(inputs)});", "  end"]
    return states, lines


def cell_model(name, block):
    tokens = TOKEN.findall(block)
    nodes, _ = parse_group(tokens)
    cell = {"children": nodes}
    inputs, outputs = [], []
    for pin in groups(cell, "pin"):
        direction = attribute(pin, "direction")
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs.append(pin)
        elif direction != "internal":
            raise LibertyError(f"{name}: pin {pin['args'][0]} has direction {direction}")
    if groups(cell, "bus") or groups(cell, "bundle"):
        raise LibertyError(f"{name}: buses are not supported")
    if not outputs:
        raise LibertyError(f"{name}: no output pin")
    names = {pin["args"][0] for pin in inputs}
    clashes = sorted(names & INTERNAL)
    if clashes:
        raise LibertyError(f"{name}: pin {', '.join(clashes)} clashes with a model name")

    body = []
    state_names = []
    for kind, writer in (("ff", flop_lines), ("latch", latch_lines), ("statetable", statetable_lines)):
        for group in groups(cell, kind):
            variables, lines = writer(group, names | set(state_names))
            state_names += variables
            body += lines
    names |= set(state_names)

    for pin in outputs:
        function = attribute(pin, "function") or attribute(pin, "state_function")
        if function is None:
            raise LibertyError(f"{name}: output {pin['args'][0]} has no function")
        body.append(f"  assign {pin['args'][0]} = {to_verilog(function, names)};")

    ports = [pin["args"][0] for pin in outputs + inputs]
    header = [f"module {name} ({', '.join(ports)});"]
    header += [f"  input {pin['args'][0]};" for pin in inputs]
    header += [f"  output {pin['args'][0]};" for pin in outputs]
    if state_names:
        header += MERGE
    return "\n".join(header + body + ["endmodule", ""])


def netlist_masters(path):
    masters = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="masters modelled elsewhere (macros)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = netlist_masters(args.netlist) - set(args.skip)
    blocks = {}
    for path in args.liberty:
        for name, block in cell_blocks(read_text(path), wanted - set(blocks)).items():
            blocks[name] = block
    missing = sorted(wanted - set(blocks))
    if missing:
        print(f"liberty_models: no Liberty cell for {', '.join(missing)}")
        return 1

    models = ["// Generated by scripts/liberty_models.py from the Liberty functions of the cells in "
              f"{args.netlist}", ""]
    try:
        for name in sorted(blocks):
            models.append(cell_model(name, blocks[name]))
    except LibertyError as error:
        print(f"liberty_models: {name}: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(models))
    print(f"liberty_models: {len(blocks)} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
