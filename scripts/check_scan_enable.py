import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_models import LibertyError, attribute, cell_blocks, groups, parse_group, read_text, TOKEN  # noqa: E402

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["LVT", "SLVT"]
ENABLE_PORT = "scan_en"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class NetlistError(Exception):
    pass


# NETLIST READING
# A flat gate netlist as OpenROAD or Yosys writes it: declarations, plain
# net-to-net assigns and named pin connections only.
def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return [part.strip() for part in re.split(r";|\bendmodule\b", text) if part.strip()]


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    instances = {}
    aliases = []
    modules = 0
    for statement in statements(path):
        word = statement.split(None, 1)[0]
        if word == "module":
            modules += 1
            continue
        if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if word == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+|1'b[01])", " ".join(statement.split()))
            if match is None:
                raise NetlistError(f"unread assign: {statement[:120]}")
            aliases.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, flags=re.S)
        if match is None:
            raise NetlistError(f"unread statement: {' '.join(statement.split())[:120]}")
        pins = {}
        body = match.group(3).strip()
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)\s*(,|$)", body):
            pins[pin.group(1)] = plain(pin.group(2)) if pin.group(2) else None
        if body and not pins:
            raise NetlistError(f"unread connections of {match.group(2)}")
        instances[plain(match.group(2))] = (match.group(1), pins)
    if modules != 1:
        raise NetlistError(f"{modules} modules, a flat netlist has one")
    return instances, aliases


# CELL FUNCTIONS
# A buffer has one input and one output whose function is that input; the
# Liberty decides this, never the cell name.
def cell_pins(masters, liberty):
    found = {}
    for path in liberty:
        text = read_text(path)
        for name, block in cell_blocks(text, masters - set(found)).items():
            nodes, _ = parse_group(TOKEN.findall(block))
            cell = {"children": nodes}
            inputs, outputs = [], {}
            for pin in groups(cell, "pin"):
                direction = attribute(pin, "direction")
                if direction == "input":
                    inputs.append(pin["args"][0])
                elif direction == "output":
                    outputs[pin["args"][0]] = attribute(pin, "function")
            found[name] = (inputs, outputs)
    return found


def is_buffer(inputs, outputs):
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = list(outputs.values())[0]
    return function is not None and re.sub(r"[\s()\"]", "", function) == inputs[0]


# ENABLE TRACE
# Walks back from each scan flop's SE pin and names what the walk ends on.
def check(netlist, liberty, report):
    instances, aliases = read_netlist(netlist)
    masters = {master for master, _ in instances.values()}
    pins = cell_pins(masters, liberty)
    unknown = sorted(master for master in masters if master not in pins and not master.startswith(("TAPCELL", "FILLER", "DECAP", "fake")))
    if unknown:
        raise NetlistError(f"no Liberty for {', '.join(unknown[:5])}")

    same = {}

    def root(net):
        while same.get(net, net) != net:
            net = same[net]
        return net

    for left, right in aliases:
        same[root(left)] = root(right)
    drivers = {}
    for name, (master, connections) in instances.items():
        outputs = pins.get(master, ([], {}))[1]
        for pin, net in connections.items():
            if pin in outputs and net is not None:
                drivers.setdefault(root(net), []).append((name, pin))
    port = root(ENABLE_PORT)

    flops = sorted(name for name, (master, _) in instances.items() if master.startswith("SDF"))
    if not flops:
        raise NetlistError("no scan flops")
    failures = []
    buffers = set()
    depth = 0
    known = {}
    for flop in flops:
        net = instances[flop][1].get("SE")
        path = []
        verdict = None
        while verdict is None:
            if net is None or re.fullmatch(r"1'b[01]", net or ""):
                verdict = f"SE is tied ({net})"
                break
            net = root(net)
            if net in known:
                verdict = known[net]
                break
            sources = drivers.get(net, [])
            if net == port:
                verdict = "" if not sources else f"{ENABLE_PORT} also has a driver {sources[0][0]}"
                break
            if len(sources) != 1:
                verdict = f"net {net} has {len(sources)} drivers"
                break
            cell, _ = sources[0]
            master, connections = instances[cell]
            inputs, outputs = pins[master]
            if not is_buffer(inputs, outputs):
                verdict = f"{cell} ({master}) is no buffer"
                break
            path.append((net, cell))
            if len(path) > 64:
                verdict = "more than 64 buffers, a loop"
                break
            net = connections.get(inputs[0])
        for visited, cell in path:
            known[visited] = verdict
            buffers.add(cell)
        depth = max(depth, len(path))
        if verdict:
            failures.append(f"{flop}: {verdict}")

    print(f"scan flops {len(flops)}, buffers on the enable tree {len(buffers)}, deepest {depth} buffers, "
          f"failing {len(failures)}", file=report)
    for failure in failures[:20]:
        print(f"  {failure}", file=report)
    return len(flops), failures


