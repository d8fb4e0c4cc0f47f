#!/usr/bin/env python3
"""Stuck-at engine unit tests"""

import argparse
import glob
import gzip
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "atpg")
CLASSES = ("DS", "DI", "PT", "UU", "UT", "UB", "UR", "AU", "AB", "ND")
UNDETECTABLE = ("UU", "UT", "UB", "UR")
CLOCKS = ("clk", "reg_clk")
HELD = {"test_mode": 1, "scan_en": 0}
VT_LIBRARIES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class CaseError(Exception):
    pass


class NotModelled(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def coverage(counts):
    total = sum(counts.values())
    undetectable = sum(counts[name] for name in UNDETECTABLE)
    detected = counts["DS"] + counts["DI"]
    test = 100.0 * (detected + counts["PT"] / 2) / (total - undetectable) if total > undetectable else 0.0
    fault = 100.0 * detected / total if total else 0.0
    return test, fault


# Gate-level netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]:;,.{}=]|\S")


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.top = None
        self.inputs = []
        self.outputs = []
        self.cells = []
        self.widths = {}
        while self.position < len(self.tokens):
            self.module(top)
        if self.top is None:
            raise CaseError(f"{path}: no module {top}")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CaseError("netlist ends early")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise CaseError(f"netlist: '{expected}' expected, '{token}' found")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def module(self, top):
        self.take("module")
        name = plain(self.take())
        if name != top:
            raise CaseError(f"netlist: module {name} found, only {top} is read")
        self.top = name
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "wire"):
                self.declaration(word)
            elif word == "assign":
                raise CaseError("netlist: assign statements are not read")
            else:
                self.instance(word)

    def declaration(self, kind):
        low = high = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
        while True:
            name = plain(self.take())
            if high is None:
                bits = [name]
            else:
                step = 1 if high >= low else -1
                bits = [f"{name}[{index}]" for index in range(high, low - step, -step)]
            self.widths[name] = None if high is None else (min(high, low), max(high, low))
            if kind == "input":
                self.inputs += bits
            elif kind == "output":
                self.outputs += bits
            if self.take() == ";":
                return

    def net(self):
        token = self.take()
        if token == ")":
            self.position -= 1
            return None
        if "'" in token:
            value = token.split("'")[1][1:].replace("_", "")
            if value not in ("0", "1"):
                raise CaseError(f"netlist: constant {token} is not read")
            return "1'b" + value
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            index = int(self.take())
            self.take("]")
            return f"{name}[{index}]"
        width = self.widths.get(name)
        if width is not None:
            if width[0] != width[1]:
                raise CaseError(f"netlist: whole bus {name} on a pin")
            return f"{name}[{width[0]}]"
        return name

    def instance(self, cell):
        name = plain(self.take())
        self.take("(")
        pins = {}
        while True:
            token = self.take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise CaseError(f"netlist: instance {name} has a connection by position")
            pin = self.take()
            self.take("(")
            net = self.net()
            self.take(")")
            if net is not None:
                pins[pin] = net
        self.take(";")
        self.cells.append((name, cell, pins))


# Liberty functions of the cells used

class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'^*&|+]", text)
        self.position = 0
        self.tree = self.sum()
        if self.position != len(self.tokens):
            raise CaseError(f"Liberty function '{text}' not read")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def sum(self):
        tree = self.product()
        while self.peek() in ("+", "|"):
            self.position += 1
            tree = ("or", tree, self.product())
        return tree

    def product(self):
        tree = self.exclusive()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.position += 1
            tree = ("and", tree, self.exclusive())
        return tree

    def exclusive(self):
        tree = self.unary()
        while self.peek() == "^":
            self.position += 1
            tree = ("xor", tree, self.unary())
        return tree

    def unary(self):
        token = self.peek()
        self.position += 1
        if token == "!":
            return ("not", self.unary())
        if token == "(":
            tree = self.sum()
            if self.peek() != ")":
                raise CaseError("Liberty function: ')' expected")
            self.position += 1
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            tree = ("var", token)
        else:
            raise CaseError(f"Liberty function: '{token}' unexpected")
        while self.peek() == "'":
            self.position += 1
            tree = ("not", tree)
        return tree

    def evaluate(self, values, full, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return (full, 0) if tree[1] else (0, full)
        if kind == "not":
            one, zero = self.evaluate(values, full, tree[1])
            return zero, one
        left = self.evaluate(values, full, tree[1])
        right = self.evaluate(values, full, tree[2])
        if kind == "and":
            return left[0] & right[0], left[1] | right[1]
        if kind == "or":
            return left[0] | right[0], left[1] & right[1]
        return (left[0] & right[1]) | (left[1] & right[0]), (left[0] & right[0]) | (left[1] & right[1])


def group_body(text, start):
    depth = 0
    quoted = False
    for index in range(start, len(text)):
        char = text[index]
        if char == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise CaseError("Liberty group not closed")


GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")


def top_level(body):
    # Split a group body into its own attributes and its child groups
    attributes = {}
    groups = []
    index = 0
    flat = []
    while index < len(body):
        match = GROUP.search(body, index)
        if not match:
            flat.append(body[index:])
            break
        flat.append(body[index:match.start()])
        inner = group_body(body, match.end() - 1)
        groups.append((match.group(1), match.group(2).strip().strip('"'), inner))
        index = match.end() + len(inner) + 1
    for name, value in re.findall(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]*)\s*;", "".join(flat)):
        attributes[name] = value.strip().strip('"')
    return attributes, groups


