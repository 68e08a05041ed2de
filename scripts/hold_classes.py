#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_classes.py  Hold buffer chains by end class and scene
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from placed_cells import ReadError, kind, read_components

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
SCENES = [(mode, corner) for mode in MODES for corner in CORNERS]
SESSION_COLUMNS = ["mode", "corner", "root", "buffers", "end", "depth", "endpoint", "cell", "pin",
                   "delay_ps", "slack_ps", "without_ps", "end_value", "gate_pin", "gate_value"]
LANE_COLUMNS = ["mode", "port", "cell", "instance", "pin", "scan_enable"]


def group(name):
    return re.sub(r"\[\d+\]$", "", name.rsplit("/", 1)[-1])


def end_class(cell, pin):
    """Class of a checked pin: the SRAM or lane pin group, a flop pin, a port group."""
    master = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)
    if cell == "fakeregfile_128x64":
        return f"SRAM {group(pin)}"
    if cell == "lane":
        return f"lane {group(pin)}"
    if cell == "port":
        return f"port {group(pin)}"
    if master.startswith("SDF"):
        return f"scan flop {pin}"
    if re.match(r"(DFF|ASYNC_DFF)", master):
        return f"plain flop {pin}"
    if master.startswith("ICG"):
        return f"regional gate {pin}"
    return f"other {master} {pin}"


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"{where}: '{text}' is not a number")


