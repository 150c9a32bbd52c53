import argparse
import json
import math
import os
import sys

import odb

# LIMITS
# The SLVT share is the specification's (Targets), counted over standard
# cells. The utilization bands are those of the floorplan check.
SLVT_SHARE = 0.25
FINAL_BAND = 0.02
PLACE_FLOOR = 0.10
SPEC_UTILIZATION = 0.53
MACRO_GRID_UM = 2.16


def um2(value, dbu):
    return value / (dbu * dbu)


def is_fill(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


def outline_for(needed, margin):
    """Die height and width that give a core of the needed area at 2:1, as the floorplan sizes it."""
    height = (6 * margin + math.sqrt(36 * margin * margin - 8 * (4 * margin * margin - needed))) / 4
    snapped = math.ceil(height / MACRO_GRID_UM - 1e-9) * MACRO_GRID_UM
    return height, snapped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--settings", default="build/flow/floorplan.json")
    parser.add_argument("--stage", choices=["place", "final"], default="final")
    parser.add_argument("--slvt-share", type=float, default=SLVT_SHARE)
    args = parser.parse_args()

    if os.path.exists(args.report):
        os.remove(args.report)
    settings = None
    if os.path.exists(args.settings):
        with open(args.settings) as handle:
            settings = json.load(handle)
        target = float(settings["target_utilization"])
    else:
        target = SPEC_UTILIZATION

    db = odb.dbDatabase.create()
    if not os.path.exists(args.odb) or odb.read_db(db, args.odb) is None:
        raise RuntimeError(f"cannot read {args.odb}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # AREAS
    cells = taps = fill = slvt = macros = 0
    cell_area = tap_area = fill_area = slvt_area = macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += 1
            macro_area += area
        elif is_fill(master):
            fill += 1
            fill_area += area
        else:
            cells += 1
            cell_area += area
            if master.getType() == "CORE_WELLTAP":
                taps += 1
                tap_area += area
            if master.getName().endswith("_ASAP7_75t_SL"):
                slvt += 1
                slvt_area += area
    core = block.getCoreArea()
    die = block.getDieArea()
    core_area = core.dx() * core.dy()
    if cells == 0 or macros == 0 or core_area == 0:
        raise RuntimeError(f"{cells} standard cells, {macros} macros and a core of {um2(core_area, dbu)} um2")
    utilization = (cell_area + macro_area) / core_area
    slvt_share = slvt / cells
    margin = (core.xMin() - die.xMin()) / dbu

    # LIMITS
    failures = []
    if settings is None:
        band = None
        utilization_result = "not checked"
    else:
        band = (target - FINAL_BAND, target + FINAL_BAND) if args.stage == "final" else (target - PLACE_FLOOR, target)
        utilization_result = "PASS" if band[0] <= utilization <= band[1] else "FAIL"
        if utilization_result == "FAIL":
            failures.append("utilization")
    slvt_result = "PASS" if slvt_share <= args.slvt_share else "FAIL"
    if slvt_result == "FAIL":
        failures.append("SLVT share")

    needed = um2(cell_area + macro_area, dbu) / target
    height, snapped = outline_for(needed, margin)

    # REPORT
    lines = ["Utilization and SLVT share", ""]
    lines.append(f"database      {args.odb}")
    if settings is None:
        lines.append(f"limits        {args.settings} is missing, so utilization is printed only ({100 * target:.0f}% from the specification for the outline)")
    else:
        lines.append(f"limits        {args.settings}: target {100 * target:.1f}%, stage {args.stage}, "
                     f"band {100 * band[0]:.1f}% to {100 * band[1]:.1f}%")
    lines.append(f"SLVT limit    at most {100 * args.slvt_share:g}% of standard cells by count (specification, Targets)")
    lines.append("utilization   standard cells with taps, without fill and decap, plus macros, over the core")
    lines.append("")
    lines.append(f"{'area':<34} {'um2':>10} {'count':>8}")
    lines.append(f"{'standard cells (taps included)':<34} {um2(cell_area, dbu):>10.1f} {cells:>8}")
    lines.append(f"{'  of which taps':<34} {um2(tap_area, dbu):>10.1f} {taps:>8}")
    lines.append(f"{'  of which SLVT':<34} {um2(slvt_area, dbu):>10.1f} {slvt:>8}")
    lines.append(f"{'macros':<34} {um2(macro_area, dbu):>10.1f} {macros:>8}")
    lines.append(f"{'fill and decap (not counted)':<34} {um2(fill_area, dbu):>10.1f} {fill:>8}")
    lines.append(f"{'core':<34} {um2(core_area, dbu):>10.1f}")
    lines.append("")
    lines.append(f"{'outline':<34} {'width um':>10} {'height um':>10}")
    lines.append(f"{'die':<34} {die.dx() / dbu:>10.2f} {die.dy() / dbu:>10.2f}")
    lines.append(f"{'core':<34} {core.dx() / dbu:>10.2f} {core.dy() / dbu:>10.2f}")
    lines.append(f"{f'die for {100 * target:.0f}% (exact)':<34} {2 * height:>10.2f} {height:>10.2f}")
    lines.append(f"{f'die for {100 * target:.0f}% (on the {MACRO_GRID_UM} um grid)':<34} {2 * snapped:>10.2f} {snapped:>10.2f}")
    lines.append("")
    limit = f"{100 * band[0]:.1f} to {100 * band[1]:.1f}%" if band else "-"
    lines.append(f"{'figure':<34} {'value':>10} {'limit':>16}  result")
    lines.append(f"{'utilization':<34} {100 * utilization:>9.1f}% {limit:>16}  {utilization_result}")
    lines.append(f"{'SLVT share of cells':<34} {100 * slvt_share:>9.1f}% {f'<= {100 * args.slvt_share:g}%':>16}  {slvt_result}")
    lines.append(f"{'SLVT share of cell area':<34} {100 * slvt_area / cell_area:>9.1f}% {'-':>16}  not checked")
    lines.append("")
    lines.append(f"utilization report: {'FAIL (' + ', '.join(failures) + ')' if failures else 'PASS'}")

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"written to {args.report}")
    return 1 if failures else 0


try:
    status = main()
except Exception as error:  # a report that cannot run fails
    print(f"ERROR  utilization report could not run: {error!r}")
    status = 2
sys.exit(status)