class Library:
    def __init__(self, directory):
        self.directory = directory
        self.texts = {}
        self.cells = {}

    def text(self, path):
        if path not in self.texts:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.texts[path] = handle.read()
        return self.texts[path]

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        flavour = VT_LIBRARIES.get(name.rsplit("_", 1)[-1])
        if flavour is None:
            raise CaseError(f"cell {name}: no Vt flavour in its name")
        paths = sorted(glob.glob(os.path.join(self.directory, f"asap7sc7p5t_*_{flavour}_TT_*.lib*")))
        for path in paths:
            text = self.text(path)
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
            if match:
                self.cells[name] = Cell(name, group_body(text, match.end() - 1))
                return self.cells[name]
        raise CaseError(f"cell {name} is in no Liberty file of {self.directory}")


class Cell:
    def __init__(self, name, body):
        self.name = name
        attributes, groups = top_level(body)
        self.inputs = []
        self.outputs = {}
        self.gate_pins = {}
        self.state = None
        self.latch = None
        self.gating = attributes.get("clock_gating_integrated_cell")
        for kind, argument, inner in groups:
            own, _ = top_level(inner)
            if kind == "pin":
                direction = own.get("direction")
                if direction == "input":
                    self.inputs.append(argument)
                elif direction == "output":
                    self.outputs[argument] = Expression(own["function"]) if "function" in own else None
                for role in ("clock", "enable", "test", "out"):
                    if own.get(f"clock_gate_{role}_pin") == "true":
                        self.gate_pins[role] = argument
            elif kind == "ff":
                variables = [part.strip() for part in argument.split(",")]
                self.state = (variables, Expression(own["next_state"]), Expression(own["clocked_on"]))
            elif kind == "latch":
                variables = [part.strip() for part in argument.split(",")]
                self.latch = (variables, Expression(own.get("data_in", "0")))
        if self.gating:
            if not self.gating.startswith("latch_posedge") or len(self.gate_pins) != 4:
                raise CaseError(f"cell {name}: clock gate {self.gating} not modelled")
        elif self.state is None and self.latch is None:
            for pin, function in self.outputs.items():
                if function is None:
                    raise CaseError(f"cell {name}: output {pin} has no function")

    @property
    def kind(self):
        if self.gating:
            return "gate"
        if self.state is not None:
            return "flop"
        if self.latch is not None:
            return "latch"
        if not self.inputs:
            return "tie"
        return "logic"


# Chain file and expectation

