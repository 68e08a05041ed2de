#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mode_arcs.py  Which partition view arcs exist in each mode
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from collections import defaultdict, deque


class Failure(Exception):
    pass


# Kit flops as a mux in front of one opaque register, so that constant
# propagation decides which data pin the register samples. The SDFH cells
# sample SI while SE is 1, and the asynchronous pins count as reset endpoints.
SUFFIXES = ("L", "R", "SL")
FLOP_MODELS = """
(* blackbox *)
module mode_register (input CLK, input D, input CLEAR, input PRESET, output QN);
endmodule
""" + "".join(f"""
module SDFHx1_ASAP7_75t_{suffix} (input CLK, input D, input SE, input SI, output QN);
  (* keep *) mode_register register (.CLK(CLK), .D(SE ? SI : D), .CLEAR(1'b1), .PRESET(1'b1), .QN(QN));
endmodule

module DFFHQNx1_ASAP7_75t_{suffix} (input CLK, input D, output QN);
  (* keep *) mode_register register (.CLK(CLK), .D(D), .CLEAR(1'b1), .PRESET(1'b1), .QN(QN));
endmodule

module DFFASRHQNx1_ASAP7_75t_{suffix} (input CLK, input D, input RESETN, input SETN, output QN);
  (* keep *) mode_register register (.CLK(CLK), .D(D), .CLEAR(RESETN), .PRESET(SETN), .QN(QN));
endmodule
""" for suffix in SUFFIXES)

CONSTRAINT_TYPES = {"setup_rising", "hold_rising", "setup_falling", "hold_falling",
                    "recovery_rising", "removal_rising", "recovery_falling", "removal_falling"}
LAUNCH_TYPES = {"rising_edge", "falling_edge"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}


