import argparse
import fnmatch
import json
import re
import sys

import odb

# TARGETS
TARGET_UTILIZATION = 0.53
FINAL_BAND = 0.02
PLACE_FLOOR = 0.10
OUTLINE_RATIO = 2.0
OUTLINE_TOLERANCE = 0.01
MIN_HALO_UM = 1.0
FIFO_INSET_UM = 15.0
FIFO_INSET_TOLERANCE_UM = 2.5
EDGE_TOLERANCE_UM = 2.2
SLVT_SHARE = 0.25
CHAIN_COUNT = 8
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_ONLY_LAYERS = ["M8", "M9"]
CAPTURE_FLOPS = 34


class Report:
    def __init__(self):
        self.failures = []

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures.append(name)


def um(value, dbu):
    return value / dbu


def master_area(master):
    return master.getWidth() * master.getHeight()


def check_outline(block, dbu, report):
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    report.item("outline", abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE * OUTLINE_RATIO,
                f"die {um(die.dx(), dbu):.2f} x {um(die.dy(), dbu):.2f} um, ratio {ratio:.3f}")


def check_utilization(block, dbu, stage, settings, report):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += master_area(master)
        elif master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL") and not master.getName().startswith(("FILLER", "DECAP")):
            cells += master_area(master)
    utilization = (cells + macros) / core_area
    detail = (f"{100 * utilization:.1f}% ({um(um(cells, dbu), dbu):.0f} um2 of cells and taps, "
              f"{um(um(macros, dbu), dbu):.0f} um2 of macros, core {um(um(core_area, dbu), dbu):.0f} um2)")
    if stage == "final":
        ok = abs(utilization - TARGET_UTILIZATION) <= FINAL_BAND
        detail += f", band {100 * (TARGET_UTILIZATION - FINAL_BAND):.0f} to {100 * (TARGET_UTILIZATION + FINAL_BAND):.0f}%"
    else:
        margin = TARGET_UTILIZATION - utilization
        ok = 0 <= margin <= PLACE_FLOOR
        growth = TARGET_UTILIZATION / utilization - 1
        detail += (f", margin {100 * margin:.1f} points to {100 * TARGET_UTILIZATION:.0f}% "
                   f"({100 * growth:.1f}% cell growth left; sized for {100 * settings['growth']:.0f}%)")
    report.item("utilization", ok, detail)


def macros_of(block, name):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == name]