def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 6 and fields[4] == "length":
            chains.append({"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                           "length": int(fields[5]), "cells": [], "lockups": []})
        elif chains and len(fields) == 3 and fields[0].isdigit():
            chains[-1]["cells"].append((plain(fields[1]), fields[2]))
        elif chains and len(fields) == 3 and fields[0] == "lockup":
            chains[-1]["lockups"].append(plain(fields[1]))
        else:
            raise CaseError(f"{path}:{number}: line not read")
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            raise CaseError(f"{path}: chain {chain['index']} lists {len(chain['cells'])} flops, length {chain['length']}")
    return chains


def read_expectation(path):
    expected = {"faults": {}, "reasons": {}, "counts": None, "coverage": None, "top": None, "damage": None}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if fields[0] == "top" and len(fields) == 2:
            expected["top"] = fields[1]
        elif fields[0] == "damage" and len(fields) >= 3:
            expected["damage"] = (fields[1], " ".join(fields[2:]))
        elif fields[0] == "counts":
            pairs = fields[1:]
            if len(pairs) % 2 or any(name not in CLASSES for name in pairs[::2]):
                raise CaseError(f"{where}: counts line not read")
            expected["counts"] = Counter({name: int(value) for name, value in zip(pairs[::2], pairs[1::2])})
        elif fields[0] == "coverage" and len(fields) == 5 and fields[1] == "test" and fields[3] == "fault":
            expected["coverage"] = (float(fields[2]), float(fields[4]))
        elif len(fields) >= 4 and fields[2] in ("0", "1") and fields[3] in CLASSES:
            key = (plain(fields[0]), fields[1], int(fields[2]))
            if key in expected["faults"]:
                raise CaseError(f"{where}: fault listed twice")
            expected["faults"][key] = fields[3]
            expected["reasons"][key] = " ".join(fields[4:])
        else:
            raise CaseError(f"{where}: line not read")
    if None in (expected["top"], expected["counts"], expected["coverage"], expected["damage"]):
        raise CaseError(f"{path}: top, damage, counts or coverage missing")
    counts = Counter(expected["faults"].values())
    if +counts != +expected["counts"]:
        raise CaseError(f"{path}: counts line {dict(expected['counts'])} against the listed faults {dict(counts)}")
    test, fault = coverage(counts)
    if abs(test - expected["coverage"][0]) > 0.005 or abs(fault - expected["coverage"][1]) > 0.005:
        raise CaseError(f"{path}: coverage line against the listed faults ({test:.2f}, {fault:.2f})")
    return expected


# Capture frame model

class Frame:
    """One capture cycle: test_mode 1, scan_en 0, non-scan elements X."""

    def __init__(self, netlist, chains, library):
        self.netlist = netlist
        self.scan = {}
        for chain in chains:
            for position, (name, _) in enumerate(chain["cells"]):
                self.scan[name] = (chain["index"], position)
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for name, cell_name, pins in netlist.cells:
            cell = library.cell(cell_name)
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if net in self.driver:
                        raise CaseError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    raise CaseError(f"{name}: pin {pin} is not a pin of {cell_name}")
        for name in self.scan:
            if name not in self.instances or self.instances[name][0].kind != "flop":
                raise CaseError(f"chain flop {name} is not a flop of the netlist")
        for name in (lockup for chain in chains for lockup in chain["lockups"]):
            if name not in self.instances or self.instances[name][0].kind != "latch":
                raise CaseError(f"lockup {name} is not a latch of the netlist")
        self.free_inputs = [bit for bit in netlist.inputs if bit not in CLOCKS and bit not in HELD]
        self.order = self.levelise()
        self.clock_enable = {name: self.trace_clock(name) for name in self.scan}

    def kind(self, name):
        cell = self.instances[name][0]
        if cell.kind == "flop":
            return "scan" if name in self.scan else "element"
        if cell.kind == "latch":
            return "element"
        return cell.kind

    def levelise(self):
        logic = [name for name in self.instances if self.kind(name) in ("logic", "tie")]
        ready = set(self.netlist.inputs) | {"1'b0", "1'b1"}
        for name in self.instances:
            if self.kind(name) in ("scan", "element", "gate"):
                cell, pins = self.instances[name]
                ready |= {pins[pin] for pin in cell.outputs if pin in pins}
        order = []
        waiting = list(logic)
        while waiting:
            progress = []
            for name in waiting:
                cell, pins = self.instances[name]
                if all(pins.get(pin) in ready for pin in cell.inputs):
                    progress.append(name)
            if not progress:
                raise CaseError(f"combinational loop or undriven input among {sorted(waiting)}")
            for name in progress:
                order.append(name)
                waiting.remove(name)
                cell, pins = self.instances[name]
                ready |= {pins[pin] for pin in cell.outputs if pin in pins}
        return order

    def trace_clock(self, name):
        # Walk from a flop's clock pin to a clock port, through buffers and at most one clock gate
        gates = []
        net = self.instances[name][1]["CLK"]
        while net not in CLOCKS:
            if net not in self.driver:
                raise CaseError(f"clock of {name} does not reach clk or reg_clk")
            source, pin = self.driver[net]
            cell, pins = self.instances[source]
            if self.kind(source) == "gate" and pin == cell.gate_pins["out"]:
                gates.append(source)
                net = pins[cell.gate_pins["clock"]]
            elif self.kind(source) == "logic" and len(cell.inputs) == 1 and cell.outputs[pin].tree == ("var", cell.inputs[0]):
                net = pins[cell.inputs[0]]
            else:
                raise CaseError(f"clock of {name} passes {source}, which is not modelled")
        return gates

    def variables(self, relax):
        names = list(self.free_inputs) + [f"state:{name}" for name in sorted(self.scan)]
        if relax >= 1:
            names += list(HELD) + [f"element:{name}" for name in sorted(self.instances) if self.kind(name) == "element"]
        if relax >= 2:
            names += [f"tie:{name}" for name in sorted(self.instances) if self.kind(name) == "tie"]
        return names

    def simulate(self, assignment, full, fault=None, relax=0):
        """Return the values of the observe points and of every net for one set of assignments."""
        fault_site = None if fault is None else (fault[0], fault[1])
        stuck = None if fault is None else ((full, 0) if fault[2] else (0, full))
        unknown = (0, 0)
        values = {"1'b0": (0, full), "1'b1": (full, 0)}
        for bit in self.netlist.inputs:
            if bit in HELD and relax < 1:
                values[bit] = (full, 0) if HELD[bit] else (0, full)
            elif bit in CLOCKS:
                values[bit] = (0, full)
            else:
                values[bit] = assignment[bit]

        def pin_value(name, pin):
            if fault_site == (name, pin):
                return stuck
            return values.get(self.instances[name][1].get(pin), unknown)

        def drive(name, pin, value):
            net = self.instances[name][1].get(pin)
            if net is not None:
                values[net] = stuck if fault_site == (name, pin) else value

        # Sources: scan flop outputs, non-scan elements, clock gate outputs
        for name in self.instances:
            cell, pins = self.instances[name]
            kind = self.kind(name)
            if kind == "scan":
                held = assignment[f"state:{name}"]
                for pin in cell.outputs:
                    drive(name, pin, self.flop_output(cell, pin, held, full))
            elif kind == "element":
                value = assignment[f"element:{name}"] if relax >= 1 else unknown
                for pin in cell.outputs:
                    drive(name, pin, value)
            elif kind == "gate":
                drive(name, cell.gate_pins["out"], (0, full))

        # Combinational logic in level order
        for name in self.order:
            cell, pins = self.instances[name]
            inputs = {pin: pin_value(name, pin) for pin in cell.inputs}
            for pin, function in cell.outputs.items():
                if self.kind(name) == "tie" and relax >= 2:
                    value = assignment[f"tie:{name}"]
                else:
                    value = function.evaluate(inputs, full)
                drive(name, pin, value)

        # Observe points: outputs before the pulse, scan flops after it
        observed = {}
        for bit in self.netlist.outputs:
            observed[f"po:{bit}"] = values.get(bit, unknown)
        for name in self.scan:
            cell, pins = self.instances[name]
            if fault_site is not None and fault_site[0] == name and fault_site[1] == "CLK":
                raise NotModelled("clock pin of a scan flop")
            enable = (full, 0)
            for gate in self.clock_enable[name]:
                gate_cell = self.instances[gate][0]
                if fault_site is not None and fault_site[0] == gate and fault_site[1] in (gate_cell.gate_pins["clock"], gate_cell.gate_pins["out"]):
                    raise NotModelled("clock pin of a clock gate")
                request = pin_value(gate, gate_cell.gate_pins["enable"])
                test = pin_value(gate, gate_cell.gate_pins["test"])
                opened = (request[0] | test[0], request[1] & test[1])
                enable = (enable[0] & opened[0], enable[1] | opened[1])
            held = assignment[f"state:{name}"]
            captured = self.flop_next(cell, name, pin_value, full)
            observed[f"flop:{name}"] = (
                (enable[0] & captured[0]) | (enable[1] & held[0]) | (captured[0] & held[0]),
                (enable[0] & captured[1]) | (enable[1] & held[1]) | (captured[1] & held[1]))
        if relax >= 1:
            for name in self.instances:
                if self.kind(name) == "element":
                    cell = self.instances[name][0]
                    if cell.state is not None:
                        observed[f"element:{name}"] = self.flop_next(cell, name, pin_value, full)
                    else:
                        inputs = {pin: pin_value(name, pin) for pin in cell.inputs}
                        observed[f"element:{name}"] = cell.latch[1].evaluate(inputs, full)
        return observed, values

    @staticmethod
    def held_pin(cell):
        outputs = [pin for pin in cell.outputs if pin in ("Q", "QN")]
        if len(outputs) != 1:
            raise CaseError(f"cell {cell.name}: one output Q or QN expected")
        return outputs[0]

    def flop_state(self, cell, held):
        # The held value is the one that entered through D or SI, so QN gives its complement
        variables = cell.state[0]
        out = self.held_pin(cell)
        target = (held[1], held[0]) if out == "QN" else held
        probe = cell.outputs[out].evaluate({variables[0]: (1, 0), variables[-1]: (0, 1)} if len(variables) > 1 else {variables[0]: (1, 0)}, 1)
        value = target if probe == (1, 0) else (target[1], target[0])
        state = {variables[0]: value}
        if len(variables) > 1:
            state[variables[1]] = (value[1], value[0])
        return state

    def flop_output(self, cell, pin, held, full):
        return cell.outputs[pin].evaluate(self.flop_state(cell, held), full)

    def flop_next(self, cell, name, pin_value, full):
        variables, next_state, _ = cell.state
        inputs = {pin: pin_value(name, pin) for pin in cell.inputs}
        value = next_state.evaluate(inputs, full)
        state = {variables[0]: value}
        if len(variables) > 1:
            state[variables[1]] = (value[1], value[0])
        out = self.held_pin(cell)
        result = cell.outputs[out].evaluate(state, full)
        return (result[1], result[0]) if out == "QN" else result

    def universe(self):
        # Every signal pin of the cell counts, also an output that the netlist leaves open
        faults = []
        for name, _, _ in self.netlist.cells:
            cell = self.instances[name][0]
            for pin in cell.inputs + list(cell.outputs):
                faults += [(name, pin, 0), (name, pin, 1)]
        return faults

    def reaches_observe_point(self, name, pin):
        cell, pins = self.instances[name]
        if pin not in pins:
            return False
        seen = set()
        todo = [("net", pins[pin])] if pin in cell.outputs else [("cell", name)]
        while todo:
            kind, item = todo.pop()
            if (kind, item) in seen:
                continue
            seen.add((kind, item))
            if kind == "net":
                if item in self.netlist.outputs:
                    return True
                todo += [("cell", load) for load, _ in self.loads.get(item, [])]
            else:
                if self.kind(item) == "scan":
                    return True
                item_cell, item_pins = self.instances[item]
                todo += [("net", item_pins[out]) for out in item_cell.outputs if out in item_pins]
        return False


def exhaustive(frame, relax):
    names = frame.variables(relax)
    if len(names) > 16:
        raise CaseError(f"{len(names)} free variables are too many for the exhaustive check")
    count = 1 << len(names)
    full = (1 << count) - 1
    assignment = {}
    for index, name in enumerate(names):
        ones = 0
        for row in range(count):
            if row >> index & 1:
                ones |= 1 << row
        assignment[name] = (ones, full & ~ones)
    return assignment, full


def first_pattern(mask):
    return (mask & -mask).bit_length() - 1


def detection(good, faulty):
    hard = possible = 0
    for point, (good_one, good_zero) in good.items():
        bad_one, bad_zero = faulty[point]
        hard |= (good_one & bad_zero) | (good_zero & bad_one)
        possible |= (good_one | good_zero) & ~(bad_one | bad_zero)
    return hard, possible


def classify(frame, fault, worlds):
    """Class of one fault from exhaustive simulation of the capture frame and its relaxations."""
    name, pin, stuck = fault
    kind = frame.kind(name)
    cell = frame.instances[name][0]
    if not frame.reaches_observe_point(name, pin):
        return "UU"
    clock_pins = {"CLK"} if kind in ("scan", "element") else set()
    if kind == "gate":
        clock_pins = {cell.gate_pins["clock"], cell.gate_pins["out"]}
    if kind == "element" and pin in clock_pins:
        return "AU"
    if pin in clock_pins:
        raise NotModelled("clock pin")
    # Relaxation 1 frees test_mode, scan_en and the outputs of the non-scan elements and observes their inputs.
    # Relaxation 2 frees the tie cells too. A fault found only there is untestable for that reason.
    results = {}
    for relax, (assignment, full, good, _) in worlds.items():
        faulty, _ = frame.simulate(assignment, full, fault, relax)
        results[relax] = detection(good, faulty)
    if results[0][0]:
        return "DS"
    if results[0][1]:
        return "PT"

    # Tied: the pin holds the stuck value whatever the protocol, but not once the ties are free
    net = frame.instances[name][1].get(pin)
    tied = []
    for relax in (1, 2):
        one, zero = worlds[relax][3].get(net, (0, 0))
        full = worlds[relax][1]
        tied.append((zero if stuck == 0 else one) == full)
    if tied[0] and not tied[1]:
        return "UT"
    if results[1][0]:
        return "AU"
    if results[2][0]:
        return "UB"
    return "UR"


def check_expectation(frame, expected, log):
    worlds = {}
    for relax in (0, 1, 2):
        assignment, full = exhaustive(frame, relax)
        good, values = frame.simulate(assignment, full, None, relax)
        worlds[relax] = (assignment, full, good, values)
    problems = []
    skipped = 0
    for fault, wanted in sorted(expected["faults"].items()):
        if wanted == "DI":
            skipped += 1
            continue
        try:
            found = classify(frame, fault, worlds)
        except NotModelled as reason:
            problems.append(f"{fault[0]} {fault[1]} {fault[2]}: expected {wanted}, the frame cannot model a {reason}")
            continue
        # A fault left undetected because it acts in shift alone must show nothing in capture
        if wanted == "ND" and found in ("UU", "UT", "UB", "UR", "AU"):
            continue
        if found != wanted:
            problems.append(f"{fault[0]} {fault[1]} {fault[2]}: expected {wanted}, exhaustive capture simulation gives {found}")
    log(f"  expectation: {len(expected['faults']) - skipped} faults simulated exhaustively, {skipped} left to the chain test")
    return problems


# Engine output files

def read_faults(path):
    faults = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        where = f"faults.txt:{number}"
        if len(fields) < 6 or fields[2] not in ("0", "1") or fields[3] not in CLASSES:
            raise CaseError(f"{where}: line not read: {line.strip()}")
        pattern = fields[4]
        if pattern != "-" and not pattern.isdigit():
            raise CaseError(f"{where}: pattern '{pattern}' not read")
        key = (plain(fields[0]), fields[1], int(fields[2]))
        if key in faults:
            raise CaseError(f"{where}: fault listed twice")
        faults[key] = (fields[3], None if pattern == "-" else int(pattern), " ".join(fields[5:]))
    return faults


def read_patterns(path):
    header = {"inputs": None, "outputs": None, "chains": {}, "cells": {}}
    patterns = []
    current = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        where = f"patterns.txt:{number}"
        word = fields[0]
        try:
            if word == "inputs" and current is None:
                header["inputs"] = fields[2:]
                if int(fields[1]) != len(header["inputs"]):
                    raise CaseError(f"{where}: input count")
            elif word == "outputs" and current is None:
                header["outputs"] = fields[2:]
                if int(fields[1]) != len(header["outputs"]):
                    raise CaseError(f"{where}: output count")
            elif word == "chain" and len(fields) == 5 and current is None:
                header["chains"][int(fields[1])] = (int(fields[2]), fields[3], fields[4])
            elif word == "cells" and current is None:
                header["cells"][int(fields[1])] = [plain(name) for name in fields[2:]]
            elif word == "pattern" and len(fields) == 2 and current is None:
                if int(fields[1]) != len(patterns):
                    raise CaseError(f"{where}: pattern {fields[1]} out of order")
                current = {"load": {}, "unload": {}, "pi": None, "po": None}
            elif word in ("load", "unload") and len(fields) == 3 and current is not None:
                allowed = "01" if word == "load" else "01X"
                if set(fields[2]) - set(allowed):
                    raise CaseError(f"{where}: {word} bits not read")
                current[word][int(fields[1])] = fields[2]
            elif word in ("pi", "po") and len(fields) == 2 and current is not None:
                allowed = "01" if word == "pi" else "01X"
                if set(fields[1]) - set(allowed):
                    raise CaseError(f"{where}: {word} bits not read")
                current[word] = fields[1]
            elif word in ("pi", "po") and len(fields) == 1 and current is not None:
                current[word] = ""
            elif word == "end" and len(fields) == 1 and current is not None:
                patterns.append(current)
                current = None
            else:
                raise CaseError(f"{where}: line not read: {line.strip()}")
        except ValueError:
            raise CaseError(f"{where}: line not read: {line.strip()}")
    if current is not None:
        raise CaseError("patterns.txt: last pattern not closed")
    if header["inputs"] is None or header["outputs"] is None:
        raise CaseError("patterns.txt: inputs or outputs line missing")
    for index, pattern in enumerate(patterns):
        if pattern["pi"] is None or pattern["po"] is None:
            raise CaseError(f"patterns.txt: pattern {index} has no pi or po line")
        if len(pattern["pi"]) != len(header["inputs"]) or len(pattern["po"]) != len(header["outputs"]):
            raise CaseError(f"patterns.txt: pattern {index} pi or po width")
        for chain, (length, _, _) in header["chains"].items():
            for word in ("load", "unload"):
                if len(pattern[word].get(chain, "")) != length:
                    raise CaseError(f"patterns.txt: pattern {index} {word} of chain {chain}")
    return header, patterns


SUMMARY_KEYS = {"faults", "collapsed", "patterns", "tester_cycles", "test_time_ms", "patterns_sha256",
                "threads", "seed", "run_seconds", "test_coverage_percent", "fault_coverage_percent"}


def read_summary(path):
    summary = {"class": Counter()}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        where = f"summary.txt:{number}"
        if fields[0] == "class" and len(fields) == 3 and fields[1] in CLASSES and fields[2].isdigit():
            summary["class"][fields[1]] = int(fields[2])
        elif fields[0] == "structure" and len(fields) == 4 and fields[1] in CLASSES and fields[2].isdigit():
            continue
        elif fields[0] in SUMMARY_KEYS and len(fields) == 2:
            summary[fields[0]] = fields[1]
        else:
            raise CaseError(f"{where}: line not read: {line.strip()}")
    for key in ("faults", "patterns", "test_coverage_percent", "fault_coverage_percent"):
        if key not in summary:
            raise CaseError(f"summary.txt: no {key} line")
    return summary


# One case

def run_engine(case, expected, arguments, damaged, log):
    out = os.path.join(arguments.out, f"{case}_damaged" if damaged else case)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    command = [sys.executable, os.path.join(ROOT, "atpg", "xcor_atpg.py"),
               "--netlist", os.path.join(CASES, f"{case}.v"),
               "--top", expected["top"],
               "--chains", os.path.join(CASES, f"{case}_chains.txt"),
               "--liberty-dir", arguments.liberty_dir,
               "--out", out,
               "--threads", str(arguments.threads),
               "--seed", "1"] + shlex.split(arguments.engine_args)
    if damaged:
        kind, value = expected["damage"]
        if kind != "misread":
            raise CaseError(f"damage {kind} not known")
        command += ["--misread", value]
    log("  engine command: " + " ".join(shlex.quote(part) for part in command))
    with open(os.path.join(out, "engine.log"), "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CaseError(f"engine ran past {arguments.timeout} s")
    if result.returncode != 0:
        tail = open(os.path.join(out, "engine.log")).read().strip().splitlines()[-5:]
        raise CaseError(f"engine exit {result.returncode}: " + " | ".join(tail))
    for name in ("faults.txt", "patterns.txt", "summary.txt"):
        path = os.path.join(out, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CaseError(f"engine wrote no {name}")
    return out


def compare_faults(expected, found):
    differences = []
    for key in sorted(set(expected) | set(found)):
        label = f"{key[0]} {key[1]} {key[2]}"
        if key not in found:
            differences.append(f"{label}: expected {expected[key]}, not in faults.txt")
        elif key not in expected:
            differences.append(f"{label}: {found[key][0]} in faults.txt, not a fault of the netlist")
        elif found[key][0] != expected[key]:
            differences.append(f"{label}: expected {expected[key]}, engine {found[key][0]} ({found[key][2]})")
    return differences


def check_patterns(frame, chains, header, patterns, found):
    problems = []

    # Compare the header with the netlist and the chain file
    if sorted(header["inputs"]) != sorted(frame.free_inputs):
        problems.append(f"inputs {header['inputs']}, the netlist forces {frame.free_inputs}")
    if sorted(header["outputs"]) != sorted(frame.netlist.outputs):
        problems.append(f"outputs {header['outputs']}, the netlist has {frame.netlist.outputs}")
    for chain in chains:
        index = chain["index"]
        if header["chains"].get(index) != (chain["length"], chain["scan_in"], chain["scan_out"]):
            problems.append(f"chain {index} line {header['chains'].get(index)}")
        if header["cells"].get(index) != [name for name, _ in chain["cells"]]:
            problems.append(f"cells {index} differ from the chain file")
    if set(header["chains"]) != {chain["index"] for chain in chains}:
        problems.append(f"chains {sorted(header['chains'])} in patterns.txt")
    if problems:
        return problems

    # Replay every pattern, one bit each
    count = len(patterns)
    if count == 0:
        return ["patterns.txt holds no pattern"]
    full = (1 << count) - 1
    assignment = {}
    for position, name in enumerate(header["inputs"]):
        ones = sum(1 << index for index, pattern in enumerate(patterns) if pattern["pi"][position] == "1")
        assignment[name] = (ones, full & ~ones)
    for chain in chains:
        for position, (name, _) in enumerate(chain["cells"]):
            ones = sum(1 << index for index, pattern in enumerate(patterns) if pattern["load"][chain["index"]][position] == "1")
            assignment[f"state:{name}"] = (ones, full & ~ones)
    good, _ = frame.simulate(assignment, full)

    def bit(value, index):
        one, zero = value
        return "1" if one >> index & 1 else "0" if zero >> index & 1 else "X"

    for index, pattern in enumerate(patterns):
        for position, name in enumerate(header["outputs"]):
            mine = bit(good[f"po:{name}"], index)
            if pattern["po"][position] != mine:
                problems.append(f"pattern {index} po {name}: engine {pattern['po'][position]}, model {mine}")
        for chain in chains:
            for position, (name, _) in enumerate(chain["cells"]):
                mine = bit(good[f"flop:{name}"], index)
                theirs = pattern["unload"][chain["index"]][position]
                if theirs != mine:
                    problems.append(f"pattern {index} unload {name}: engine {theirs}, model {mine}")

    # Check the inversion between the last flop and its scan output
    for chain in chains:
        if chain["scan_out"] in header["outputs"]:
            position = header["outputs"].index(chain["scan_out"])
            for index, pattern in enumerate(patterns):
                last = pattern["load"][chain["index"]][-1]
                if pattern["po"][position] != ("1" if last == "0" else "0"):
                    problems.append(f"pattern {index} {chain['scan_out']}: {pattern['po'][position]} after a last load bit {last}, QN must invert it")

    # Replay every fault on the engine's own patterns
    for key, (cls, pattern, _) in sorted(found.items()):
        label = f"{key[0]} {key[1]} {key[2]}"
        if cls in ("DS", "PT") and (pattern is None or pattern >= count):
            problems.append(f"{label}: {cls} names pattern {pattern}")
            continue
        if cls not in ("DS", "PT") and pattern is not None:
            problems.append(f"{label}: {cls} names pattern {pattern}")
        if key[0] not in frame.instances or cls == "DI":
            continue
        try:
            faulty, _ = frame.simulate(assignment, full, key)
        except NotModelled:
            if cls == "DS":
                problems.append(f"{label}: DS on a pin whose fault the frame cannot replay")
            continue
        hard, possible = detection(good, faulty)
        if cls == "DS" and not hard >> pattern & 1:
            problems.append(f"{label}: DS, but pattern {pattern} does not detect it")
        elif cls == "PT" and not possible >> pattern & 1:
            problems.append(f"{label}: PT, but pattern {pattern} does not possibly detect it")
        elif cls != "DS" and hard:
            problems.append(f"{label}: {cls}, but pattern {first_pattern(hard)} detects it")
        elif cls not in ("DS", "PT") and possible:
            problems.append(f"{label}: {cls}, but pattern {first_pattern(possible)} possibly detects it (good value known, faulty X)")
    return problems


def check_summary(summary, found, expected, patterns, directory):
    problems = []
    counts = Counter(cls for cls, _, _ in found.values())
    if int(summary["faults"]) != len(found):
        problems.append(f"summary faults {summary['faults']}, faults.txt lists {len(found)}")
    if +summary["class"] != +counts:
        problems.append(f"summary classes {dict(+summary['class'])}, faults.txt {dict(+counts)}")
    if int(summary["patterns"]) != len(patterns):
        problems.append(f"summary patterns {summary['patterns']}, patterns.txt holds {len(patterns)}")
    if "patterns_sha256" in summary:
        digest = hashlib.sha256(open(os.path.join(directory, "patterns.txt"), "rb").read()).hexdigest()
        if summary["patterns_sha256"] != digest:
            problems.append("summary patterns_sha256 does not match patterns.txt")
    test, fault = coverage(expected["counts"])
    for key, wanted in (("test_coverage_percent", test), ("fault_coverage_percent", fault)):
        if abs(float(summary[key]) - wanted) > 0.001:
            problems.append(f"summary {key} {summary[key]}, expected {wanted:.3f}")
    return problems


def run_case(case, arguments, library, damaged=False):
    log = print
    expected = read_expectation(os.path.join(CASES, f"{case}.expect"))
    netlist = Netlist(os.path.join(CASES, f"{case}.v"), expected["top"])
    chains = read_chains(os.path.join(CASES, f"{case}_chains.txt"))
    frame = Frame(netlist, chains, library)
    log(f"  netlist: {len(netlist.cells)} cells, {len(frame.scan)} scan flops in {len(chains)} chains, "
        f"{len(frame.free_inputs)} forced inputs")

    # Hold the expectation to the netlist and to the capture frame
    universe = set(frame.universe())
    listed = set(expected["faults"])
    problems = [f"{name} {pin} {stuck}: a fault of the netlist, not in the expectation" for name, pin, stuck in sorted(universe - listed)]
    problems += [f"{name} {pin} {stuck}: in the expectation, not a fault of the netlist" for name, pin, stuck in sorted(listed - universe)]
    if not problems:
        problems += check_expectation(frame, expected, log)
    if problems:
        return {"expectation": problems}
    if arguments.expectations_only:
        return {}

    # Run the engine and read what it wrote
    directory = run_engine(case, expected, arguments, damaged, log)
    found = read_faults(os.path.join(directory, "faults.txt"))
    header, patterns = read_patterns(os.path.join(directory, "patterns.txt"))
    summary = read_summary(os.path.join(directory, "summary.txt"))
    log(f"  engine: {len(found)} faults, {len(patterns)} patterns, test coverage {summary['test_coverage_percent']}%, "
        f"fault coverage {summary['fault_coverage_percent']}%")
    results = {"faults": compare_faults(expected["faults"], found),
               "patterns": check_patterns(frame, chains, header, patterns, found),
               "summary": check_summary(summary, found, expected, patterns, directory)}
    return {key: value for key, value in results.items() if value}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", default=[], help="run only this case (repeatable)")
    parser.add_argument("--expect-fail", metavar="CASE", help="run CASE with its damage, and pass only if the fault comparison fails")
    parser.add_argument("--expectations-only", action="store_true", help="check the expectation files without the engine")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "atpg_unit"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--engine-args", default="", help="more options for the engine, as one string")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM"))
    arguments = parser.parse_args()
    arguments.out = os.path.abspath(arguments.out)
    library = Library(arguments.liberty_dir)
    every = sorted(os.path.basename(path)[:-len(".expect")] for path in glob.glob(os.path.join(CASES, "*.expect")))
    if not every:
        sys.exit(f"no cases in {CASES}")

    # Planted case: the damage must add differences to those of the sound run
    if arguments.expect_fail:
        case = arguments.expect_fail
        if case not in every:
            sys.exit(f"no case {case}")
        try:
            print(f"atpg unit: {case} as written")
            sound = run_case(case, arguments, library)
            print(f"  {len(sound.get('faults', []))} fault differences")
            print(f"atpg unit: {case} with its damage, must fail")
            damaged = run_case(case, arguments, library, damaged=True)
        except CaseError as error:
            print(f"  FAIL: {error}")
            print("atpg unit: FAIL, the planted case did not reach the comparison")
            sys.exit(1)
        if "expectation" in sound or "expectation" in damaged:
            print("atpg unit: FAIL, the expectation itself does not hold")
            sys.exit(1)
        added = sorted(set(damaged.get("faults", [])) - set(sound.get("faults", [])))
        for problem in added:
            print(f"  faults: {problem}")
        if added:
            print(f"atpg unit: PASS, the damage was seen in {len(added)} faults")
            sys.exit(0)
        print("atpg unit: FAIL, the damage was not seen in the fault comparison")
        sys.exit(1)

    # Every case against its expectation
    cases = arguments.case or every
    failed = []
    for case in cases:
        if case not in every:
            sys.exit(f"no case {case}")
        print(f"atpg unit: {case}")
        try:
            failures = run_case(case, arguments, library)
        except CaseError as error:
            failures = {"error": [str(error)]}
        for group, problems in failures.items():
            for problem in problems:
                print(f"  {group}: {problem}")
        print(f"  {case}: {'FAIL' if failures else 'pass'}")
        if failures:
            failed.append(case)
    if failed:
        print(f"atpg unit: FAIL, {len(failed)} of {len(cases)} cases: {' '.join(failed)}")
        sys.exit(1)
    print(f"atpg unit: PASS, {len(cases)} cases")


if __name__ == "__main__":
    main()
