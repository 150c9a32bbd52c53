import argparse
import sys

import odb

CELL = "galatea_msr"


def side(box, width, height):
    touching = []
    if box.xMin() == 0:
        touching.append("west")
    if box.xMax() == width:
        touching.append("east")
    if box.yMin() == 0:
        touching.append("south")
    if box.yMax() == height:
        touching.append("north")
    return "+".join(touching) if touching else "inside"


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def layout_pins(block):
    pins = {}
    for bterm in block.getBTerms():
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add((box.getTechLayer().getName(), rect(box)))
        pins[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), shapes)
    return pins


def abstract_pins(master):
    pins = {}
    for mterm in master.getMTerms():
        shapes = set()
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                shapes.add((box.getTechLayer().getName(), rect(box)))
        pins[mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), shapes)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    layout = odb.dbDatabase.create()
    odb.read_db(layout, args.odb)
    block = layout.getChip().getBlock()
    die = block.getDieArea()

    # The abstract goes into a database of its own, on the technology alone
    abstract = odb.dbDatabase.create()
    odb.read_lef(abstract, args.tech_lef)
    odb.read_lef(abstract, args.lef)
    master = abstract.findMaster(CELL)
    if master is None:
        print(f"FAIL  {args.lef} has no macro {CELL}")
        print("LEF CHECK FAILED: macro")
        sys.exit(1)
    if abstract.getTech().getDbUnitsPerMicron() != block.getDbUnitsPerMicron():
        print("FAIL  the abstract and the layout differ in database units")
        sys.exit(1)
    dbu = block.getDbUnitsPerMicron()
    failures = []

    # SIZE
    width, height = die.dx(), die.dy()
    size_ok = (master.getWidth(), master.getHeight()) == (width, height) and (die.xMin(), die.yMin()) == (0, 0)
    print(f"{'PASS' if size_ok else 'FAIL'}  size: abstract {master.getWidth() / dbu:.3f} x "
          f"{master.getHeight() / dbu:.3f} um, die {width / dbu:.3f} x {height / dbu:.3f} um")
    if not size_ok:
        failures.append("size")

    # PINS
    wanted = layout_pins(block)
    found = abstract_pins(master)
    problems = []
    for name in sorted(set(wanted) - set(found)):
        problems.append(f"{name} is missing from the abstract")
    for name in sorted(set(found) - set(wanted)):
        problems.append(f"{name} is in the abstract but not in the layout")
    counts = {}
    for name in sorted(set(wanted) & set(found)):
        io_want, sig_want, shapes_want = wanted[name]
        io_found, sig_found, shapes_found = found[name]
        if io_want != io_found:
            problems.append(f"{name}: direction {io_found}, layout {io_want}")
        if sig_want != sig_found:
            problems.append(f"{name}: use {sig_found}, layout {sig_want}")
        layers_want = sorted({layer for layer, _ in shapes_want})
        layers_found = sorted({layer for layer, _ in shapes_found})
        if layers_want != layers_found:
            problems.append(f"{name}: layers {layers_found}, layout {layers_want}")
        sides_want = sorted({side(odb.Rect(*box), width, height) for _, box in shapes_want})
        sides_found = sorted({side(odb.Rect(*box), width, height) for _, box in shapes_found})
        if sides_want != sides_found:
            problems.append(f"{name}: sides {sides_found}, layout {sides_want}")
        elif shapes_want != shapes_found:
            problems.append(f"{name}: {len(shapes_found)} shapes differ from the layout's {len(shapes_want)}")
        if sig_want in ("POWER", "GROUND") and not shapes_found:
            problems.append(f"{name}: supply pin without a shape")
        key = (sig_found, "/".join(layers_found), "/".join(sides_found))
        counts[key] = counts.get(key, 0) + 1
    if not wanted:
        problems.append("the layout has no pins")
    for problem in problems[:40]:
        print(f"      {problem}")
    if len(problems) > 40:
        print(f"      ... {len(problems) - 40} more")
    print(f"{'PASS' if not problems else 'FAIL'}  pins: {len(found)} in the abstract, {len(wanted)} in the layout, "
          f"{len(problems)} differences in name, direction, use, layer, side or shape")
    if problems:
        failures.append("pins")
    for (use, layers, sides), count in sorted(counts.items()):
        print(f"      {count:4d}  {use:7s} {layers:8s} {sides}")

    # OBSTRUCTIONS
    # The top must not route over the block on the layers the block uses
    blocked = {box.getTechLayer().getName() for box in master.getObstructions()
               if box.getTechLayer() is not None and rect(box) == (0, 0, width, height)}
    missing = [f"M{level}" for level in range(1, 10) if f"M{level}" not in blocked]
    print(f"{'PASS' if not missing else 'FAIL'}  obstructions: whole block on "
          f"{', '.join(sorted(layer for layer in blocked if layer.startswith('M')))}"
          + (f"; missing {', '.join(missing)}" if missing else ""))
    if missing:
        failures.append("obstructions")

    if failures:
        print(f"LEF CHECK FAILED: {', '.join(failures)}")
        sys.exit(1)
    print("LEF CHECK PASSED")


if __name__ == "__main__":
    main()