# ============================================================================
# Netlist ports and view arcs
# ============================================================================
def read_ports(netlist, top):
    text = open(netlist).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        raise Failure(f"{netlist}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M):
        if direction == "inout":
            raise Failure(f"{netlist}: inout port {name}")
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        ports[name] = (direction, width, int(lsb) if msb else 0)
    if not ports:
        raise Failure(f"{netlist}: no ports in module {top}")
    return ports


def read_view_arcs(view):
    """(pin, related pin, timing type) of every timing group in a Liberty view."""
    arcs = []
    names = []
    timing = None
    for number, line in enumerate(open(view), 1):
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            kind, name = group.groups()
            names.append((kind, name))
            if kind == "timing":
                timing = {"line": number}
            continue
        if timing is not None:
            attribute = re.match(r'\s*(related_pin|timing_type|when)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute:
                timing[attribute.group(1)] = attribute.group(2).strip()
        closes = line.count("}") - line.count("{")
        for _ in range(max(closes, 0)):
            kind, _name = names.pop()
            if kind == "timing":
                pin = next((n for k, n in reversed(names) if k in ("pin", "bus")), None)
                if timing.get("timing_type") in CLOCK_TYPES:
                    timing.setdefault("related_pin", pin)
                if pin is None or "related_pin" not in timing or "timing_type" not in timing:
                    raise Failure(f"{view}:{timing['line']}: timing group without pin, related_pin or timing_type")
                if "when" in timing:
                    raise Failure(f"{view}:{timing['line']}: timing group of {pin} already has a condition")
                arcs.append((pin, timing["related_pin"], timing["timing_type"]))
                timing = None
    if names:
        raise Failure(f"{view}: unbalanced groups")
    return arcs


# ============================================================================
# Constant propagation
# ============================================================================
def wrapper(top, ports, held):
    free = [name for name in ports if name not in held]
    lines = [f"module mode_top ({', '.join(free)});"]
    for name in free:
        direction, width, _lsb = ports[name]
        lines.append(f"  {direction} {'[%d:0] ' % (width - 1) if width else ''}{name};")
    connections = [f".{name}({name})" for name in free]
    connections += [f".{name}(1'b{value})" for name, value in held.items()]
    lines.append(f"  {top} partition ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def propagate(args, mode, held, work):
    folder = os.path.join(work, mode)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "flops.v"), "w") as out:
        out.write(FLOP_MODELS)
    with open(os.path.join(folder, "wrapper.v"), "w") as out:
        out.write(wrapper(args.top, args.ports, held))
    script = [f"read_liberty -ignore_miss_func {path}" for path in args.liberty]
    script += [f"read_verilog {os.path.join(folder, 'flops.v')}",
               f"read_verilog {os.path.abspath(args.netlist)}",
               f"read_verilog {os.path.join(folder, 'wrapper.v')}",
               "hierarchy -check -top mode_top",
               "flatten",
               "opt -purge",
               "opt_expr -fine",
               "opt -purge",
               f"write_json {os.path.join(folder, 'propagated.json')}"]
    with open(os.path.join(folder, "propagate.ys"), "w") as out:
        out.write("\n".join(script) + "\n")
    log = os.path.join(folder, "propagate.log")
    with open(log, "w") as out:
        status = subprocess.call([args.yosys, "-q", "-s", os.path.join(folder, "propagate.ys")],
                                 stdout=out, stderr=subprocess.STDOUT)
    if status:
        raise Failure(f"constant propagation in {mode} mode failed, see {log}")
    return json.load(open(os.path.join(folder, "propagated.json")))["modules"]["mode_top"]


# ============================================================================
# Cones
# ============================================================================
class Graph:
    def __init__(self, module, held):
        self.held = held
        self.port_bits = {}
        self.bit_port = {}
        for name, port in module["ports"].items():
            self.port_bits[name] = (port["direction"], port["bits"])
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    self.bit_port.setdefault(bit, []).append((name, index))
        self.loads = defaultdict(list)
        self.driver = {}
        self.registers = {}
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions")
            if not directions:
                raise Failure(f"cell {name} of type {cell['type']} has no port directions")
            if cell["type"] == "mode_register":
                self.registers[name] = cell
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "input":
                        self.loads[bit].append((name, pin))
                    else:
                        if bit in self.driver:
                            raise Failure(f"net bit {bit} has two drivers")
                        self.driver[bit] = (name, pin)
        self.cells = module["cells"]
        self.clock_of = {}
        self.reached = {}

    def inputs_of(self, name):
        cell = self.cells[name]
        return [bit for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input"
                for bit in bits if isinstance(bit, int)]

    def outputs_of(self, name):
        cell = self.cells[name]
        return [bit for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"
                for bit in bits if isinstance(bit, int)]

    def roots(self, bit):
        """Input ports behind a net through logic, and registers met on the way."""
        found, registers, seen, queue = set(), set(), {bit}, deque([bit])
        while queue:
            bit = queue.popleft()
            for name, _index in self.bit_port.get(bit, []):
                if self.port_bits[name][0] == "input":
                    found.add(name)
            if bit not in self.driver:
                continue
            cell, _pin = self.driver[bit]
            if cell in self.registers:
                registers.add(cell)
                continue
            for source in self.inputs_of(cell):
                if source not in seen:
                    seen.add(source)
                    queue.append(source)
        return found, registers

    def register_clock(self, name):
        if name not in self.clock_of:
            bits = [b for b in self.registers[name]["connections"]["CLK"] if isinstance(b, int)]
            if not bits:
                self.clock_of[name] = None
            else:
                clocks, registers = self.roots(bits[0])
                if registers or len(clocks) != 1:
                    raise Failure(f"register {name}: clock comes from {sorted(clocks)} and {len(registers)} registers")
                self.clock_of[name] = clocks.pop()
        return self.clock_of[name]

    def fanout(self, port, index):
        """Register pins and output ports that an input bit reaches through logic."""
        if (port, index) not in self.reached:
            self.reached[(port, index)] = self.trace(port, index)
        return self.reached[(port, index)]

    def trace(self, port, index):
        direction, bits = self.port_bits[port]
        start = bits[index]
        reached = {"data": defaultdict(set), "reset": defaultdict(set), "clock": defaultdict(set), "outputs": set()}
        if not isinstance(start, int):
            return reached
        seen, queue = {start}, deque([start])
        while queue:
            bit = queue.popleft()
            for name, position in self.bit_port.get(bit, []):
                if self.port_bits[name][0] == "output":
                    reached["outputs"].add(bit_name(name, position, len(self.port_bits[name][1])))
            for cell, pin in self.loads.get(bit, []):
                if cell in self.registers:
                    kind = {"D": "data", "CLEAR": "reset", "PRESET": "reset", "CLK": "clock"}[pin]
                    reached[kind][self.register_clock(cell)].add(cell)
                    continue
                for target in self.outputs_of(cell):
                    if target not in seen:
                        seen.add(target)
                        queue.append(target)
        return reached

    def launch_clocks(self, port, index):
        """Clocks of the registers that drive an output bit through logic, and input ports on the way."""
        bit = self.port_bits[port][1][index]
        if not isinstance(bit, int):
            return set(), set()
        inputs, registers = self.roots(bit)
        return {self.register_clock(name) for name in registers}, inputs


def bit_name(port, index, width):
    return f"{port}[{index}]" if width > 1 else port


def split_pin(pin, ports):
    match = re.match(r"^(\w+)\[(\d+)\]$", pin)
    if match and match.group(1) in ports:
        name, index = match.group(1), int(match.group(2))
        return name, index - ports[name][2]
    if pin in ports:
        return pin, 0
    raise Failure(f"view pin {pin} is not a port of the netlist")


# ============================================================================
# Arcs
# ============================================================================
def arc_exists(graph, arc, ports):
    """Whether an arc of the view exists in one mode, and the evidence."""
    pin, related, kind = arc
    name, index = split_pin(pin, ports)
    if name in graph.held:
        return None, f"held at {graph.held[name]}"
    if kind in CLOCK_TYPES:
        return True, "clock pin"
    if kind in CONSTRAINT_TYPES:
        reached = graph.fanout(name, index)
        endpoints = {"reset"} if kind.startswith(("recovery", "removal")) else {"data", "reset"}
        count = sum(len(reached[endpoint].get(related, ())) for endpoint in endpoints)
        clocks = len(reached["clock"].get(related, ()))
        if count or clocks:
            return True, f"{count} register inputs and {clocks} clock pins of {related}"
        total = sum(len(cells) for endpoint in ("data", "reset", "clock") for cells in reached[endpoint].values())
        return False, f"no register input of {related}; {total} register pins and {len(reached['outputs'])} outputs in all"
    if kind in LAUNCH_TYPES:
        if related in graph.held:
            return None, f"clock held at {graph.held[related]}"
        clocks, inputs = graph.launch_clocks(name, index)
        if related in clocks or related in inputs:
            return True, f"launched by {related}"
        return False, f"driven by {sorted(c for c in clocks if c) or 'no register'}"
    if kind in ("combinational", "combinational_rise", "combinational_fall"):
        related_name, related_index = split_pin(related, ports)
        if related_name in graph.held:
            return None, f"held at {graph.held[related_name]}"
        reached = graph.fanout(related_name, related_index)
        return pin in reached["outputs"], "combinational"
    raise Failure(f"arc {pin} from {related}: timing type {kind} is not handled")


def classify(exists):
    """Class of an arc from its existence in each mode; None marks a held pin."""
    modes = [mode for mode, value in exists.items() if value]
    judged = [mode for mode, value in exists.items() if value is not None]
    if not modes:
        return "none"
    if len(judged) < len(exists):
        return "held"
    if len(modes) == len(exists):
        return "both"
    if len(modes) == 1:
        return modes[0]
    raise Failure(f"arc exists in {modes}")


# ============================================================================
# Main
# ============================================================================
def parse_mode(text):
    name, _, settings = text.partition(":")
    held = {}
    for setting in filter(None, settings.split(",")):
        pin, _, value = setting.partition("=")
        if value not in ("0", "1"):
            raise Failure(f"mode {name}: {setting} is not pin=0 or pin=1")
        held[pin] = value
    return name, held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--view", required=True, help="one corner's Liberty view, for its arcs")
    parser.add_argument("--liberty", nargs="+", required=True, help="kit Liberty of the logic cells")
    parser.add_argument("--mode", action="append", required=True, help="NAME:pin=value,...")
    parser.add_argument("--expect", action="append", default=[], help="PIN_GLOB=CLASS, checked on every matching arc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--holds", help="TSV of each input's hold arcs by mode, for the timer's cross-check")
    args = parser.parse_args()

    modes = dict(parse_mode(text) for text in args.mode)
    if set(modes) != {"func", "shift"}:
        raise Failure(f"modes {sorted(modes)}: need func and shift")
    args.ports = read_ports(args.netlist, args.top)
    for mode, held in modes.items():
        for pin in held:
            if pin not in args.ports or args.ports[pin][0] != "input":
                raise Failure(f"mode {mode}: {pin} is not an input port")
    arcs = read_view_arcs(args.view)
    if not arcs:
        raise Failure(f"{args.view}: no timing groups")

    graphs = {mode: Graph(propagate(args, mode, held, args.work), held) for mode, held in modes.items()}
    registers = {mode: len(graph.registers) for mode, graph in graphs.items()}

    results = []
    for arc in sorted(set(arcs)):
        exists, evidence = {}, {}
        for mode, graph in graphs.items():
            exists[mode], evidence[mode] = arc_exists(graph, arc, args.ports)
        results.append({"pin": arc[0], "related_pin": arc[1], "timing_type": arc[2],
                        "class": classify(exists), "exists": exists, "evidence": evidence})

    # Each input's reach in each mode, for the record
    reach = {}
    for name, (direction, width, lsb) in sorted(args.ports.items()):
        if direction != "input":
            continue
        for index in range(max(width, 1)):
            pin = bit_name(name, index + lsb, width or 1)
            entry = {}
            for mode, graph in graphs.items():
                if name in graph.held:
                    entry[mode] = "held"
                    continue
                reached = graph.fanout(name, index)
                entry[mode] = {kind: {clock: len(cells) for clock, cells in reached[kind].items()}
                               for kind in ("data", "reset", "clock")}
                entry[mode]["outputs"] = len(reached["outputs"])
            reach[pin] = entry

    counts = defaultdict(int)
    for result in results:
        counts[result["class"]] += 1
    report = {"netlist": os.path.abspath(args.netlist), "view": os.path.abspath(args.view),
              "modes": modes, "registers": registers, "counts": dict(counts), "arcs": results, "inputs": reach}
    with open(args.out, "w") as out:
        json.dump(report, out, indent=1, sort_keys=True)

    if args.holds:
        with open(args.holds, "w") as out:
            for result in results:
                if result["timing_type"] != "hold_rising" or result["class"] == "held":
                    continue
                out.write("\t".join([result["pin"], result["related_pin"]] +
                                     [str(int(bool(result["exists"][mode]))) for mode in ("func", "shift")]) + "\n")

    pins = defaultdict(lambda: defaultdict(int))
    for result in results:
        port = re.sub(r"\[\d+\]$", "", result["pin"])
        pins[(port, result["related_pin"], result["timing_type"])][result["class"]] += 1
    print(f"{'pin':<16} {'related':<10} {'type':<20} classes")
    for (port, related, kind), classes in sorted(pins.items()):
        print(f"{port:<16} {related:<10} {kind:<20} " + " ".join(f"{c}={n}" for c, n in sorted(classes.items())))
    print("arcs: " + " ".join(f"{c}={n}" for c, n in sorted(counts.items())) +
          f"  registers: " + " ".join(f"{m}={n}" for m, n in registers.items()))

    failed = False
    for result in results:
        if result["class"] == "none":
            print(f"FAIL {result['pin']} {result['timing_type']} {result['related_pin']}: exists in no mode "
                  f"({result['evidence']})")
            failed = True
    for expectation in args.expect:
        pattern, _, wanted = expectation.partition("=")
        matched = [r for r in results if fnmatch.fnmatchcase(r["pin"], pattern)]
        if not matched:
            print(f"FAIL expectation {expectation}: no arc of the view matches")
            failed = True
        for result in matched:
            if result["class"] != wanted:
                print(f"FAIL {result['pin']} {result['timing_type']} {result['related_pin']}: "
                      f"{result['class']}, expected {wanted} ({result['evidence']})")
                failed = True
    print("MODE ARCS FAIL" if failed else "MODE ARCS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"mode_arcs: {error}")
        print("MODE ARCS FAIL")
        sys.exit(1)
