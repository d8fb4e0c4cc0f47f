#!/usr/bin/env python3
"""Scan chain file"""

import fnmatch
import glob
import os
import re
import sys

CHAINS = 16


def setting(name, default):
    return os.environ.get(name) or default


def fail(message):
    print(f"scan_chain_file: FAIL, {message}")
    sys.exit(1)


netlist_file = setting("CHAIN_NETLIST", "build/flow/xcor_final.v")
report_file = setting("CHAIN_REPORT", "build/flow/scan_chains.txt")
chain_file = setting("CHAIN_FILE", "views/xcor_scan_chains.txt")
spare_pattern = setting("CHAIN_SPARES", "")
platform = setting("PLATFORM_DIR", setting("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7")

for path in (netlist_file, report_file):
    if not os.path.isfile(path):
        fail(f"no file {path}")


# Read the pin directions of the cells and the macro
def read_directions(paths):
    directions = {}
    master = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";").lower()
                elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = pin = None
    return directions


lefs = sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [f"{platform}/lef/fakeregfile_128x64.lef"]
for path in lefs:
    if not os.path.isfile(path):
        fail(f"no cell library {path}")
directions = read_directions(lefs)
print(f"scan_chain_file: pin directions of {len(directions)} cells")

# Split the netlist into tokens
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)

print(f"scan_chain_file: reading {netlist_file}")
with open(netlist_file) as handle:
    text = handle.read()
tokens = []
position = 0
line = 1
while position < len(text):
    match = TOKEN.match(text, position)
    if not match:
        fail(f"{netlist_file} line {line}: cannot read {text[position:position + 30]!r}")
    kind = match.lastgroup
    value = match.group()
    if kind == "escaped":
        tokens.append(("name", value[1:], line))
    elif kind not in ("space", "comment"):
        tokens.append((kind, value, line))
    line += value.count("\n")
    position = match.end()
