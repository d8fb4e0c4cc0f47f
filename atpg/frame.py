# Capture frame of a full-scan netlist

import re
from itertools import product

from liberty import compile_expression, evaluate

STATEMENT_END = re.compile(r";")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[\w$\[\]:]+)?\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")

CLOCK_PORTS = ("clk", "reg_clk")
TEST_MODE = "test_mode"
SCAN_ENABLE = "scan_en"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_statements(body):
    # Escaped names end at white space, so a ';' inside one is never a statement end here
    statements = []
    start = 0
    index = 0
    length = len(body)
    while index < length:
        char = body[index]
        if char == "\\":
            while index < length and not body[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(body[start:index].strip())
            start = index + 1
        index += 1
    return statements


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"atpg: no module {top} in {path}")
    body = match.group(1)
    body = re.sub(r"//[^\n]*", "", body)
    statements = split_statements(body)
    inputs, outputs = [], []
    instances = []
    for statement in statements[1:]:
        declaration = DECLARATION.match(statement)
        if declaration:
            kind = declaration.group(1)
            if kind == "wire":
                continue
            names = [clean(name) for name in declaration.group(5).split(",")]
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for name in names for bit in range(high, low + step, step)]
            else:
                bits = names
            if kind == "input":
                inputs.extend(bits)
            elif kind == "output":
                outputs.extend(bits)
            else:
                raise SystemExit(f"atpg: inout port {names} is not supported")
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"atpg: assign statements are not supported: {statement[:80]}")
        head = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            raise SystemExit(f"atpg: cannot read statement: {statement[:120]}")
        pins = {}
        for connection in CONNECTION.finditer(head.group(3)):
            net = connection.group(2)
            if net is None:
                continue
            net = net.strip()
            if net.startswith("{"):
                pins[connection.group(1)] = [clean(name) for name in IDENTIFIER.findall(net[1:-1])]
            else:
                pins[connection.group(1)] = clean(net)
        instances.append(Instance(clean(head.group(2)), head.group(1), pins))
    return inputs, outputs, instances