def pin_box(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        return None
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            return box
    return None


def check_macros(block, dbu, report):
    core = block.getCoreArea()
    tolerance = EDGE_TOLERANCE_UM * dbu

    # Lane FIFOs: pins west, 15 um inside the west edge, beside their lane's clock pin
    fifos = macros_of(block, "fakeregfile_32x46")
    problems = []
    if len(fifos) != 4:
        problems.append(f"{len(fifos)} lane FIFOs")
    clock_y = []
    for lane in range(4):
        box = pin_box(block, f"lclk{lane}")
        if box is None:
            problems.append(f"lclk{lane} has no pin")
            continue
        clock_y.append((box.yMin() + box.yMax()) / 2)
    if clock_y != sorted(clock_y):
        problems.append("lane clock pins are not in order from lane 0 in the south")
    for fifo in fifos:
        box = fifo.getBBox()
        inset = um(box.xMin() - core.xMin(), dbu)
        if fifo.getOrient() != "R0":
            problems.append(f"{fifo.getName()} is {fifo.getOrient()}, pins not west")
        if abs(inset - FIFO_INSET_UM) > FIFO_INSET_TOLERANCE_UM:
            problems.append(f"{fifo.getName()} stands {inset:.1f} um inside the core")
        if not any(box.yMin() <= y <= box.yMax() for y in clock_y):
            problems.append(f"{fifo.getName()} is beside no lane clock pin")
    if clock_y and len(fifos) == 4:
        by_height = sorted(fifos, key=lambda inst: inst.getBBox().yMin())
        for lane, fifo in enumerate(by_height):
            box = fifo.getBBox()
            if not box.yMin() <= clock_y[lane] <= box.yMax():
                problems.append(f"lane {lane} FIFO is not beside lclk{lane}")
    report.item("macros: lane FIFOs", not problems, "; ".join(problems) or "4 FIFOs, pins west, beside their lanes")

    # Rings: two rows of eight along the north and south edges, mirrored pairs facing a channel
    rings = macros_of(block, "fakeregfile_128x64")
    problems = []
    north = sorted([r for r in rings if core.yMax() - r.getBBox().yMax() <= tolerance], key=lambda r: r.getBBox().xMin())
    south = sorted([r for r in rings if r.getBBox().yMin() - core.yMin() <= tolerance], key=lambda r: r.getBBox().xMin())
    if len(rings) != 16 or len(north) != 8 or len(south) != 8:
        problems.append(f"{len(rings)} rings, {len(north)} on the north edge and {len(south)} on the south edge")
    channels = []
    for row in (north, south):
        for index in range(0, len(row) - 1, 2):
            west, east = row[index], row[index + 1]
            if west.getOrient() != "MY" or east.getOrient() != "R0":
                problems.append(f"{west.getName()} {west.getOrient()} and {east.getName()} {east.getOrient()} do not face each other")
            channels.append(um(east.getBBox().xMin() - west.getBBox().xMax(), dbu))
    if channels and min(channels) < 4.0:
        problems.append(f"a ring channel is only {min(channels):.2f} um wide")
    if north and south and [r.getBBox().xMin() for r in north] != [r.getBBox().xMin() for r in south]:
        problems.append("the two ring rows do not share their channels")
    detail = f"2 rows of 8, channels {min(channels):.2f} um" if channels else "no ring pairs"
    report.item("macros: rings", not problems, "; ".join(problems) or detail)

    # Packet stores: a row along the north edge, facing pairs
    stores = sorted(macros_of(block, "fakeram7_128x64"), key=lambda s: s.getBBox().xMin())
    problems = []
    if len(stores) != 4:
        problems.append(f"{len(stores)} packet stores")
    for store in stores:
        if core.yMax() - store.getBBox().yMax() > tolerance:
            problems.append(f"{store.getName()} is not on the north edge")
    for index in range(0, len(stores) - 1, 2):
        west, east = stores[index], stores[index + 1]
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            problems.append(f"{west.getName()} and {east.getName()} do not face each other")
    ring_west = min((r.getBBox().xMin() for r in rings), default=0)
    if stores and max(s.getBBox().xMax() for s in stores) > ring_west:
        problems.append("the packet stores reach into the ring block")
    report.item("macros: packet stores", not problems, "; ".join(problems) or "4 stores in facing pairs on the north edge")


def check_halos(block, dbu, stage, settings, report):
    halo = settings["halo_um"]
    if halo < MIN_HALO_UM:
        report.item("halos", False, f"the flow's halo is {halo} um, under {MIN_HALO_UM} um")
        return
    clearance = int(round(halo * dbu))
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

    def near_macro(box):
        return any(box.xMin() < macro.xMax() + clearance and macro.xMin() - clearance < box.xMax()
                   and box.yMin() < macro.yMax() + clearance and macro.yMin() - clearance < box.yMax()
                   for macro in macros)

    # Global placement leaves cells off the rows, so the halo is held on the
    # rows that legalization will use
    if stage == "gpl":
        rows = [row.getName() for row in block.getRows() if near_macro(row.getBBox())]
        report.item("halos", not rows,
                    f"{len(rows)} rows within {halo} um of a macro" + (f", e.g. {rows[:3]}" if rows else ""))
        return
    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced() and near_macro(inst.getBBox())]
    report.item("halos", not intruders,
                f"{len(intruders)} cells within {halo} um of a macro" + (f", e.g. {intruders[:3]}" if intruders else ""))


def side_of(block, box):
    die = block.getDieArea()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def expected_side(name):
    if re.match(r"(lane\d_data|lclk\d)", name):
        return "west"
    if re.match(r"(pix_|evt_)", name):
        return "east"
    if name.startswith("scan_"):
        return "south"
    return "north"


