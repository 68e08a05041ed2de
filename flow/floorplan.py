#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py  Lane and die outlines, macro and pin places
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import math
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION      = 0.58     # starting cell area over core area
LANE_ASPECT      = 1.5      # width over height
LANE_MARGIN      = 1.08     # core inset, each side
TOP_MARGIN       = 1.08
EDGE_STRIP       = 4.0      # partition to die edge, PHY pin wiring
CHANNEL          = 8.0      # between stacked partitions
CHANNEL_MAX      = 12.0
SRAM_GAP         = 4.0      # partition inner edge to SRAM back
HOLD_ROOM        = 3.0      # in front of the SRAM pin edge
HOLD_DENSITY     = 50       # percent, in the hold room
TRUNK_MIN        = 6.0      # least free width at the spine centre
PIN_CORNER       = 2.0      # no pins this close to a die corner

SCAN_FLOP        = "SDFHx1"
SRAM_CELL        = "fakeregfile_128x64"
LANE_CELL        = "lane"
SYNC_MODULES     = ("cdc_sync", "rst_sync")
LANES            = 8
LANE_SCAN_CHAINS = 8
TOP_SCAN_CHAINS  = 16

# ASAP7 placement and track grid (um)
ROW_HEIGHT       = 0.270
SITE_WIDTH       = 0.054
M4_PITCH         = 0.048
M4_OFFSET        = 0.012
M5_PITCH         = 0.048
M5_OFFSET        = 0.012
SRAM_TRACK_X     = 0.108    # first place on both the site grid and an M5 track

FLOP_RE = re.compile(r"^(DFF|SDF)")


# ----------------------------------------------------------------------------
# Grid snapping
# ----------------------------------------------------------------------------
def nm(value):
    return int(round(value * 1000))


def um(value):
    return value / 1000.0


def snap(value, step, mode="nearest"):
    units = nm(value) / nm(step)
    if mode == "up":
        count = math.ceil(units - 1e-9)
    elif mode == "down":
        count = math.floor(units + 1e-9)
    else:
        count = round(units)
    return um(count * nm(step))


def lcm_step(*steps):
    result = 1
    for step in steps:
        result = result * nm(step) // math.gcd(result, nm(step))
    return um(result)


def track(value, pitch, offset, mode="nearest"):
    return round(snap(value - offset, pitch, mode) + offset, 3)


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    paths.append(os.path.join(lef_dir, SRAM_CELL + ".lef"))
    return paths


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_modules(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENT + r")(.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = match.group(2)
    if not modules:
        sys.exit(f"floorplan.py: no module in {path}")
    return modules


def read_ports(body):
    ports = []
    declaration = re.compile(
        r"\b(input|output|inout)\b\s*(?:wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*?)(?=;|\)\s*;|\binput\b|\boutput\b|\binout\b)",
        re.S)
    for match in declaration.finditer(body):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip().rstrip(")").strip()
            if not re.fullmatch(IDENT, name):
                continue
            if msb is None:
                ports.append({"name": name, "direction": direction, "bits": [None]})
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports.append({"name": name, "direction": direction,
                              "bits": list(range(low, high + 1))})
    return ports


def read_instances(body):
    instances = []
    statement = re.compile(
        r"^\s*(" + IDENT + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENT + r"(?:\s*\[\d+\])?)\s*\(", re.S)
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "logic",
                "supply0", "supply1", "parameter", "localparam", "tri"}
    for text in body.split(";"):
        match = statement.match(text)
        if match and match.group(1) not in keywords:
            instances.append((match.group(1), match.group(2).replace(" ", "")))
    return instances