def read_chains(path):
    chains = []
    lockups = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            chains.append({"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                           "length": int(fields[5]), "cells": []})
        elif fields[0] == "lockup":
            lockups.append(fields[1])
        elif fields[0].isdigit():
            chains[-1]["cells"].append(fields[1])
        else:
            raise SystemExit(f"atpg: cannot read chain line: {line.strip()}")
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            raise SystemExit(f"atpg: chain {chain['index']} lists {len(chain['cells'])} cells, length {chain['length']}")
    return chains, lockups


def substitute_state(program, inverted_index):
    """Replace the complement state variable by the negation of the first."""
    result = []
    for op in program:
        if op == inverted_index:
            result.extend([0, "not"])
        else:
            result.append(op)
    return result


class Frame:
    """Nodes, gates and faults of one capture."""

    def __init__(self, netlist, top, chain_path, cells, macros, misread=None):
        self.inputs, self.outputs, self.instances = read_netlist(netlist, top)
        self.chains, self.lockup_names = read_chains(chain_path)
        self.cells = cells
        self.macros = set(macros)
        self.misread = misread or {}
        self.notes = []
        self.build()

    # Nodes
    def node(self, net):
        index = self.net_node.get(net)
        if index is None:
            index = len(self.node_name)
            self.net_node[net] = index
            self.node_name.append(net)
            self.node_kind.append("undriven")
        return index

    def virtual(self, name, kind):
        self.node_name.append(name)
        self.node_kind.append(kind)
        return len(self.node_name) - 1

    def add_gate(self, out, inputs, program, instance, pins):
        self.gates.append((out, list(inputs), program, instance, list(pins)))
        self.node_kind[out] = "gate"
        return len(self.gates) - 1

    def cell_of(self, instance):
        if instance.cell in self.macros:
            return None
        cell = self.cells.get(instance.cell)
        if cell is None:
            raise SystemExit(f"atpg: no Liberty cell {instance.cell} for {instance.name}")
        return cell

    def pin_direction(self, instance, pin):
        if instance.cell in self.macros:
            return self.macro_directions[instance.cell].get(pin)
        return self.cell_of(instance).directions.get(pin)

    def build(self):
        self.net_node = {}
        self.node_name = []
        self.node_kind = []
        self.gates = []
        self.by_name = {instance.name: instance for instance in self.instances}

        # Net loads and drivers
        self.macro_directions = {name: self.cells[name].directions for name in self.macros if name in self.cells}
        drivers = {}
        loads = {}
        for instance in self.instances:
            for pin, nets in instance.pins.items():
                direction = self.pin_direction(instance, pin)
                if direction is None:
                    raise SystemExit(f"atpg: pin {pin} of {instance.cell} has no direction")
                for net in (nets if isinstance(nets, list) else [nets]):
                    if direction == "output":
                        if net in drivers:
                            raise SystemExit(f"atpg: net {net} has two drivers")
                        drivers[net] = (instance, pin)
                    else:
                        loads.setdefault(net, []).append((instance, pin))
        for port in self.inputs:
            drivers[port] = ("port", port)
        self.drivers = drivers
        self.loads = loads

        # Scan cells
        self.scan_cells = []
        for chain in self.chains:
            for name in chain["cells"]:
                if name not in self.by_name:
                    raise SystemExit(f"atpg: chain cell {name} is not in the netlist")
                self.scan_cells.append(name)
        self.scan_set = set(self.scan_cells)
        for name in self.lockup_names:
            if name not in self.by_name:
                raise SystemExit(f"atpg: lockup latch {name} is not in the netlist")

        self.trace_clocks()
        self.build_nodes()
        self.order_gates()

    # Clock network from the clock ports
    def trace_clocks(self):
        self.clock_nets = {}
        self.clock_cells = set()
        self.clock_sinks = {}
        self.clock_gates = {}
        self.clock_as_data = []
        pending = [(port, port, ()) for port in CLOCK_PORTS if port in self.drivers]
        while pending:
            net, root, gates = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets[net] = (root, gates)
            for instance, pin in self.loads.get(net, []):
                if instance.cell in self.macros:
                    self.clock_sinks[instance.name] = (root, gates)
                    continue
                cell = self.cell_of(instance)
                if cell.icg and cell.icg_pins.get("clock") == pin:
                    self.clock_cells.add(instance.name)
                    out = instance.pins.get(cell.icg_pins["out"])
                    if out:
                        pending.append((out, root, gates + (instance.name,)))
                elif cell.ff and pin in cell.ff.get("clocked_on", ""):
                    if cell.ff["clocked_on"].strip() != pin:
                        raise SystemExit(f"atpg: {instance.name} is clocked on '{cell.ff['clocked_on']}'")
                    self.clock_sinks[instance.name] = (root, gates)
                elif cell.latch and pin in cell.latch.get("enable", ""):
                    self.clock_sinks[instance.name] = (root, gates)
                elif len(cell.inputs) == 1 and len(cell.outputs) == 1 and \
                        next(iter(cell.outputs.values())).replace(" ", "") == cell.inputs[0]:
                    self.clock_cells.add(instance.name)
                    out = instance.pins.get(next(iter(cell.outputs)))
                    if out:
                        pending.append((out, root, gates))
                else:
                    self.clock_as_data.append((instance.name, pin))
        if self.clock_as_data:
            self.notes.append(f"{len(self.clock_as_data)} clock net loads read as data; they are X in capture")
        for name in self.scan_cells:
            if name not in self.clock_sinks:
                raise SystemExit(f"atpg: scan cell {name} is not clocked from a clock port")

    # Frame nodes and gates
    def build_nodes(self):
        self.pi_nodes = []
        self.pi_names = []
        self.constant_inputs = {}
        for port in self.inputs:
            if port in CLOCK_PORTS:
                continue
            index = self.node(port)
            self.node_kind[index] = "input"
            if port == TEST_MODE:
                self.constant_inputs[index] = 1
            elif port == SCAN_ENABLE:
                self.constant_inputs[index] = 0
            else:
                self.pi_nodes.append(index)
                self.pi_names.append(port)

        # Clock nets that reach data pins are unknown
        for net in self.clock_nets:
            index = self.node(net)
            self.node_kind[index] = "x"

        # Clock gate enables
        self.icg_enable = {}
        for name in sorted(self.clock_cells):
            instance = self.by_name[name]
            cell = self.cell_of(instance)
            if not cell.icg:
                continue
            if cell.icg != "latch_posedge_precontrol":
                raise SystemExit(f"atpg: clock gate type {cell.icg} of {cell.name} is not supported")
            enable_pin = cell.icg_pins["enable"]
            test_pin = cell.icg_pins["test"]
            out = self.virtual(f"{name}/enable", "gate")
            inputs = [self.node(instance.pins[pin]) if pin in instance.pins else self.virtual(f"{name}/{pin}", "x")
                      for pin in (enable_pin, test_pin)]
            self.icg_enable[name] = self.add_gate(out, inputs, [0, 1, "or"], name, [enable_pin, test_pin])

        # Scan cells: state, output and capture
        self.ppi_nodes = []
        self.capture_nodes = []
        self.capture_gate = {}
        self.held_inverted = {}
        self.output_gate = {}
        for name in self.scan_cells:
            instance = self.by_name[name]
            cell = self.cell_of(instance)
            if not cell.ff:
                raise SystemExit(f"atpg: scan cell {name} ({cell.name}) is not a flip-flop")
            state = self.virtual(f"{name}/state", "ppi")
            self.ppi_nodes.append(state)
            variables = cell.ff["names"]
            for pin, function in cell.outputs.items():
                program = substitute_state(compile_expression(function, variables), 1)
                out = self.node(instance.pins[pin]) if pin in instance.pins else self.virtual(f"{name}/{pin}", "open")
                self.output_gate[(name, pin)] = self.add_gate(out, [state], program, name, ["(state)"])
            data_pins = [pin for pin in cell.inputs if pin != cell.ff["clocked_on"].strip()]
            next_state = compile_expression(cell.ff["next_state"], data_pins)
            next_state = self.apply_misread(cell.name, next_state, data_pins)
            probe = {pin: 0 for pin in data_pins}
            probe["D"] = 1
            self.held_inverted[name] = evaluate(next_state, [probe[pin] for pin in data_pins]) == 0
            inputs = [self.node(instance.pins[pin]) if pin in instance.pins else self.virtual(f"{name}/{pin}", "x")
                      for pin in data_pins]
            pins = list(data_pins)
            program = list(next_state)
            root, gates = self.clock_sinks[name]
            enables = [self.gates[self.icg_enable[gate]][0] for gate in gates]
            if enables:
                count = len(inputs)
                inputs.append(state)
                pins.append("(state)")
                enable_program = []
                for position, node in enumerate(enables):
                    inputs.append(node)
                    pins.append("(enable)")
                    enable_program.append(count + 1 + position)
                    if position:
                        enable_program.append("and")
                program = enable_program + program + ["and"] + enable_program + ["not", count, "and", "or"]
            out = self.virtual(f"{name}/capture", "gate")
            self.capture_gate[name] = self.add_gate(out, inputs, program, name, pins)
            self.capture_nodes.append(out)

        # Combinational cells and unknown outputs
        self.x_elements = {}
        for instance in self.instances:
            if instance.name in self.scan_set or instance.name in self.clock_cells:
                continue
            if instance.cell in self.macros:
                for pin, nets in instance.pins.items():
                    if self.pin_direction(instance, pin) == "output":
                        for net in (nets if isinstance(nets, list) else [nets]):
                            self.node_kind[self.node(net)] = "x"
                self.x_elements[instance.name] = "macro"
                continue
            cell = self.cell_of(instance)
            if cell.ff or cell.latch or cell.statetable or cell.icg:
                for pin in cell.outputs:
                    if pin in instance.pins:
                        self.node_kind[self.node(instance.pins[pin])] = "x"
                self.x_elements[instance.name] = "latch" if cell.latch else ("clock gate" if cell.icg else "flop")
                continue
            for pin, function in cell.outputs.items():
                program = compile_expression(function, cell.inputs)
                program = self.apply_misread(cell.name, program, cell.inputs)
                out = self.node(instance.pins[pin]) if pin in instance.pins else self.virtual(f"{instance.name}/{pin}", "open")
                inputs = [self.node(instance.pins[input_pin]) if input_pin in instance.pins
                          else self.virtual(f"{instance.name}/{input_pin}", "x") for input_pin in cell.inputs]
                self.output_gate[(instance.name, pin)] = self.add_gate(out, inputs, program, instance.name, cell.inputs)

        for index, kind in enumerate(self.node_kind):
            if kind == "undriven":
                self.node_kind[index] = "x"

        self.po_nodes = [self.node(port) for port in self.outputs]
        self.observe_nodes = self.po_nodes + self.capture_nodes
        self.observe_set = set(self.observe_nodes)

    def apply_misread(self, cell_name, program, names):
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell_name)
        function = self.misread.get(base)
        if function is None:
            return program
        note = f"{cell_name} read as '{function}' (planted)"
        if note not in self.notes:
            self.notes.append(note)
        return compile_expression(function, names)

    def order_gates(self):
        count = len(self.node_name)
        driver_gate = [-1] * count
        for index, gate in enumerate(self.gates):
            driver_gate[gate[0]] = index
        level = [0] * count
        state = [0] * len(self.gates)
        order = []
        for start in range(len(self.gates)):
            if state[start]:
                continue
            stack = [(start, 0)]
            while stack:
                gate_index, position = stack.pop()
                if position == 0:
                    if state[gate_index] == 2:
                        continue
                    state[gate_index] = 1
                inputs = self.gates[gate_index][1]
                if position < len(inputs):
                    stack.append((gate_index, position + 1))
                    source = driver_gate[inputs[position]]
                    if source >= 0:
                        if state[source] == 1:
                            raise SystemExit(f"atpg: combinational loop through {self.gates[source][3]}")
                        if state[source] == 0:
                            stack.append((source, 0))
                    continue
                state[gate_index] = 2
                out = self.gates[gate_index][0]
                level[out] = 1 + max((level[node] for node in inputs), default=0)
                order.append(gate_index)
        self.order = order
        self.level = level
        self.driver_gate = driver_gate
        self.fanout = [[] for _ in range(count)]
        for index, gate in enumerate(self.gates):
            for position, node in enumerate(gate[1]):
                self.fanout[node].append((index, position))

    # Constants by three-valued simulation with every input unknown
    def constants(self, protocol):
        value = [None] * len(self.node_name)
        if protocol:
            for node, constant in self.constant_inputs.items():
                value[node] = constant
        for index in self.order:
            out, inputs, program = self.gates[index][:3]
            value[out] = evaluate(program, [value[node] for node in inputs])
        return value

    # Observability through gates whose other inputs are constant
    def observable(self, value):
        cache = {}

        def sensitive(gate_index, position):
            out, inputs, program = self.gates[gate_index][:3]
            fixed = tuple(value[node] for node in inputs)
            key = (tuple(map(str, program)), fixed, position, tuple(inputs.count(node) for node in inputs))
            if key in cache:
                return cache[key]
            free = [index for index, node in enumerate(inputs) if fixed[index] is None and index != position
                    and inputs[index] != inputs[position]]
            shared = [index for index, node in enumerate(inputs) if inputs[index] == inputs[position]]
            result = False
            for choice in product((0, 1), repeat=len(free)):
                values = list(fixed)
                for index, bit in zip(free, choice):
                    values[index] = bit
                low = list(values)
                high = list(values)
                for index in shared:
                    low[index] = 0
                    high[index] = 1
                if position not in shared:
                    low[position], high[position] = 0, 1
                a, b = evaluate(program, low), evaluate(program, high)
                if a is not None and b is not None and a != b:
                    result = True
                    break
            cache[key] = result
            return result

        observed = [False] * len(self.node_name)
        for node in self.observe_nodes:
            observed[node] = True
        for gate_index in reversed(self.order):
            out = self.gates[gate_index][0]
            if not observed[out]:
                continue
            for position, node in enumerate(self.gates[gate_index][1]):
                if not observed[node] and sensitive(gate_index, position):
                    observed[node] = True
        branch = {}
        for gate_index in self.order:
            out = self.gates[gate_index][0]
            for position in range(len(self.gates[gate_index][1])):
                branch[(gate_index, position)] = observed[out] and sensitive(gate_index, position)
        return observed, branch
