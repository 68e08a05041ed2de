#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys
import tomllib


UTILIZATION_BAND  = (56.5, 59.5)
LANE_ASPECT       = 1.5
ASPECT_BAND       = 0.02
CHANNEL_MAX       = 12.0
CHAIN_MAX         = 600
LANE_CHAINS       = 8
TOP_CHAINS        = 16
LANES             = 8
CLOCK_CENTRE_BAND = 1.0
PORT_BUFFER       = re.compile(r"^(input|output)\d+$|_port_buffer$")
PIN_TOLERANCE     = 0.05
TX_PORT_PINS      = ("tx_rst_n", "tx_cw_start", "tx_cw_idle", "tx_cw_skip", "tx_start_ready",
                     "tx_forwarding")
THROUGH_CELLS     = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
CLOCK_THROUGH     = re.compile(r"^(BUF|INV|HB|ICG|CKINV|CKBUF)")

failures = []
passes = []


def item(name, ok, detail=""):
    (passes if ok else failures).append(f"{name}: {detail}" if detail else name)
    print(f"{'pass' if ok else 'FAIL'}  {name}" + (f"  ({detail})" if detail else ""))


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------
def read_lef(paths):
    cells = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif macro and words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    cells[macro]["pins"][pin] = "INPUT"
                elif macro and pin and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin] = words[1]
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return cells


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": {},
              "blockages": [], "rows": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    scale = 1.0 / design["units"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) * scale for value in die.groups()]

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x * scale, y * scale, (x + count * step) * scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design["components"][match.group(1)] = {
            "cell": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n") if section else []:
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n") if section else []:
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        body = entry[match.end():].split("+")[0]
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if "PLACEMENT" in entry and rect:
            partial = re.search(r"\+\s+PARTIAL\s+(\S+)", entry)
            design["blockages"].append({
                "rect": [int(value) * scale for value in rect.groups()],
                "partial": float(partial.group(1)) if partial else None})
    return design


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def clean(name):
    return name.replace("\\", "")


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    return sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))) + \
        [os.path.join(lef_dir, "fakeregfile_128x64.lef")]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.net_of = {}
        for net, terminals in design["nets"].items():
            for owner, pin in terminals:
                self.net_of[(owner, pin)] = net

    def direction(self, owner, pin):
        if owner == "PIN":
            return "PORT"
        cell = self.design["components"].get(owner, {}).get("cell")
        return self.cells.get(cell, {}).get("pins", {}).get(pin, "INPUT")

    def loads(self, net):
        return [(owner, pin) for owner, pin in self.design["nets"].get(net, [])
                if owner != "PIN" and self.direction(owner, pin) == "INPUT"]

    def through(self, net, pattern, limit=64):
        """Nets reached from net through buffers and inverters."""
        seen = [net]
        queue = [net]
        while queue and len(seen) < limit:
            current = queue.pop(0)
            for owner, pin in self.loads(current):
                cell = self.design["components"][owner]["cell"]
                if pattern.match(cell):
                    for out_pin, direction in self.cells.get(cell, {}).get("pins", {}).items():
                        if direction == "OUTPUT":
                            following = self.net_of.get((owner, out_pin))
                            if following and following not in seen:
                                seen.append(following)
                                queue.append(following)
        return seen

    def driver_port(self, net, limit=64):
        """The port at the root of a clock net, through buffers and gates."""
        for _ in range(limit):
            terminals = self.design["nets"].get(net, [])
            for owner, pin in terminals:
                if owner == "PIN":
                    return pin
            driver = None
            for owner, pin in terminals:
                if self.direction(owner, pin) == "OUTPUT":
                    driver = owner
            if driver is None:
                return None
            cell = self.design["components"][driver]["cell"]
            inputs = [pin for pin, direction in self.cells.get(cell, {}).get("pins", {}).items()
                      if direction == "INPUT"]
            pin = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if pin is None or not CLOCK_THROUGH.match(cell):
                return None
            net = self.net_of.get((driver, pin))
        return None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_settings(level, config, limits, design):
    top_layer = limits.get("routing", {}).get("top_layer")
    item("routing: top layer in the settings", config.get("MAX_ROUTING_LAYER") == top_layer,
         f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')}, limit {top_layer}")
    levels = {f"M{index}": index for index in range(1, 10)}
    high = [name for name, pin in design["pins"].items()
            if pin["use"] == "SIGNAL" and levels.get(pin["layer"], 0) > levels.get(top_layer, 9)]
    item("routing: signal pins at or below the top layer", not high, ", ".join(high[:4]))
    supply = limits.get("routing", {}).get("top_supply_layer")
    if level == "lane":
        pdn = open(config_path_pdn(config)).read() if config_path_pdn(config) else ""
        pin_layer = re.search(r"define_pdn_grid[^\n]*-pins\s+\{?(\w+)", pdn)
        item("routing: supply pins on the supply layer", bool(pin_layer) and pin_layer.group(1) == supply,
             f"grid pins {pin_layer.group(1) if pin_layer else 'none'}, limit {supply}")
        straps = re.findall(r"add_pdn_stripe[^\n]*-layer\s+(\w+)", pdn)
        item("routing: no straps above the partition's top layer",
             all(levels[layer] <= levels[top_layer] for layer in straps), " ".join(straps))


def config_path_pdn(config):
    path = config.get("PDN_TCL", "").replace("$(FLOW_SCRIPTS)", "flow/scripts")
    return path if path and os.path.exists(path) else None


def cell_area(design, cells, exclude_taps=True):
    area = 0.0
    for component in design["components"].values():
        cell = cells.get(component["cell"])
        if cell is None:
            raise KeyError(component["cell"])
        if cell["class"].startswith("BLOCK") or "FILLER" in component["cell"] or "DECAP" in component["cell"]:
            continue
        if exclude_taps and "WELLTAP" in cell["class"]:
            continue
        area += cell["size"][0] * cell["size"][1]
    return area


def check_lane_outline(data, floorplan_design, placed, cells):
    die = floorplan_design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    item("outline: 1:1.5 height to width", abs(aspect - LANE_ASPECT) <= ASPECT_BAND * LANE_ASPECT,
         f"{width:.3f} x {height:.3f} um, {aspect:.3f}")
    core = data["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = 100.0 * cell_area(floorplan_design, cells) / core_area
    item("utilization: 58% at the start", UTILIZATION_BAND[0] <= start <= UTILIZATION_BAND[1],
         f"{start:.1f} % of {core_area:.1f} um2 after the scan swap")
    final = 100.0 * cell_area(placed, cells) / core_area
    print(f"note  utilization after placement {final:.1f} %")


def check_fixed_pins(design, data, label):
    wrong = []
    for pin in data["pins"]:
        placed = design["pins"].get(pin["name"]) or design["pins"].get(pin["name"].replace("[", "\\[").replace("]", "\\]"))
        if placed is None or placed["x"] is None:
            wrong.append(f"{pin['name']} missing")
            continue
        if abs(placed["y"] - pin["y"]) > PIN_TOLERANCE or abs(placed["x"] - pin["x"]) > PIN_TOLERANCE:
            wrong.append(f"{pin['name']} at {placed['x']:.3f},{placed['y']:.3f}")
    item(f"pins: {label} where the floorplan puts them", not wrong, "; ".join(wrong[:4]))


def pin_index(name):
    match = re.search(r"\[(\d+)\]$", clean(name))
    return int(match.group(1)) if match else 0


def check_lane_pins(design, data):
    die = design["die"]
    check_fixed_pins(design, data, "PHY side and core_clk")
    outer = [name for name, pin in design["pins"].items()
             if re.match(r"(phy_|rx_clk|tx_clk)", clean(name)) and pin["use"] == "SIGNAL"]
    west = [name for name in outer if abs(design["pins"][name]["x"] - die[0]) <= PIN_TOLERANCE]
    item("pins: PHY, rx_clk and tx_clk on the outer (west) edge", len(west) == len(outer) and outer,
         f"{len(west)} of {len(outer)}")
    for base in ("phy_rx_data", "phy_tx_data"):
        bits = sorted((pin_index(name), design["pins"][name]["y"]) for name in outer if clean(name).startswith(base))
        ordered = all(bits[index][1] < bits[index + 1][1] for index in range(len(bits) - 1))
        item(f"pins: {base} in bit order", ordered and len(bits) == 64, f"{len(bits)} bits")

    # Transmit port pins from tx_port, between the two halves of phy_tx_data
    low = design["pins"].get("phy_tx_data\\[31\\]") or design["pins"].get("phy_tx_data[31]")
    high = design["pins"].get("phy_tx_data\\[32\\]") or design["pins"].get("phy_tx_data[32]")
    beside = []
    for name in TX_PORT_PINS:
        pin = design["pins"].get(name)
        if pin is None or pin["x"] is None or low is None or high is None:
            beside.append(f"{name} missing")
        elif abs(pin["x"] - die[0]) > PIN_TOLERANCE or not low["y"] < pin["y"] < high["y"]:
            beside.append(f"{name} at {pin['x']:.3f},{pin['y']:.3f}")
    item("pins: " + ", ".join(TX_PORT_PINS) + " beside tx_clk on the outer edge", not beside,
         "; ".join(beside[:4]))

    inner = [name for name, pin in design["pins"].items()
             if pin["use"] == "SIGNAL" and name not in outer
             and clean(name) != "rx_rst_n" and clean(name) not in TX_PORT_PINS]
    east = [name for name in inner if abs(design["pins"][name]["x"] - die[2]) <= PIN_TOLERANCE]
    item("pins: core side, control and scan on the inner (east) edge", len(east) == len(inner),
         f"{len(east)} of {len(inner)}: " + " ".join(clean(name) for name in inner if name not in east)[:80])


def check_top(design, floorplan_design, data, cells):
    die = design["die"]
    components = design["components"]
    lanes = sorted((name for name, part in components.items() if part["cell"] == "lane"), key=natural)
    srams = sorted((name for name, part in components.items() if part["cell"] == "fakeregfile_128x64"),
                   key=natural)
    item("macros: eight partitions and eight SRAMs", len(lanes) == LANES and len(srams) == LANES,
         f"{len(lanes)} partitions, {len(srams)} SRAMs")
    if len(lanes) != LANES or len(srams) != LANES:
        return

    # Spine utilization at the start
    core = data["core"]
    spine = (data["spine"][1] - data["spine"][0]) * (core[3] - core[1])
    spine -= LANES * data["sram_keepout"]
    start = 100.0 * cell_area(floorplan_design, cells) / spine
    item("utilization: spine within the 58% sizing at the start", start <= UTILIZATION_BAND[1],
         f"{start:.1f} % of {spine:.1f} um2 after the scan swap")
    lane_w, lane_h = cells["lane"]["size"]
    sram_w, sram_h = cells["fakeregfile_128x64"]["size"]
    centre = (die[0] + die[2]) / 2

    # Orientation and places
    wrong = []
    for index, (name, sram) in enumerate(zip(lanes, srams)):
        part, memory = components[name], components[sram]
        west = index < 4
        if part["orient"] != ("N" if west else "FN") or part["status"] not in ("FIXED", "FIRM"):
            wrong.append(f"{name} {part['orient']} {part['status']}")
        if memory["orient"] != ("FN" if west else "N") or memory["status"] not in ("FIXED", "FIRM"):
            wrong.append(f"{sram} {memory['orient']} {memory['status']}")
        if not (part["y"] <= memory["y"] and memory["y"] + sram_h <= part["y"] + lane_h):
            wrong.append(f"{sram} not at the height of {name}")
        if west and not (part["x"] + lane_w <= memory["x"] and memory["x"] + sram_w <= centre):
            wrong.append(f"{sram} not between {name} and the centre")
        if not west and not (centre <= memory["x"] and memory["x"] + sram_w <= part["x"]):
            wrong.append(f"{sram} not between {name} and the centre")
        if (index < 4 and abs(part["x"] - die[0]) > 4.5) or (index >= 4 and abs(die[2] - part["x"] - lane_w) > 4.5):
            wrong.append(f"{name} not in the edge strip")
    item("macros: port A west in R0, port B east in MY, SRAM pin edges to the centre", not wrong,
         "; ".join(wrong[:4]))

    channels = []
    for stack in (lanes[:4], lanes[4:]):
        for lower, upper in zip(stack, stack[1:]):
            channels.append(components[upper]["y"] - components[lower]["y"] - lane_h)
    item("keep-outs: channels between partitions at most 12 um", max(channels) <= CHANNEL_MAX,
         " ".join(f"{value:.2f}" for value in channels))

    # Keep-outs
    strip = []
    for name, part in components.items():
        cell = cells.get(part["cell"], {})
        if cell.get("class", "").startswith("BLOCK") or part["x"] is None:
            continue

        # The strips' rows hold their taps, the port buffers beside the pins and fill
        if "WELLTAP" in cell.get("class", "") or "SPACER" in cell.get("class", "") or PORT_BUFFER.search(name):
            continue
        for lane in lanes:
            box = components[lane]
            west = box["x"] < centre
            outer_edge = box["x"] if west else box["x"] + lane_w
            inside_y = box["y"] <= part["y"] <= box["y"] + lane_h
            if inside_y and ((west and part["x"] < outer_edge) or (not west and part["x"] >= outer_edge)):
                strip.append(name)
    item("keep-outs: only taps, port buffers and fill in the PHY strips", not strip, " ".join(clean(name) for name in strip[:4]))
    holds = [block for block in design["blockages"] if block["partial"]]
    faced = 0
    for sram in srams:
        memory = components[sram]
        pin_x = memory["x"] + sram_w if memory["orient"] == "FN" else memory["x"]
        for block in holds:
            if (abs(block["rect"][0] - pin_x) < 0.1 or abs(block["rect"][2] - pin_x) < 0.1) and \
                    block["rect"][1] <= memory["y"] and block["rect"][3] >= memory["y"] + sram_h:
                faced += 1
                break
    item("keep-outs: hold buffer room at every SRAM pin edge", faced == LANES, f"{faced} of {LANES}")

    # Pins
    check_fixed_pins(design, data, "PHY, rx_clk and tx_clk")
    sides = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL" or pin["x"] is None:
            continue
        if abs(pin["x"] - die[0]) <= PIN_TOLERANCE:
            sides["west"].append(clean(name))
        elif abs(pin["x"] - die[2]) <= PIN_TOLERANCE:
            sides["east"].append(clean(name))
        elif abs(pin["y"] - die[1]) <= PIN_TOLERANCE:
            sides["south"].append(clean(name))
        else:
            sides["north"].append(clean(name))
    wrong = []
    for side, names in sides.items():
        for name in names:
            base = re.sub(r"\[\d+\]$", "", name)
            index = pin_index(name)
            if base in ("phy_rx_data", "phy_tx_data"):
                expected = "west" if index // 64 < 4 else "east"
            elif base in ("phy_rx_valid", "rx_clk", "rx_rst_n"):
                expected = "west" if index < 4 else "east"
            elif base in ("tx_clk_a", "tx_rst_n_a"):
                expected = "west"
            elif base in ("tx_clk_b", "tx_rst_n_b"):
                expected = "east"
            elif re.match(r"(ahb_|hclk|hresetn)", base):
                expected = "north"
            else:
                expected = "south"
            if side != expected:
                wrong.append(f"{name} on {side}")
    item("pins: PHY west and east, AHB north, clock, state and scan south", not wrong, "; ".join(wrong[:4]))
    clock = design["pins"].get("core_clk")
    item("pins: core_clk at the south centre",
         clock is not None and abs(clock["y"] - die[1]) <= PIN_TOLERANCE and abs(clock["x"] - centre) <= CLOCK_CENTRE_BAND,
         f"x {clock['x']:.3f}, centre {centre:.3f}" if clock else "missing")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", clean(name))]


def lane_number(name):
    numbers = re.findall(r"\d+", clean(name))
    return int(numbers[-1]) if numbers else None


def check_scan(level, design, cells, data):
    netlist = Netlist(design, cells)
    sync_names = set(data.get("sync_instances", []))
    sync_paths = [path.replace(".", "/") for path in data.get("sync_paths", [])]

    def synchronizer(name):
        path = clean(name).replace(".", "/")
        parts = [re.sub(r"\[\d+\].*$", "", part) for part in path.split("/")]
        return (any(part in sync_names for part in parts[:-1])
                or any(path.startswith(p + "/") for p in sync_paths)
                or re.match(r"stage[12]\b", parts[-1]) is not None)

    flops = {name: part for name, part in design["components"].items() if re.match(r"(DFF|SDF)", part["cell"])}
    plain = [name for name, part in flops.items() if part["cell"].startswith("DFF") and not synchronizer(name)]
    item("scan: every flop but the synchronizers' is a scan flop", not plain,
         f"{len(plain)} plain: " + " ".join(clean(name) for name in plain[:3]))
    synchronizers = [name for name, part in flops.items() if part["cell"].startswith("SDF") and synchronizer(name)]
    item("scan: synchronizer flops keep their own cells", not synchronizers,
         " ".join(clean(name) for name in synchronizers[:3]))

    chains = TOP_CHAINS if level == "retimer" else LANE_CHAINS
    offset = LANES * LANE_CHAINS if level == "retimer" else 0
    on_chain = set()
    problems = []
    lengths = []
    for index in range(chains):
        bit = offset + index
        port_in = design["pins"].get(f"scan_in\\[{bit}\\]") or design["pins"].get(f"scan_in[{bit}]")
        port_out_name = f"scan_out\\[{bit}\\]" if f"scan_out\\[{bit}\\]" in design["pins"] else f"scan_out[{bit}]"
        if port_in is None or port_out_name not in design["pins"]:
            problems.append(f"chain {index}: no scan_in or scan_out bit {bit}")
            continue
        net = port_in["net"]
        order = []
        domains = set()
        ended = False
        for _ in range(CHAIN_MAX + 2):
            reached = netlist.through(net, THROUGH_CELLS)
            if any(("PIN", port_out_name) in design["nets"].get(candidate, []) for candidate in reached):
                ended = True
                break
            following = [(owner, pin) for candidate in reached for owner, pin in netlist.loads(candidate)
                         if pin == "SI" and owner not in on_chain]
            if len(following) != 1:
                break
            flop = following[0][0]
            on_chain.add(flop)
            order.append(flop)
            domains.add(netlist.driver_port(netlist.net_of.get((flop, "CLK"))))
            net = netlist.net_of.get((flop, "QN"))
            if net is None:
                break
        lengths.append(len(order))
        if not ended:
            problems.append(f"chain {index} breaks after {len(order)} flops")
        elif len(order) > CHAIN_MAX:
            problems.append(f"chain {index} holds {len(order)} flops")
        elif len(domains) != 1 or None in domains:
            problems.append(f"chain {index} on clocks {sorted(str(d) for d in domains)}")
        elif order and synchronizer(order[-1]):
            problems.append(f"chain {index} ends on a synchronizer")
    item(f"scan: {chains} chains from scan_in to scan_out, one clock each, at most {CHAIN_MAX} flops",
         not problems, "; ".join(problems[:4]) if problems else
         f"lengths {min(lengths)} to {max(lengths)}")
    scan_flops = [name for name, part in flops.items() if part["cell"].startswith("SDF")]
    missing = [name for name in scan_flops if name not in on_chain]
    item("scan: every scan flop on exactly one chain", not missing,
         f"{len(missing)} off chain: " + " ".join(clean(name) for name in missing[:3]))

    if level == "retimer":
        wrong = []
        for name, part in design["components"].items():
            if part["cell"] != "lane":
                continue
            lane = lane_number(name)
            for k in range(LANE_CHAINS):
                bit = lane * LANE_CHAINS + k if lane is not None else -1
                for direction in ("scan_in", "scan_out"):
                    net = netlist.net_of.get((name, f"{direction}[{k}]")) or netlist.net_of.get((name, f"{direction}\\[{k}\\]"))
                    port = design["pins"].get(f"{direction}\\[{bit}\\]") or design["pins"].get(f"{direction}[{bit}]")
                    if net is None or port is None:
                        wrong.append(f"{clean(name)} {direction}[{k}]")
                        continue
                    start, end = (port["net"], net) if direction == "scan_in" else (net, port["net"])
                    if end not in netlist.through(start, THROUGH_CELLS):
                        wrong.append(f"{clean(name)} {direction}[{k}]")
        item("scan: partition chains on their own top port bits", not wrong, "; ".join(wrong[:4]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and scan targets.")
    parser.add_argument("level", choices=("lane", "retimer"))
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--data", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lane-lef", help="partition abstract, for the top")
    args = parser.parse_args()

    try:
        with open(args.data) as handle:
            data = json.load(handle)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        config = read_config(args.config)
        lefs = kit_lefs()
        if args.level == "retimer":
            lefs.append(args.lane_lef or os.path.join(os.path.dirname(args.data), "..", "lane", "views", "lane.lef"))
        cells = read_lef(lefs)
        placed = read_def(args.placed)
        floorplan_design = read_def(args.floorplan_def)

        check_settings(args.level, config, limits, placed)
        if args.level == "lane":
            check_lane_outline(data, floorplan_design, placed, cells)
            check_lane_pins(placed, data)
        else:
            check_top(placed, floorplan_design, data, cells)
        check_scan(args.level, placed, cells, data)
    except (OSError, KeyError, ValueError, AttributeError, IndexError, TypeError) as error:
        item("check ran to the end", False, f"{type(error).__name__}: {error}")

    print(f"{args.level}: {len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
