#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_area.py  Placed cells and cell area by kind
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

from placed_cells import KINDS, ReadError, kind, read_components

MACRO = re.compile(r"^\s*MACRO\s+(\S+)\s*$")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}


def read_sizes(paths):
    """Area in um2 of every MACRO in the LEF files."""
    sizes = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise ReadError(str(error))
        master = None
        for line in lines:
            found = MACRO.match(line)
            if found:
                master = found.group(1)
                continue
            found = SIZE.match(line)
            if found and master:
                sizes[master] = float(found.group(1)) * float(found.group(2))
                master = None
    if not sizes:
        raise ReadError("no MACRO with a SIZE in the LEF files")
    return sizes


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return None


def breakdown(def_path, sizes):
    try:
        text = Path(def_path).read_text()
    except OSError as error:
        raise ReadError(str(error))
    cells = Counter()
    area = Counter()
    flavours = Counter()
    gates = 0
    fill = 0
    for name, master, _ in read_components(text):
        found = kind(name, master)
        if found is None:
            fill += 1
            continue
        if master not in sizes:
            raise ReadError(f"component {name}: master {master} is in no LEF")
        cells[found] += 1
        area[found] += sizes[master]
        if found not in ("taps", "macros"):
            flavours[flavour(master)] += 1
        if master.startswith("ICG"):
            gates += 1
    return cells, area, flavours, gates, fill


def main():
    parser = argparse.ArgumentParser(description="Placed cells and area of a DEF by kind")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes (repeat)")
    parser.add_argument("--report", help="sign-off report.json whose placed_cells and cell_area_um2 must match")
    arguments = parser.parse_args()
    try:
        sizes = read_sizes(arguments.lef)
        cells, area, flavours, gates, fill = breakdown(arguments.def_file, sizes)
    except ReadError as error:
        print(f"cell_area: {arguments.def_file}: {error}")
        sys.exit(1)

    # Kinds
    placed = sum(cells.values()) - cells["taps"] - cells["macros"]
    placed_area = sum(area.values()) - area["macros"]
    print(f"{'kind':<16} {'cells':>7} {'area_um2':>10} {'share':>7}")
    for name, _ in KINDS:
        share = f"{100.0 * area[name] / placed_area:6.1f}%" if name != "macros" else "      -"
        print(f"{name:<16} {cells[name]:>7} {area[name]:>10.2f} {share}")
    print(f"{'placed':<16} {placed:>7} {placed_area - area['taps']:>10.2f}  standard cells, taps and macros aside")
    print(f"{'with taps':<16} {placed + cells['taps']:>7} {placed_area:>10.2f}  standard cells and taps")
    print(f"{'fill':<16} {fill:>7}  filler and decap cells, not counted")
    print(f"{'clock gates':<16} {gates:>7}  ICG cells, counted as logic")

    # Threshold flavours of the placed cells
    if None in flavours:
        print(f"cell_area: {arguments.def_file}: {flavours[None]} placed cells of no known flavour")
        sys.exit(1)
    for name in FLAVOURS.values():
        print(f"{name:<16} {flavours[name]:>7} {100.0 * flavours[name] / placed:>6.2f}%")

    # Sign-off figures
    if arguments.report:
        try:
            figures = json.loads(Path(arguments.report).read_text())["figures"]
            signed_cells = int(figures["placed_cells"])
            signed_area = float(figures["cell_area_um2"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"cell_area: {arguments.report}: cannot read placed_cells and cell_area_um2 ({error})")
            sys.exit(1)
        area_matches = [abs(signed_area - value) < 0.01 for value in (placed_area - area["taps"], placed_area)]
        verdict = "PASS" if signed_cells == placed and any(area_matches) else "FAIL"
        print(f"sign-off         {signed_cells:>7} {signed_area:>10.2f}  {verdict}")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