def count_cells(modules, top, sizes):
    """Cell area with every flop at least the scan flop's, and macros apart."""
    scan_area = None
    for name, (width, height) in sizes.items():
        if name.startswith(SCAN_FLOP + "_"):
            scan_area = width * height
            break
    if scan_area is None:
        sys.exit(f"floorplan.py: {SCAN_FLOP} not found in the LEFs")

    totals = {"cells": 0, "flops": 0, "area": 0.0, "flop_area": 0.0,
              "scan_area": 0.0, "macros": {}, "unknown": set()}
    sync_paths = []

    def walk(module, path):
        for cell, name in read_instances(modules[module]):
            full = f"{path}/{name}" if path else name
            if cell in modules:
                if re.search(r"(^|\W|_)(" + "|".join(SYNC_MODULES) + r")", cell):
                    sync_paths.append(full.lstrip("\\"))
                walk(cell, full)
            elif cell in sizes and cell != SRAM_CELL:
                width, height = sizes[cell]
                area = width * height
                totals["cells"] += 1
                totals["area"] += area
                if FLOP_RE.match(cell):
                    totals["flops"] += 1
                    totals["flop_area"] += area
                    totals["scan_area"] += max(area, scan_area)
                else:
                    totals["scan_area"] += area
            elif cell in (SRAM_CELL, LANE_CELL):
                totals["macros"][cell] = totals["macros"].get(cell, 0) + 1
            else:
                totals["unknown"].add(cell)

    walk(top, "")
    if totals["unknown"]:
        sys.exit("floorplan.py: no LEF size for " + " ".join(sorted(totals["unknown"])[:8]))
    totals["scan_flop_area"] = scan_area
    totals["sync_paths"] = sync_paths
    return totals


def rtl_sync_instances(rtl_root):
    names = set()
    pattern = re.compile(
        r"\b(" + "|".join(SYNC_MODULES) + r")\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(")
    for path in glob.glob(os.path.join(rtl_root, "**", "*.sv"), recursive=True):
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in pattern.finditer(text):
            names.add(match.group(2))
    return sorted(names)


def netlist_summary(path, top, sizes, rtl_root):
    modules = read_modules(path)
    if top not in modules:
        sys.exit(f"floorplan.py: module {top} not in {path}")
    totals = count_cells(modules, top, sizes)
    totals["ports"] = read_ports(modules[top])
    totals["hierarchical"] = len(modules) > 1
    totals["sync_instances"] = rtl_sync_instances(rtl_root) if rtl_root else []
    return totals


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------
def bit_name(port, bit):
    return port["name"] if bit is None else f"{port['name']}[{bit}]"


def port_bits(ports, name):
    for port in ports:
        if port["name"] == name:
            return [bit_name(port, bit) for bit in port["bits"]]
    return []


def lane_outer_order(ports):
    """PHY side of the lane, south to north in its own frame."""
    rx_data = port_bits(ports, "phy_rx_data")
    tx_data = port_bits(ports, "phy_tx_data")
    half_rx = len(rx_data) // 2
    half_tx = len(tx_data) // 2
    order = (rx_data[:half_rx] + port_bits(ports, "rx_clk") + port_bits(ports, "rx_rst_n")
             + rx_data[half_rx:] + port_bits(ports, "phy_rx_valid")
             + tx_data[:half_tx] + port_bits(ports, "tx_clk") + port_bits(ports, "tx_rst_n")
             + port_bits(ports, "tx_cw_start") + port_bits(ports, "tx_cw_idle")
             + port_bits(ports, "tx_cw_skip") + port_bits(ports, "tx_start_ready")
             + port_bits(ports, "tx_forwarding") + tx_data[half_tx:])
    return order


