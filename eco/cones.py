#!/usr/bin/env python3
"""Changed endpoints and their new cones"""

import argparse
import glob
import gzip
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
WIDTH = 4096
ROUNDS = 8


def note(text):
    print(f"xcor: eco1: {text}", flush=True)


def fail(text):
    print(f"xcor: eco1: FAIL, {text}", flush=True)
    sys.exit(1)


# Liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "gate"
        self.inputs = set()
        self.outputs = {}
        self.buses = {}


def read_liberty(path, cells):
    """Cell kinds, pin directions and output functions"""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    stack = []
    cell = None
    for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*(\"[^\"]*\"|[^;\n{}]*);?|\}", text):
        if match.group(1):
            group, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append((group, argument))
            if group == "cell":
                cell = cells.setdefault(argument, Cell(argument))
            elif group in ("ff", "latch") and cell is not None:
                cell.kind = "register" if group == "ff" else "latch"
            continue
        if match.group(3):
            if cell is None or not stack:
                continue
            attribute, value = match.group(3), match.group(4).strip().strip('"')
            group, argument = stack[-1]
            if attribute == "clock_gating_integrated_cell":
                cell.kind = "clock_gate"
            elif group == "pin" and attribute == "direction":
                if value == "input":
                    cell.inputs.add(argument)
                else:
                    cell.outputs.setdefault(argument, None)
            elif group == "pin" and attribute == "function":
                cell.outputs[argument] = value
            elif group == "bus" and attribute == "direction":
                cell.buses[argument] = value
            continue
        if stack:
            group, argument = stack.pop()
            if group == "cell":
                if cell.kind == "gate" and (cell.buses or any(f is None for f in cell.outputs.values())):
                    cell.kind = "macro"
                cell = None


def function_pins(function):
    return sorted(set(re.findall(r"[A-Za-z_]\w*", function)))


def compile_function(function):
    """Python form of a Liberty function, on words of bits; the caller masks the result"""
    if re.search(r"[^\w!*+^() ]", function):
        fail(f"function {function} uses an operator that is not read here")
    pins = function_pins(function)
    body = function.replace("!", "~").replace("*", "&").replace("+", "|")
    body = re.sub(r"\b1\b", "ONES", body)
    return pins, eval(f"lambda ONES, {', '.join(pins)}: {body}" if pins else f"lambda ONES: {body}")


# Netlist

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.read(path, cells)

    def read(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        position = tokens.index(";") + 1
        while position < len(tokens):
            word = tokens[position]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                position = self.declare(tokens, position)
                continue
            position = self.instance(tokens, position, cells)

    def declare(self, tokens, position):
        kind = tokens[position]
        position += 1
        bits = None
        if tokens[position] == "[":
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            bits = range(min(msb, lsb), max(msb, lsb) + 1)
            position += 5
        while tokens[position] != ";":
            name = tokens[position].lstrip("\\")
            if kind in ("input", "output"):
                for bit in ([f"{name}[{i}]" for i in bits] if bits is not None else [name]):
                    self.ports[bit] = kind
                    if kind == "input":
                        self.drivers[bit] = ("port", bit)
                    else:
                        self.loads.setdefault(bit, []).append(("port", bit))
            position += 1
            if tokens[position] == ",":
                position += 1
        return position + 1

    def net(self, tokens, position):
        name = tokens[position].lstrip("\\")
        position += 1
        if tokens[position] == "[":
            name += f"[{tokens[position + 1]}]"
            position += 3
        return name, position

    def instance(self, tokens, position, cells):
        master, name = tokens[position], tokens[position + 1].lstrip("\\")
        if master not in cells:
            fail(f"{self.path}: cell {master} of {name} is in no library read")
        cell = cells[master]
        position += 3
        pins = {}
        while tokens[position] == ".":
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == "{":
                nets = []
                position += 1
                while tokens[position] != "}":
                    net, position = self.net(tokens, position)
                    nets.append(net)
                    if tokens[position] == ",":
                        position += 1
                position += 1
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            elif tokens[position] != ")":
                net, position = self.net(tokens, position)
                pins[pin] = net
            position += 1
            if tokens[position] == ",":
                position += 1
        position += 2
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base not in cell.inputs and base not in cell.outputs and base not in cell.buses:
                fail(f"{self.path}: {master} has no pin {pin} in its library")
            if base in cell.outputs or cell.buses.get(base) == "output":
                if net in self.drivers:
                    fail(f"{self.path}: net {net} has several drivers")
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))
        return position