# BAD NETLISTS
# One SE pin moved to a tie, behind an inverter, or behind a gate that also
# reads another net
def mutate(netlist, kind, out):
    with open(netlist) as handle:
        text = handle.read()
    match = None
    for candidate in re.finditer(r"\n\s*(SDF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text):
        match = candidate
    if match is None:
        raise NetlistError("no scan flop to rewire")
    pin = re.compile(r"\.SE\(\s*(\\\S+ |[^()\s]+)\s*\)").search(text, match.end())
    original = pin.group(1).strip()
    if kind == "tie":
        replacement, extra = ".SE(1'b0)", ""
    elif kind == "inverter":
        replacement = ".SE(scan_enable_probe)"
        extra = f" wire scan_enable_probe;\n INVx1_ASAP7_75t_R scan_enable_probe_cell (.A({original} ), .Y(scan_enable_probe));\n"
    else:
        replacement = ".SE(scan_enable_probe)"
        extra = (f" wire scan_enable_probe;\n AND2x2_ASAP7_75t_R scan_enable_probe_cell (.A({original} ), "
                 f".B(scan_mode), .Y(scan_enable_probe));\n")
    text = text[:pin.start()] + replacement + text[pin.end():]
    end = text.rindex("endmodule")
    with open(out, "w") as handle:
        handle.write(text[:end] + extra + text[end:])
    return plain(match.group(2))


def write_netlist(odb, build, timeout):
    if shutil.which("openroad") is None:
        raise NetlistError("openroad is not on PATH")
    netlist = os.path.join(build, "galatea_msr.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    env = dict(os.environ, FLOW_BUILD=os.path.dirname(odb), NETLIST_ODB=odb, NETLIST_OUT=netlist,
               NETLIST_CHAINS=os.path.join(build, "chains.txt"))
    log = os.path.join(build, "netlist.log")
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", "scripts/scan_netlist.tcl"],
                                capture_output=True, text=True, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"writing the netlist took more than {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise NetlistError(f"writing the netlist failed, see {log}")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--odb")
    parser.add_argument("--build", default="build/scan_enable")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--self-test", action="store_true",
                        help="also check three copies with one SE pin on a tie, an inverter and an AND gate; each must fail")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    liberty = []
    for group in LIBERTY_GROUPS:
        for flavour in FLAVOURS:
            found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")
            if len(found) != 1:
                print(f"check-scan-enable: FAIL ({len(found)} Liberty files for {group} {flavour} in {platform})")
                return 1
            liberty += found
    # The probes of the self-test are RVT cells
    liberty += glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*")
    liberty += glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_*.lib*")

    os.makedirs(args.build, exist_ok=True)
    try:
        netlist = args.netlist or write_netlist(args.odb, args.build, args.timeout)
        if not os.path.isfile(netlist):
            raise NetlistError(f"missing {netlist}")
        count, failures = check(netlist, liberty, sys.stdout)
        if failures:
            print(f"check-scan-enable: FAIL ({len(failures)} of {count} SE pins not on {ENABLE_PORT} through buffers, {netlist})")
            return 1
        if args.self_test:
            for kind in ("tie", "inverter", "gate"):
                bad = os.path.join(args.build, f"bad_{kind}.v")
                victim = mutate(netlist, kind, bad)
                print(f"self-test {kind}: SE of {victim}")
                _, bad_failures = check(bad, liberty, sys.stdout)
                if len(bad_failures) != 1 or not bad_failures[0].startswith(victim + ":"):
                    print(f"check-scan-enable: FAIL (the {kind} copy was not caught exactly once)")
                    return 1
    except (OSError, NetlistError, LibertyError) as problem:
        print(f"check-scan-enable: FAIL ({problem})")
        return 1
    print(f"check-scan-enable: PASS ({count} SE pins on {ENABLE_PORT} through buffers only"
          f"{', self-test caught all three bad copies' if args.self_test else ''}, {netlist})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
