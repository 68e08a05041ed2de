#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chains.py  Scan chains traced through a stitched netlist
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_")
INVERTING = re.compile(r"^(INV|CKINV)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
CLOCK_PORT = re.compile(r"clk|hclk")
RESET_PORT = re.compile(r"rst_n|resetn")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_range(items, position):
    if items[position] != "[":
        return None, position
    msb = int(items[position + 1])
    if items[position + 2] == ":":
        lsb = int(items[position + 3])
        return (msb, lsb), position + 5
    return (msb, msb), position + 3


def parse_expression(items, position):
    """Returns a list of bits, msb first: (net, index) or ('const', value)."""
    token = items[position]
    if token == "{":
        bits = []
        position += 1
        while items[position] != "}":
            part, position = parse_expression(items, position)
            bits.extend(part)
            if items[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        size, _, value = token.partition("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        width = int(size) if size else 32
        number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base]) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
        return [("const", (number >> bit) & 1) for bit in reversed(range(width))], position + 1
    if token.isdigit():
        return [("const", (int(token) >> bit) & 1) for bit in reversed(range(32))], position + 1
    name = token
    position += 1
    if position < len(items) and items[position] == "[":
        msb = int(items[position + 1])
        if items[position + 2] == ":":
            lsb = int(items[position + 3])
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)], position + 5
        return [(name, msb)], position + 3
    return [(name, None)], position


def parse(text):
    items = tokens(text)
    modules = {}
    position = 0
    while position < len(items):
        if items[position] != "module":
            position += 1
            continue
        module = Module(items[position + 1])
        position += 2
        if items[position] == "(":
            position += 1
            while items[position] != ")":
                if items[position] not in (",", "input", "output", "inout", "wire"):
                    module.ports.append(items[position])
                position += 1
            position += 1
        position += 1
        while items[position] != "endmodule":
            word = items[position]
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position += 1
                span, position = parse_range(items, position)
                while items[position] != ";":
                    if items[position] != ",":
                        if word in ("input", "output", "inout"):
                            module.directions[items[position]] = word
                        if span:
                            module.ranges[items[position]] = span
                    position += 1
                position += 1
            elif word == "assign":
                left, position = parse_expression(items, position + 1)
                right, position = parse_expression(items, position + 1)
                module.assigns.append((left, right))
                position += 1
            else:
                cell = word
                position += 1
                if items[position] == "#":
                    depth = 0
                    while True:
                        depth += {"(": 1, ")": -1}.get(items[position], 0)
                        position += 1
                        if depth == 0 and items[position - 1] == ")":
                            break
                instance = items[position]
                position += 2
                connections = {}
                while items[position] != ")":
                    if items[position] == ".":
                        pin = items[position + 1]
                        if items[position + 3] == ")":
                            connections[pin] = []
                            position += 4
                        else:
                            bits, position = parse_expression(items, position + 3)
                            connections[pin] = bits
                            position += 1
                    elif items[position] == ",":
                        position += 1
                    else:
                        raise NetlistError(f"{module.name}/{instance}: connections by position are not read")
                position += 2
                module.instances.append((cell, instance, connections))
        modules[module.name] = module
        position += 1
    return modules


