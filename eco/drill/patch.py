#!/usr/bin/env python3
"""Spare cell patch of a changed RTL"""

import argparse
import fnmatch
import glob
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import cones  # noqa: E402

SPARE = re.compile(r"^spare_g(\d+)_(\w+?)(\d*)$")


def note(text):
    print(f"xcor: drill: {text}", flush=True)


def fail(text):
    print(f"xcor: drill: FAIL, {text}", flush=True)
    sys.exit(1)


cones.note = note
cones.fail = fail


# Libraries of the slow corner, with the next state of every register

def read_state(path, cells):
    """Next-state function and clock pin of each flop"""
    with cones.open_text(path) as handle:
        text = handle.read()
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = chunk[:chunk.index(")")].strip().strip('"')
        found = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", chunk)
        if name not in cells or not found:
            continue
        body = found.group(3)
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", body).group(1)
        clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", body).group(1)
        cells[name].state = (found.group(1), found.group(2), next_state, clocked_on)


def read_libraries(platform):
    cells = {}
    libraries = []
    for vt in ("L", "R", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            libraries += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_SS_nldm_2*.lib*"))[:1]
        libraries += glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib")
    libraries.append(f"{platform}/lib/NLDM/fakeregfile_128x64.lib")
    for path in libraries:
        cones.read_liberty(path, cells)
        read_state(path, cells)
    note(f"{len(cells)} cells from {len(libraries)} libraries")
    return cells


# One netlist, its endpoints taken as next states
# A register's endpoint is the value its output takes at the next edge, with the enables of the clock gates on its
# clock path folded in, so that two syntheses that gate the same registers differently compare equal.

class Design(cones.Side):
    def __init__(self, netlist, graph, tag, aliases=None):
        super().__init__(netlist, graph, tag)
        self.aliases = aliases or {}

    def leaf(self, net):
        # Hold scan_en in capture, as the equivalence checks do. The open node reads 0.
        driver = self.netlist.drivers.get(net)
        if driver == ("port", "scan_en"):
            return ("open",), None
        if driver is not None and driver[0] in self.aliases:
            return ("register", self.aliases[driver[0]], driver[1]), None
        return super().leaf(net)

    def constant(self, value):
        return self.graph.intern(("function", "1" if value else "0", ()))

    def function(self, text, **arguments):
        return self.graph.intern(("function", text, tuple(sorted(arguments.items()))))

    def pin_node(self, pins, pin):
        net = pins.get(pin)
        return self.graph.intern(("open",)) if net is None else self.node(net)

    def clock(self, net):
        """Root port, inversion and enable node of a clock net, or None for a data net"""
        enable = None
        inverted = False
        gated = False
        for _ in range(64):
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "port":
                if not gated and pin not in self.roots:
                    return None
                return pin, inverted, enable if enable is not None else self.constant(1)
            master, pins = self.netlist.instances[inst]
            cell = self.graph.cells[master]
            if cell.kind == "clock_gate":
                terms = [self.pin_node(pins, p) for p in sorted(cell.inputs) if p != "CLK"]
                term = terms[0]
                for other in terms[1:]:
                    term = self.function("A+B", A=term, B=other)
                enable = term if enable is None else self.function("A*B", A=enable, B=term)
                gated = True
                net = pins.get("CLK")
            elif cell.kind == "gate" and len(cell.inputs) == 1:
                if cell.outputs[pin].replace(" ", "").startswith("!"):
                    inverted = not inverted
                net = pins.get(next(iter(cell.inputs)))
            else:
                return None
        return None

    def find_roots(self):
        self.roots = set()
        for name in self.registers:
            master, pins = self.netlist.instances[name]
            cell = self.graph.cells[master]
            if not hasattr(cell, "state"):
                continue
            net = pins.get(cell.state[3])
            for _ in range(64):
                driver = self.netlist.drivers.get(net)
                if driver is None:
                    break
                if driver[0] == "port":
                    self.roots.add(driver[1])
                    break
                inst_master, inst_pins = self.netlist.instances[driver[0]]
                inst_cell = self.graph.cells[inst_master]
                if inst_cell.kind != "clock_gate" and len(inst_cell.inputs) != 1:
                    break
                net = inst_pins.get("CLK" if inst_cell.kind == "clock_gate" else next(iter(inst_cell.inputs)))

    def register_point(self, name):
        """Next state of a register, and its clock"""
        master, pins = self.netlist.instances[name]
        cell = self.graph.cells[master]
        if not hasattr(cell, "state"):
            fail(f"{self.netlist.path}: {name} ({master}) is a register without a next state in its library")
        state, complement, next_state, clocked_on = cell.state
        outputs = [pin for pin in cell.outputs if cell.outputs[pin] in (state, complement)]
        if len(outputs) != 1:
            fail(f"{self.netlist.path}: {name} ({master}) has no single state output")
        out_pin = outputs[0]
        arguments = {pin: self.pin_node(pins, pin) for pin in cones.function_pins(next_state)}
        following = self.graph.intern(("function", next_state, tuple(sorted(arguments.items()))))
        if cell.outputs[out_pin] == complement:
            following = self.function("!A", A=following)
        clock = self.clock(pins.get(clocked_on))
        if clock is None:
            fail(f"{self.netlist.path}: the clock of {name} does not trace back to a port")
        current = self.graph.intern(("register", self.aliases.get(name, name), out_pin))
        point = self.function("(E*N)+(!E*O)", E=clock[2], N=following, O=current)
        return point, clock[:2]

    def endpoints(self):
        """Registers by next state, macro inputs and output ports"""
        self.find_roots()
        points = {}
        clocks = {}
        cells = self.graph.cells
        for name, (master, pins) in self.netlist.instances.items():
            cell = cells[master]
            if cell.kind == "register":
                points[("register", name)], clocks[("register", name)] = self.register_point(name)
            elif cell.kind == "macro":
                for pin, net in pins.items():
                    if pin.split("[")[0] in cell.outputs or cell.buses.get(pin.split("[")[0]) == "output":
                        continue
                    clock = self.clock(net) if net is not None else None
                    if clock is not None:
                        points[("macro", name, pin)], clocks[("macro", name, pin)] = clock[2], clock[:2]
                    else:
                        points[("macro", name, pin)] = self.pin_node(pins, pin)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                points[("port", port)] = self.node(port)
        return points, clocks


def label(key):
    return " ".join(str(part) for part in key)


# Values of every node over random vectors
# Rounds alternate the share of ones at the leaves, because a register address or a count compared with a constant
# matches almost no vector of even odds. Each node keeps a hash of its values and of their complement, and the pairs
# to watch are compared round by round.
DENSITIES = [(0, 1), (1, 3), (2, 3), (0, 1), (1, 5), (2, 5), (1, 2), (2, 2)]


def simulate(graph, seed, density):
    """Node values for one round; the density is (kind, words): 0 even, 1 sparse and 2 dense ones"""
    generator = random.Random(seed)
    ones = (1 << cones.WIDTH) - 1
    kind, words = density
    compiled = {}
    values = []
    for key in graph.nodes:
        if key[0] == "function":
            function, arguments = key[1], key[2]
            if function not in compiled:
                compiled[function] = cones.compile_function(function)
            pins, evaluate = compiled[function]
            given = dict(arguments)
            value = evaluate(ones, *[values[given[p]] for p in pins]) if pins else evaluate(ones)
            values.append(value & ones)
        elif key[0] == "open":
            values.append(0)
        else:
            value = generator.getrandbits(cones.WIDTH)
            for _ in range(words - 1):
                if kind == 1:
                    value &= generator.getrandbits(cones.WIDTH)
                elif kind == 2:
                    value |= generator.getrandbits(cones.WIDTH)
            values.append(value)
    return values


class Values:
    def __init__(self, graph, rounds, seed, watch=()):
        ones = (1 << cones.WIDTH) - 1
        count = len(graph.nodes)
        self.signatures = [0] * count
        self.complements = [0] * count
        self.zero = [True] * count
        self.one = [True] * count
        self.differ = set()
        for index in range(rounds):
            values = simulate(graph, seed + index, DENSITIES[index % len(DENSITIES)])
            for node, value in enumerate(values):
                self.signatures[node] = hash((self.signatures[node], value))
                self.complements[node] = hash((self.complements[node], value ^ ones))
                if value:
                    self.zero[node] = False
                if value != ones:
                    self.one[node] = False
            for key, first, second in watch:
                if values[first] != values[second]:
                    self.differ.add(key)

    def signature(self, node):
        return self.signatures[node]

    def complement(self, node):
        return self.complements[node]

    def constant(self, node):
        if self.zero[node]:
            return 0
        if self.one[node]:
            return 1
        return None


def depends_on_open(graph):
    """Nodes that read an open pin or the held scan_en"""
    open_node = graph.table.get(("open",))
    tainted = [False] * len(graph.nodes)
    for index, key in enumerate(graph.nodes):
        if index == open_node:
            tainted[index] = True
        elif key[0] == "function":
            tainted[index] = any(tainted[argument] for _, argument in key[2])
    return tainted


# Placement from the DEF

def read_places(path):
    """Lower left corner of every component and the place of every pin, in um"""
    components = {}
    pins = {}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        components[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if found:
            pins[name] = (int(found.group(1)) / units, int(found.group(2)) / units)
    return components, pins


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Functions of the library as trees, for the mapping onto spare kinds

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Precedence as the simulation reads it: ! over * over ^ over +
    def parse_or():
        terms = [parse_xor()]
        while peek() == "+":
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", [left, parse_and()])
        return left

    def parse_and():
        terms = [parse_not()]
        while peek() == "*":
            take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = parse_or()
    if position != len(tokens):
        fail(f"cannot read the function {text}")
    return tree


def binary(tree):
    """The same tree with two terms to each and and or"""
    kind = tree[0]
    if kind in ("and", "or"):
        terms = [binary(term) for term in tree[1]]
        while len(terms) > 2:
            terms = [(kind, terms[index:index + 2]) if index + 1 < len(terms) else terms[index]
                     for index in range(0, len(terms), 2)]
        return (kind, terms)
    if kind == "xor":
        return (kind, [binary(term) for term in tree[1]])
    if kind == "not":
        return (kind, binary(tree[1]))
    return tree


# Spare kinds by the names of their cells, and the cells that can stand in for a kind with a pin tied
SPARE_KIND = {"inv": "INV", "buf": "BUF", "nand": "NAND2", "nor": "NOR2", "aoi": "AOI21", "oai": "OAI21",
              "xor": "XOR2", "flop": "FLOP"}
# kind: [(spare kind, its pins for the kind's pins, pins moved to a tie)]
STAND_INS = {
    "INV": [("INV", ["A"], {}), ("NAND2", ["A"], {}), ("NOR2", ["A"], {})],
    "BUF": [("BUF", ["A"], {})],
    "NAND2": [("NAND2", ["A", "B"], {}), ("OAI21", ["A1", "B"], {}), ("AOI21", ["A1", "A2"], {"B": 0})],
    "NOR2": [("NOR2", ["A", "B"], {}), ("AOI21", ["A1", "B"], {}), ("OAI21", ["A1", "A2"], {"B": 1})],
    "AOI21": [("AOI21", ["A1", "A2", "B"], {})],
    "OAI21": [("OAI21", ["A1", "A2", "B"], {})],
    "XOR2": [("XOR2", ["A", "B"], {})],
    "FLOP": [("FLOP", ["D"], {})],
}
BIND_ORDER = ["FLOP", "XOR2", "AOI21", "OAI21", "NAND2", "NOR2", "BUF", "INV"]
OUTPUT_PIN = {"FLOP": "QN"}


# The patch: cells of spare kinds between nets of the routed design

class Patch:
    def __init__(self, new, values, routed_nets, complements, new_registers):
        self.new = new
        self.graph = new.graph
        self.values = values
        self.routed_nets = routed_nets
        self.complements = complements
        self.new_registers = new_registers
        self.cells = []
        self.built = {}
        self.costs = {}
        self.trees = {}

    # Cost of a node in a polarity, before anything is built
    def cost(self, node, polarity, depth=0):
        key = (node, polarity)
        if key in self.costs:
            return self.costs[key]
        if depth > 200:
            fail("a new cone is deeper than 200 gates")
        self.costs[key] = math.inf
        direct = self.direct_cost(node, polarity, depth)
        other = self.direct_cost(node, 1 - polarity, depth)
        self.costs[key] = min(direct, other + 1)
        return self.costs[key]

    def available(self, node, polarity):
        signature = self.values.signature(node)
        table = self.routed_nets if polarity else self.complements
        return table.get(signature)

    def direct_cost(self, node, polarity, depth):
        if self.available(node, polarity):
            return 0
        if self.values.constant(node) is not None:
            return 0
        key = self.graph.nodes[node]
        if key[0] == "register" and key[1] in self.new_registers:
            return 0 if polarity else math.inf
        if key[0] != "function":
            return math.inf
        tree = self.tree(key[1])
        arguments = dict(key[2])
        return self.plan(tree, polarity, arguments, depth)[0]

    def tree(self, function):
        if function not in self.trees:
            self.trees[function] = binary(parse_function(function))
        return self.trees[function]

    # Cheapest spare cells for a function tree in a polarity, as (cost, recipe)
    def plan(self, tree, polarity, arguments, depth):
        kind = tree[0]
        if kind == "var":
            return self.cost(arguments[tree[1]], polarity, depth + 1), ("node", arguments[tree[1]], polarity)
        if kind == "const":
            return 0, ("tie", tree[1] if polarity else 1 - tree[1])
        if kind == "not":
            return self.plan(tree[1], 1 - polarity, arguments, depth)
        options = []
        left, right = tree[1]

        def sub(part, part_polarity):
            return self.plan(part, part_polarity, arguments, depth)

        def cell(kind_name, parts):
            cost = 1 + sum(part[0] for part in parts)
            return cost, ("cell", kind_name, [part[1] for part in parts])

        def inverted(option):
            return option[0] + 1, ("cell", "INV", [option[1]])

        if kind == "and":
            nand = cell("NAND2", [sub(left, 1), sub(right, 1)])
            negatives = [nand]
            for one, other in ((left, right), (right, left)):
                if one[0] == "or" and len(one[1]) == 2:
                    negatives.append(cell("OAI21", [sub(one[1][0], 1), sub(one[1][1], 1), sub(other, 1)]))
            positives = [cell("NOR2", [sub(left, 0), sub(right, 0)])]
        elif kind == "or":
            negatives = [cell("NOR2", [sub(left, 1), sub(right, 1)])]
            for one, other in ((left, right), (right, left)):
                if one[0] == "and" and len(one[1]) == 2:
                    negatives.append(cell("AOI21", [sub(one[1][0], 1), sub(one[1][1], 1), sub(other, 1)]))
            positives = [cell("NAND2", [sub(left, 0), sub(right, 0)])]
        else:
            positives = [cell("XOR2", [sub(left, 1), sub(right, 1)]), cell("XOR2", [sub(left, 0), sub(right, 0)])]
            negatives = [cell("XOR2", [sub(left, 0), sub(right, 1)]), cell("XOR2", [sub(left, 1), sub(right, 0)])]
        best_positive = min(positives, key=lambda option: option[0])
        best_negative = min(negatives, key=lambda option: option[0])
        if polarity:
            options = positives + [inverted(best_negative)]
        else:
            options = negatives + [inverted(best_positive)]
        return min(options, key=lambda option: option[0])

    # Build a node in a polarity and return its signal
    def build(self, node, polarity):
        key = (node, polarity)
        if key in self.built:
            return self.built[key]
        if self.cost(node, polarity) == math.inf:
            fail(f"no way to build {self.describe(node)} from the routed design and the spare kinds")
        nets = self.available(node, polarity)
        constant = self.values.constant(node)
        graph_key = self.graph.nodes[node]
        if nets:
            signal = ("net", nets)
        elif constant is not None:
            signal = ("tie", constant if polarity else 1 - constant)
        elif self.direct_cost(node, polarity, 0) <= self.cost(node, 1 - polarity) + 1:
            if graph_key[0] == "register":
                signal = ("cell", self.new_registers[graph_key[1]])
            else:
                tree = self.tree(graph_key[1])
                recipe = self.plan(tree, polarity, dict(graph_key[2]), 0)[1]
                signal = self.make(recipe)
        else:
            signal = self.add("INV", [self.build(node, 1 - polarity)])
        self.built[key] = signal
        return signal

    def make(self, recipe):
        if recipe[0] == "node":
            return self.build(recipe[1], recipe[2])
        if recipe[0] == "tie":
            return ("tie", recipe[1])
        return self.add(recipe[1], [self.make(part) for part in recipe[2]])

    def add(self, kind, inputs, origin=None):
        self.cells.append({"kind": kind, "inputs": inputs, "origin": origin})
        return ("cell", len(self.cells) - 1)

    def describe(self, node):
        key = self.graph.nodes[node]
        if key[0] == "function":
            return f"a gate of function {key[1]}"
        return " ".join(str(part) for part in key)


# Binding of the patch cells to free spares

class Spares:
    def __init__(self, netlist, places):
        self.free = {}
        self.groups = {}
        for name, (master, pins) in netlist.instances.items():
            match = SPARE.match(name)
            if not match or name not in places:
                continue
            group, kind = int(match.group(1)), match.group(2)
            self.groups.setdefault(group, []).append(name)
            if kind in ("tiehi", "tielo"):
                continue
            output = OUTPUT_PIN.get(SPARE_KIND[kind], "Y")
            net = pins.get(output)
            if net is not None and netlist.loads.get(net):
                continue
            self.free[name] = (SPARE_KIND[kind], group, places[name])
        self.centres = {}
        for group, names in self.groups.items():
            points = [places[name] for name in names]
            self.centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def candidates(self, kind, place, reach):
        """Free spares that can stand in for a kind, nearest first, within the reach"""
        found = []
        for spare_kind, pins, ties in STAND_INS[kind]:
            for name, (free_kind, group, spot) in self.free.items():
                if free_kind != spare_kind:
                    continue
                gap = distance(spot, place)
                if gap <= reach:
                    # A stand-in ranks behind a spare of the kind itself in the same group.
                    found.append((gap + (0 if spare_kind == kind else 0.5), name, pins, ties))
        return sorted(found)

    def count(self, kind, place, reach):
        return sum(1 for free_kind, _, spot in self.free.values() if free_kind == kind and distance(spot, place) <= reach)

    def nearest_group(self, place):
        return min(self.centres, key=lambda group: distance(self.centres[group], place))


CELL_NAMES = {"FLOP": "SDFHx1 flop", "INV": "INVx1", "BUF": "BUFx2", "NAND2": "NAND2x1", "NOR2": "NOR2x1",
              "AOI21": "AOI21x1", "OAI21": "OAI21x1", "XOR2": "XOR2x2"}


def median(points):
    """Middle of the points in x and in y, which one far driver, such as the reset register, does not pull"""
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    middle = len(points) // 2
    if len(points) % 2:
        return (xs[middle], ys[middle])
    return ((xs[middle - 1] + xs[middle]) / 2, (ys[middle - 1] + ys[middle]) / 2)


def compare(before, after):
    """Changed endpoints of the two syntheses, and the routed design's check at each"""
    old_points, old_clocks = before.endpoints()
    new_points, new_clocks = after.endpoints()
    if set(old_points) - set(new_points):
        fail(f"endpoints lost: {sorted(set(old_points) - set(new_points), key=str)[:5]}")
    clock_changes = [key for key in old_clocks if new_clocks.get(key) != old_clocks[key]]
    if clock_changes:
        fail(f"{len(clock_changes)} endpoints change clock or edge, such as {label(clock_changes[0])}")
    differing = [key for key in old_points if old_points[key] != new_points[key]]
    note(f"{len(old_points)} endpoints, {len(old_points) - len(differing)} equal in structure, {len(differing)} to compare")
    return old_points, new_points, new_clocks, differing


def main():
    parser = argparse.ArgumentParser(description="Changed endpoints of a patched RTL, mapped onto free spare cells")
    parser.add_argument("--old", required=True, help="synthesis of the RTL without the patch")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed design")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--reach", type=float, default=30.0, help="um, x plus y, from a cell's place to its spare")
    parser.add_argument("--inserted", default="", help="output ports that the layout adds or rewires, such as scan_out*")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_libraries(arguments.platform)

    # Read the three netlists into one graph
    old = cones.Netlist(arguments.old, cells)
    new = cones.Netlist(arguments.new, cells)
    routed = cones.Netlist(arguments.routed, cells)
    note(f"old {len(old.instances)}, new {len(new.instances)}, routed {len(routed.instances)} instances")
    graph = cones.Graph(cells)
    before = Design(old, graph, "old")
    after = Design(new, graph, "new")
    layout = Design(routed, graph, "routed")

    # Compare the register sets
    lost = sorted(before.registers - after.registers)
    added = sorted(after.registers - before.registers)
    if lost or before.macros != after.macros:
        fail(f"the patched synthesis loses {len(lost)} registers, such as {lost[:5]}, or changes the macros")
    missing = sorted(before.registers - layout.registers)
    if missing:
        fail(f"{len(missing)} registers of the synthesis are not in the routed design, such as {missing[:5]}")
    note(f"registers: {len(before.registers)} kept, {len(added)} added ({', '.join(added) or 'none'})")

    # Compare every endpoint by structure, then by simulation
    old_points, new_points, new_clocks, differing = compare(before, after)
    routed_points, _ = layout.endpoints()
    for net in list(routed.drivers) + list(routed.loads):
        layout.node(net)
    watch = [(key, old_points[key], new_points[key]) for key in differing]
    watch += [(("routed",) + key, old_points[key], routed_points[key]) for key in differing if key in routed_points]
    values = Values(graph, cones.ROUNDS, 0, watch)
    changed = sorted((key for key in differing if key in values.differ), key=str)
    changed += sorted((key for key in new_points if key not in old_points), key=str)
    note(f"{len(changed)} endpoints differ in {cones.ROUNDS * cones.WIDTH} random vectors or are new")
    if not changed:
        fail("no endpoint changed")

    # Check that the routed design implements the old synthesis where the patch lands
    for key in changed:
        if key in old_points and (key not in routed_points or ("routed",) + key in values.differ):
            fail(f"the routed design differs from the old synthesis at {label(key)}")

    # Find what each changed endpoint must take
    # A register takes its new next state on D. Where its enable stays that of its routed clock gate, D takes the
    # new synthesis's D alone. A register without a gate takes the new enable as a multiplexer ahead of D.
    # A new register behind a clock gate joins a routed register whose gates give the same enable, where there is one.
    gated = {}
    for name in layout.registers:
        master, pins = routed.instances[name]
        if SPARE.match(name) or not hasattr(cells[master], "state"):
            continue
        clock = layout.clock(pins.get(cells[master].state[3]))
        if clock is not None and clock[:2] == ("clk", False) and values.constant(clock[2]) != 1:
            gated.setdefault(values.signature(clock[2]), []).append(name)
    targets = {}
    adopted = {}
    for key in changed:
        if key[0] == "register":
            name = key[1]
            master, pins = new.instances[name]
            if cells[master].state[2].replace(" ", "") != "!D":
                fail(f"{name} ({master}) is not a plain flop with next state !D")
            enable = clock_enable(after, name)
            routed_enable = layout.constant(1) if name in added else clock_enable(layout, name)
            data = after.pin_node(pins, "D")
            if name in added and values.signature(enable) in gated:
                adopted[name] = gated[values.signature(enable)]
                targets[key] = data
            elif values.signature(enable) == values.signature(routed_enable):
                targets[key] = data
            elif values.constant(routed_enable) == 1:
                output = graph.intern(("register", name, "QN"))
                targets[key] = after.function("(E*D)+(!E*!O)", E=enable, D=data, O=output)
            else:
                fail(f"the clock enable of {name} changes, and its routed clock gate cannot take the new enable")
            if name in added and new_clocks[key] != ("clk", False):
                fail(f"new register {name} is clocked by {new_clocks[key][0]}; the spare flops are on clk, rising")
        elif key in new_clocks:
            fail(f"the clock of macro pin {label(key)} changes, which spare cells cannot mend")
        else:
            targets[key] = new_points[key]

    # Index the routed nets by value
    # Nets behind open pins, scan_en or a clock gate are left out, as are the outputs of spare cells.
    values = Values(graph, cones.ROUNDS, 100)
    tainted = depends_on_open(graph)
    routed_nets = {}
    complements = {}
    for net, driver in routed.drivers.items():
        node = layout.node_of.get(net)
        if node is None or tainted[node] or graph.nodes[node][0] == "clock":
            continue
        spare = SPARE.match(driver[0]) if driver[0] != "port" else None
        if spare and not spare.group(2).startswith("tie"):
            continue
        reference = ("port", driver[1]) if driver[0] == "port" else ("pin", driver[0], driver[1])
        routed_nets.setdefault(values.signature(node), []).append(reference)
        complements.setdefault(values.complement(node), []).append(reference)

    # Build the new cones, each new register on a flop of the patch
    patch = Patch(after, values, routed_nets, complements, {})
    for name in added:
        patch.new_registers[name] = len(patch.cells)
        patch.cells.append({"kind": "FLOP", "inputs": [], "origin": name})
    ends = []
    for key in changed:
        signal = patch.build(targets[key], 1)
        if key[0] == "register" and key[1] in added:
            patch.cells[patch.new_registers[key[1]]]["inputs"] = [signal]
        elif key[0] == "register":
            ends.append({"key": key, "instance": key[1], "pin": "D", "signal": signal})
        elif key[0] == "port":
            ends.append({"key": key, "port": key[1], "signal": signal})
        else:
            ends.append({"key": key, "instance": key[1], "pin": key[2], "signal": signal})

    # Drive a changed output port through its routed port buffer, or through a spare buffer where it has none
    for end in ends:
        if "port" not in end:
            continue
        driver = routed.drivers.get(end["port"])
        master = routed.instances[driver[0]][0] if driver and driver[0] != "port" else None
        function = cells[master].outputs.get(driver[1]) if master else None
        if function is not None and function.replace(" ", "") == "A":
            end["instance"], end["pin"] = driver[0], "A"
        else:
            end["redrive"] = driver
            end["signal"] = patch.add("BUF", [end["signal"]], origin=end["port"])

    kinds = {}
    for cell in patch.cells:
        kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    note(f"patch: {len(patch.cells)} cells ({summary}) for {len(changed)} endpoints")

    # Place each patch cell in the middle of what it connects
    # A value that several routed nets carry is taken from the one nearest the cell, so the places are found twice.
    components, pin_places = read_places(arguments.def_file)

    def spot_of(reference):
        return pin_places.get(reference[1]) if reference[0] == "port" else components.get(reference[1])

    def choose(references, place):
        # Port nets rank behind the nets of their buffers, which the release's own logic reads.
        return min(references, key=lambda reference: (distance(spot_of(reference) or place, place)
                                                      + (50 if reference[0] == "port" else 0), str(reference)))

    def end_spot(end):
        if "instance" in end:
            return components.get(end["instance"])
        return pin_places.get(end["port"])

    places = {}
    for _ in range(2):
        anchors = {index: [] for index in range(len(patch.cells))}
        links = {index: [] for index in range(len(patch.cells))}
        for index, cell in enumerate(patch.cells):
            for signal in cell["inputs"]:
                if signal[0] == "cell":
                    links[index].append(signal[1])
                    links[signal[1]].append(index)
                elif signal[0] == "net":
                    # A value on many nets, such as a buffered reset, anchors a cell only once the cell has a place.
                    if index in places:
                        anchors[index].append(spot_of(choose(signal[1], places[index])))
                    elif len(signal[1]) == 1:
                        anchors[index].append(spot_of(signal[1][0]))
        for end in ends:
            if end["signal"][0] == "cell" and end_spot(end):
                anchors[end["signal"][1]].append(end_spot(end))
        # A cell with nothing fixed to pull it starts in the middle of the whole patch.
        every = [point for points in anchors.values() for point in points]
        centre = median(every) if every else (0.0, 0.0)
        places = {index: median(points) if points else centre for index, points in anchors.items()}
        for _ in range(20):
            for index in places:
                points = anchors[index] + [places[other] for other in links[index]]
                if points:
                    places[index] = median(points)

    # Bind the patch cells to free spares, the scarce kinds first
    spares = Spares(routed, components)
    note(f"spares: {len(spares.free)} free in {len(spares.groups)} groups, reach {arguments.reach:g} um")
    binding = {}
    order = sorted(range(len(patch.cells)), key=lambda index: (BIND_ORDER.index(patch.cells[index]["kind"]), index))
    for index in order:
        kind = patch.cells[index]["kind"]
        spot = places[index]
        found = spares.candidates(kind, spot, arguments.reach)
        if not found:
            needed = sum(1 for other in order if patch.cells[other]["kind"] == kind
                         and distance(places[other], spot) <= arguments.reach)
            served = sum(1 for other in binding if patch.cells[other]["kind"] == kind
                         and distance(places[other], spot) <= arguments.reach)
            fail(f"missing spares: the change needs {needed} {CELL_NAMES[kind]} within {arguments.reach:g} um of "
                 f"({spot[0]:.1f}, {spot[1]:.1f}) um, by spare group {spares.nearest_group(spot):02d}, and only "
                 f"{served} free spares there can serve, so {needed - served} {CELL_NAMES[kind]} are missing")
        _, name, pins, ties = found[0]
        del spares.free[name]
        binding[index] = (name, pins, ties)
        places[index] = components[name]

    # Name the nets of the edits
    # A constant input takes the tie net of the group nearest its cell.
    def reference_of(signal, place):
        if signal[0] == "net":
            return choose(signal[1], place)
        if signal[0] == "tie":
            return ("net", f"spare_g{spares.nearest_group(place):02d}_{'high' if signal[1] else 'low'}")
        return ("new", f"drill_net_{signal[1]}")

    edits = []
    used = []
    disconnects = []
    for index in sorted(binding):
        name, pins, ties = binding[index]
        cell = patch.cells[index]
        for pin, signal in zip(pins, cell["inputs"]):
            edits.append((name, pin, reference_of(signal, places[index])))
        group = int(SPARE.match(name).group(1))
        for pin, level in ties.items():
            edits.append((name, pin, ("net", f"spare_g{group:02d}_{'high' if level else 'low'}")))
        output = OUTPUT_PIN.get(cell["kind"], "Y")
        redrive = [end for end in ends if end.get("redrive") and end["signal"] == ("cell", index)]
        if redrive:
            edits.append((name, output, ("port", redrive[0]["port"])))
            if redrive[0]["redrive"] and redrive[0]["redrive"][0] != "port":
                disconnects.append(redrive[0]["redrive"])
        else:
            edits.append((name, output, ("new", f"drill_net_{index}")))
        used.append((name, cell["kind"], group, components[name], cell["origin"]))
    for end in ends:
        if "instance" in end:
            edits.append((end["instance"], end["pin"], reference_of(end["signal"], end_spot(end) or (0, 0))))

    # Clock each adopted flop from the leaf of the nearest register behind the same gates
    for index in sorted(binding):
        origin = patch.cells[index]["origin"]
        if patch.cells[index]["kind"] == "FLOP" and origin in adopted:
            spot = components[binding[index][0]]
            register = min(adopted[origin], key=lambda name: (distance(components.get(name, (1e9, 1e9)), spot), name))
            edits.append((binding[index][0], "CLK", ("pin", register, "CLK")))
            note(f"new register {origin} takes the gated clock of {register}")

    # Check the patched routed netlist against the new synthesis at every endpoint
    flops = {patch.cells[index]["origin"]: binding[index][0] for index in binding if patch.cells[index]["kind"] == "FLOP"}
    inserted = [pattern for pattern in arguments.inserted.split(",") if pattern]
    shared = {key: node for key, node in new_points.items()
              if not (key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in inserted))}
    check_patch(routed, cells, graph, shared, edits, disconnects, flops)

    # Write the stage's input
    with open(arguments.tcl, "w") as handle:
        handle.write("# Spare cell patch, written by eco/drill/patch.py\n")
        handle.write(f"# {arguments.old} against {arguments.new}, on {arguments.routed}\n\n")
        handle.write("set drill_spares {\n")
        for name, kind, group, spot, origin in used:
            handle.write(f"    {{{name} {kind} {group} {spot[0]:.3f} {spot[1]:.3f}}}\n")
        handle.write("}\n\nset drill_disconnects {\n")
        for inst, pin in disconnects:
            handle.write(f"    {{{cones.tcl_word(inst)} {pin}}}\n")
        handle.write("}\n\nset drill_pins {\n")
        for inst, pin, reference in edits:
            words = " ".join(cones.tcl_word(word) for word in reference)
            handle.write(f"    {{{cones.tcl_word(inst)} {pin} {{{words}}}}}\n")
        handle.write("}\n")

    # Report the change and the spares
    with open(arguments.report, "w") as handle:
        for key in changed:
            handle.write(f"endpoint {label(key)}\n")
        for name, kind, group, spot, origin in used:
            handle.write(f"spare {name} {kind} group {group:02d} at {spot[0]:.2f} {spot[1]:.2f}"
                         f"{' for ' + origin if origin else ''}\n")
        for inst, pin, reference in edits:
            handle.write(f"pin {inst}/{pin} {' '.join(reference)}\n")
    for key in changed:
        note(f"changed endpoint {label(key)}")
    for name, kind, group, spot, origin in used:
        note(f"spare {name} as {kind}, group {group:02d}, at ({spot[0]:.1f}, {spot[1]:.1f}) um")
    note(f"endpoints changed: {len(changed)}, spares used: {len(used)} ({summary}), pins rewired: {len(edits)}")