def check_pins(block, dbu, report):
    problems = []
    die = block.getDieArea()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            problems.append(f"{name} has no pin")
            continue
        box = boxes[0]
        side = side_of(block, box)
        if side != expected_side(name):
            problems.append(f"{name} on the {side} edge, wanted {expected_side(name)}")
        layer = box.getTechLayer().getName()
        if layer not in SIGNAL_LAYERS:
            problems.append(f"{name} on {layer}")
        if side == "east" and layer not in ("M4", "M6"):
            problems.append(f"{name} on {layer}, wanted M4 or M6")
    cclk = pin_box(block, "cclk")
    if cclk is not None:
        offset = um((cclk.xMin() + cclk.xMax()) / 2 - (die.xMin() + die.xMax()) / 2, dbu)
        if abs(offset) > 2.0:
            problems.append(f"cclk is {offset:.1f} um from the middle of the north edge")
    lanes = []
    for lane in range(4):
        boxes = [pin_box(block, f"lane{lane}_data[{bit}]") for bit in range(17)]
        if None in boxes:
            problems.append(f"lane {lane} lacks data pins")
            continue
        lanes.append((min(b.yMin() for b in boxes), max(b.yMax() for b in boxes)))
    for lower, upper in zip(lanes, lanes[1:]):
        if lower[1] >= upper[0]:
            problems.append("lane pin groups overlap or are not ordered from lane 0 in the south")
    report.item("pins", not problems, "; ".join(problems[:8]) or "every port on its edge and layer, cclk at the middle")


