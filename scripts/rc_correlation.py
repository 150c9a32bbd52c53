"""Per-net and per-pin parasitic figures of one database at one corner.

Run by openroad -python. With --source est the parasitics are estimated from
the stored global-route guides, as the global-route stage does, and with
--source ext they are extracted from the detailed routes as the ECO stage
does. Slew, hold and setup are read in the func mode with the sign-off SDC
pair, one corner a session as sign-off reads them.
"""

import argparse
import csv
import os
import sys

import odb
import openroad
from openroad import Design, Tech, Timing

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def tcl(design, command):
    design.evalTclString(command)


def guide_lengths(net, dbu):
    """Centre-to-centre length of each guide strip, by layer."""
    lengths = dict.fromkeys(LAYERS, 0.0)
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        box = guide.getBox()
        long_side = max(box.dx(), box.dy())
        short_side = min(box.dx(), box.dy())
        if layer in lengths:
            lengths[layer] += (long_side - short_side) / dbu
    return lengths


def routed_lengths(net, dbu):
    """Length of each routed segment, by layer, from the net's wire."""
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = 0
    wire = net.getWire()
    if wire is None:
        return lengths, vias
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                vias += 1
                continue
            layer = shape.shape.getTechLayer().getName()
            if layer in lengths:
                box = shape.shape.getBox()
                lengths[layer] += (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / dbu
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--corner", choices=["slow", "fast"], required=True)
    parser.add_argument("--source", choices=["est", "ext"], required=True)
    parser.add_argument("--rc", help="Tcl file of set_layer_rc lines applied after the flow's RC")
    parser.add_argument("--nets", required=True, help="net CSV to write")
    parser.add_argument("--pins", required=True, help="pin CSV to write")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    tcl(design, "source flow/load.tcl")
    tcl(design, "source flow/clock.tcl")
    tcl(design, "source flow/extract.tcl")
    tcl(design, f"read_libraries {{{args.corner}}}")
    tcl(design, f"read_db {args.odb}")
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, "read_sdc_strict $::env(FUNC_SDC)")
    tcl(design, "constrain_scan_links")
    tcl(design, "set_propagated_clock [all_clocks]")
    tcl(design, "set_flow_rc")
    if args.rc:
        tcl(design, f"source {args.rc}")
    tcl(design, "set_routing_layers -signal M2-M7 -clock M4-M7")

    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    if args.source == "est":
        guided = sum(1 for net in block.getNets() if net.getGuides())
        if guided == 0:
            sys.exit("rc_correlation: the database holds no global-route guides")
        tcl(design, "estimate_parasitics -global_routing")
    else:
        routed = sum(1 for net in block.getNets() if net.getWire() is not None)
        if routed == 0:
            sys.exit("rc_correlation: the database holds no routed wires")
        tcl(design, "extract_routed")

    timing = Timing(design)
    corners = timing.getCorners()
    if len(corners) != 1:
        sys.exit(f"rc_correlation: expected one corner, found {len(corners)}")
    corner = corners[0]

    net_count = 0
    with open(args.nets, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "type", "driver", "fanout", "total_cap_ff", "pin_cap_ff", "db_wire_cap_ff", "db_res_ohm", "vias"]
                        + [f"guide_{layer}" for layer in LAYERS] + [f"route_{layer}" for layer in LAYERS])
        for net in block.getNets():
            if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                continue
            driver = net.getFirstOutput()
            master = driver.getInst().getMaster().getName() if driver else "port"
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            pin_cap = sum(timing.getPortCap(iterm, corner, Timing.Max) for iterm in loads)
            total_cap = timing.getNetCap(net, corner, Timing.Max)
            db_cap = net.getTotalCapacitance() if args.source == "ext" else ""
            db_res = net.getTotalResistance() if args.source == "ext" else ""
            guides = guide_lengths(net, dbu)
            routes, vias = routed_lengths(net, dbu)
            writer.writerow([net.getName(), net.getSigType(), master, len(loads) + len(net.getBTerms()),
                             f"{total_cap * 1e15:.4f}", f"{pin_cap * 1e15:.4f}", db_cap, db_res, vias]
                            + [f"{guides[layer]:.2f}" for layer in LAYERS]
                            + [f"{routes[layer]:.2f}" for layer in LAYERS])
            net_count += 1

    pin_count = 0
    with open(args.pins, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "net", "master", "slew_ps", "endpoint", "hold_ps", "setup_ps", "clock_ps"])
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            for iterm in inst.getITerms():
                if not iterm.isInputSignal() or iterm.getNet() is None:
                    continue
                slew = timing.getPinSlew(iterm, Timing.Max) * 1e12
                endpoint = timing.isEndpoint(iterm)
                hold = setup = clock = ""
                if iterm.getMTerm().getSigType() == "CLOCK":
                    clock = f"{timing.getPinArrival(iterm, Timing.Rise, Timing.Max) * 1e12:.2f}"
                if endpoint:
                    hold = min(timing.getPinSlack(iterm, Timing.Rise, Timing.Min),
                               timing.getPinSlack(iterm, Timing.Fall, Timing.Min)) * 1e12
                    setup = min(timing.getPinSlack(iterm, Timing.Rise, Timing.Max),
                                timing.getPinSlack(iterm, Timing.Fall, Timing.Max)) * 1e12
                    hold = f"{hold:.2f}" if abs(hold) < 1e6 else "inf"
                    setup = f"{setup:.2f}" if abs(setup) < 1e6 else "inf"
                writer.writerow([f"{inst.getName()}/{iterm.getMTerm().getName()}", iterm.getNet().getName(),
                                 master.getName(), f"{slew:.2f}", int(endpoint), hold, setup, clock])
                pin_count += 1

    if net_count == 0 or pin_count == 0:
        sys.exit("rc_correlation: no nets or pins written")
    print(f"rc_correlation: {args.source} at {args.corner}, {net_count} nets, {pin_count} pins")


main()
