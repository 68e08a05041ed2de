#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py  Workload power of a sign-off run by group
# ----------------------------------------------------------------------------
import argparse
import json
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from placed_cells import kind

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}

# Dynamic power groups in report order: name, kinds of placed_cells.py
GROUPS = [
    ("clock tree and regional gates", None),
    ("registers", ("scan_flops", "flops")),
    ("SRAM pins", None),
    ("combinational logic", ("logic",)),
    ("hold buffers", ("hold_buffers",)),
    ("port buffers", ("port_buffers",)),
    ("repair buffers", ("repair_buffers",)),
    ("ties", ("ties",)),
    ("taps and fill", ("taps",)),
]

# The sum is compared with report.json's power_mw, which is a float of the
# same instance powers, so only rounding may separate them.
TOLERANCE_MW = 0.005


class ReadError(Exception):
    pass


def read_instances(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(str(error))
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ReadError(f"header is not {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ReadError(f"line {number}: {len(fields)} fields, not {len(COLUMNS)}")
        try:
            powers = [float(value) for value in fields[2:]]
        except ValueError:
            raise ReadError(f"line {number}: a power is not a number")
        if abs(sum(powers[:3]) - powers[3]) > 1e-9 + 1e-6 * abs(powers[3]):
            raise ReadError(f"line {number}: total is not the sum of its parts")
        rows.append((fields[0], fields[1], *powers[:3]))
    if not rows:
        raise ReadError("no instances")
    return rows


def read_figures(path, names):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
        return {name: float(figures[name]) for name in names}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReadError(f"{path}: cannot read {', '.join(names)} ({error})")


def read_estimates(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
        return {name: float(value) for name, value in limits["power"]["macro_mw"].items()}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise ReadError(f"{path}: cannot read [power] macro_mw ({error})")


def group_of(name, cell):
    found = kind(name, cell)
    if found is None:
        return "taps and fill"
    if found == "clock_tree" or cell.startswith("ICG"):
        return "clock tree and regional gates"
    for group, kinds in GROUPS:
        if kinds and found in kinds:
            return group
    return None


def flavour(cell):
    for suffix, name in FLAVOURS.items():
        if cell.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group")
    parser.add_argument("run", help="sign-off run folder (power/instances.tsv, report.json)")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=RUN",
                        help="hardened partition counted with its own run's power_mw (repeat)")
    parser.add_argument("--limits", help="limits with [power] macro_mw, for the SRAM estimate")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    try:
        rows = read_instances(run / "power" / "instances.tsv")
        figures = read_figures(run / "report.json", ["power_mw", "internal_power_mw",
                                                      "switching_power_mw", "leakage_power_mw"])
        partitions = {}
        for entry in arguments.partition:
            cell, _, folder = entry.partition("=")
            partitions[cell] = read_figures(Path(folder) / "report.json", ["power_mw"])["power_mw"]
        estimates = read_estimates(arguments.limits) if arguments.limits else {}
    except ReadError as error:
        print(f"power_groups: {run}: {error}")
        sys.exit(1)

    # Instances by group, in mW
    dynamic = defaultdict(float)
    leakage = defaultdict(float)
    counts = defaultdict(int)
    parts = [0.0, 0.0, 0.0]
    macros = defaultdict(int)
    for name, cell, internal, switching, leak in rows:
        for column, value in enumerate((internal, switching, leak)):
            parts[column] += value * 1e3
        if cell in partitions:
            if internal or switching or leak:
                print(f"power_groups: {run}: partition {name} has power of its own in the table, counted twice")
                sys.exit(1)
            macros[cell] += 1
            continue
        if flavour(cell) is None:
            if cell not in estimates:
                print(f"power_groups: {run}: {name} ({cell}) is neither a kit cell, a partition nor an SRAM with an estimate")
                sys.exit(1)
            macros[cell] += 1
            dynamic["SRAM pins"] += (internal + switching) * 1e3
            leakage["SRAM view"] += leak * 1e3
            counts["SRAM pins"] += 1
            continue
        group = group_of(name, cell)
        dynamic[group] += (internal + switching) * 1e3
        leakage[flavour(cell)] += leak * 1e3
        counts[group] += 1

    # Parts against the report
    for column, figure in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        if abs(parts[column] - figures[figure]) > TOLERANCE_MW:
            print(f"power_groups: {run}: {figure} is {figures[figure]:.4f}, the table sums to {parts[column]:.4f}")
            sys.exit(1)

    # Groups
    table = []
    for group, _ in GROUPS:
        table.append((f"{group}", counts[group], dynamic[group]))
    for name in list(FLAVOURS.values()) + ["SRAM view"]:
        if name == "SRAM view" and not counts["SRAM pins"]:
            continue
        table.append((f"leakage {name}", "", leakage[name]))
    for cell, power in partitions.items():
        table.append((f"partitions ({cell}, {power:.3f} mW each)", macros[cell], macros[cell] * power))
    for cell, power in estimates.items():
        table.append((f"SRAM estimate ({cell}, {power:.1f} mW each)", macros[cell], macros[cell] * power))

    total = sum(power for _, _, power in table)
    print(f"{'group':<48} {'cells':>6} {'mW':>9} {'share':>7}")
    for group, cells, power in table:
        print(f"{group:<48} {cells:>6} {power:>9.3f} {100.0 * power / total:>6.1f}%")
    verdict = "PASS" if abs(total - figures["power_mw"]) <= TOLERANCE_MW else "FAIL"
    print(f"{'sum':<48} {'':>6} {total:>9.3f}")
    print(f"{'report.json power_mw':<48} {'':>6} {figures['power_mw']:>9.3f}  {verdict}")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