def size_lane(area):
    core_area = area / UTILIZATION
    best = None
    height0 = math.sqrt(core_area / LANE_ASPECT)
    for rows in range(int(height0 / ROW_HEIGHT) - 20, int(height0 / ROW_HEIGHT) + 21):
        core_h = rows * ROW_HEIGHT
        core_w = snap(core_area / core_h, SITE_WIDTH)
        die_w = core_w + 2 * LANE_MARGIN
        die_h = core_h + 2 * LANE_MARGIN
        aspect = die_w / die_h
        utilization = area / (core_w * core_h)
        score = abs(aspect - LANE_ASPECT) / LANE_ASPECT + abs(utilization - UTILIZATION) / UTILIZATION
        if best is None or score < best[0]:
            best = (score, round(core_w, 3), round(core_h, 3))
    _, core_w, core_h = best
    return {"die": [0.0, 0.0, round(core_w + 2 * LANE_MARGIN, 3), round(core_h + 2 * LANE_MARGIN, 3)],
            "core": [LANE_MARGIN, LANE_MARGIN, round(LANE_MARGIN + core_w, 3), round(LANE_MARGIN + core_h, 3)],
            "utilization": round(area / (core_w * core_h), 4)}


def place_edge_pins(names, low, high, pitch, offset):
    """Spread pins evenly on tracks between low and high."""
    first = track(low, pitch, offset, "up")
    last = track(high, pitch, offset, "down")
    slots = int(round((last - first) / pitch)) + 1
    if slots < len(names):
        sys.exit(f"floorplan.py: {len(names)} pins do not fit {slots} tracks")
    step = slots // len(names)
    spare = slots - step * (len(names) - 1) - 1
    start = first + (spare // 2) * pitch
    return [(name, round(start + index * step * pitch, 3)) for index, name in enumerate(names)]


def lane_plan(summary):
    outline = size_lane(summary["scan_area"])
    die_w, die_h = outline["die"][2], outline["die"][3]
    ports = summary["ports"]

    outer = lane_outer_order(ports)
    outer_pins = [{"name": name, "layer": "M4", "x": 0.0, "y": y}
                  for name, y in place_edge_pins(outer, PIN_CORNER, die_h - PIN_CORNER, M4_PITCH, M4_OFFSET)]

    clock_y = track(die_h / 2, M4_PITCH, M4_OFFSET)
    fixed = {pin["name"] for pin in outer_pins} | {"core_clk"}
    inner = [bit_name(port, bit) for port in ports for bit in port["bits"]
             if bit_name(port, bit) not in fixed]
    pins = outer_pins + [{"name": "core_clk", "layer": "M4", "x": die_w, "y": clock_y}]
    regions = [{"edge": "right", "begin": PIN_CORNER, "end": round(die_h - PIN_CORNER, 3), "names": inner}]

    return {
        "level": "lane",
        "cells": summary["cells"],
        "flops": summary["flops"],
        "cell_area": round(summary["area"], 2),
        "scan_cell_area": round(summary["scan_area"], 2),
        "scan_flop_area": summary["scan_flop_area"],
        "die": outline["die"],
        "core": outline["core"],
        "utilization": outline["utilization"],
        "pins": pins,
        "regions": regions,
        "outer_edge": "left",
        "inner_edge": "right",
        "scan_chains": LANE_SCAN_CHAINS,
        "scan_port_offset": 0,
        "sync_paths": summary["sync_paths"],
        "sync_instances": summary["sync_instances"],
        "macros": [],
        "blockages": [],
    }


# ----------------------------------------------------------------------------
# Retimer
# ----------------------------------------------------------------------------
def top_port_for(lane, pin):
    """Top port joined to a lane's PHY pin: lane i owns bits 64i+63:64i."""
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
    base, bit = match.group(1), match.group(2)
    if base in ("phy_rx_data", "phy_tx_data"):
        return f"{base}[{64 * lane + int(bit)}]"
    if base in ("phy_rx_valid", "rx_clk", "rx_rst_n"):
        return f"{base}[{lane}]"
    return None


def retimer_plan(summary, lane):
    sizes = summary["sizes"]
    sram_w, sram_h = sizes[SRAM_CELL]
    lane_w = lane["die"][2]
    lane_h = lane["die"][3]
    x_step = lcm_step(SITE_WIDTH, M5_PITCH)
    y_step = lcm_step(ROW_HEIGHT, M4_PITCH)

    # Height: four partitions a side
    die_h = snap(2 * EDGE_STRIP + 4 * lane_h + 3 * CHANNEL, y_step, "up")
    core_h = die_h - 2 * TOP_MARGIN

    # Spine: SRAM columns, hold room and the logic between them
    column = SRAM_GAP + sram_w + HOLD_ROOM
    blocked = LANES * (SRAM_GAP + sram_w + HOLD_ROOM * (1 - HOLD_DENSITY / 100)) * (sram_h + 2 * SRAM_GAP)
    logic_area = summary["scan_area"] / UTILIZATION
    spine_area_w = (logic_area + blocked) / core_h
    spine_min_w = 2 * column + TRUNK_MIN
    spine_w = max(spine_area_w, spine_min_w)
    die_w = snap(2 * (EDGE_STRIP + lane_w) + spine_w, x_step, "up")
    spine_w = die_w - 2 * (EDGE_STRIP + lane_w)

    # Partitions, port A on the west in R0 and port B on the east in MY
    lanes = []
    stack_h = 4 * lane_h + 3 * CHANNEL
    stack_y0 = (die_h - stack_h) / 2
    for index in range(LANES):
        row = index % 4
        y = track(stack_y0 + row * (lane_h + CHANNEL), M4_PITCH, 0.0, "down")
        if index < 4:
            x = snap(EDGE_STRIP, M5_PITCH, "up")
            orient = "R0"
        else:
            # Mirrored copy: its M5 tracks fall on the die's when x + width sits half a pitch off
            x = die_w - EDGE_STRIP - lane_w
            x = round(snap(x + lane_w - M5_PITCH / 2, M5_PITCH, "down") + M5_PITCH / 2 - lane_w, 3)
            orient = "MY"
        lanes.append({"index": index, "name": f"u_lane{index}", "x": round(x, 3), "y": round(y, 3),
                      "width": lane_w, "height": lane_h, "orient": orient})

    channels = [round(lanes[i + 1]["y"] - lanes[i]["y"] - lane_h, 3) for i in (0, 1, 2)]
    if max(channels) > CHANNEL_MAX:
        sys.exit(f"floorplan.py: channel {max(channels)} um over {CHANNEL_MAX}")

    # SRAMs at their partition's height, pin edge to the spine centre
    srams = []
    blockages = []
    for part in lanes:
        # The grid holds both the rows and the M4 tracks of the pins, which
        # the router cannot reach off track.
        centre_y = part["y"] + lane_h / 2
        y = snap(centre_y - sram_h / 2, lcm_step(ROW_HEIGHT, M4_PITCH))
        if part["index"] < 4:
            x = snap(part["x"] + lane_w + SRAM_GAP, SITE_WIDTH, "up")
            orient = "MY"
            hold = [x + sram_w, y - SRAM_GAP, x + sram_w + HOLD_ROOM, y + sram_h + SRAM_GAP]
        else:
            # An unmirrored SRAM has its pins at its origin. Placed there
            # between two M5 tracks, it left the router 1,216 spacing faults
            # on the M4 pins that it could not clear, so its origin lies on
            # both the site grid and an M5 track.
            x = track(part["x"] - SRAM_GAP - sram_w, x_step, SRAM_TRACK_X, "down")
            orient = "R0"
            hold = [x - HOLD_ROOM, y - SRAM_GAP, x, y + sram_h + SRAM_GAP]
        srams.append({"index": part["index"], "x": round(x, 3), "y": round(y, 3),
                      "width": sram_w, "height": sram_h, "orient": orient})
        blockages.append({"region": [round(value, 3) for value in hold], "max_density": HOLD_DENSITY})

    # Pins beside each partition, at the partition pin's height
    pins = []
    for part in lanes:
        x = 0.0 if part["index"] < 4 else die_w
        for pin in lane["pins"]:
            if pin["x"] != 0.0:
                continue
            name = top_port_for(part["index"], pin["name"])
            if name:
                pins.append({"name": name, "layer": "M4", "x": x, "y": round(part["y"] + pin["y"], 3)})

    # Transmit clocks at the middle of each port's stack
    for port, lanes_of_port, x in (("a", lanes[:4], 0.0), ("b", lanes[4:], die_w)):
        middle = (lanes_of_port[1]["y"] + lane_h + lanes_of_port[2]["y"]) / 2
        clock_y = track(middle, M4_PITCH, M4_OFFSET)
        pins.append({"name": f"tx_clk_{port}", "layer": "M4", "x": x, "y": clock_y})
        pins.append({"name": f"tx_rst_n_{port}", "layer": "M4", "x": x, "y": round(clock_y + 4 * M4_PITCH, 3)})

    spine_x0 = lanes[0]["x"] + lane_w
    spine_x1 = lanes[4]["x"]
    centre_x = track(die_w / 2, M5_PITCH, M5_OFFSET)
    pins.append({"name": "core_clk", "layer": "M5", "x": centre_x, "y": 0.0})

    placed = {pin["name"] for pin in pins}
    south, north, other = [], [], []
    for port in summary["ports"]:
        for bit in port["bits"]:
            name = bit_name(port, bit)
            if name in placed:
                continue
            if re.match(r"(ahb_|hclk|hresetn)", name):
                north.append(name)
            elif re.match(r"(core_rst_n|lane_dir|lane_state|scan_|test_mode)", name):
                south.append(name)
            else:
                other.append(name)
    if other:
        sys.exit("floorplan.py: no edge for ports " + " ".join(other[:8]))
    regions = [
        {"edge": "bottom", "begin": round(spine_x0, 3), "end": round(spine_x1, 3), "names": south},
        {"edge": "top", "begin": round(spine_x0, 3), "end": round(spine_x1, 3), "names": north},
    ]

    core = [TOP_MARGIN, TOP_MARGIN, round(die_w - TOP_MARGIN, 3), round(die_h - TOP_MARGIN, 3)]
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - LANES * lane_w * lane_h - LANES * sram_w * sram_h
    return {
        "level": "retimer",
        "cells": summary["cells"],
        "flops": summary["flops"],
        "cell_area": round(summary["area"], 2),
        "scan_cell_area": round(summary["scan_area"], 2),
        "die": [0.0, 0.0, round(die_w, 3), round(die_h, 3)],
        "core": core,
        "spine": [round(spine_x0, 3), round(spine_x1, 3)],
        "spine_width": round(spine_w, 3),
        "spine_area_width": round(spine_area_w, 3),
        "spine_min_width": round(spine_min_w, 3),
        "spine_utilization": round(summary["scan_area"] / (spine_w * core_h - blocked), 4),
        "sram_keepout": round(blocked / LANES, 3),
        "free_area": round(free_area, 1),
        "channels": channels,
        "lanes": lanes,
        "srams": srams,
        "blockages": blockages,
        "pins": pins,
        "regions": regions,
        "scan_chains": TOP_SCAN_CHAINS,
        "scan_port_offset": LANES * LANE_SCAN_CHAINS,
        "lane_scan_chains": LANE_SCAN_CHAINS,
        "sync_paths": summary["sync_paths"],
        "sync_instances": summary["sync_instances"],
    }


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def tcl_word(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_word(item)}" for key, item in value.items()) + "}"
    text = str(value)
    if text == "" or re.search(r"[\s{}\[\]$\\\"]", text):
        return "{" + text + "}"
    return text


