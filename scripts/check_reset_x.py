import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

WATCHED = "pix_valid, pix_data[240], evt_valid, hreadyout, hresp, and scan_out before stitching"
OFFENCES = ("X", "VALUE", "DATA", "HANG")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["LVT", "SLVT"]
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)\w*$")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\((.*?)\);",
                      re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")

# Read and write ports of each macro model, as clock, enable, address
MACROS = {
    "fakeregfile_32x46": {"read": ("rclk", "ren_in", "raddr_in"), "write": ("wclk", "wen_in", "waddr_in"),
                          "out": "rdata_out", "words": 32},
    "fakeregfile_128x64": {"read": ("rclk", "ren_in", "raddr_in"), "write": ("wclk", "wen_in", "waddr_in"),
                           "out": "rdata_out", "words": 128},
    "fakeram7_128x64": {"read": ("clk", "(ce_in & ~we_in)", "addr_in"), "write": ("clk", "(ce_in & we_in)", "addr_in"),
                        "out": "rd_out", "words": 128},
}

# Icarus notes on the RTL that do not change what is simulated: a process
# sensitive to a whole vector, and concurrent assertions that are left out
RTL_NOTES = (
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
    re.compile(r"sorry: concurrent_assertion_item not supported"),
)


def fail(view, reason):
    print(f"check-reset-x: FAIL ({reason}, {view})")
    return 1


def run(step, command, log, timeout):
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, None, f"{step} took more than {timeout} s"
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    print(f"{step}: {time.time() - started:.0f} s, log {log}")
    return result.returncode, output, None


# NETLIST
# Physical-only cells have no function and are left out of the copy
def copy_netlist(source):
    with open(source) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1 or not re.search(r"^\s*module\s+galatea_msr\b", text, re.M):
        raise ValueError(f"{source} is not a flat netlist of galatea_msr")
    removed = {}

    def drop(match):
        if PHYSICAL.match(match.group(1)):
            removed[match.group(1)] = removed.get(match.group(1), 0) + 1
            return ""
        return match.group(0)

    text = INSTANCE.sub(drop, text)
    masters = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) not in ("module", "input", "output", "wire"):
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return text, masters, removed


# Cuts the reset of the flop behind pix_valid: its D pin is tied to its own
# output, so it keeps its power-up X.
def inject_hold(text, port):
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin.group(1): pin for pin in PIN.finditer(match.group(3))}
        instances.append((match, pins))
    net = port
    for _ in range(16):
        driver = None
        for match, pins in instances:
            for name in ("Y", "QN", "Q"):
                if name in pins and pins[name].group(2).strip() == net:
                    driver = (match, pins, name)
        if driver is None:
            raise ValueError(f"no cell drives {net}")
        match, pins, output = driver
        master = match.group(1)
        if re.match(r"(BUF|HB|INV)", master):
            net = pins["A"].group(2).strip()
            continue
        if not re.match(r"(DFF|SDF)", master) or "D" not in pins:
            raise ValueError(f"{net} is driven by {master}, not by a flop")
        own = pins[output].group(2)
        hold = f".D(~{own})" if output == "QN" else f".D({own})"
        start = match.start(3) + pins["D"].start()
        end = match.start(3) + pins["D"].end()
        return text[:start] + hold + text[end:], f"{match.group(2).strip()} ({master}), D tied to its own {output}"
    raise ValueError(f"no flop within 16 cells of {port}")