def check_fences(block, dbu, settings, report):
    problems = []
    regions = {region.getName(): region for region in block.getRegions()}
    width, height = settings["fence_um"]
    for lane in range(4):
        region = regions.get(f"lane{lane}_capture")
        if region is None:
            problems.append(f"lane {lane} has no capture fence")
            continue
        boxes = region.getBoundaries()
        members = list(region.getRegionInsts())
        for group in region.getGroups():
            members += list(group.getInsts())
        if len(members) != CAPTURE_FLOPS:
            problems.append(f"lane {lane} fence holds {len(members)} cells")
        box = boxes[0]
        if um(box.xMin() - block.getCoreArea().xMin(), dbu) > 2.0:
            problems.append(f"lane {lane} fence is not at the west edge")
        for inst in members:
            ib = inst.getBBox()
            if inst.isPlaced() and not (box.xMin() <= ib.xMin() and ib.xMax() <= box.xMax()
                                         and box.yMin() <= ib.yMin() and ib.yMax() <= box.yMax()):
                problems.append(f"{inst.getName()} lies outside its fence")
                break
    report.item("capture fences", not problems,
                "; ".join(problems) or f"4 fences of {width} x {height} um with {CAPTURE_FLOPS} flops each")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def scan_source(net):
    """The flop or scan_in port behind a net, through buffers, inverters and
    the lockup latches, which pass D on to Q while their clock is low."""
    for _ in range(16):
        if net is None:
            return None
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source
        inst = source.getInst()
        if inst.getMaster().getName().startswith("SDF") and source.getMTerm().getName() == "QN":
            return inst
        if inst.getMaster().getName().startswith("DLL") and inst.getName().startswith("scan_lockup_"):
            net = inst.findITerm("D").getNet()
            continue
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            return None
        inputs = [it for it in inst.getITerms() if it.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def feeds(first, second):
    """Whether a flop's output reaches another flop's D pin through at most two gates."""
    nets = [first.findITerm("QN").getNet()]
    for _ in range(3):
        following = []
        for net in nets:
            if net is None:
                continue
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst == second and iterm.getMTerm().getName() == "D":
                    return True
                if "DFF" in inst.getMaster().getName() or inst.getMaster().getName().startswith("SDF"):
                    continue
                following += [it.getNet() for it in inst.getITerms() if it.isOutputSignal()]
        nets = following
    return False


def check_chains(block, stage, settings, report):
    if settings["scan_chain_count"] != CHAIN_COUNT:
        report.item("scan chains", False, f"the flow stitches {settings['scan_chain_count']} chains")
        return
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    successor = {}
    problems = []
    for flop in flops:
        net = flop.findITerm("SI").getNet()
        source = scan_source(net)
        if source is None:
            problems.append(f"{flop.getName()} has an open or untraceable SI")
            continue
        key = source.getName() if isinstance(source, odb.dbBTerm) else source
        if key in successor:
            problems.append(f"{key if isinstance(key, str) else key.getName()} feeds two scan inputs")
        successor[key] = flop
    tails = {}
    for chain in range(CHAIN_COUNT):
        bterm = block.findBTerm(f"scan_out[{chain}]")
        source = scan_source(bterm.getNet()) if bterm and bterm.getNet() else None
        if not isinstance(source, odb.dbInst):
            problems.append(f"scan_out[{chain}] is driven by no scan flop")
        else:
            tails[chain] = source
    first_stage = settings["sync_first_stage_pattern"]
    seen = set()
    lengths = []
    for chain in range(CHAIN_COUNT):
        flop = successor.get(f"scan_in[{chain}]")
        length = 0
        rising_seen = False
        last = None
        while flop is not None and flop not in seen:
            seen.add(flop)
            length += 1
            if flop.getMaster().getName().startswith("SDFH"):
                rising_seen = True
            elif rising_seen:
                problems.append(f"chain {chain}: negative-edge {flop.getName()} after a positive-edge flop")
            following = successor.get(flop)
            if fnmatch.fnmatchcase(flop.getName(), first_stage) and following is not None and not feeds(flop, following):
                problems.append(f"chain {chain}: synchronizer first stage {flop.getName()} is not followed by its second stage")
            last = flop
            flop = following
        lengths.append(length)
        if last is None:
            problems.append(f"chain {chain} is empty")
            continue
        if tails.get(chain) != last:
            problems.append(f"chain {chain} does not end on scan_out[{chain}]")
        if fnmatch.fnmatchcase(last.getName(), first_stage):
            problems.append(f"chain {chain} ends on synchronizer first stage {last.getName()}")
    if len(seen) != len(flops):
        problems.append(f"{len(flops) - len(seen)} scan flops on no chain")
    detail = f"{len(flops)} flops in chains of {min(lengths)} to {max(lengths)}" if lengths else "no chains"
    report.item("scan chains", not problems, "; ".join(problems[:8]) or detail)


def check_layers(block, settings, report):
    problems = []
    if settings["signal_layers"] != SIGNAL_LAYERS:
        problems.append(f"the flow routes signals on {settings['signal_layers']}")
    if settings["supply_only_layers"] != SUPPLY_ONLY_LAYERS:
        problems.append(f"the flow keeps {settings['supply_only_layers']} for supply")
    top = block.getMaxRoutingLayer() if hasattr(block, "getMaxRoutingLayer") else -1
    tech = block.getDb().getTech()
    if top > 0:
        name = tech.findRoutingLayer(top).getName()
        if name not in SIGNAL_LAYERS:
            problems.append(f"the database's top routing layer is {name}")
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        if not supply:
            wire = net.getWire()
            if wire is not None:
                decoder = odb.dbWireDecoder()
                decoder.begin(wire)
                while True:
                    opcode = decoder.next()
                    if opcode == odb.dbWireDecoder.END_DECODE:
                        break
                    layer = decoder.getLayer()
                    if layer is not None and layer.getName() in SUPPLY_ONLY_LAYERS:
                        problems.append(f"signal net {net.getName()} uses {layer.getName()}")
                        break
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in SUPPLY_ONLY_LAYERS and not supply:
                    problems.append(f"signal net {net.getName()} has special wire on {layer.getName()}")
    report.item("routing layers", not problems,
                "; ".join(problems[:8]) or f"signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, "
                f"{' and '.join(SUPPLY_ONLY_LAYERS)} supply only")


def check_slvt(block, report):
    cells = slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        cells += 1
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
    share = slvt / cells if cells else 1.0
    report.item("SLVT share", share <= SLVT_SHARE, f"{slvt} of {cells} cells, {100 * share:.1f}% (limit {100 * SLVT_SHARE:.0f}%)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--stage", choices=["gpl", "place", "final"], required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    try:
        with open(args.settings) as handle:
            settings = json.load(handle)
        db = odb.dbDatabase.create()
        if odb.read_db(db, args.odb) is None:
            raise RuntimeError(f"cannot read {args.odb}")
        block = db.getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()
        report = Report()
        check_outline(block, dbu, report)
        check_utilization(block, dbu, args.stage, settings, report)
        check_macros(block, dbu, report)
        check_halos(block, dbu, args.stage, settings, report)
        check_pins(block, dbu, report)
        check_fences(block, dbu, settings, report)
        check_chains(block, args.stage, settings, report)
        check_layers(block, settings, report)
        check_slvt(block, report)
    except Exception as error:  # a check that cannot run fails
        print(f"ERROR  floorplan check could not run: {error!r}")
        sys.exit(2)
    if report.failures:
        print(f"FLOORPLAN CHECK FAILED: {', '.join(report.failures)}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