# ----------------------------------------------------------------------------
# Flat connectivity
# ----------------------------------------------------------------------------
class Flat:
    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.pins = []
        self.top = modules[top]
        self.expand(self.top, "", {})

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def bits_of(self, module, name):
        span = module.ranges.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    @staticmethod
    def key(prefix, bit):
        name, index = bit
        if name == "const":
            return f"const:{index}"
        return f"{prefix}{name}" if index is None else f"{prefix}{name}[{index}]"

    def local(self, module, prefix, bits):
        expanded = []
        for name, index in bits:
            if name != "const" and index is None and name in module.ranges:
                expanded.extend(self.bits_of(module, name))
            else:
                expanded.append((name, index))
        return [self.key(prefix, bit) for bit in expanded]

    def expand(self, module, prefix, _):
        for left, right in module.assigns:
            for first, second in zip(reversed(self.local(module, prefix, left)), reversed(self.local(module, prefix, right))):
                self.union(first, second)
        for cell, instance, connections in module.instances:
            path = f"{prefix}{instance}"
            child = self.modules.get(cell)
            if child is None:
                for pin, bits in connections.items():
                    nets = self.local(module, prefix, bits)
                    # Macros such as the SRAM take buses, and no chain passes through them
                    if len(nets) > 1 and "_ASAP7_75t_" in cell:
                        raise NetlistError(f"{path}: bus on the pin {pin} of the cell {cell}")
                    if len(nets) == 1:
                        self.pins.append((cell, path, pin, nets[0]))
                continue
            inner = f"{path}/"
            for pin, bits in connections.items():
                outer_nets = self.local(module, prefix, bits)
                inner_nets = [self.key(inner, bit) for bit in self.bits_of(child, pin)]
                for first, second in zip(reversed(outer_nets), reversed(inner_nets)):
                    self.union(first, second)
            self.expand(child, inner, None)


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
def trace(flat, chains):
    loads = {}
    drivers = {}
    for cell, path, pin, net in flat.pins:
        root = flat.find(net)
        if pin in OUTPUTS:
            drivers[root] = (cell, path, pin)
        else:
            loads.setdefault(root, []).append((cell, path, pin))
    pins_by_instance = {}
    for cell, path, pin, net in flat.pins:
        pins_by_instance.setdefault(path, {})[pin] = flat.find(net)

    outputs = {flat.find(flat.key("", ("scan_out", k))): k for k in range(chains)}
    results = []
    for chain in range(chains):
        start = flat.find(flat.key("", ("scan_in", chain)))
        net, parity, length, seen = start, 0, 0, set()
        while True:
            targets = []
            stack = [(net, 0)]
            visited = set()
            while stack:
                current, inversion = stack.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current in outputs and current != start:
                    targets.append(("out", outputs[current], inversion))
                for cell, path, pin in loads.get(current, []):
                    if SCAN_FLOP.match(cell) and pin == "SI":
                        targets.append(("flop", path, inversion))
                    elif PASS_CELL.match(cell) and pin == "A":
                        output = pins_by_instance[path].get("Y")
                        if output is not None:
                            stack.append((output, inversion ^ bool(INVERTING.match(cell))))
            if len(targets) != 1:
                found = ", ".join(f"{kind} {where}" for kind, where, _ in targets[:4]) or "nothing"
                raise NetlistError(f"chain {chain}: after {length} flops the path reaches {found}")
            kind, where, inversion = targets[0]
            parity ^= inversion
            if kind == "out":
                if where != chain:
                    raise NetlistError(f"chain {chain}: ends on scan_out[{where}]")
                break
            if where in seen:
                raise NetlistError(f"chain {chain}: loops at {where}")
            seen.add(where)
            length += 1
            parity ^= 1
            net = pins_by_instance[where]["QN"]
        results.append((length, parity))
    return results


# ----------------------------------------------------------------------------
# Testbench includes
# ----------------------------------------------------------------------------
def dut_text(module):
    lines = [f"  {module.name} dut ("]
    hookups = []
    for port in module.ports:
        width = 1
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = abs(msb - lsb) + 1
        direction = module.directions.get(port)
        if port == "scan_in":
            hookups.append(f"    .scan_in(scan_in)")
        elif port == "scan_out":
            hookups.append(f"    .scan_out(scan_out)")
        elif port in ("scan_en", "test_mode"):
            hookups.append(f"    .{port}(1'b1)")
        elif direction == "input" and CLOCK_PORT.search(port):
            hookups.append(f"    .{port}({{{width}{{clock}}}})")
        elif direction == "input" and RESET_PORT.search(port):
            hookups.append(f"    .{port}({{{width}{{1'b1}}}})")
        elif direction == "input":
            hookups.append(f"    .{port}({width}'d0)")
        else:
            hookups.append(f"    .{port}()")
    lines.append(",\n".join(hookups))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a stitched netlist")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the testbench includes")
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlists:
            try:
                modules.update(parse(Path(path).read_text()))
            except (OSError, IndexError, ValueError, KeyError) as error:
                raise NetlistError(f"{path}: cannot read ({error})")
        if args.top not in modules:
            raise NetlistError(f"no module {args.top}")
        top = modules[args.top]
        for port in ("scan_in", "scan_out"):
            if port not in top.ranges and port not in top.directions:
                raise NetlistError(f"{args.top} has no port {port}")
        msb, lsb = top.ranges.get("scan_in", (0, 0))
        chains = abs(msb - lsb) + 1
        results = trace(Flat(modules, args.top), chains)
    except NetlistError as error:
        print(f"chains: {error}", file=sys.stderr)
        return 1

    for chain, (length, parity) in enumerate(results):
        print(f"chain {chain:3d}  flops {length:4d}  {'inverted' if parity else 'true'}")
    if any(length == 0 for length, _ in results):
        print("chains: a chain holds no flop", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lengths = ", ".join(str(length) for length, _ in results)
    inversions = ", ".join(str(parity) for _, parity in results)
    (out / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {chains};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{inversions}}};\n")
    (out / "scan_dut.svh").write_text(dut_text(top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
