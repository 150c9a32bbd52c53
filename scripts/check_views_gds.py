import argparse
import re
import sys

import klayout.db

CELL = "galatea_msr"

# The kit's fake memories ship no layout, so they stream out as empty cells
EMPTY_MACROS = {"fakeregfile_32x46", "fakeregfile_128x64", "fakeram7_128x64"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="abstract whose SIZE the layout must fill")
    args = parser.parse_args()

    with open(args.lef) as handle:
        match = re.search(rf"MACRO {CELL}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", handle.read(), re.S)
    if not match:
        sys.exit(f"FAIL  {args.lef}: no SIZE for {CELL}")
    width, height = float(match.group(1)), float(match.group(2))

    layout = klayout.db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL  {args.gds}: {error}")
        sys.exit(1)
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    print(f"{'PASS' if tops == [CELL] else 'FAIL'}  top cell: {', '.join(tops) or 'none'}")
    if tops != [CELL]:
        failures.append("top cell")
    else:
        # The merged cells' outlines and the die boundary define the extent
        box = layout.top_cell().dbbox()
        ok = abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and \
            abs(box.right - width) < 1e-3 and abs(box.top - height) < 1e-3
        print(f"{'PASS' if ok else 'FAIL'}  extent: ({box.left:.3f}, {box.bottom:.3f}) to "
              f"({box.right:.3f}, {box.top:.3f}) um, abstract {width:.3f} x {height:.3f} um")
        if not ok:
            failures.append("extent")
        empty = {cell.name for cell in layout.each_cell() if cell.is_empty()}
        unexpected = sorted(empty - EMPTY_MACROS)
        print(f"{'PASS' if not unexpected else 'FAIL'}  cells: {layout.cells()} cells, empty macros "
              f"{', '.join(sorted(empty & EMPTY_MACROS)) or 'none'}"
              + (f", other empty cells {', '.join(unexpected[:5])}" if unexpected else ""))
        empty = unexpected
        if empty:
            failures.append("empty cells")
    if failures:
        print(f"GDS CHECK FAILED: {', '.join(failures)}")
        sys.exit(1)
    print("GDS CHECK PASSED")


if __name__ == "__main__":
    main()
