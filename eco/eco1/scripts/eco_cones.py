#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py  Changed registers and their cones for a functional ECO
# ----------------------------------------------------------------------------
import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SIMULATION_ROUNDS = 4
PREFIX = "eco1_"


class Failure(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.flop = None
        self.clock_gate = False
        self.latch = False

    @property
    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.flop or self.latch:
            return "register"
        outputs = [pin for pin, way in self.directions.items() if way == "output"]
        if outputs and all(pin in self.functions for pin in outputs):
            return "logic"
        return "macro"

    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Pin directions, output functions and flop behaviour of every cell."""
    cells = {}
    group_start = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        cell = None
        stack = []
        with open_text(path) as text:
            for line in text:
                opened = group_start.match(line)
                if opened:
                    kind, name = opened.groups()
                    stack.append((kind, name.strip()))
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(name.strip())
                        cell.source = path
                        cells[cell.name] = cell
                    elif cell and kind == "ff":
                        cell.flop = {"vars": [v.strip() for v in name.split(",")]}
                    elif cell and kind == "latch":
                        cell.latch = True
                else:
                    found = attribute.match(line)
                    if found and cell and stack:
                        key, value = found.groups()
                        group, group_name = stack[-1]
                        if group in ("pin", "bus") and len(stack) == 3:
                            if key == "direction":
                                cell.directions[group_name] = value.strip()
                            elif key in ("function", "state_function"):
                                cell.functions[group_name] = value.strip()
                            elif key == "clock" and value.strip() == "true":
                                cell.clock_pins.add(group_name)
                        elif group == "ff" and cell.flop is not None:
                            cell.flop[key] = value.strip()
                        elif group == "cell" and key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                opens = line.count("{") - (1 if opened else 0)
                stack += [("other", "")] * max(opens, 0)
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
                if len(stack) < 2:
                    cell = None
    for cell in cells.values():
        if cell.clock_gate:
            cell.functions = {}
    return cells


# Liberty function strings into Python expressions over one bit vector per pin
def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def or_expression():
        terms = [xor_expression()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_expression())
        return "(" + " | ".join(terms) + ")"

    def xor_expression():
        terms = [and_expression()]
        while peek() == "^":
            take()
            terms.append(and_expression())
        return "(" + " ^ ".join(terms) + ")"

    def and_expression():
        terms = [factor()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return "(" + " & ".join(terms) + ")"

    def factor():
        token = take()
        if token == "!":
            value = "(MASK ^ " + factor() + ")"
        elif token == "(":
            value = or_expression()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            if token not in pins:
                raise Failure("function '%s' names an unknown pin %s" % (text, token))
            value = "v%d" % pins.index(token)
        while peek() == "'":
            take()
            value = "(MASK ^ " + value + ")"
        return value

    body = or_expression()
    arguments = ", ".join("v%d" % index for index in range(len(pins)))
    return eval("lambda %s: %s" % (arguments, body), {"MASK": MASK})


# ============================================================================
# Netlists
# ============================================================================
class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


def clean_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def register_key(name):
    """A register's name without the mapped flop type that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", name)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.ranges = {}
        self.read(path)

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\\(\S+)", lambda m: "\\" + m.group(1) + " ", text)
        body = re.search(r"\bmodule\b.*?\);(.*)\bendmodule\b", text, re.S)
        if not body:
            raise Failure("%s: no module" % path)
        statements = body.group(1).split(";")
        declaration = re.compile(r"^\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
        instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
        for statement in statements:
            if not statement.strip():
                continue
            found = declaration.match(statement)
            if found:
                way, _, high, low, names = found.groups()
                for name in names.split(","):
                    name = clean_name(name)
                    if high is not None:
                        self.ranges[name] = (int(high), int(low))
                    if way == "input":
                        self.inputs += self.bits(name)
                    elif way in ("output", "inout"):
                        self.outputs += self.bits(name)
                continue
            found = instance.match(statement)
            if not found:
                if statement.strip().startswith("assign"):
                    raise Failure("%s: assign statements are not read" % path)
                continue
            master, name, connections = found.groups()
            pins = {}
            for pin, net in connection.findall(connections):
                if not net:
                    continue
                if net.startswith("{"):
                    parts = [clean_name(part) for part in net[1:-1].split(",")]
                    nets = [bit for part in parts for bit in self.bits(part)]
                    for index, bit in enumerate(nets):
                        pins["%s[%d]" % (pin, len(nets) - 1 - index)] = bit
                else:
                    nets = self.bits(clean_name(net))
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, bit in enumerate(nets):
                            pins["%s[%d]" % (pin, len(nets) - 1 - index)] = bit
            self.instances[clean_name(name)] = Instance(clean_name(name), master, pins)


def base_pin(pin):
    return pin.split("[")[0]


class Design:
    """A flat netlist read against its cells: drivers, loads, leaves and ends."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        missing = sorted({i.master for i in netlist.instances.values() if i.master not in cells})
        if missing:
            raise Failure("%s: no Liberty for %s" % (netlist.path, ", ".join(missing)))
        for name in netlist.inputs:
            self.driver[name] = ("port", name)
        for instance in netlist.instances.values():
            cell = cells[instance.master]
            for pin, net in instance.pins.items():
                way = cell.directions.get(pin, cell.directions.get(base_pin(pin)))
                if way is None:
                    raise Failure("%s: %s has no pin %s" % (netlist.path, instance.master, pin))
                if way == "output":
                    if net in self.driver:
                        raise Failure("%s: net %s has several drivers" % (netlist.path, net))
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
            if cell.kind == "register":
                self.registers[register_key(instance.name)] = instance.name
        self.order = self.logic_order()
        self.rounds = None

    def kind(self, name):
        return self.cells[self.netlist.instances[name].master].kind

    def leaf_of(self, net):
        """The leaf key of a net that no logic cell drives, else None."""
        source = self.driver.get(net)
        if source is None:
            return "undriven:" + net
        instance, pin = source
        if instance == "port":
            return "port:" + net
        kind = self.kind(instance)
        if kind == "register":
            return "register:%s:%s" % (register_key(instance), pin)
        if kind == "clock_gate":
            return "clock_gate:%s:%s" % (instance, pin)
        if kind == "macro":
            return "macro:%s:%s" % (instance, pin)
        return None

    def ends(self):
        """Every input pin that leaves the logic, by key: registers, gates, macros, ports."""
        found = {}
        for instance in self.netlist.instances.values():
            cell = self.cells[instance.master]
            if cell.kind == "logic":
                continue
            owner = register_key(instance.name) if cell.kind == "register" else instance.name
            for pin, net in instance.pins.items():
                if cell.directions.get(pin, cell.directions.get(base_pin(pin))) == "input":
                    found["%s:%s:%s" % (cell.kind, owner, pin)] = net
        for name in self.netlist.outputs:
            found["port:" + name] = name
        return found

    def logic_order(self):
        """Logic cells in an order in which every input is known before use."""
        waiting = {}
        ready = []
        users = defaultdict(list)
        for instance in self.netlist.instances.values():
            if self.cells[instance.master].kind != "logic":
                continue
            count = 0
            for pin, net in instance.pins.items():
                if self.cells[instance.master].directions.get(pin) == "input":
                    source = self.driver.get(net)
                    if source and source[0] != "port" and self.kind(source[0]) == "logic":
                        count += 1
                        users[source[0]].append(instance.name)
            waiting[instance.name] = count
            if count == 0:
                ready.append(instance.name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            raise Failure("%s: the logic holds a loop" % self.netlist.path)
        return order

    def cone(self, nets, stop=()):
        """Logic cells behind the nets, down to leaves or stop nets, and the
        nets where it stopped."""
        cells, leaves, seen = set(), set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in stop or self.leaf_of(net) is not None:
                leaves.add(net)
                continue
            instance = self.driver[net][0]
            cells.add(instance)
            master = self.cells[self.netlist.instances[instance].master]
            for pin, source in self.netlist.instances[instance].pins.items():
                if master.directions.get(pin) == "input":
                    stack.append(source)
        return cells, leaves


# ============================================================================
# Simulation
# ============================================================================
def random_leaves(round_index):
    def value(key):
        return random.Random("%s/%d" % (key, round_index)).getrandbits(WIDTH)
    return value


def near_pattern(pattern, round_index):
    """The pattern itself in bit 0, and patterns a few leaves away from it."""
    def value(key):
        generator = random.Random("%s/near/%d" % (key, round_index))
        flips = 0
        for _ in range(5):
            flips |= generator.getrandbits(WIDTH)
        flips = (MASK ^ flips) & ~1
        return flips if not pattern.get(key) else MASK ^ flips
    return value


def simulate(design, leaf_value, compiled):
    values = {}
    for net in list(design.driver) + list(design.loads):
        if net not in values:
            key = design.leaf_of(net)
            if key is not None:
                values[net] = leaf_value(key)
    for name in design.order:
        instance = design.netlist.instances[name]
        cell = design.cells[instance.master]
        for pin in cell.outputs():
            net = instance.pins.get(pin)
            if net is None:
                continue
            function, order = compiled[(cell.name, pin)]
            values[net] = function(*[values[instance.pins[p]] if p in instance.pins else 0 for p in order])
    return values


def simulation_rounds(design, compiled):
    """The design's values over the random rounds, simulated once and kept."""
    if design.rounds is None:
        design.rounds = [simulate(design, random_leaves(r), compiled) for r in range(SIMULATION_ROUNDS)]
    return design.rounds


def compile_cells(designs):
    compiled = {}
    for design in designs:
        for instance in design.netlist.instances.values():
            cell = design.cells[instance.master]
            if cell.kind != "logic":
                continue
            for pin in cell.outputs():
                if (cell.name, pin) not in compiled:
                    order = cell.inputs()
                    compiled[(cell.name, pin)] = (compile_function(cell.functions[pin], order), order)
    return compiled


def flop_signature(cell):
    flop = cell.flop or {}
    outputs = {pin: cell.functions.get(pin) for pin in cell.outputs()}
    return json.dumps([flop.get(k) for k in ("vars", "next_state", "clocked_on", "clear", "preset")] +
                      [sorted(outputs.items())])


# ============================================================================
# Proof
# ============================================================================
def write_cut(design, pairs, leaf_names, path):
    """The logic behind the named nets, with leaves as inputs, as Verilog."""
    cells, _ = design.cone([net for _, net in pairs])
    local = {}

    def net_name(net):
        key = design.leaf_of(net)
        if key is not None:
            return leaf_names[key]
        if net not in local:
            local[net] = "n%d" % len(local)
        return local[net]

    lines = []
    for name in sorted(cells):
        instance = design.netlist.instances[name]
        pins = ", ".join(".%s(%s)" % (pin, net_name(net)) for pin, net in sorted(instance.pins.items()))
        lines.append("  %s c%d (%s);" % (instance.master, len(lines), pins))
    inputs = sorted(leaf_names.values())
    with open(path, "w") as out:
        out.write("module cut(%s);\n" % ", ".join(inputs + [name for name, _ in pairs]))
        for name in inputs:
            out.write("  input %s;\n" % name)
        for name, _ in pairs:
            out.write("  output %s;\n" % name)
        for name in sorted(set(local.values())):
            out.write("  wire %s;\n" % name)
        out.write("\n".join(lines) + "\n")
        for name, net in pairs:
            out.write("  assign %s = %s;\n" % (name, net_name(net)))
        out.write("endmodule\n")


class Prover:
    """Combinational proofs of net pairs, with the kit's cell functions read
    by the open synthesis tool and the proof by its equivalence checker. A
    counterexample is simulated here as well, and must agree."""

    def __init__(self, released, revised, compiled, folder):
        self.designs = {"released": released, "revised": revised}
        self.compiled = compiled
        self.folder = folder
        self.runs = 0
        os.makedirs(folder, exist_ok=True)
        sources = {d.cells[i.master].source for d in (released, revised)
                   for i in d.netlist.instances.values() if d.cells[i.master].kind == "logic"}
        # Only the logic cells' own files, as macro views hold buses that the reader refuses
        self.reading = "read_liberty -ignore_miss_func " + " ".join(os.path.abspath(p) for p in sorted(sources))
        self.log = open(os.path.join(folder, "proof.log"), "w")

    def differing(self, pairs):
        """Of the pairs (label, released net, revised net), those that differ."""
        released, revised = self.designs["released"], self.designs["revised"]
        leaf_keys = set()
        for design, index in ((released, 1), (revised, 2)):
            leaf_keys |= {design.leaf_of(n) for n in design.cone([pair[index] for pair in pairs])[1]}
        leaf_names = {key: "leaf%d" % number for number, key in enumerate(sorted(leaf_keys))}
        names = {label: "out%d" % number for number, (label, _, _) in enumerate(pairs)}
        labels = {name: label for label, name in names.items()}
        found = []
        remaining = list(pairs)
        while remaining:
            for label, design in self.designs.items():
                index = 1 if label == "released" else 2
                write_cut(design, [(names[p[0]], p[index]) for p in remaining], leaf_names,
                          os.path.join(self.folder, label + ".v"))
                script = "%s; read_verilog %s.v; hierarchy -top cut; flatten; techmap; opt_clean; write_blif %s.blif" % (
                    self.reading, label, label)
                run = subprocess.run(["yosys", "-q", "-p", script], cwd=self.folder, capture_output=True, text=True)
                if run.returncode != 0:
                    raise Failure("cut netlist of the %s design: %s" % (label, run.stderr.strip()[-400:]))
            run = subprocess.run(["yosys-abc", "-c", "cec -T 600 -C 1000000 released.blif revised.blif"],
                                 cwd=self.folder, capture_output=True, text=True)
            self.runs += 1
            self.log.write(run.stdout)
            if "Networks are equivalent" in run.stdout:
                break
            pattern = re.search(r"^INPUT: (.*?)\.\s+OUTPUT", run.stdout, re.M)
            named = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", run.stdout)
            if "NOT EQUIVALENT" not in run.stdout or not pattern or not named:
                raise Failure("the proof is undecided (%s/proof.log)" % self.folder)
            by_leaf = {name: key for key, name in leaf_names.items()}
            values = {}
            for name, value in re.findall(r"(leaf\d+) = 1'h([01])", pattern.group(1)):
                values[by_leaf[name]] = int(value)
            new_found = self.simulate_pattern(values, remaining)
            named_labels = {labels[n] for n in named.group(1).split() if n in labels}
            if not named_labels <= new_found:
                raise Failure("a counterexample of the proof does not differ in simulation: %s"
                              % ", ".join(sorted(named_labels - new_found)[:3]))
            found += sorted(new_found)
            remaining = [pair for pair in remaining if pair[0] not in new_found]
        return found

    def simulate_pattern(self, pattern, pairs):
        released, revised = self.designs["released"], self.designs["revised"]
        leaf_value = near_pattern(pattern, self.runs)
        old = simulate(released, leaf_value, self.compiled)
        new = simulate(revised, leaf_value, self.compiled)
        return {label for label, old_net, new_net in pairs if old[old_net] != new[new_net]}


# ============================================================================
# Comparison
# ============================================================================
def compare(released, revised, prover):
    """Ends whose function differs, by simulation first and proof after."""
    common = sorted(set(released.ends_map) & set(revised.ends_map))
    differing = {}
    rounds = zip(simulation_rounds(released, prover.compiled), simulation_rounds(revised, prover.compiled))
    for old_values, new_values in rounds:
        for key in common:
            if key not in differing and old_values[released.ends_map[key]] != new_values[revised.ends_map[key]]:
                differing[key] = "simulation"
    alike = [(key, released.ends_map[key], revised.ends_map[key]) for key in common if key not in differing]
    for key in prover.differing(alike):
        differing[key] = "proof"
    return differing


def shared_nets(released, revised, routed, nets, prover):
    """Nets of the new cones that equal a net of the released logic whose
    driver stands in the routed netlist under the same name and pin."""
    signatures = defaultdict(list)
    old_rounds = simulation_rounds(released, prover.compiled)
    new_rounds = simulation_rounds(revised, prover.compiled)
    for net, source in released.driver.items():
        instance, pin = source
        if instance == "port" or released.kind(instance) != "logic":
            continue
        placed = routed.instances.get(instance)
        if placed is None or placed.pins.get(pin) is None:
            continue
        signatures[tuple(values[net] for values in old_rounds)].append(net)
    candidates = []
    for net in sorted(nets):
        match = signatures.get(tuple(values[net] for values in new_rounds))
        if match:
            candidates.append((net, sorted(match)[0], net))
    failed = set(prover.differing(candidates))
    return {new: old for new, old, _ in candidates if new not in failed}


def routed_shared(released, revised, routed, shared, compiled, folder):
    """Of the shared nets, those whose driver computes the same function in
    the routed netlist. Layout repair moves inverters across gates, so a gate
    that keeps its name can compute the complement of its released net."""
    pairs = []
    for new, old in sorted(shared.items()):
        instance, pin = released.driver[old]
        pairs.append((new, routed_pin(routed.netlist, instance, pin), new))
    rounds_routed = simulation_rounds(routed, compiled)
    rounds_revised = simulation_rounds(revised, compiled)
    failed = {new for new, routed_net, _ in pairs
              if any(old[routed_net] != now[new] for old, now in zip(rounds_routed, rounds_revised))}
    prover = Prover(routed, revised, compiled, folder)
    failed |= set(prover.differing([pair for pair in pairs if pair[0] not in failed]))
    return {new: old for new, old in shared.items() if new not in failed}, sorted(failed)


def register_status(released, revised, differing):
    """Registers that are new, removed or changed, with how it was decided."""
    status = {}
    for key in sorted(set(revised.registers) - set(released.registers)):
        status[key] = ("new", "absent from the released netlist")
    for key in sorted(set(released.registers) - set(revised.registers)):
        status[key] = ("removed", "absent from the revised netlist")
    for key in sorted(set(released.registers) & set(revised.registers)):
        old = released.cells[released.netlist.instances[released.registers[key]].master]
        new = revised.cells[revised.netlist.instances[revised.registers[key]].master]
        pins = sorted(end.split(":")[-1] for end, how in differing.items()
                      if end.startswith("register:%s:" % key))
        hows = sorted({how for end, how in differing.items() if end.startswith("register:%s:" % key)})
        if flop_signature(old) != flop_signature(new):
            status[key] = ("changed", "flop type %s to %s" % (old.name, new.name))
        elif pins:
            status[key] = ("changed", "%s by %s" % (" ".join(pins), " and ".join(hows)))
    return status


# ============================================================================
# Routed netlist
# ============================================================================
def routed_pin(routed, instance, pin):
    """The routed netlist's net on a leaf's output pin, found by instance name."""
    found = routed.instances.get(instance)
    if found is None:
        raise Failure("leaf %s/%s is not in the routed netlist" % (instance, pin))
    if pin not in found.pins:
        raise Failure("leaf %s/%s is not in the routed netlist (%s has no net on %s)"
                      % (instance, pin, found.master, pin))
    return found.pins[pin]


# ============================================================================
# Cone report
# ============================================================================
def safe(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def cones(arguments):
    cells = read_liberty(arguments.lib)
    released = Design(Netlist(arguments.released), cells)
    revised = Design(Netlist(arguments.revised), cells)
    for design in (released, revised):
        design.ends_map = design.ends()
    os.makedirs(arguments.out, exist_ok=True)

    compiled = compile_cells([released, revised])
    prover = Prover(released, revised, compiled, os.path.join(arguments.out, "proof"))
    differing = compare(released, revised, prover)
    status = register_status(released, revised, differing)
    other_ends = sorted(key for key in differing if not key.startswith("register:"))

    # New cones: every changed end, and every pin of a new register
    rewired = {}
    for key, (state, _) in status.items():
        if state == "new":
            name = revised.registers[key]
            for pin, net in revised.netlist.instances[name].pins.items():
                if revised.cells[revised.netlist.instances[name].master].directions.get(pin) == "input":
                    rewired["register:%s:%s" % (key, pin)] = key
    for end in differing:
        owner = end.split(":")[1] if end.startswith("register:") else end
        rewired[end] = owner
    full_cells = revised.cone([revised.ends_map[end] for end in rewired])[0]

    # Nets of those cones that the released logic already holds are taken
    # from it, so that only the logic that differs is copied
    routed = Netlist(arguments.routed)
    inner_nets = {net for name in full_cells for pin, net in revised.netlist.instances[name].pins.items()
                  if revised.cells[revised.netlist.instances[name].master].directions.get(pin) == "output"}
    shared = shared_nets(released, revised, routed, inner_nets, prover)
    routed_design = Design(routed, cells)
    compiled.update(compile_cells([routed_design]))
    shared, unshared = routed_shared(released, revised, routed_design, shared, compiled,
                                     os.path.join(arguments.out, "routed_proof"))
    per_owner_new = defaultdict(set)
    new_cells, leaf_nets = set(), set()
    for end, owner in rewired.items():
        found, leaves = revised.cone([revised.ends_map[end]], stop=shared)
        per_owner_new[owner] |= found
        new_cells |= found
        leaf_nets |= leaves

    # Old cones and the part of them that dies once the ends are rewired
    old_ends = [end for end in rewired if end in released.ends_map]
    for key, (state, _) in status.items():
        if state == "removed":
            old_ends += [e for e in released.ends_map if e.startswith("register:%s:" % key)]
    per_owner_old = defaultdict(set)
    old_cells = set()
    for end in old_ends:
        owner = end.split(":")[1] if end.startswith("register:") else end
        found, _ = released.cone([released.ends_map[end]])
        per_owner_old[owner] |= found
        old_cells |= found
    removed = {released.registers[k] for k, (state, _) in status.items() if state == "removed"}
    cut_pins = set()
    for end in old_ends:
        kind, owner, pin = end.split(":", 2) if end.count(":") >= 2 else (end, None, None)
        if kind == "register":
            cut_pins.add((released.registers[owner], pin))
        elif kind in ("clock_gate", "macro"):
            cut_pins.add((owner, pin))
    cut_ports = {end[len("port:"):] for end in old_ends if end.startswith("port:")}

    def live(name):
        instance = released.netlist.instances[name]
        for pin in released.cells[instance.master].outputs():
            net = instance.pins.get(pin)
            if net is None:
                continue
            if net in released.netlist.outputs and net not in cut_ports:
                return True
            if net in kept_nets:
                return True
            for load in released.loads.get(net, []):
                if load[0] not in dead and load[0] not in removed and load not in cut_pins:
                    return True
        return False

    kept_nets = set(shared.values())
    dead = set(old_cells)
    while True:
        alive = {name for name in dead if live(name)}
        if not alive:
            break
        dead -= alive
    removed_registers = [released.registers[k] for k, (s, _) in status.items() if s == "removed"]

    # Leaves and their place in the routed netlist
    leaves = {}
    leaf_for_net = {}
    for net in sorted(leaf_nets):
        if net in shared:
            instance, pin = released.driver[shared[net]]
            entry = {"kind": "shared", "synth_net": net, "released_net": shared[net], "instance": instance,
                     "pin": pin, "routed_net": routed_pin(routed, instance, pin)}
            leaves[entry["routed_net"]] = entry
            leaf_for_net[net] = entry["routed_net"]
            continue
        key = revised.leaf_of(net)
        if key.startswith("undriven:"):
            raise Failure("net %s of the revised netlist has no driver" % net)
        kind, owner = key.split(":")[:2]
        instance, pin = revised.driver[net]
        entry = {"kind": kind, "synth_net": net}
        if instance == "port":
            entry["port"] = net
            if net not in routed.inputs:
                raise Failure("port %s is not in the routed netlist" % net)
            routed_net = net
        elif kind == "register" and status.get(owner, ("",))[0] == "new":
            entry.update({"instance": instance, "pin": pin, "new": True})
            routed_net = PREFIX + safe(net)
        else:
            old_name = released.registers.get(owner) if kind == "register" else instance
            if old_name not in released.netlist.instances:
                raise Failure("leaf %s/%s is not in the released netlist" % (instance, pin))
            entry.update({"instance": old_name, "pin": pin})
            if old_name != instance:
                entry["synth_instance"] = instance
            routed_net = routed_pin(routed, old_name, pin)
        entry["routed_net"] = routed_net
        leaves[routed_net] = entry
        leaf_for_net[net] = routed_net

    def json_net(net):
        return leaf_for_net.get(net, PREFIX + safe(net))

    new_cell_list = []
    for name in sorted(new_cells):
        instance = revised.netlist.instances[name]
        new_cell_list.append({"name": PREFIX + safe(name), "synth_name": name, "master": instance.master,
                              "pins": {pin: json_net(net) for pin, net in sorted(instance.pins.items())}})
    registers = {}
    for key, (state, why) in sorted(status.items()):
        if state == "removed":
            registers[key] = {"status": state, "instance": released.registers[key], "why": why}
            continue
        name = revised.registers[key]
        instance = revised.netlist.instances[name]
        cell = revised.cells[instance.master]
        entry = {"status": state, "why": why, "master": instance.master,
                 "pins": {pin: json_net(net) for pin, net in sorted(instance.pins.items())
                          if cell.directions.get(pin) == "input"
                          and "register:%s:%s" % (key, pin) in rewired}}
        if state == "new":
            entry["instance"] = name
            entry["output"] = {pin: json_net(net) for pin, net in instance.pins.items()
                               if cell.directions.get(pin) == "output"}
            new_cell_list.append({"name": name, "master": instance.master,
                                  "pins": {pin: json_net(net) for pin, net in sorted(instance.pins.items())}})
        else:
            old_name = released.registers[key]
            entry["instance"] = old_name
            if old_name != name:
                entry["synth_instance"] = name
            found = routed.instances.get(old_name)
            if found is None:
                raise Failure("changed register %s is not in the routed netlist" % old_name)
            entry["routed_master"] = found.master
            entry["changed_pins"] = sorted(e.split(":")[-1] for e in differing if e.startswith("register:%s:" % key))
            entry["routed_pins"] = {pin: found.pins.get(pin) for pin in entry["changed_pins"]}
        registers[key] = entry
    other = {end: {"net": json_net(revised.ends_map[end]), "decided_by": differing[end]} for end in other_ends}

    result = {
        "released": arguments.released, "revised": arguments.revised, "routed": arguments.routed,
        "registers": registers, "other_ends": other, "cells": new_cell_list, "leaves": leaves,
        "released_dead": sorted(dead) + sorted(removed_registers),
        "released_cone": sorted(old_cells),
    }
    with open(os.path.join(arguments.out, "cones.json"), "w") as out:
        json.dump(result, out, indent=1, sort_keys=True)

    # Readable lists
    with open(os.path.join(arguments.out, "changed.txt"), "w") as out:
        for key, (state, why) in sorted(status.items()):
            out.write("%-60s %-8s %s\n" % (key, state, why))
        for end in other_ends:
            out.write("%-60s %-8s %s by %s\n" % (end, "end", "changed", differing[end]))
    with open(os.path.join(arguments.out, "cones.txt"), "w") as out:
        for owner in sorted(per_owner_new):
            out.write("%s  %d cells\n" % (owner, len(per_owner_new[owner])))
            for name in sorted(per_owner_new[owner]):
                out.write("    %-28s %s\n" % (name, revised.netlist.instances[name].master))
        out.write("\nleaves\n")
        for net, entry in sorted(leaves.items()):
            source = entry.get("port") or "%s/%s" % (entry["instance"], entry["pin"])
            out.write("    %-24s %-12s %s\n" % (net, entry["kind"], source))
    with open(os.path.join(arguments.out, "old_cones.txt"), "w") as out:
        for owner in sorted(per_owner_old):
            out.write("%s  %d cells\n" % (owner, len(per_owner_old[owner])))
            for name in sorted(per_owner_old[owner]):
                mark = "dead" if name in dead else "kept"
                out.write("    %-28s %-28s %s\n" % (name, released.netlist.instances[name].master, mark))

    new_registers = sum(1 for s, _ in status.values() if s == "new")
    changed_registers = sum(1 for s, _ in status.values() if s == "changed")
    summary = [
        "released netlist      %s" % arguments.released,
        "revised netlist       %s" % arguments.revised,
        "routed netlist        %s" % arguments.routed,
        "",
        "changed registers     %d" % changed_registers,
        "new registers         %d" % new_registers,
        "removed registers     %d" % len(removed_registers),
        "other changed ends    %d" % len(other_ends),
        "new logic cells       %d" % len(new_cells),
        "  copied whole        %d" % len(full_cells),
        "  nets taken over     %d" % len(shared),
        "  not taken over      %d  (the routed gate computes another function)" % len(unshared),
        "new cells in all      %d" % (len(new_cells) + new_registers),
        "leaves                %d" % len(leaves),
        "old cone cells        %d" % len(old_cells),
        "old cells left dead   %d" % (len(dead) + len(removed_registers)),
        "decided by proof      %d" % sum(1 for how in differing.values() if how == "proof"),
        "",
        "cells per cone (new / old)",
    ]
    for owner in sorted(set(per_owner_new) | set(per_owner_old)):
        summary.append("  %-58s %5d %5d" % (owner, len(per_owner_new.get(owner, ())), len(per_owner_old.get(owner, ()))))
    with open(os.path.join(arguments.out, "summary.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")

    # Bounds for the layout's figures. Each takes half again over the
    # netlist's count, for the buffers, resizing and hold cells that repair
    # adds on the new nets and for neighbours that the router moves aside.
    added = len(new_cells) + new_registers
    swept = len(dead) + len(removed_registers)
    touched = {net for cell in new_cell_list for net in cell["pins"].values()}
    touched |= {net for end in old_ends for net in [released.ends_map[end]]}
    touched |= {net for name in dead for net in released.netlist.instances[name].pins.values()}
    goals = [
        ("cells_added", added * 3 // 2, "%d new cells" % added),
        ("cells_removed", swept * 3 // 2, "%d cells of the old cones left dead" % swept),
        ("cells_moved", added // 4, "unchanged cells stay locked, so only resized neighbours move"),
        ("nets_rerouted", len(touched) * 3 // 2, "%d nets gain, lose or change a pin" % len(touched)),
    ]
    with open(os.path.join(arguments.out, "goals.txt"), "w") as out:
        for figure, bound, basis in goals:
            out.write("%-14s max %6d   %s\n" % (figure, bound, basis))
    print("\n".join(summary[:17]))
    return result


def registers(arguments):
    """Register names of two netlists, and the ones only one of them has."""
    flop = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    lists = []
    for path in (arguments.released, arguments.revised):
        names = {clean_name(name) for master, name in flop.findall(open(path).read())
                 if re.match(arguments.pattern, master)}
        lists.append(names)
    only_released = sorted(lists[0] - lists[1])
    only_revised = sorted(lists[1] - lists[0])
    print("registers  released %d  revised %d  common %d" % (len(lists[0]), len(lists[1]), len(lists[0] & lists[1])))
    for name in only_released:
        print("  only released  %s" % name)
    for name in only_revised:
        print("  only revised   %s" % name)
    renamed = {register_key(n) for n in only_released} & {register_key(n) for n in only_revised}
    if renamed:
        print("REGISTERS FAIL: %d released registers are renamed in the revised netlist" % len(renamed))
        return 1
    print("REGISTERS PASS: every register of both netlists keeps its name, %d removed by the patch"
          % len(only_released))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("registers")
    listing.add_argument("released")
    listing.add_argument("revised")
    listing.add_argument("--pattern", default=r"(DFF|SDF|DHL|DLL)")
    report = commands.add_parser("cones")
    report.add_argument("released")
    report.add_argument("revised")
    report.add_argument("--routed", required=True)
    report.add_argument("--lib", action="append", required=True)
    report.add_argument("--out", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    if arguments.command == "registers":
        return registers(arguments)
    try:
        cones(arguments)
    except (Failure, OSError, subprocess.CalledProcessError) as error:
        print("ECO CONES FAIL: %s" % error)
        return 1
    print("ECO CONES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
