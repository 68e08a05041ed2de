#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_count.py  Cell, flop and threshold counts of a netlist
# ----------------------------------------------------------------------------
"""Counts the instances of a flat structural netlist by kind.

Usage: cell_count.py NETLIST [--top MODULE] [--json FILE]
"""

import argparse
import collections
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def module_text(text, top):
    """The body of one module, or of the last one when no name is given."""
    bodies = re.findall(r"^\s*module\s+(\\?\S+?)\s*[(;#].*?^\s*endmodule", text, re.M | re.S)
    if not bodies:
        raise ValueError("no module in the netlist")
    if top is None:
        return re.findall(r"^\s*module\s.*?^\s*endmodule", text, re.M | re.S)[-1]
    for match in re.finditer(r"^\s*module\s+(\\?\S+?)\s*[(;#].*?^\s*endmodule", text, re.M | re.S):
        if match.group(1) == top:
            return match.group(0)
    raise ValueError(f"module {top} is not in the netlist")


def kind(cell):
    """Macro, flop, buffer, tie or logic, by the kit's cell names."""
    if not SUFFIX.search(cell):
        return "macro"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return "physical"
    if re.match(r"(DFF|SDF|ASYNC_DFF)", cell):
        return "flop"
    if re.match(r"(DHL|DLL)", cell):
        return "latch"
    if re.match(r"(BUF|HB\d)", cell):
        return "buffer"
    if re.match(r"TIE", cell):
        return "tie"
    if re.match(r"(ICG)", cell):
        return "clock_gate"
    return "logic"


def count(text, top=None):
    body = module_text(text, top)
    cells = collections.Counter()
    for cell, _ in INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        cells[cell] += 1
    kinds = collections.Counter()
    vts = collections.Counter()
    for cell, number in cells.items():
        kinds[kind(cell)] += number
        found = SUFFIX.search(cell)
        if found and kind(cell) != "physical":
            vts[found.group(1)] += number
    standard = sum(vts.values())
    figures = {
        "cells": standard,
        "logic_cells": standard - kinds["buffer"] - kinds["tie"],
        "flops": kinds["flop"],
        "latches": kinds["latch"],
        "buffers": kinds["buffer"],
        "ties": kinds["tie"],
        "clock_gates": kinds["clock_gate"],
        "macros": kinds["macro"],
        "physical": kinds["physical"],
        "lvt": vts["L"],
        "rvt": vts["R"],
        "slvt": vts["SL"],
        "slvt_share": round(vts["SL"] / standard, 4) if standard else 0.0,
    }
    macros = {cell: number for cell, number in cells.items() if kind(cell) == "macro"}
    return figures, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--json")
    arguments = parser.parse_args()
    try:
        with open(arguments.netlist) as handle:
            figures, macros = count(handle.read(), arguments.top)
    except (OSError, ValueError) as error:
        sys.exit(f"cell_count: {error}")
    if figures["cells"] == 0:
        sys.exit(f"cell_count: no cell of the kit in {arguments.netlist}")
    for name, value in figures.items():
        print(f"{name:<12} {value}")
    for name, value in sorted(macros.items()):
        print(f"{'macro':<12} {name} {value}")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(dict(figures, macro_counts=macros), handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
