#!/usr/bin/env python3
"""Stuck-at test generation for the full-scan netlist"""

import argparse
import re
import hashlib
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from liberty import read_cells  # noqa: E402
from frame import Frame, SCAN_ENABLE  # noqa: E402
from liberty import evaluate  # noqa: E402

CLASSES = ["DS", "DI", "PT", "UU", "UT", "UB", "UR", "AU", "AB", "ND"]
UNDETECTABLE = {"UU", "UT", "UB", "UR"}
PROVE_STRUCTURES = {"held by test_mode or scan_en", "blocked by test_mode or scan_en"}


def progress(message):
    print(f"atpg: {message}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--macro", action="append", default=[], help="cell read as a black box")
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--engine", required=True, help="compiled fault simulator")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-blocks", type=int, default=64)
    parser.add_argument("--conflicts", type=int, default=20000)
    parser.add_argument("--frame-only", action="store_true")
    parser.add_argument("--misread", action="append", default=[], help="CELL=FUNCTION, a planted wrong function")
    return parser.parse_args()


def register_group(name):
    """A register's name without bit indices, flop suffixes and memory numbers."""
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"_mem\d+", "_mem*", name)


class Classifier:
    """Fault list and the classes that the structure decides"""

    def __init__(self, frame):
        self.frame = frame
        self.faults = []
        self.tie = frame.constants(protocol=False)
        self.protocol = frame.constants(protocol=True)
        self.observed_tie, self.branch_tie = frame.observable(self.tie)
        self.observed_protocol, self.branch_protocol = frame.observable(self.protocol)
        self.reach()
        self.nearest_register()
        self.scan_paths()
        self.scan_enable_tree()
        self.clock_reach()

    # Structural reach to observe points and to unknown elements, ignoring constants
    def reach(self):
        frame = self.frame
        count = len(frame.node_name)
        self.reach_observe = [False] * count
        self.reach_unknown = [False] * count
        for node in frame.observe_nodes:
            self.reach_observe[node] = True
        self.unknown_inputs = set()
        for name, kind in frame.x_elements.items():
            instance = frame.by_name[name]
            has_load = False
            for pin, nets in instance.pins.items():
                if frame.pin_direction(instance, pin) == "output":
                    for net in (nets if isinstance(nets, list) else [nets]):
                        if frame.loads.get(net):
                            has_load = True
            if not has_load:
                continue
            for pin, nets in instance.pins.items():
                if frame.pin_direction(instance, pin) != "output":
                    for net in (nets if isinstance(nets, list) else [nets]):
                        if net in frame.net_node:
                            self.reach_unknown[frame.net_node[net]] = True
        for gate_index in reversed(frame.order):
            out, inputs = frame.gates[gate_index][:2]
            for node in inputs:
                if self.reach_observe[out]:
                    self.reach_observe[node] = True
                if self.reach_unknown[out]:
                    self.reach_unknown[node] = True

    # The register or port that each node reaches through the fewest gates
    def nearest_register(self):
        frame = self.frame
        count = len(frame.node_name)
        label = [None] * count
        distance = [count] * count
        for name, node in zip(frame.scan_cells, frame.capture_nodes):
            label[node] = register_group(name)
            distance[node] = 0
        for port, node in zip(frame.outputs, frame.po_nodes):
            label[node] = "port " + register_group(port)
            distance[node] = 0
        for gate_index in reversed(frame.order):
            out, inputs = frame.gates[gate_index][:2]
            if label[out] is None:
                continue
            for node in inputs:
                if distance[out] + 1 < distance[node]:
                    distance[node] = distance[out] + 1
                    label[node] = label[out]
        self.register = label
        self.gate_register = {}
        for name in frame.scan_cells:
            for gate in frame.clock_sinks[name][1]:
                self.gate_register.setdefault(gate, register_group(name))

    def register_of(self, instance, pin):
        frame = self.frame
        if instance.name in frame.scan_set:
            return register_group(instance.name)
        if instance.name in self.gate_register:
            return self.gate_register[instance.name]
        cell = frame.cell_of(instance)
        for out_pin in cell.outputs:
            out = instance.pins.get(out_pin)
            if out in frame.net_node and self.register[frame.net_node[out]]:
                return self.register[frame.net_node[out]]
        net = instance.pins.get(pin)
        node = frame.net_node.get(net) if net is not None else None
        if node is not None and self.register[node]:
            return self.register[node]
        return "none"

    # Cells that carry shift data: from each scan input back to a scan cell or a port
    def scan_paths(self):
        frame = self.frame
        self.path_pins = set()
        self.path_cells = set()
        starts = []
        for chain in frame.chains:
            for name in chain["cells"]:
                starts.append((name, "SI"))
            for port in (chain["scan_out"],):
                starts.append(("port", port))
        for owner, pin in starts:
            if owner == "port":
                net = pin
            else:
                net = frame.by_name[owner].pins.get(pin)
            self.path_pins.add((owner, pin))
            while net is not None:
                driver = frame.drivers.get(net)
                if driver is None or driver[0] == "port":
                    break
                instance, out_pin = driver
                self.path_pins.add((instance.name, out_pin))
                if instance.name in frame.scan_set:
                    break
                cell = frame.cell_of(instance)
                if instance.name in self.lockups():
                    data = cell.latch["data_in"].strip()
                    self.path_cells.add(instance.name)
                    self.path_pins.add((instance.name, data))
                    net = instance.pins.get(data)
                    continue
                if cell.ff or cell.latch or cell.icg or instance.cell in frame.macros:
                    break
                # Follow the input that is not held by test_mode
                candidates = [pin for pin in cell.inputs if pin in instance.pins
                              and self.protocol[frame.node(instance.pins[pin])] is None]
                if len(candidates) != 1:
                    break
                self.path_pins.add((instance.name, candidates[0]))
                if len(cell.inputs) == 1:
                    self.path_cells.add(instance.name)
                net = instance.pins[candidates[0]]

    def lockups(self):
        return set(self.frame.lockup_names)

    # Nets of the scan enable tree, their shift value, and whether they reach a scan cell
    def scan_enable_tree(self):
        frame = self.frame
        self.tree_shift = {}
        pending = [(SCAN_ENABLE, 1)]
        order = []
        while pending:
            net, value = pending.pop()
            if net in self.tree_shift:
                continue
            self.tree_shift[net] = value
            order.append(net)
            for instance, pin in frame.loads.get(net, []):
                if instance.cell in frame.macros or instance.name in frame.clock_cells:
                    continue
                cell = frame.cell_of(instance)
                if len(cell.inputs) == 1 and len(cell.outputs) == 1 and not cell.ff and not cell.latch:
                    out_pin, function = next(iter(cell.outputs.items()))
                    function = function.replace(" ", "")
                    if function == cell.inputs[0] and out_pin in instance.pins:
                        pending.append((instance.pins[out_pin], value))
                    elif function in ("!" + cell.inputs[0], "(!" + cell.inputs[0] + ")") and out_pin in instance.pins:
                        pending.append((instance.pins[out_pin], 1 - value))
        self.tree_reaches_scan = {}
        for net in reversed(order):
            reaches = False
            for instance, pin in frame.loads.get(net, []):
                if instance.name in frame.scan_set and pin == "SE":
                    reaches = True
                elif instance.cell not in frame.macros and instance.name not in frame.clock_cells:
                    cell = frame.cell_of(instance)
                    out_pins = list(cell.outputs)
                    if len(cell.inputs) == 1 and len(out_pins) == 1 and out_pins[0] in instance.pins:
                        if self.tree_reaches_scan.get(instance.pins[out_pins[0]]):
                            reaches = True
            self.tree_reaches_scan[net] = reaches

    # Clock nets that reach scan flops, lockup latches or macros
    # A lockup latch whose clock sticks at its open level passes data as in shift and is unknown in capture, so
    # that stuck value is untestable. open_value gives, for a net below which only lockups are clocked, the value
    # that holds them all open.
    def clock_reach(self):
        frame = self.frame
        lockups = self.lockups()
        self.clock_scan = {}
        self.clock_macro = {}
        self.open_value = {}
        nets = list(frame.clock_nets)

        def merge(values):
            values = set(values)
            return values.pop() if len(values) == 1 else "mixed"

        def visit(net, seen):
            if net in self.clock_scan:
                return
            flop = macro = False
            opens = []
            for instance, pin in frame.loads.get(net, []):
                if instance.name in frame.scan_set:
                    flop = True
                elif instance.name in lockups:
                    enable = frame.cell_of(instance).latch["enable"].replace(" ", "")
                    opens.append(0 if enable.startswith("!") else 1)
                elif instance.cell in frame.macros:
                    macro = True
                elif instance.name in frame.clock_cells:
                    cell = frame.cell_of(instance)
                    out_pin = cell.icg_pins.get("out") if cell.icg else next(iter(cell.outputs))
                    out = instance.pins.get(out_pin)
                    if cell.icg and pin != cell.icg_pins.get("clock"):
                        continue
                    if out and out not in seen:
                        seen.add(out)
                        visit(out, seen)
                    if out:
                        flop = flop or self.clock_scan.get(out, False)
                        macro = macro or self.clock_macro.get(out, False)
                        below = self.open_value.get(out)
                        if below is not None:
                            inverted = not cell.icg and next(iter(cell.outputs.values())).replace(" ", "").startswith("!")
                            if below == "mixed" or (cell.icg and below == 1):
                                opens.append("mixed")
                            else:
                                opens.append(1 - below if inverted else below)
            self.clock_scan[net] = flop or bool(opens)
            self.clock_macro[net] = macro
            if opens and not flop:
                self.open_value[net] = merge(opens)

        sys.setrecursionlimit(100000)
        for net in nets:
            visit(net, {net})

    def classify_clock(self, net, value):
        """Class of a clock net stuck at value."""
        if value is not None and self.open_value.get(net) == value:
            return "AU", "lockup latch clock held open"
        if self.clock_scan.get(net):
            return "DI", "clock network"
        if self.clock_macro.get(net):
            return "AU", "macro clock"
        return "UU", "clock to spare cells"

    # One fault's class from the structure, or None for simulation
    def classify(self, instance, pin, value):
        frame = self.frame
        name = instance.name
        cell = frame.cell_of(instance)
        net = instance.pins.get(pin)
        node = frame.net_node.get(net) if net is not None else None
        is_output = cell.directions.get(pin) == "output"

        if name in frame.clock_cells:
            if cell.icg and pin in (cell.icg_pins["enable"], cell.icg_pins["test"]):
                out = instance.pins.get(cell.icg_pins["out"])
                if not self.clock_scan.get(out):
                    return self.classify_clock(out, None)[0], "clock gate enable to macros"
                if pin == cell.icg_pins["test"] and value == 0:
                    return "ND", "clock gate test enable stuck at 0, shift only"
                return None, "clock gate enable"
            # The output's stuck value: an inverter flips an input fault, and a clock gate's output follows a clock
            # input stuck at 0 but not one stuck at 1
            out_pin = cell.icg_pins["out"] if cell.icg else next(iter(cell.outputs))
            out_value = value
            if not is_output:
                if cell.icg:
                    out_value = 0 if value == 0 else None
                elif next(iter(cell.outputs.values())).replace(" ", "").startswith("!"):
                    out_value = 1 - value
            return self.classify_clock(instance.pins.get(out_pin), out_value)

        if name in self.lockups():
            enable = cell.latch["enable"].replace(" ", "")
            if pin == enable.lstrip("!") and value == (0 if enable.startswith("!") else 1):
                return "AU", "lockup latch clock held open"
            return "DI", "lockup latch"

        if name in frame.scan_set:
            clocked = cell.ff["clocked_on"].strip()
            if pin == clocked:
                return "DI", "scan cell clock"
            if pin == "SI" or is_output:
                return "DI", "scan path"
            if pin == "SE" and value == 0:
                return "DI", "scan enable"

        if (name, pin) in self.path_pins and (name in self.path_cells or is_output):
            return "DI", "scan path"
        if (name, pin) in self.path_pins and not is_output:
            return "DI", "scan path"

        if net is not None and net in self.tree_shift and self.tree_reaches_scan.get(net) \
                and value != self.tree_shift[net] and not cell.icg:
            if name in frame.scan_set or is_output or len(cell.inputs) == 1:
                return "DI", "scan enable"

        if name in frame.x_elements:
            kind = frame.x_elements[name]
            if is_output:
                if node is None or not (self.reach_observe[node] or self.reach_unknown[node]):
                    return "UU", f"{kind} output unused"
                return "AU", f"{kind} output"
            if node is None or not self.reach_unknown[node]:
                return "UU", f"{kind} unused"
            if self.tie[node] == value:
                return "UT", f"{kind} input tied"
            return "AU", f"{kind} input"

        if node is None:
            if is_output:
                return "UU", "unconnected output"
            return "AU", "unconnected input"

        # Frame faults
        if is_output:
            sites = None
            reach_observe = self.reach_observe[node]
            reach_unknown = self.reach_unknown[node]
            observed_tie = self.observed_tie[node]
            observed_protocol = self.observed_protocol[node]
        else:
            sites = self.sites(instance, pin)
            outs = [frame.gates[gate][0] for gate, _ in sites]
            reach_observe = any(self.reach_observe[out] for out in outs)
            reach_unknown = any(self.reach_unknown[out] for out in outs)
            observed_tie = any(self.branch_tie.get(site, False) for site in sites)
            observed_protocol = any(self.branch_protocol.get(site, False) for site in sites)
        if not reach_observe and not reach_unknown:
            return "UU", "no path"
        if self.tie[node] == value:
            return "UT", "tied"
        if sites is not None and self.locally_redundant(sites, value):
            return "UR", "two pins of the cell on one net"
        if not reach_observe:
            return "AU", "reaches only macros or non-scan cells"
        if not observed_tie:
            return "UB", "blocked by a tie cell"
        if self.protocol[node] == value:
            return "AU", "held by test_mode or scan_en"
        if not observed_protocol:
            return "AU", "blocked by test_mode or scan_en"
        return None, "logic"

    # A pin that shares its net with another pin of the cell, where the cell's truth table hides the fault
    def locally_redundant(self, sites, value):
        frame = self.frame
        for gate, position in sites:
            inputs, program = frame.gates[gate][1:3]
            if inputs.count(inputs[position]) < 2:
                return False
            distinct = sorted(set(inputs))
            if len(distinct) > 12:
                return False
            for bits in range(1 << len(distinct)):
                values = [bits >> distinct.index(node) & 1 for node in inputs]
                faulty = list(values)
                faulty[position] = value
                if evaluate(program, values) != evaluate(program, faulty):
                    return False
        return True

    def sites(self, instance, pin):
        frame = self.frame
        result = []
        if instance.name in frame.scan_set:
            gate = frame.capture_gate[instance.name]
            pins = frame.gates[gate][4]
            result.append((gate, pins.index(pin)))
            return result
        if instance.name in frame.icg_enable:
            gate = frame.icg_enable[instance.name]
            pins = frame.gates[gate][4]
            result.append((gate, pins.index(pin)))
            return result
        cell = frame.cell_of(instance)
        for out_pin in cell.outputs:
            gate = frame.output_gate.get((instance.name, out_pin))
            if gate is not None:
                result.append((gate, cell.inputs.index(pin)))
        return result

    def enumerate(self):
        frame = self.frame
        for instance in frame.instances:
            if instance.cell in frame.macros:
                continue
            cell = frame.cell_of(instance)
            pins = list(cell.inputs) + [pin for pin in cell.outputs]
            for pin in pins:
                for value in (0, 1):
                    cls, structure = self.classify(instance, pin, value)
                    self.faults.append({"instance": instance, "pin": pin, "value": value, "class": cls,
                                        "structure": structure, "pattern": "-",
                                        "register": self.register_of(instance, pin)})
        return self.faults