def write_tcl(plan, path):
    keys = ("die", "core", "pins", "regions", "macros", "lanes", "srams", "blockages",
            "scan_chains", "scan_port_offset", "lane_scan_chains", "sync_paths", "sync_instances",
            "outer_edge", "inner_edge")
    with open(path, "w") as handle:
        handle.write(f"# Written by flow/floorplan.py for {plan['level']}\n")
        for key in keys:
            if key in plan:
                handle.write(f"set ::floorplan_{key} {tcl_word(plan[key])}\n")


def write_mk(plan, path):
    with open(path, "w") as handle:
        handle.write(f"# Written by flow/floorplan.py for {plan['level']}\n")
        handle.write("export DIE_AREA  = " + " ".join(f"{value:.3f}" for value in plan["die"]) + "\n")
        handle.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in plan["core"]) + "\n")


def summary_lines(plan):
    die = plan["die"]
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    lines = [
        f"level                 {plan['level']}",
        f"cells                 {plan['cells']}",
        f"flops                 {plan['flops']}",
        f"cell area             {plan['cell_area']:.1f} um2",
        f"with scan flops       {plan['scan_cell_area']:.1f} um2",
        f"die                   {die[2]:.3f} x {die[3]:.3f} um",
        f"core                  {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um ({core_area:.1f} um2)",
    ]
    if plan["level"] == "lane":
        lines += [
            f"aspect (w/h)          {die[2] / die[3]:.3f}",
            f"utilization           {100 * plan['utilization']:.1f} %",
            f"PHY pins, outer edge  {sum(1 for pin in plan['pins'] if pin['x'] == 0.0)}",
            f"pins, inner edge      {len(plan['regions'][0]['names']) + 1}",
        ]
    else:
        lines += [
            f"spine                 {plan['spine'][0]:.3f} to {plan['spine'][1]:.3f} um ({plan['spine_width']:.3f} um)",
            f"spine for area        {plan['spine_area_width']:.3f} um",
            f"spine least           {plan['spine_min_width']:.3f} um",
            f"spine utilization     {100 * plan['spine_utilization']:.1f} %",
            f"channels              {' '.join(f'{value:.3f}' for value in plan['channels'])} um",
        ]
        for part, sram in zip(plan["lanes"], plan["srams"]):
            lines.append(f"{part['name']:<8} {part['x']:9.3f} {part['y']:9.3f} {part['orient']:<3}"
                         f"   SRAM {sram['x']:9.3f} {sram['y']:9.3f} {sram['orient']}")
    return lines


