#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_cells.py  Spare cell grid of a layout against its plan
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

from placed_cells import SPARE_NAMES, ReadError, read_components

NET = re.compile(r"^-\s+(\S+)(.*)$", re.S)
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_plan(path):
    """Spare settings of a layout configuration, continued lines joined."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(str(error))
    text = re.sub(r"\\\n", " ", text)
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(SPARE_\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).split()
    missing = [name for name in ("SPARE_ROWS", "SPARE_COLUMNS", "SPARE_TIE", "SPARE_CELLS")
               if not settings.get(name)]
    if missing:
        raise ReadError(f"{path}: no {', '.join(missing)}")
    cells = {}
    for entry in settings["SPARE_CELLS"]:
        kind, _, master = entry.partition(":")
        if not master:
            raise ReadError(f"{path}: SPARE_CELLS entry '{entry}' is not kind:cell")
        cells[kind] = master
    return {"rows": int(settings["SPARE_ROWS"][0]), "columns": len(settings["SPARE_COLUMNS"]),
            "tie": settings["SPARE_TIE"][0], "cells": cells}


def cell_type(master):
    """Master without its threshold flavour."""
    return FLAVOUR.sub("", master)


def read_pins(paths, masters):
    """Signal pin directions of every flavour of the given masters from LEF files."""
    types = {cell_type(master) for master in masters}
    pins = {}
    macro = pin = None
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise ReadError(str(error))
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if cell_type(words[1]) in types else None
                if macro:
                    pins[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
            elif macro and pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
    absent = sorted(set(masters) - set(pins))
    if absent:
        raise ReadError(f"no LEF macro for {', '.join(absent)}")
    return pins


def read_nets(text):
    """Connections of every net as (component, pin), ports as ('PIN', name)."""
    section = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS\b", text, re.S | re.M)
    if not section:
        raise ReadError("no NETS section")
    statements = [s.strip() for s in section.group(2).split(";")]
    if statements and statements[-1] == "":
        statements.pop()
    nets = {}
    for statement in statements:
        match = NET.match(statement)
        if not match:
            raise ReadError(f"cannot read net '{statement[:60]}'")
        connections = re.split(r"\s\+\s", " " + match.group(2) + " ")[0]
        nets[match.group(1).replace("\\", "")] = [
            (owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in CONNECTION.findall(connections)]
    if len(nets) != int(section.group(1)):
        raise ReadError(f"NETS declares {section.group(1)} nets, {len(nets)} were read")
    return nets


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(plan, components, nets, pins):
    """Problems of the spare grid and the tie location of each group."""
    masters = {name: master for name, master, _ in components}
    location = {name: place for name, _, place in components}
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    def tie_driven(net):
        drivers = [(owner, pin) for owner, pin in nets[net]
                   if owner == "PIN" or pins.get(masters.get(owner), {}).get(pin) != "INPUT"]
        return (len(drivers) == 1 and drivers[0][0] != "PIN"
                and cell_type(masters[drivers[0][0]]) == cell_type(plan["tie"]))

    problems = []
    groups = {}
    planned = set()
    for row in range(plan["rows"]):
        for column in range(plan["columns"]):
            prefix = f"spare_{row}_{column}"
            expected = {f"{prefix}_tie": plan["tie"]}
            expected.update({f"{prefix}_{kind}": master for kind, master in plan["cells"].items()})
            planned.update(expected)
            groups[(row, column)] = location.get(f"{prefix}_tie")
            for name, master in expected.items():
                if name not in masters:
                    problems.append(f"{name} is missing")
                    continue
                # Power recovery may move a spare flop, which has no dont_touch,
                # to another flavour of the same footprint
                if cell_type(masters[name]) != cell_type(master) or masters[name] not in pins:
                    problems.append(f"{name} is {masters[name]}, the plan has {master}")
                    continue
                for pin, direction in sorted(pins[masters[name]].items()):
                    net = net_of.get((name, pin))
                    if direction == "INPUT":
                        if net is None:
                            problems.append(f"{name}/{pin} input left floating")
                        elif not tie_driven(net):
                            problems.append(f"{name}/{pin} input on {net}, which no {plan['tie']} alone drives")
                    elif net is not None and len(nets[net]) > 1 and name != f"{prefix}_tie":
                        others = [f"{owner}/{other}" for owner, other in nets[net] if owner != name]
                        problems.append(f"{name}/{pin} output connected to {others[0]}")
    for name in masters:
        if SPARE_NAMES.match(name) and name not in planned:
            problems.append(f"{name} is not in the plan")
    return problems, groups


def main():
    parser = argparse.ArgumentParser(description="Spare cell grid of a DEF against its plan")
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="layout configuration with the SPARE_ settings")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeated")
    arguments = parser.parse_args()
    try:
        plan = read_plan(arguments.config)
        pins = read_pins(arguments.lef, set(plan["cells"].values()) | {plan["tie"]})
        text = Path(arguments.def_file).read_text()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        if not units:
            raise ReadError("no UNITS DISTANCE MICRONS")
        components = read_components(text)
        nets = read_nets(text)
    except (OSError, ReadError) as error:
        print(f"SPARE CELLS FAIL  cannot read: {error}")
        sys.exit(1)

    problems, groups = check(plan, components, nets, pins)
    scale = int(units.group(1))
    per_group = len(plan["cells"]) + 1
    print(f"plan: {plan['rows']} x {plan['columns']} groups of {per_group} "
          f"({', '.join(plan['cells'].values())}, {plan['tie']})")
    print("tie location of each group, um (north row first)")
    for row in reversed(range(plan["rows"])):
        cells = []
        for column in range(plan["columns"]):
            place = groups[(row, column)]
            cells.append(f"{place[0] / scale:7.2f},{place[1] / scale:7.2f}" if place else f"{'missing':>15}")
        print(f"  row {row}  " + "  ".join(cells))
    for problem in problems:
        print(f"  {problem}")
    total = plan["rows"] * plan["columns"] * per_group
    if problems:
        print(f"SPARE CELLS FAIL  {len(problems)} problems in {total} planned cells")
        sys.exit(1)
    print(f"SPARE CELLS PASS  {total} cells placed, every input tied, every output open")


if __name__ == "__main__":
    main()
