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


def read_port_directions(text):
    """Direction of every port of the DEF, by name."""
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS\b", text, re.S | re.M)
    directions = {}
    if section:
        for statement in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
            if match:
                directions[match.group(1).replace("\\", "")] = match.group(2)
    return directions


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
PASS_CELL = re.compile(r"^(BUF|HB)")


def scan_flop(master):
    return master.startswith("SDF")


def check(plan, components, nets, pins, ports=None):
    """Problems of the spare grid and the tie location of each group."""
    ports = ports or {}

    def drives(owner, pin):
        if owner == "PIN":
            return ports.get(pin) == "INPUT"
        return pin in ("Y", "QN")

    masters = {name: master for name, master, _ in components}
    location = {name: place for name, _, place in components}
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    def source(net):
        """The driver of a net back through buffers: a port or (component, pin)."""
        for _ in range(64):
            drivers = [(owner, pin) for owner, pin in nets.get(net, []) if drives(owner, pin)]
            if len(drivers) != 1:
                return None
            owner, pin = drivers[0]
            if owner != "PIN" and PASS_CELL.match(masters.get(owner, "")) and (owner, "A") in net_of:
                net = net_of[(owner, "A")]
                continue
            return drivers[0]
        return None

    def sinks(net):
        """The loads of a net on through buffers."""
        found = []
        queue = [net]
        for _ in range(256):
            if not queue:
                break
            current = queue.pop()
            for owner, pin in nets.get(current, []):
                if owner != "PIN" and PASS_CELL.match(masters.get(owner, "")) and pin == "A":
                    if (owner, "Y") in net_of:
                        queue.append(net_of[(owner, "Y")])
                elif not drives(owner, pin):
                    found.append((owner, pin))
        return found

    def chain_problems(name):
        """A spare scan flop must be clocked by the core_clk pin through buffers
        alone, shift on scan_en and sit on a chain between scan flops or ports."""
        found = []
        clock = net_of.get((name, "CLK"))
        if clock is not None and source(clock) != ("PIN", "core_clk"):
            found.append(f"{name}/CLK on {clock}, which no core_clk pin drives through buffers alone")
        enable = net_of.get((name, "SE"))
        if enable is not None and source(enable) != ("PIN", "scan_en"):
            found.append(f"{name}/SE on {enable}, which the scan_en pin does not drive")
        chain_in = net_of.get((name, "SI"))
        driver = source(chain_in) if chain_in is not None else None
        if chain_in is not None and not (
                driver is not None and ((driver[0] == "PIN" and driver[1].startswith("scan_in"))
                                        or (driver[1] == "QN" and scan_flop(masters.get(driver[0], ""))))):
            found.append(f"{name}/SI is on no scan chain")
        chain_out = net_of.get((name, "QN"))
        loads = sinks(chain_out) if chain_out is not None else []
        if not loads or any(not ((owner == "PIN" and pin.startswith("scan_out"))
                                 or (pin == "SI" and scan_flop(masters.get(owner, ""))))
                            for owner, pin in loads):
            found.append(f"{name}/QN leads to no scan flop's SI or scan_out alone")
        return found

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
                chained = scan_flop(masters[name])
                for pin, direction in sorted(pins[masters[name]].items()):
                    net = net_of.get((name, pin))
                    if direction == "INPUT":
                        if net is None:
                            problems.append(f"{name}/{pin} input left floating")
                        elif chained and pin != "D":
                            continue
                        elif not tie_driven(net):
                            problems.append(f"{name}/{pin} input on {net}, which no {plan['tie']} alone drives")
                    elif chained:
                        continue
                    elif net is not None and len(nets[net]) > 1 and name != f"{prefix}_tie":
                        others = [f"{owner}/{other}" for owner, other in nets[net] if owner != name]
                        problems.append(f"{name}/{pin} output connected to {others[0]}")
                if chained:
                    problems.extend(chain_problems(name))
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
        ports = read_port_directions(text)
    except (OSError, ReadError) as error:
        print(f"SPARE CELLS FAIL  cannot read: {error}")
        sys.exit(1)

    problems, groups = check(plan, components, nets, pins, ports)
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
    flops = sum(1 for master in plan["cells"].values() if scan_flop(master)) * plan["rows"] * plan["columns"]
    print(f"SPARE CELLS PASS  {total} cells placed, {flops} spare scan flops on core_clk chains with D tied, "
          f"every other input tied and output open")


if __name__ == "__main__":
    main()