# Structural hashing over both netlists
# Every net becomes a node of one shared graph. Two nets that map to one node compute one function of the
# register outputs, ports and macro outputs, whatever their gate and net names.

class Graph:
    def __init__(self, cells):
        self.cells = cells
        self.table = {}
        self.nodes = []

    def intern(self, key):
        node = self.table.get(key)
        if node is None:
            node = len(self.nodes)
            self.table[key] = node
            self.nodes.append(key)
        return node


def clock_identity(netlist, cells, net, seen=()):
    """A gated clock goes by the sorted names of what it clocks"""
    sinks = []
    for inst, pin in netlist.loads.get(net, []):
        if inst == "port":
            sinks.append(("port", pin))
            continue
        master, pins = netlist.instances[inst]
        if cells[master].kind == "clock_gate" and inst not in seen:
            sinks.append(("gate", clock_identity(netlist, cells, pins.get("GCLK"), seen + (inst,))))
        else:
            sinks.append((inst, pin))
    return tuple(sorted(sinks))


class Side:
    """One netlist's nodes, endpoints and gates"""

    def __init__(self, netlist, graph, tag):
        self.netlist = netlist
        self.graph = graph
        self.tag = tag
        self.node_of = {}
        self.registers = set()
        self.macros = set()
        self.gates = {}
        cells = graph.cells
        for name, (master, pins) in netlist.instances.items():
            kind = cells[master].kind
            if kind in ("register", "latch"):
                self.registers.add(name)
            elif kind == "macro":
                self.macros.add(name)
            elif kind == "clock_gate":
                identity = clock_identity(netlist, cells, pins.get("GCLK"))
                if identity in self.gates:
                    fail(f"{netlist.path}: clock gates {self.gates[identity]} and {name} clock the same registers")
                self.gates[identity] = name

    def leaf(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("undriven", self.tag, net), None
        inst, pin = driver
        if inst == "port":
            return ("port", pin), None
        master, pins = self.netlist.instances[inst]
        cell = self.graph.cells[master]
        if cell.kind in ("register", "latch"):
            return ("register", inst, pin), None
        if cell.kind == "macro":
            return ("macro", inst, pin), None
        if cell.kind == "clock_gate":
            return ("clock", clock_identity(self.netlist, self.graph.cells, net)), None
        return None, (inst, master, pins, pin)

    def node(self, net):
        """Node of a net, found without recursion"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.node_of:
                stack.pop()
                continue
            leaf, gate = self.leaf(current)
            if leaf is not None:
                self.node_of[current] = self.graph.intern(leaf)
                stack.pop()
                continue
            inst, master, pins, out_pin = gate
            function = self.graph.cells[master].outputs[out_pin]
            inputs = function_pins(function)
            waiting = [pins[p] for p in inputs if pins.get(p) is not None and pins[p] not in self.node_of]
            if waiting:
                stack.extend(waiting)
                continue
            arguments = tuple((p, self.node_of[pins[p]] if pins.get(p) is not None else self.graph.intern(("open",)))
                              for p in inputs)
            self.node_of[current] = self.graph.intern(("function", function, arguments))
            stack.pop()
        return self.node_of[net]

    def endpoints(self):
        """Register D and clock pins, clock gate inputs, macro inputs and output ports"""
        points = {}
        cells = self.graph.cells
        for name, (master, pins) in self.netlist.instances.items():
            cell = cells[master]
            if cell.kind in ("register", "latch"):
                for pin in sorted(cell.inputs):
                    points[("register", name, pin)] = pins.get(pin)
            elif cell.kind == "macro":
                for pin, net in pins.items():
                    if pin.split("[")[0] not in cell.outputs and cell.buses.get(pin.split("[")[0]) != "output":
                        points[("macro", name, pin)] = net
            elif cell.kind == "clock_gate":
                identity = clock_identity(self.netlist, cells, pins.get("GCLK"))
                for pin in sorted(cell.inputs):
                    points[("gate", identity, pin)] = pins.get(pin)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return {key: (None if net is None else self.node(net)) for key, net in points.items()}


# Random simulation of the shared graph

def simulate(graph, seed):
    generator = random.Random(seed)
    ones = (1 << WIDTH) - 1
    compiled = {}
    values = []
    for key in graph.nodes:
        if key[0] == "function":
            function, arguments = key[1], key[2]
            if function not in compiled:
                compiled[function] = compile_function(function)
            pins, evaluate = compiled[function]
            given = dict(arguments)
            value = evaluate(ones, *[values[given[p]] for p in pins]) if pins else evaluate(ones)
            values.append(value & ones)
        elif key[0] == "open":
            values.append(0)
        else:
            values.append(generator.getrandbits(WIDTH))
    return values


# Proof of endpoints that differ in structure but not in simulation

# New cones

def cone_gates(netlist, cells, nets):
    """Gates of the new netlist between the nets and the register outputs, ports and macro outputs"""
    gates = {}
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        inst = driver[0]
        master, pins = netlist.instances[inst]
        if cells[master].kind != "gate":
            continue
        gates[inst] = (master, pins)
        stack.extend(net for pin, net in pins.items() if pin in cells[master].inputs)
    return gates


def endpoint_words(key, side, quote):
    """Kind and names of an endpoint, a clock gate by its name on the old side"""
    if key[0] == "gate":
        return ["gate", quote(side.gates[key[1]]), key[2]]
    if key[0] == "port":
        return ["port", quote(key[1])]
    return [key[0], quote(key[1]), quote(key[2])]


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\";]", text) else text


def main():
    parser = argparse.ArgumentParser(description="Changed endpoints of two syntheses and the new cones")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Read the libraries of the slow corner
    cells = {}
    libraries = []
    for vt in ("L", "R", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            libraries += sorted(glob.glob(f"{arguments.platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_SS_nldm_2*.lib*"))[:1]
        libraries += glob.glob(f"{arguments.platform}/lib/NLDM/asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib")
    libraries.append(f"{arguments.platform}/lib/NLDM/fakeregfile_128x64.lib")
    for path in libraries:
        read_liberty(path, cells)
    note(f"{len(cells)} cells from {len(libraries)} libraries")

    # Read both netlists
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    note(f"old netlist {len(old.instances)} instances, new netlist {len(new.instances)} instances")

    # Compare registers, macros and clock gates
    graph = Graph(cells)
    before = Side(old, graph, "old")
    after = Side(new, graph, "new")
    added = sorted(after.registers - before.registers)
    lost = sorted(before.registers - after.registers)
    if added or lost or before.macros != after.macros:
        fail(f"register sets differ: {len(added)} added, {len(lost)} lost, such as {(added + lost)[:5]}")
    note(f"register set identical: {len(before.registers)} registers and latches, {len(before.macros)} macros")
    unmatched = sorted(set(after.gates) ^ set(before.gates))
    if unmatched:
        fail(f"{len(unmatched)} clock gates clock other registers in the new netlist")
    renamed = sum(1 for identity, name in after.gates.items() if before.gates[identity] != name)
    note(f"clock gates matched by the registers they clock: {len(after.gates)}, {renamed} under other names")

    # Compare every endpoint by structure
    old_points = before.endpoints()
    new_points = after.endpoints()
    if set(old_points) != set(new_points):
        fail(f"endpoint sets differ, such as {sorted(set(old_points) ^ set(new_points), key=str)[:5]}")
    differing = [key for key in old_points if old_points[key] != new_points[key]]
    note(f"{len(old_points)} endpoints, {len(old_points) - len(differing)} equal in structure, {len(differing)} to compare")

    # Tell changed endpoints apart by random simulation
    changed = set()
    for round_index in range(ROUNDS):
        values = simulate(graph, round_index)
        for key in differing:
            old_node, new_node = old_points[key], new_points[key]
            if old_node is None or new_node is None or values[old_node] != values[new_node]:
                changed.add(key)
    residual = [(key, old_points[key], new_points[key]) for key in differing if key not in changed]
    note(f"{len(changed)} endpoints differ in {ROUNDS * WIDTH} random vectors")

    # Take the rest as unchanged
    # Agreement on random vectors is no proof. The ECO netlist is proved equal to the new synthesis as a whole
    # afterwards, so an endpoint taken wrongly here fails that proof.
    note(f"{len(residual)} endpoints agree on every vector and are taken as unchanged")
    if not changed:
        fail("no endpoint changed")

    # Collect the new cones and name their cells and nets afresh
    def new_net_of(key):
        if key[0] == "register":
            return new.instances[key[1]][1].get(key[2])
        if key[0] == "macro":
            return new.instances[key[1]][1].get(key[2])
        if key[0] == "gate":
            return new.instances[after.gates[key[1]]][1].get(key[2])
        return key[1]

    ordered = sorted(changed, key=str)
    roots = [new_net_of(key) for key in ordered]
    gates = cone_gates(new, cells, [net for net in roots if net is not None])
    cell_names = {inst: f"eco1_cell_{index}" for index, inst in enumerate(sorted(gates))}
    net_names = {}

    def net_reference(net):
        driver = new.drivers.get(net)
        if driver is None:
            fail(f"new net {net} has no driver")
        inst, pin = driver
        if inst == "port":
            return f"port {tcl_word(pin)}"
        master, _ = new.instances[inst]
        kind = cells[master].kind
        if kind in ("register", "latch"):
            return f"register {tcl_word(inst)} {pin}"
        if kind == "macro":
            return f"macro {tcl_word(inst)} {tcl_word(pin)}"
        if kind == "clock_gate":
            identity = clock_identity(new, cells, net)
            return f"gate {tcl_word(before.gates[identity])} {pin}"
        if net not in net_names:
            net_names[net] = f"eco1_net_{len(net_names)}"
        return f"net {net_names[net]}"

    # Write the stage's input
    with open(arguments.tcl, "w") as handle:
        handle.write("# Changed endpoints and new cones, written by eco/cones.py\n")
        handle.write(f"# {arguments.old} against {arguments.new}\n\n")
        handle.write("set eco1_cells {\n")
        for inst in sorted(gates):
            handle.write(f"    {{{cell_names[inst]} {gates[inst][0]}}}\n")
        handle.write("}\n\nset eco1_pins {\n")
        used = set(roots)
        for master, pins in gates.values():
            used.update(net for pin, net in pins.items() if pin in cells[master].inputs)
        for inst in sorted(gates):
            master, pins = gates[inst]
            for pin in sorted(pins):
                if pin not in cells[master].inputs and pins[pin] not in used:
                    continue
                handle.write(f"    {{{cell_names[inst]} {pin} {{{net_reference(pins[pin])}}}}}\n")
        handle.write("}\n\nset eco1_endpoints {\n")
        for key, net in zip(ordered, roots):
            source = net_reference(net)
            target = " ".join(endpoint_words(key, before, tcl_word))
            handle.write(f"    {{{{{target}}} {{{source}}}}}\n")
        handle.write("}\n")

    # Report the endpoints and their cone sizes
    kinds = {}
    with open(arguments.report, "w") as handle:
        handle.write("# endpoint, cone gates in the new netlist\n")
        for key, net in zip(ordered, roots):
            size = len(cone_gates(new, cells, [net])) if net is not None else 0
            label = " ".join(endpoint_words(key, before, str))
            if key[0] == "gate":
                label = "clock " + label
            kinds[key[0]] = kinds.get(key[0], 0) + 1
            handle.write(f"{label} {size}\n")
            note(f"changed endpoint {label}, cone of {size} gates")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    note(f"endpoints changed: {len(changed)} ({summary}), {len(gates)} gates and {len(net_names)} nets in their cones")


if __name__ == "__main__":
    main()
