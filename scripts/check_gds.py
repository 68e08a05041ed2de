#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_gds.py  Hand-off GDS read back against its abstract
# ----------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as kdb


def lef_size(path):
    with open(path) as handle:
        found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.MULTILINE)
    if not found:
        raise ValueError(f"{path} has no SIZE")
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    args = parser.parse_args()

    row = f"{args.level:<8} {'gds':<7} {args.level + '.gds':<18}"
    try:
        layout = kdb.Layout()
        layout.read(args.gds)
        width, height = lef_size(args.lef)
    except Exception as error:
        print(f"{row} FAIL  does not read: {error}")
        print(f"CHECK VIEWS {args.level} gds: FAIL")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    problems = []
    if args.level not in tops:
        problems.append(f"no top cell {args.level} (top cells {tops[:3]})")
        box = None
    else:
        box = layout.cell(args.level).dbbox()
        # Pins may reach past the outline, never short of it
        if box.width() + 1e-3 < width or box.height() + 1e-3 < height:
            problems.append(f"{box.width():.3f} x {box.height():.3f} um is smaller than the LEF's {width} x {height}")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    allowed = [name for name in empty if args.allow_empty and re.fullmatch(args.allow_empty, name)]
    unexpected = [name for name in empty if name not in allowed]
    if unexpected:
        problems.append(f"{len(unexpected)} empty cells ({unexpected[:3]})")

    if problems:
        print(f"{row} FAIL  {'; '.join(problems)}")
        print(f"CHECK VIEWS {args.level} gds: FAIL")
        return 1
    print(f"{row} pass  top cell {args.level}, {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells, LEF {width} x {height}"
          + (f", without layout as allowed: {', '.join(allowed)}" if allowed else ""))
    print(f"CHECK VIEWS {args.level} gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