# Equivalence collapsing: a net with one load, and a controlling input value
def collapsed_count(frame, faults):
    parent = list(range(len(faults)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def union(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[max(a, b)] = min(a, b)

    key = {}
    for index, fault in enumerate(faults):
        key[(fault["instance"].name, fault["pin"], fault["value"])] = index
    from liberty import evaluate
    for instance in frame.instances:
        if instance.cell in frame.macros:
            continue
        cell = frame.cell_of(instance)
        if cell.ff or cell.latch or cell.icg or len(cell.outputs) != 1:
            continue
        out_pin = next(iter(cell.outputs))
        gate = frame.output_gate.get((instance.name, out_pin))
        if gate is None:
            continue
        program = frame.gates[gate][2]
        count = len(cell.inputs)
        if count > 10:
            continue
        for position, pin in enumerate(cell.inputs):
            for value in (0, 1):
                results = set()
                for bits in range(1 << count):
                    if (bits >> position & 1) != value:
                        continue
                    results.add(evaluate(program, [bits >> index & 1 for index in range(count)]))
                if len(results) == 1:
                    constant = results.pop()
                    union(key[(instance.name, pin, value)], key[(instance.name, out_pin, constant)])
    for net, loads in frame.loads.items():
        driver = frame.drivers.get(net)
        if driver is None or driver[0] == "port" or len(loads) != 1 or net in frame.outputs:
            continue
        instance, pin = driver
        load_instance, load_pin = loads[0]
        if instance.cell in frame.macros or load_instance.cell in frame.macros:
            continue
        for value in (0, 1):
            union(key[(instance.name, pin, value)], key[(load_instance.name, load_pin, value)])
    return len({find(index) for index in range(len(faults))})


def write_frame(frame, targets, path):
    ops = {"not": "n", "and": "a", "or": "o", "xor": "x", "0": "c0", "1": "c1"}
    with open(path, "w") as handle:
        handle.write(f"nodes {len(frame.node_name)}\n")
        for node in frame.pi_nodes + frame.ppi_nodes:
            handle.write(f"in {node}\n")
        for node, value in frame.constant_inputs.items():
            handle.write(f"fix {node} {value}\n")
        for node, kind in enumerate(frame.node_kind):
            if kind in ("x", "open"):
                handle.write(f"x {node}\n")
        position = {}
        for rank, gate_index in enumerate(frame.order):
            position[gate_index] = rank
            out, inputs, program = frame.gates[gate_index][:3]
            text = " ".join(str(op) if isinstance(op, int) else ops[op] for op in program)
            handle.write(f"gate {out} {len(inputs)} {' '.join(map(str, inputs))} {len(program)} {text}\n")
        for node in frame.observe_nodes:
            handle.write(f"obs {node}\n")
        for index, fault in targets:
            passive = ""
            if fault["passive"]:
                passive = "u" if fault["structure"] in PROVE_STRUCTURES else "p"
            if fault["sites"] is None:
                handle.write(f"fault {index} s{passive} {fault['value']} {fault['node']}\n")
            else:
                sites = " ".join(f"{position[gate]} {pos}" for gate, pos in fault["sites"])
                handle.write(f"fault {index} b{passive} {fault['value']} {len(fault['sites'])} {sites}\n")


def main():
    arguments = parse_arguments()
    started = time.time()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    progress("reading the cell functions")
    cells, libraries = read_cells(arguments.liberty_dir, extra=arguments.macro_liberty)
    progress(f"{len(cells)} cells from {len(libraries)} Liberty files")
    misread = {}
    for entry in arguments.misread:
        cell, function = entry.split("=", 1)
        if not any(name.startswith(cell + "_ASAP7_75t_") for name in cells):
            raise SystemExit(f"atpg: no cell {cell} to misread")
        misread[cell] = function

    progress(f"reading {arguments.netlist}")
    frame = Frame(arguments.netlist, arguments.top, arguments.chains, cells, arguments.macro, misread)
    for note in frame.notes:
        progress(f"note: {note}")
    progress(f"{len(frame.instances)} instances, {len(frame.scan_cells)} scan cells in {len(frame.chains)} chains, "
             f"{len(frame.gates)} frame gates, {len(frame.pi_nodes)} forced inputs, {len(frame.po_nodes)} outputs")

    progress("classifying faults by structure")
    classifier = Classifier(frame)
    faults = classifier.enumerate()
    collapsed = collapsed_count(frame, faults)
    targets = []
    for index, fault in enumerate(faults):
        fault["passive"] = fault["class"] in ("UB", "AU", "UR", "ND")
        if fault["class"] is not None and not fault["passive"]:
            continue
        instance, pin = fault["instance"], fault["pin"]
        cell = frame.cell_of(instance)
        if cell.directions.get(pin) == "output":
            if pin not in instance.pins or instance.name in frame.clock_cells or instance.name in frame.x_elements:
                continue
            fault["sites"] = None
            fault["node"] = frame.net_node[instance.pins[pin]]
        else:
            if instance.name in frame.x_elements or (instance.name in frame.clock_cells
                                                      and instance.name not in frame.icg_enable):
                continue
            try:
                fault["sites"] = classifier.sites(instance, pin)
            except ValueError:
                continue
            if not fault["sites"]:
                continue
        targets.append((index, fault))
    structural = Counter(fault["class"] for fault in faults if fault["class"] is not None)
    progress(f"{len(faults)} faults, {collapsed} collapsed; by structure {dict(sorted(structural.items()))}; "
             f"{len(targets)} for simulation")

    frame_path = out / "frame.txt"
    write_frame(frame, targets, frame_path)
    with open(out / "targets.txt", "w") as handle:
        for index, fault in targets:
            handle.write(f"{index} {fault['instance'].name} {fault['instance'].cell} {fault['pin']} {fault['value']}\n")
    if arguments.frame_only:
        progress("frame written")
        return
    results_path = out / "engine_results.txt"
    vectors_path = out / "engine_patterns.txt"
    command = [arguments.engine, "--frame", str(frame_path), "--results", str(results_path),
               "--patterns", str(vectors_path), "--threads", str(arguments.threads), "--seed", str(arguments.seed),
               "--random-blocks", str(arguments.random_blocks), "--conflicts", str(arguments.conflicts)]
    progress("running the fault simulator and test generator")
    if subprocess.run(command).returncode != 0:
        raise SystemExit("atpg: FAIL, the engine stopped")

    for line in open(results_path):
        index, cls, pattern = line.split()
        fault = faults[int(index)]
        if cls == "KEEP":
            continue
        if fault["passive"] and cls not in ("PT", "UR"):
            raise SystemExit(f"atpg: FAIL, the engine returned {cls} for a fault that the structure decided")
        if cls == "UR" and fault["passive"]:
            if fault["structure"] not in PROVE_STRUCTURES:
                raise SystemExit(f"atpg: FAIL, the engine called a fault redundant that it was not asked to prove")
            fault["structure"] = "redundant also without the protocol's constants"
        if cls == "PT" and fault["passive"]:
            fault["structure"] = f"{fault['structure']}, possibly detected"
        fault["class"] = cls
        fault["pattern"] = pattern if int(pattern) >= 0 else "-"
    missing = [fault for fault in faults if fault["class"] is None]
    if missing:
        raise SystemExit(f"atpg: FAIL, {len(missing)} faults have no class")

    write_patterns(frame, vectors_path, out / "patterns.txt")
    write_faults(faults, out / "faults.txt")
    summary = write_summary(frame, faults, collapsed, out / "patterns.txt", out / "summary.txt", time.time() - started,
                            arguments)
    print(summary, end="")
    progress(f"done in {time.time() - started:.0f} s")


def write_patterns(frame, vectors_path, path):
    pi_count = len(frame.pi_nodes)
    po_count = len(frame.po_nodes)
    with open(path, "w") as handle:
        handle.write("# Stuck-at patterns of the capture frame, written by atpg/xcor_atpg.py\n")
        handle.write(f"inputs {pi_count} {' '.join(frame.pi_names)}\n")
        handle.write(f"outputs {po_count} {' '.join(frame.outputs)}\n")
        for chain in frame.chains:
            handle.write(f"chain {chain['index']} {chain['length']} {chain['scan_in']} {chain['scan_out']}\n")
        for chain in frame.chains:
            handle.write(f"cells {chain['index']} {' '.join(chain['cells'])}\n")
        inverted = [frame.held_inverted[name] for name in frame.scan_cells]
        for line in open(vectors_path):
            index, inputs, observed = line.split()
            handle.write(f"pattern {index}\n")
            position = pi_count
            for chain in frame.chains:
                bits = []
                for offset in range(chain["length"]):
                    bit = int(inputs[position + offset])
                    bits.append(str(bit ^ inverted[position - pi_count + offset]))
                handle.write(f"load {chain['index']} {''.join(bits)}\n")
                position += chain["length"]
            handle.write(f"pi {inputs[:pi_count]}\n")
            handle.write(f"po {observed[:po_count]}\n")
            position = po_count
            flop = 0
            for chain in frame.chains:
                bits = []
                for offset in range(chain["length"]):
                    value = observed[position + offset]
                    bits.append(value if value == "X" else str(int(value) ^ inverted[flop + offset]))
                handle.write(f"unload {chain['index']} {''.join(bits)}\n")
                position += chain["length"]
                flop += chain["length"]
            handle.write("end\n")


def write_faults(faults, path):
    with open(path, "w") as handle:
        handle.write("# instance pin stuck class pattern structure, written by atpg/xcor_atpg.py\n")
        for fault in faults:
            structure = f"{fault['structure']}, toward {fault['register']}".replace(" ", "_")
            handle.write(f"{fault['instance'].name} {fault['pin']} {fault['value']} {fault['class']} "
                         f"{fault['pattern']} {structure}\n")


def write_summary(frame, faults, collapsed, patterns_path, path, seconds, arguments):
    counts = Counter(fault["class"] for fault in faults)
    total = len(faults)
    undetectable = sum(counts[name] for name in UNDETECTABLE)
    detected = counts["DS"] + counts["DI"]
    test_coverage = 100.0 * (detected + counts["PT"] / 2) / (total - undetectable)
    fault_coverage = 100.0 * detected / total
    pattern_count = sum(1 for line in open(patterns_path) if line.startswith("pattern "))
    length = max(chain["length"] for chain in frame.chains)
    shift_ns = 4.0
    # Set-up cycle, chain test load, one load per pattern with the unload before it, three capture cycles, last unload
    cycles = 1 + (pattern_count + 2) * length + 3 * pattern_count
    digest = hashlib.sha256(open(patterns_path, "rb").read()).hexdigest()
    lines = [
        f"faults {total}",
        f"collapsed {collapsed}",
    ]
    for name in CLASSES:
        lines.append(f"class {name} {counts[name]}")
    lines += [
        f"test_coverage_percent {test_coverage:.3f}",
        f"fault_coverage_percent {fault_coverage:.3f}",
        f"patterns {pattern_count}",
        f"tester_cycles {cycles}",
        f"test_time_ms {cycles * shift_ns / 1e6:.3f}",
        f"patterns_sha256 {digest}",
        f"threads {arguments.threads}",
        f"seed {arguments.seed}",
        f"run_seconds {seconds:.0f}",
    ]
    breakdown = defaultdict(Counter)
    for fault in faults:
        if fault["class"] in ("DS", "DI"):
            breakdown[fault["class"]][fault["structure"]] += 1
            continue
        label = fault["structure"]
        if fault["instance"].name.startswith("spare_"):
            label = f"spare cell, {label}"
        else:
            label = f"{label}, toward {fault['register']}"
        breakdown[fault["class"]][label] += 1
    for name in CLASSES:
        for label, count in sorted(breakdown[name].items(), key=lambda item: (-item[1], item[0])):
            lines.append(f"structure {name} {count} {label.replace(' ', '_')}")
    text = "\n".join(lines) + "\n"
    Path(path).write_text(text)
    return text


if __name__ == "__main__":
    main()