# MACRO MODELS
# The models leave memory and output alone on an X enable, X address or X
# clock. Each is renamed and wrapped so that a possible read makes the output
# X until the next clean read, and a possible write makes the word, or for
# an X address every word, X.
def macro_wrapper(name, source):
    with open(source) as handle:
        text = handle.read()
    if len(re.findall(rf"\bmodule\s+{name}\b", text)) != 1:
        raise ValueError(f"{source} does not define {name} once")
    roles = MACROS[name]
    ports = re.findall(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", text)
    model = re.sub(rf"\bmodule\s+{name}\b", f"module {name}_model", text)
    lines = [f"module {name} ({', '.join(port for _, _, port in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{port};" for direction, width, port in ports]
    width = next(width for _, width, port in ports if port == roles["out"])
    lines += [f"  wire {width} model_out;", "  reg read_unknown = 1'b0;", "  reg write_request = 1'b0;",
              "  reg write_all;", "  reg [15:0] write_address;", "  integer word;"]
    connections = ", ".join(f".{port}({'model_out' if port == roles['out'] else port})" for _, _, port in ports)
    lines.append(f"  {name}_model model ({connections});")

    clock, enable, address = roles["read"]
    lines += [f"  always @(posedge {clock})",
              f"    if ({enable} === 1'b1 && {clock} === 1'b1 && !$isunknown({address})) read_unknown <= 1'b0;",
              f"    else if ({enable} !== 1'b0) read_unknown <= 1'b1;",
              f"  assign {roles['out']} = read_unknown ? 'x : model_out;"]

    # Applied after the model's own write of the same edge
    clock, enable, address = roles["write"]
    lines += [f"  always @(posedge {clock})",
              f"    if ({enable} !== 1'b0 && ({enable} !== 1'b1 || {clock} !== 1'b1 || $isunknown({address}))) begin",
              f"      write_all = $isunknown({address});",
              f"      write_address = {address};",
              "      write_request <= ~write_request;",
              "    end",
              "  always @(write_request)",
              "    if (write_all)",
              f"      for (word = 0; word < {roles['words']}; word = word + 1) model.memory[word] = 'x;",
              "    else",
              "      model.memory[write_address] = 'x;",
              "endmodule", ""]
    return model + "\n" + "\n".join(lines)


def rtl_sources():
    sources = ["rtl/msr_pkg.sv"]
    sources += sorted(path for path in glob.glob("rtl/*.sv") if path != "rtl/msr_pkg.sv")
    sources += sorted(glob.glob("rtl/models/*.sv"))
    sources.append("tb/kit_cells.sv")
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/1_synth.v")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL in place of a netlist")
    parser.add_argument("--build", default="build/reset_x")
    parser.add_argument("--inject", action="store_true", help="cut the reset of the flop behind pix_valid")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    view = "RTL" if args.rtl else f"gate-level netlist {args.netlist}"
    print(f"design view: {view}")

    # TOOLS AND FILES
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(view, f"{tool} is not on PATH")
    macro_models = [f"rtl/models/{name}.sv" for name in MACROS]
    needed = ["tb/reset_x_tb.sv"] + (rtl_sources() if args.rtl else [args.netlist, "scripts/liberty_models.py"] + macro_models)
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        return fail(view, f"missing {', '.join(missing)}")
    os.makedirs(args.build, exist_ok=True)
    netlist = os.path.join(args.build, "galatea_msr.v")
    cells = os.path.join(args.build, "cells.v")
    macros = os.path.join(args.build, "macros.v")
    image = os.path.join(args.build, "reset_x.vvp")
    for path in (netlist, cells, macros, image):
        if os.path.exists(path):
            os.remove(path)
    plusargs = []

    if args.rtl:
        if args.inject:
            return fail(view, "--inject needs a netlist")
        sources = rtl_sources()
    else:
        # NETLIST COPY
        try:
            text, masters, removed = copy_netlist(args.netlist)
            if args.inject:
                text, victim = inject_hold(text, "pix_valid")
                print(f"inject: {victim}")
        except (OSError, ValueError) as problem:
            return fail(view, str(problem))
        with open(netlist, "w") as handle:
            handle.write("`timescale 1ns / 1ps\n" + text)
        flops = sum(count for master, count in masters.items() if re.match(r"(DFF|SDF)", master))
        scan = sum(count for master, count in masters.items() if master.startswith("SDF"))
        print(f"netlist: {sum(masters.values())} instances, {flops} flops ({scan} scan), "
              f"{sum(masters.get(name, 0) for name in MACROS)} macros, physical cells left out: "
              + (", ".join(f"{count} {master}" for master, count in sorted(removed.items())) or "none"))
        if scan:
            plusargs.append("+stitched")

        # CELL AND MACRO MODELS
        liberty = []
        for group in LIBERTY_GROUPS:
            for flavour in FLAVOURS:
                found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")
                if len(found) != 1:
                    return fail(view, f"{len(found)} Liberty files for {group} {flavour} in {platform}")
                liberty += found
        status, _, error = run("models", [sys.executable, "scripts/liberty_models.py", "--netlist", netlist,
                                          "--liberty", *liberty, "--skip", *MACROS, "--out", cells],
                               os.path.join(args.build, "models.log"), args.timeout)
        if error or status != 0:
            return fail(view, error or f"liberty_models.py exited with {status}, see {args.build}/models.log")
        try:
            with open(macros, "w") as handle:
                for name, path in zip(MACROS, macro_models):
                    handle.write(macro_wrapper(name, path))
        except (OSError, ValueError, StopIteration) as problem:
            return fail(view, f"macro models: {problem}")
        sources = [netlist, cells, macros]

    # COMPILE
    status, output, error = run("compile", ["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb"] + sources
                                + ["tb/reset_x_tb.sv"], os.path.join(args.build, "compile.log"), args.timeout)
    if error:
        return fail(view, error)
    problems = []
    notes = 0
    for line in output.splitlines():
        if args.rtl and any(note.search(line) for note in RTL_NOTES):
            notes += 1
        elif line.strip():
            problems.append(line)
    for line in problems[:50]:
        print(f"compile: {line}")
    if status != 0 or not os.path.isfile(image):
        errors = sum(1 for line in problems if re.search(r"error|sorry|syntax", line, re.I))
        return fail(view, f"Icarus cannot compile the design, {errors} errors, see {args.build}/compile.log")
    if problems:
        return fail(view, f"{len(problems)} unexpected compiler messages")
    if args.rtl:
        print(f"compile: {notes} notes on sensitivity or left-out concurrent assertions")

    # RUN
    status, output, error = run("simulation", ["vvp", "-n", image] + plusargs,
                                os.path.join(args.build, "run.log"), args.timeout)
    if error:
        return fail(view, error)

    # RESULTS
    offences = 0
    unparsed = []
    done = None
    for line in output.splitlines():
        match = re.match(r"RESETX (\w+) ?(.*)$", line)
        if match and match.group(1) in OFFENCES:
            offences += 1
            print(line)
        elif match and match.group(1) in ("READ", "RELEASED", "KNOWN", "STILL", "MODE"):
            print(line)
        elif match and match.group(1) == "DONE":
            print(line)
            done = re.match(r"(\d+) offences", match.group(2))
        elif re.match(r"\S+: \$finish called at \d+", line):
            continue
        elif line.strip():
            unparsed.append(line)
    for line in unparsed[:50]:
        print(f"unparsed: {line}")
    if status != 0:
        return fail(view, f"vvp exited with {status}")
    if done is None:
        return fail(view, "the testbench did not finish")
    if unparsed:
        return fail(view, f"{len(unparsed)} unparsed lines from the simulation")
    total = int(done.group(1))
    if total or offences:
        return fail(view, f"{max(total, offences)} offences on {WATCHED}")
    print(f"check-reset-x: PASS (no X or Z on {WATCHED} from the second clock edge in reset "
          f"to 400 cclk cycles after release, reset values and two register reads as specified, {view})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