def clock_enable(side, name):
    master, pins = side.netlist.instances[name]
    return side.clock(pins.get(side.graph.cells[master].state[3]))[2]


def check_patch(routed, cells, graph, new_points, edits, disconnects, flops):
    """Simulate the routed netlist with the edits against the new synthesis"""
    instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()}
    nets = {}
    for name, (master, pins) in routed.instances.items():
        for pin, net in pins.items():
            nets[(name, pin)] = net
    for inst, pin in disconnects:
        instances[inst][1].pop(pin, None)
    for inst, pin, reference in edits:
        if reference[0] == "pin":
            net = nets[(reference[1], reference[2])]
        else:
            net = reference[1]
        instances[inst][1][pin] = net

    # Rebuild the drivers and loads
    patched = cones.Netlist.__new__(cones.Netlist)
    patched.path = "patched routed netlist"
    patched.ports = routed.ports
    patched.instances = instances
    patched.drivers = {bit: ("port", bit) for bit, kind in routed.ports.items() if kind == "input"}
    patched.loads = {}
    for bit, kind in routed.ports.items():
        if kind == "output":
            patched.loads.setdefault(bit, []).append(("port", bit))
    for name, (master, pins) in instances.items():
        cell = cells[master]
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in cell.outputs or cell.buses.get(base) == "output":
                if net in patched.drivers:
                    fail(f"the patch gives net {net} a second driver ({name}/{pin})")
                patched.drivers[net] = (name, pin)
            else:
                patched.loads.setdefault(net, []).append((name, pin))

    # Compare every endpoint that the new synthesis and the patched design share
    # A bound spare flop reads as the new register, so both sides share its output.
    side = Design(patched, graph, "patched", aliases={spare: name for name, spare in flops.items()})
    side.find_roots()
    points = {}
    for key in new_points:
        if key[0] == "register":
            name = flops.get(key[1], key[1])
            if name in instances:
                points[key] = side.register_point(name)[0]
        elif key[0] == "port":
            points[key] = side.node(key[1])
        elif key[1] in instances:
            pins = instances[key[1]][1]
            clock = side.clock(pins.get(key[2])) if pins.get(key[2]) is not None else None
            points[key] = clock[2] if clock is not None else side.pin_node(pins, key[2])
    watch = [(key, node, new_points[key]) for key, node in points.items() if node != new_points[key]]
    values = Values(graph, cones.ROUNDS, 1000, watch)
    if values.differ:
        wrong = sorted(values.differ, key=str)
        fail(f"the patched routed netlist differs from the new synthesis at {len(wrong)} endpoints, "
             f"such as {', '.join(label(key) for key in wrong[:5])}")
    note(f"patched routed netlist equals the new synthesis at all {len(points)} shared endpoints, "
         f"over {cones.ROUNDS * cones.WIDTH} random vectors")


if __name__ == "__main__":
    main()