def read_table(path, columns):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(str(error))
    if not lines or lines[0].split("\t") != columns:
        raise ReadError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ReadError(f"{path} line {line_number}: {len(fields)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_sessions(paths):
    """Ends by (root, end), each with its figures per scene."""
    ends = {}
    scenes_read = set()
    for path in paths:
        rows = read_table(path, SESSION_COLUMNS)
        if not rows:
            raise ReadError(f"{path}: no chain ends")
        scenes = {(row["mode"], row["corner"]) for row in rows}
        if len(scenes) != 1 or next(iter(scenes)) not in SCENES:
            raise ReadError(f"{path}: holds scenes {sorted(scenes)}, not one of {SCENES}")
        scene = next(iter(scenes))
        if scene in scenes_read:
            raise ReadError(f"{path}: scene {scene} read twice")
        scenes_read.add(scene)
        for line_number, row in enumerate(rows, start=2):
            where = f"{path} line {line_number}"
            key = (row["root"], row["end"])
            entry = ends.setdefault(key, {"buffers": int(row["buffers"]), "depth": int(row["depth"]), "scenes": {}})
            entry["scenes"][scene] = {
                "endpoint": row["endpoint"], "cell": row["cell"], "pin": row["pin"],
                "delay": number(row["delay_ps"], where), "slack": number(row["slack_ps"], where),
                "without": number(row["without_ps"], where), "end_value": row["end_value"],
                "gate_value": row["gate_value"],
            }
    missing = [scene for scene in SCENES if scene not in scenes_read]
    if missing:
        raise ReadError(f"no session for {', '.join(' '.join(scene) for scene in missing)}")
    for key, entry in ends.items():
        if len(entry["scenes"]) != len(SCENES):
            raise ReadError(f"end {key[1]} of chain {key[0]} is missing from some sessions")
    return ends


def classify(entry):
    """End class from the checked pin of the first scene with a hold check."""
    for scene in SCENES:
        figures = entry["scenes"][scene]
        if figures["slack"] is not None:
            return end_class(figures["cell"], figures["pin"]), figures["endpoint"]
    return "no hold check", "-"


def lane_reach(path):
    """What each lane input group reaches, as counted ends per (cell, pin, scan enable)."""
    reach = defaultdict(Counter)
    modes = set()
    for row in read_table(path, LANE_COLUMNS):
        modes.add(row["mode"])
        master = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", row["cell"])
        reach[group(row["port"])][(master, row["pin"], row["scan_enable"])] += 1
    if len(modes) != 1:
        raise ReadError(f"{path}: holds modes {sorted(modes)}, not one")
    return next(iter(modes)), reach


def main():
    parser = argparse.ArgumentParser(description="Hold buffer chains by end class")
    parser.add_argument("sessions", nargs="+", help="hold_chains.tcl tables, one per mode and corner")
    parser.add_argument("--def", dest="def_file", required=True, help="top DEF whose hold buffers the chains must cover")
    parser.add_argument("--lane-inputs", help="lane_inputs.tcl table of the lane in shift mode")
    parser.add_argument("--ends", required=True, help="table of every end to write")
    parser.add_argument("--margin", type=float, default=0.0, help="hold margin of the repair (ps)")
    arguments = parser.parse_args()

    try:
        ends = read_sessions(arguments.sessions)
        placed = Counter(kind(name, master) for name, master, _ in
                         read_components(Path(arguments.def_file).read_text()))
        reach_mode, reach = lane_reach(arguments.lane_inputs) if arguments.lane_inputs else (None, {})
    except (ReadError, OSError) as error:
        print(f"hold_classes: {error}")
        sys.exit(1)

    # Chains must hold every hold buffer of the DEF
    chains = {}
    for (root, _), entry in ends.items():
        chains[root] = entry["buffers"]
    buffers = sum(chains.values())
    if buffers != placed["hold_buffers"]:
        print(f"hold_classes: chains hold {buffers} buffers, the DEF places {placed['hold_buffers']}")
        sys.exit(1)

    # One line per end
    classes = defaultdict(lambda: {"ends": 0, "chains": set(), "needs": Counter(), "margin": Counter(), "none": 0,
                                   "depths": [], "worst": {}, "gates": defaultdict(Counter)})
    with open(arguments.ends, "w") as table:
        header = ["root", "buffers", "end", "depth", "class", "endpoint"]
        for mode, corner in SCENES:
            header += [f"{mode}_{corner}_delay", f"{mode}_{corner}_slack", f"{mode}_{corner}_without"]
        header += ["needed_in"]
        table.write("\t".join(header) + "\n")
        for (root, end), entry in sorted(ends.items()):
            name, endpoint = classify(entry)
            needed = [f"{mode} {corner}" for mode, corner in SCENES
                      if entry["scenes"][(mode, corner)]["without"] is not None
                      and entry["scenes"][(mode, corner)]["without"] < 0]
            fields = [root, str(entry["buffers"]), end, str(entry["depth"]), name, endpoint]
            for scene in SCENES:
                figures = entry["scenes"][scene]
                fields += ["-" if figures[item] is None else f"{figures[item]:.2f}" for item in ("delay", "slack", "without")]
            within = [f"{mode} {corner}" for mode, corner in SCENES
                      if entry["scenes"][(mode, corner)]["without"] is not None
                      and entry["scenes"][(mode, corner)]["without"] < arguments.margin]
            fields.append(",".join(needed) if needed else "none")
            table.write("\t".join(fields) + "\n")

            summary = classes[name]
            summary["ends"] += 1
            summary["chains"].add(root)
            summary["depths"].append(entry["depth"])
            for scene in needed:
                summary["needs"][scene] += 1
            for scene in within:
                summary["margin"][scene] += 1
            if not needed:
                summary["none"] += 1
            for scene in SCENES:
                figures = entry["scenes"][scene]
                for item in ("slack", "without"):
                    if figures[item] is not None:
                        previous = summary["worst"].get((scene, item))
                        summary["worst"][(scene, item)] = figures[item] if previous is None else min(previous, figures[item])
                summary["gates"][scene[0]][figures["gate_value"]] += 1

    # Chains and buffers by class; a chain with ends of two classes is counted in each
    class_buffers = Counter()
    for name, summary in classes.items():
        class_buffers[name] = sum(chains[root] for root in summary["chains"])
    counted_twice = sum(class_buffers.values()) - buffers

    print("Chains by end class. Each scene column counts the ends whose hold slack")
    print("would be negative without their chain's delay.")
    scene_names = [f"{mode[:2]}{corner}" for mode, corner in SCENES]
    print(f"{'class':<28} {'chains':>6} {'buffers':>7} {'depth':>5} " +
          " ".join(f"{name:>5}" for name in scene_names) + f" {'none':>5}  needed in")
    order = sorted(classes, key=lambda name: -class_buffers[name])
    for name in order:
        summary = classes[name]
        needs = [summary["needs"][f"{mode} {corner}"] for mode, corner in SCENES]
        asked = sorted({mode for (mode, corner) in SCENES if summary["needs"][f"{mode} {corner}"]},
                       key=MODES.index)
        depths = summary["depths"]
        print(f"{name:<28} {len(summary['chains']):>6} {class_buffers[name]:>7} {max(depths):>5} " +
              " ".join(f"{count:>5}" for count in needs) + f" {summary['none']:>5}  {' and '.join(asked) or 'none'}")
    print(f"{'all':<28} {len(chains):>6} {buffers:>7}")
    print(f"chains with ends of two classes add {counted_twice} buffers to the class counts")

    # The repair pads up to its margin, so it asks for more than a negative slack
    print()
    print(f"Ends whose slack without their chain would be under the repair margin of {arguments.margin:g} ps.")
    print(f"{'class':<28} " + " ".join(f"{name:>5}" for name in scene_names))
    for name in order:
        print(f"{name:<28} " + " ".join(f"{classes[name]['margin'][f'{mode} {corner}']:>5}" for mode, corner in SCENES))

    # Worst slack with and without the chain
    print()
    print("Worst hold slack by class and scene, with the chain / without it (ps).")
    print(f"{'class':<28} " + " ".join(f"{name:>15}" for name in scene_names))
    for name in order:
        worst = classes[name]["worst"]
        cells = []
        for scene in SCENES:
            slack = worst.get((scene, "slack"))
            without = worst.get((scene, "without"))
            cells.append("-" if slack is None else f"{slack:.1f}/{without:.1f}")
        print(f"{name:<28} " + " ".join(f"{cell:>15}" for cell in cells))

    # Enables of the checked pins
    print()
    print("Case analysis value of the pin that selects each checked pin (scan flop SE,")
    print("SRAM port enable), by class and mode; '-' is no such pin or no constant.")
    for name in order:
        gates = classes[name]["gates"]
        text = "  ".join(f"{mode}: " + ", ".join(f"{value} {count}" for value, count in sorted(gates[mode].items()))
                         for mode in MODES)
        print(f"{name:<28} {text}")

    if reach:
        print()
        print(f"Lane inputs in {reach_mode} mode: the cell pins that each input group reaches")
        print("through combinational cells, with the scan enable of each flop reached.")
        for port_group in sorted(reach):
            text = ", ".join(f"{count} {master} {pin} SE={enable}"
                             for (master, pin, enable), count in sorted(reach[port_group].items()))
            print(f"{port_group:<16} {text}")


if __name__ == "__main__":
    main()
