import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

CHAIN_COUNT = 8
MACROS = ["fakeregfile_32x46", "fakeregfile_128x64", "fakeram7_128x64"]
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["LVT", "SLVT"]
TAIL_CYCLES = 512  # beyond the longest chain, so that every marker comes out
MIN_TAIL = 400     # a match must cover the markers of every chain


def fail(reason):
    print(f"check-scan-flush: FAIL ({reason})")
    return 1


def run(step, command, log, timeout, env=None):
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        return None, f"{step} took more than {timeout} s"
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    print(f"{step}: {time.time() - started:.0f} s, log {log}")
    if result.returncode != 0:
        return None, f"{step} exited with {result.returncode}, see {log}"
    return result.stdout + result.stderr, None


# CHAIN TRACE
# Written by scripts/scan_netlist.tcl: one header line per chain, then one
# line per flop with its capturing edge, or per lockup latch (low)
def read_trace(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain (\d+) flops (\d+) lockups (\d+) inverters (\d+) end (.*)$", line)
            flop = re.match(r"  (\S+) (rise|fall|low)$", line)
            if header:
                current = int(header.group(1))
                chains[current] = {"count": int(header.group(2)), "lockups": int(header.group(3)),
                                   "inverters": int(header.group(4)), "end": header.group(5).strip(),
                                   "flops": [], "edges": []}
            elif flop and current is not None:
                chains[current]["flops"].append(flop.group(1))
                chains[current]["edges"].append(flop.group(2))
            else:
                raise ValueError(f"unparsed trace line: {line.rstrip()}")
    return chains


def read_listing(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain (\d+): (\d+) flops and (\d+) lockup latches from", line)
            if header:
                current = int(header.group(1))
                chains[current] = []
            elif line.startswith("  ") and current is not None:
                chains[current].append(line.strip())
            elif line.strip():
                raise ValueError(f"unparsed listing line: {line.rstrip()}")
    return chains


# Cycles from driving a bit on scan_in to seeing it on scan_out, both a
# quarter period after the rising edge. Time is counted in quarter periods,
# rising edges at multiples of four and falling edges two later. A flop
# captures at the first edge of its own kind after its predecessor did. A
# lockup latch, open while the clock is low, passes a bit on at once while
# open and otherwise at the next falling edge.
def latency(edges):
    now = 1
    for edge in edges:
        if edge == "low":
            now += (2 - now) % 4 if now % 4 in (0, 1) else 0
            continue
        offset = 0 if edge == "rise" else 2
        now += 1
        while now % 4 != offset:
            now += 1
    now += 1
    while now % 4 != 1:
        now += 1
    return (now - 1) // 4


def netlist_name(name):
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


# Ties the SI pin of one flop low in the simulated netlist
def inject_stuck(netlist, flop):
    with open(netlist) as handle:
        text = handle.read()
    instance = re.compile(r"\s" + re.escape(netlist_name(flop).rstrip()) + r"\s+\(").search(text)
    if instance is None:
        return False
    pin = re.compile(r"\.SI\([^)]*\)").search(text, instance.end(), text.find(");", instance.end()))
    if pin is None:
        return False
    with open(netlist, "w") as handle:
        handle.write(text[:pin.start()] + ".SI(1'b0)" + text[pin.end():])
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", help="chain listing of the flow, by default scan_chains.txt beside the database")
    parser.add_argument("--build", default="build/scan_flush")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    parser.add_argument("--inject", action="store_true", help="tie the SI pin of the middle flop of chain 2 low")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    listing = args.chains or os.path.join(os.path.dirname(args.odb), "scan_chains.txt")

    # TOOLS AND FILES
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} is not on PATH")
    liberty = []
    for group in LIBERTY_GROUPS:
        for flavour in FLAVOURS:
            found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")
            if len(found) != 1:
                return fail(f"{len(found)} Liberty files for {group} {flavour} in {platform}")
            liberty += found
    models = [f"rtl/models/{name}.sv" for name in MACROS]
    for path in [args.odb, listing, "tb/scan_flush_tb.sv", "scripts/scan_netlist.tcl"] + models:
        if not os.path.isfile(path):
            return fail(f"missing {path}")
    os.makedirs(args.build, exist_ok=True)
    netlist = os.path.join(args.build, "galatea_msr.v")
    trace = os.path.join(args.build, "chains.txt")
    cells = os.path.join(args.build, "cells.v")
    image = os.path.join(args.build, "scan_flush.vvp")
    for path in (netlist, trace, cells, image):
        if os.path.exists(path):
            os.remove(path)

    # NETLIST AND CHAINS
    env = dict(os.environ, PLATFORM_DIR=platform, FLOW_BUILD=os.path.dirname(args.odb),
               NETLIST_ODB=args.odb, NETLIST_OUT=netlist, NETLIST_CHAINS=trace)
    _, error = run("netlist", ["openroad", "-exit", "-no_init", "-threads", "4", "scripts/scan_netlist.tcl"],
                   os.path.join(args.build, "netlist.log"), args.timeout, env)
    if error:
        return fail(error)
    try:
        chains = read_trace(trace)
        flow_chains = read_listing(listing)
    except (OSError, ValueError) as problem:
        return fail(str(problem))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        return fail(f"the netlist has chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")

    problems = []
    for chain, found in chains.items():
        if found["end"] != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {found['end']}")
        if found["flops"] != flow_chains.get(chain):
            problems.append(f"chain {chain} differs from {listing}")
    if problems:
        for problem in problems:
            print(f"trace: {problem}")
        return fail(f"{len(problems)} chain trace problems")

    if args.inject:
        victim = chains[2]["flops"][len(chains[2]["flops"]) // 2]
        if not inject_stuck(netlist, victim):
            return fail(f"cannot find the SI pin of {victim} to inject")
        print(f"inject: SI of {victim} (chain 2) tied low")

    # MODELS AND SIMULATION
    _, error = run("models", [sys.executable, "scripts/liberty_models.py", "--netlist", netlist, "--liberty", *liberty,
                    "--skip", *MACROS, "--out", cells], os.path.join(args.build, "models.log"), args.timeout)
    if error:
        return fail(error)
    _, error = run("compile", ["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb", "tb/scan_flush_tb.sv",
                    netlist, cells, *models], os.path.join(args.build, "compile.log"), args.timeout)
    if error:
        return fail(error)
    cycles = max(latency(found["edges"]) for found in chains.values()) + TAIL_CYCLES
    output, error = run("simulation", ["vvp", "-n", image, f"+cycles={cycles}"], os.path.join(args.build, "run.log"), args.timeout)
    if error:
        return fail(error)

    # RESULTS
    sent, seen = {}, {}
    done = False
    unparsed = []
    for line in output.splitlines():
        stream = re.match(r"FLUSH (IN|OUT) (\d+) ([01xz]+)$", line)
        if stream:
            (sent if stream.group(1) == "IN" else seen)[int(stream.group(2))] = stream.group(3)
        elif line == f"FLUSH DONE {cycles}":
            done = True
        elif not re.match(r"\S+: \$finish called at \d+", line) and line.strip():
            unparsed.append(line)
    for line in unparsed:
        print(f"unparsed: {line}")
    if not done or unparsed:
        return fail("the testbench did not finish cleanly")
    for chain in range(CHAIN_COUNT):
        if len(sent.get(chain, "")) != cycles or len(seen.get(chain, "")) != cycles:
            return fail(f"chain {chain} has no full record in the simulation output")

    # SDF cells have only QN, so each flop inverts, as does each inverter.
    # The lockup latches pass their input on as it is.
    # The first pattern bit is the earliest cycle from which scan_out carries
    # the whole pattern, with the marker, in either polarity.
    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'falling':>7} {'inverted':>8} {'latency':>7} {'first bit':>9} "
          f"{'polarity':>8}  result")
    failures = 0
    for chain in range(CHAIN_COUNT):
        found = chains[chain]
        inverted = (found["count"] + found["inverters"]) % 2 == 1
        expected = latency(found["edges"])
        flipped = sent[chain].translate(str.maketrans("01", "10"))
        first, polarity = None, "-"
        for start in range(cycles - MIN_TAIL + 1):
            tail = seen[chain][start:]
            if tail == sent[chain][:len(tail)]:
                first, polarity = start, "true"
                break
            if tail == flipped[:len(tail)]:
                first, polarity = start, "inverted"
                break
        ok = first == expected and (polarity == "inverted") == inverted
        failures += not ok
        print(f"{chain:>5} {found['count']:>6} {found['lockups']:>7} {found['edges'].count('fall'):>7} {'yes' if inverted else 'no':>8} "
              f"{expected:>7} {first if first is not None else 'never':>9} {polarity:>8}  {'PASS' if ok else 'FAIL'}")
        if first is None:
            known = re.search(r"[01]", seen[chain])
            print(f"      scan_out[{chain}] first known at cycle {known.start() if known else 'never'}, "
                  "the pattern never followed in full")

    if failures:
        return fail(f"{failures} of {CHAIN_COUNT} chains do not shift the pattern at their length, {args.odb}")
    total = sum(found["count"] for found in chains.values())
    lockups = sum(found["lockups"] for found in chains.values())
    print(f"check-scan-flush: PASS ({CHAIN_COUNT} chains, {total} flops, {lockups} lockup latches, every pattern out at its latency "
          f"and polarity, {args.odb})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