def write_outputs(plan, out):
    os.makedirs(out, exist_ok=True)
    level = plan["level"]
    with open(os.path.join(out, f"{level}.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    write_tcl(plan, os.path.join(out, f"{level}.tcl"))
    write_mk(plan, os.path.join(out, f"{level}.mk"))
    lines = summary_lines(plan)
    with open(os.path.join(out, f"{level}.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Size the lane and the retimer die.")
    parser.add_argument("level", choices=("lane", "retimer"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", help="LEF with cell sizes; default the kit's")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, for synchronizer instance names")
    parser.add_argument("--cell-area", type=float,
                        help="scan-counted cell area in um2, in place of the netlist's (estimates)")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef or default_lefs())
    if SRAM_CELL not in sizes:
        sys.exit(f"floorplan.py: no LEF size for {SRAM_CELL}")
    summary = netlist_summary(args.netlist, args.level, sizes,
                              args.rtl if os.path.isdir(args.rtl) else None)
    summary["sizes"] = sizes
    if summary["cells"] == 0 and args.cell_area is None:
        sys.exit(f"floorplan.py: no kit cells in {args.netlist}")
    if args.cell_area is not None:
        summary["scan_area"] = args.cell_area

    if args.level == "lane":
        plan = lane_plan(summary)
    else:
        with open(os.path.join(args.out, "lane.json")) as handle:
            lane = json.load(handle)
        for cell in (SRAM_CELL, LANE_CELL):
            if summary["macros"].get(cell, 0) != LANES:
                sys.exit(f"floorplan.py: {summary['macros'].get(cell, 0)} instances of {cell}, not {LANES}")
        plan = retimer_plan(summary, lane)
    plan["estimate"] = args.cell_area is not None
    write_outputs(plan, args.out)


if __name__ == "__main__":
    main()
