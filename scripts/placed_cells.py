#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placed_cells.py  Placed cells of a layout by kind
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
STATUS = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\))?")

# Kinds in report order: name, description
KINDS = [
    ("logic", "logic cells of the netlist, regional gates included"),
    ("scan_flops", "scan flops swapped in after the floorplan"),
    ("flops", "flops kept plain (synchronizer stages)"),
    ("port_buffers", "buffers at the ports"),
    ("clock_tree", "clock buffers: trunk, branch stages, trees, port clocks"),
    ("hold_buffers", "buffers added by hold repair"),
    ("repair_buffers", "buffers and logic added by design and setup repair"),
    ("ties", "tie cells"),
    ("spares", "spare cells and their ties, for metal-only changes"),
    ("taps", "well taps"),
    ("macros", "partitions and SRAMs"),
]

# Instance names that the flow and its repairs give
CLOCK_NAMES = re.compile(
    r"^(clkbuf_|clkload|core_clk_|rx_clk_\d+_root$|tx_clk_[ab]_(root|local_buffer)$|u_sram\d+_u_macro_clock(_delay)?_buffer$)"
)
HOLD_NAMES = re.compile(r"^hold\d+$")
REPAIR_NAMES = re.compile(r"^(rebuffer|split|max_length|load_slew|wire|remap|clone|gate_clone)\d+$")
PORT_NAMES = re.compile(r"^((input|output)\d+|\w+_port_buffer)$")
SPARE_NAMES = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")


class ReadError(Exception):
    pass


def read_components(text):
    """(name, master, location) of every placed component; fails on what it cannot read."""
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not section:
        raise ReadError("no COMPONENTS section")
    declared = int(section.group(1))
    statements = [s.strip() for s in section.group(2).split(";")]
    if statements and statements[-1] == "":
        statements.pop()
    components = []
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            raise ReadError(f"cannot read component '{statement[:60]}'")
        status = STATUS.search(match.group(3))
        if not status:
            raise ReadError(f"component {match.group(1)} has no placement status")
        if status.group(1) == "UNPLACED":
            raise ReadError(f"component {match.group(1)} is not placed")
        if status.group(2) is None:
            raise ReadError(f"component {match.group(1)} has no location")
        location = (int(status.group(2)), int(status.group(3)))
        components.append((match.group(1).replace("\\", ""), match.group(2), location))
    if len(components) != declared:
        raise ReadError(f"COMPONENTS declares {declared} instances, {len(components)} were read")
    return components


def kind(name, master):
    """Kind of one component, or None for fill."""
    if re.match(r"(FILLER|DECAP)", master):
        return None
    if not KIT_CELL.search(master):
        return "macros"
    if master.startswith("TAPCELL"):
        return "taps"
    if SPARE_NAMES.match(name):
        return "spares"
    if master.startswith("TIE"):
        return "ties"
    if HOLD_NAMES.match(name):
        return "hold_buffers"
    if REPAIR_NAMES.match(name):
        return "repair_buffers"
    if PORT_NAMES.match(name):
        return "port_buffers"
    if CLOCK_NAMES.match(name):
        return "clock_tree"
    if master.startswith("SDF"):
        return "scan_flops"
    if re.match(r"(DFF|ASYNC_DFF)", master):
        return "flops"
    return "logic"


def count(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(str(error))
    kinds = Counter()
    masters = {name: Counter() for name, _ in KINDS}
    fill = 0
    for name, master, _ in read_components(text):
        found = kind(name, master)
        if found is None:
            fill += 1
            continue
        kinds[found] += 1
        masters[found][re.sub(KIT_CELL, "", master)] += 1
    return kinds, masters, fill


def main():
    parser = argparse.ArgumentParser(description="Placed cells of a DEF by kind")
    parser.add_argument("def_file")
    parser.add_argument("--masters", action="store_true", help="list the commonest masters of each kind")
    parser.add_argument("--max", action="append", default=[], metavar="KIND=CELLS",
                        help="fail when a kind, or placed, holds more cells")
    arguments = parser.parse_args()
    limits = {}
    for limit in arguments.max:
        name, _, cells = limit.partition("=")
        if name not in [kind_name for kind_name, _ in KINDS] + ["placed"] or not cells.isdigit():
            print(f"placed_cells: cannot read limit '{limit}'")
            sys.exit(1)
        limits[name] = int(cells)
    try:
        kinds, masters, fill = count(arguments.def_file)
    except ReadError as error:
        print(f"placed_cells: {arguments.def_file}: {error}")
        sys.exit(1)

    placed = sum(kinds.values()) - kinds["taps"] - kinds["macros"]
    print(f"{'kind':<16} {'cells':>7}  description")
    for name, description in KINDS:
        print(f"{name:<16} {kinds[name]:>7}  {description}")
        if arguments.masters and masters[name]:
            common = ", ".join(f"{cell} {number}" for cell, number in masters[name].most_common(4))
            print(f"{'':<16} {'':>7}  {common}")
    print(f"{'placed':<16} {placed:>7}  standard cells, taps and macros aside")
    print(f"{'fill':<16} {fill:>7}  filler and decap cells, not counted")

    kinds["placed"] = placed
    over = [name for name, cells in limits.items() if kinds[name] > cells]
    for name, cells in limits.items():
        verdict = "over" if name in over else "pass"
        print(f"limit {name:<16} {kinds[name]:>7} of at most {cells:>7}  {verdict}")
    if over:
        print(f"PLACED CELLS: FAIL, over the limit: {' '.join(over)}")
        sys.exit(1)
    if limits:
        print("PLACED CELLS: PASS")


if __name__ == "__main__":
    main()