tokens.append(("end", "", line))


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.buses = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.module = None

    def peek(self):
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.tokens[self.index]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            wanted = value if value is not None else kind
            fail(f"{netlist_file} line {token[2]}: expected {wanted}, found {token[1]!r}")
        self.index += 1
        return token

    def number(self):
        return int(self.take("number")[1])

    def range(self):
        self.take("mark", "[")
        high = self.number()
        self.take("mark", ":")
        low = self.number()
        self.take("mark", "]")
        return high, low

    # Expand a connection into nets, MSB first, with None for a constant
    def expression(self):
        kind, value, line = self.peek()
        if kind == "mark" and value == "{":
            self.take()
            nets = self.expression()
            while self.peek()[1] == ",":
                self.take()
                nets += self.expression()
            self.take("mark", "}")
            return nets
        if kind in ("constant", "number"):
            self.take()
            return [None]
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = self.number()
                if self.peek()[1] == ":":
                    self.take()
                    low = self.number()
                    self.take("mark", "]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                self.take("mark", "]")
                return [f"{value}[{high}]"]
            if value in self.buses:
                high, low = self.buses[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]
        fail(f"{netlist_file} line {line}: cannot read a connection at {value!r}")

    def declaration(self, keyword):
        bits = None
        if self.peek()[1] == "[":
            bits = self.range()
        while True:
            name = self.take("name")[1]
            if bits:
                self.buses[name] = bits
            if keyword in ("input", "output", "inout"):
                high, low = bits if bits else (None, None)
                names = [name] if bits is None else [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                for port in names:
                    self.ports[port] = keyword
            if self.peek()[1] != ",":
                break
            self.take()
        self.take("mark", ";")

    def instance(self, master, line):
        if self.peek()[1] == "#":
            fail(f"{netlist_file} line {line}: parameters on {master} are not expected in a flat netlist")
        name = self.take("name")[1]
        self.take("mark", "(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                fail(f"{netlist_file} line {self.peek()[2]}: {name} connects by position")
            self.take()
            pin = self.take("name")[1]
            self.take("mark", "(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take("mark", ")")
            if self.peek()[1] == ",":
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        if name in self.instances:
            fail(f"{netlist_file} line {line}: instance {name} appears twice")
        self.instances[name] = (master, pins)

    def parse(self):
        while True:
            kind, value, line = self.take()
            if kind == "end":
                break
            if value == "module":
                if self.module:
                    fail(f"{netlist_file} line {line}: a second module, the netlist is not flat")
                self.module = self.take("name")[1]
                self.take("mark", "(")
                while self.peek()[1] != ")":
                    self.take()
                self.take("mark", ")")
                self.take("mark", ";")
            elif value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                left = self.expression()
                self.take("mark", "=")
                right = self.expression()
                self.take("mark", ";")
                if len(left) != len(right):
                    fail(f"{netlist_file} line {line}: assignment of unequal widths")
                self.aliases += list(zip(left, right))
            elif value == "endmodule":
                continue
            elif kind == "name" and self.module:
                self.instance(value, line)
            else:
                fail(f"{netlist_file} line {line}: cannot read {value!r}")


parser = Parser(tokens)
parser.parse()
instances = parser.instances
ports = parser.ports
print(f"scan_chain_file: module {parser.module}, {len(instances)} instances, {len(ports)} port bits")

# Join the nets that an assignment ties together
canonical = {}


def find(net):
    while canonical.get(net, net) != net:
        net = canonical[net]
    return net


for left, right in parser.aliases:
    if left is not None and right is not None:
        canonical[find(left)] = find(right)

# Index drivers and loads of every net
drivers = {}
loads = {}
outputs = {}
inputs = {}
for name, (master, pins) in instances.items():
    if master not in directions:
        fail(f"{name} is a {master}, which no library holds")
    for pin, nets in pins.items():
        direction = directions[master].get(pin)
        if direction is None:
            fail(f"{name} ({master}) has no pin {pin}")
        for net in nets:
            if net is None:
                continue
            net = find(net)
            if direction == "output":
                drivers.setdefault(net, []).append((name, pin))
                outputs.setdefault(name, {})[pin] = net
            else:
                loads.setdefault(net, []).append((name, pin))
                inputs.setdefault(name, {})[pin] = net
for port, direction in ports.items():
    net = find(port)
    if direction == "input":
        drivers.setdefault(net, []).append((None, port))
    else:
        loads.setdefault(net, []).append((None, port))


def is_repeater(name):
    master = instances[name][0]
    return bool(re.match(r"(BUF|HB|INV)", master)) and len(inputs.get(name, {})) == 1 and len(outputs.get(name, {})) == 1


def is_scan_flop(name):
    return bool(re.match(r"SDF[HL]", instances[name][0]))


def is_lockup(name):
    return name.startswith("scan_lockup_")


def only_output(name):
    found = list(outputs.get(name, {}).values())
    return found[0] if len(found) == 1 else None


# Follow a net back through repeaters to the port that drives it
def source_port(net):
    for _ in range(1000):
        found = drivers.get(net, [])
        if len(found) != 1:
            return None
        name, pin = found[0]
        if name is None:
            return pin
        if not is_repeater(name):
            return None
        net = next(iter(inputs[name].values()))
    return None


# Follow a net forward through repeaters to the output ports that it drives
def driven_ports(net):
    found = []
    for name, pin in loads.get(net, []):
        if name is None:
            found.append(pin)
        elif is_repeater(name):
            found += driven_ports(only_output(name))
    return found


# Clock port of a flop, along the clock pin or first input of each driver as the stitching did
def clock_port(net):
    for _ in range(1000):
        found = drivers.get(net, [])
        if len(found) != 1:
            return ""
        name, pin = found[0]
        if name is None:
            return pin
        pins = inputs.get(name, {})
        if "CLK" in pins:
            net = pins["CLK"]
        elif "A" in pins:
            net = pins["A"]
        else:
            return ""
    return ""


# Loads that continue a chain: scan inputs, lockup latch inputs and the test_mode gates before scan_out
def scan_loads(net, seen=None):
    if seen is None:
        seen = set()
    found = []
    for name, pin in loads.get(net, []):
        if name is None:
            if pin.startswith("scan_out["):
                found.append(("port", pin, None))
            continue
        if (name, pin) in seen:
            continue
        seen.add((name, pin))
        if pin == "SI" and is_scan_flop(name):
            found.append(("flop", name, None))
        elif pin == "D" and is_lockup(name):
            found.append(("lockup", name, None))
        elif is_repeater(name):
            found += scan_loads(only_output(name), seen)
        elif len(inputs.get(name, {})) == 2 and only_output(name):
            other = [net_ for pin_, net_ in inputs[name].items() if pin_ != pin]
            if other and source_port(other[0]) == "test_mode":
                reached = [port for port in driven_ports(only_output(name)) if port.startswith("scan_out[")]
                if reached:
                    found.append(("gate", name, reached))
    return found


scan_flops = [name for name in instances if is_scan_flop(name)]
lockups = [name for name in instances if is_lockup(name)]
print(f"scan_chain_file: {len(scan_flops)} scan flops, {len(lockups)} lockup latches")

# Trace every chain from scan_in to scan_out
faults = []
chains = {}
owner = {}
for index in range(CHAINS):
    port_in = f"scan_in[{index}]"
    port_out = f"scan_out[{index}]"
    if ports.get(port_in) != "input":
        faults.append(f"no input port {port_in}")
        continue
    items = []
    net = find(port_in)
    last = port_in
    while True:
        found = scan_loads(net)
        if len(found) != 1:
            names = ", ".join(name for kind, name, extra in found[:4])
            faults.append(f"chain {index} cannot be traced after {last}: {len(found)} scan loads {names}".rstrip())
            break
        kind, name, reached = found[0]
        if kind == "port":
            faults.append(f"chain {index} reaches {name} without the test_mode gate")
            break
        if kind == "gate":
            if reached != [port_out]:
                faults.append(f"chain {index} ends at {', '.join(reached)} through {name}, not at {port_out}")
            break
        if name in owner:
            faults.append(f"{name} is on chain {owner[name]} and on chain {index}")
            break
        owner[name] = index
        clock = clock_port(inputs[name].get("CLK"))
        items.append((kind, name, clock))
        net = only_output(name)
        last = name
        if net is None:
            faults.append(f"chain {index} stops at {name}, which drives no single net")
            break
    chains[index] = items
    length = sum(1 for kind, name, clock in items if kind == "flop")
    print(f"scan_chain_file: chain {index} {port_in} to {port_out}, {length} flops, "
          f"{len(items) - length} lockup latches")

# Keep spare flops off the chains
spares = [name for name in scan_flops if spare_pattern and fnmatch.fnmatchcase(name, spare_pattern)]
for name in spares:
    if name in owner:
        faults.append(f"spare flop {name} is on chain {owner[name]}")
if spares:
    print(f"scan_chain_file: {len(spares)} spare flops ({spare_pattern}) on no chain")
missing = [name for name in scan_flops if name not in owner and name not in spares]
if missing:
    faults.append(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")
loose = [name for name in lockups if name not in owner]
if loose:
    faults.append(f"{len(loose)} lockup latches on no chain, such as {', '.join(loose[:3])}")

# Compare with the stitch report
print(f"scan_chain_file: comparing with {report_file}")
stitched = {}
with open(report_file) as handle:
    for number, text_line in enumerate(handle, 1):
        words = text_line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) == 6 and words[0] == "chain" and words[2] == "lockup" and words[4] == "on":
            stitched.setdefault(int(words[1]), []).append(("lockup", words[3].replace("\\", ""), None))
        elif len(words) == 4 and words[0] == "chain" and words[1].isdigit():
            stitched.setdefault(int(words[1]), []).append(("flop", words[2].replace("\\", ""), words[3]))
        else:
            fail(f"{report_file} line {number}: cannot read {text_line.strip()!r}")

for index in range(CHAINS):
    traced = chains.get(index, [])
    listed = stitched.get(index, [])
    for position, (first, second) in enumerate(zip(traced, listed)):
        if first[:2] != second[:2]:
            faults.append(f"chain {index} item {position + 1} is {first[1]} in the netlist, {second[1]} in the report")
            break
        if first[0] == "flop" and first[2] != second[2]:
            faults.append(f"{first[1]} is clocked from {first[2] or 'no port'} in the netlist, {second[2]} in the report")
            break
    else:
        if len(traced) != len(listed):
            faults.append(f"chain {index} has {len(traced)} items in the netlist, {len(listed)} in the report")
extra = sorted(set(stitched) - set(range(CHAINS)))
if extra:
    faults.append(f"the report lists chains {extra} beyond {CHAINS}")

if faults:
    for fault in faults[:20]:
        print(f"scan_chain_file: {fault}")
    if len(faults) > 20:
        print(f"scan_chain_file: and {len(faults) - 20} more")
    fail(f"{len(faults)} faults, no chain file written")

# Write the chain file
lengths = []
os.makedirs(os.path.dirname(chain_file) or ".", exist_ok=True)
with open(chain_file, "w") as handle:
    handle.write("# Scan chains of xcor, written by scripts/scan_chain_file.py (make scan-chain-file) from the final netlist. "
                 "Each flop's QN drives the next scan input, so the data inverts at every flop.\n")
    for index in range(CHAINS):
        items = chains[index]
        length = sum(1 for kind, name, clock in items if kind == "flop")
        lengths.append(length)
        handle.write(f"chain {index} scan_in[{index}] scan_out[{index}] length {length}\n")
        count = 0
        for kind, name, clock in items:
            if kind == "flop":
                count += 1
                handle.write(f"  {count} {name} {clock}\n")
            else:
                handle.write(f"  lockup {name} {clock}\n")
print(f"scan_chain_file: {sum(lengths)} flops on {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
      f"{len(owner) - sum(lengths)} lockup latches, the same as the stitch report")
print(f"scan_chain_file: PASS, wrote {chain_file}")
