#!/usr/bin/env python3
"""Spare cell check and table"""

import argparse
import collections
import fnmatch
import glob
import os
import re
import sys

# Targets of the specification
MIN_GROUPS = 48
REACH_UM = 20.0
ECO_REACH_UM = 30.0
AREA_SHARE_PCT = (1.0, 3.0)
CHAINS = 16
CHAIN_SPREAD = 10
BARRED = ("*xp*", "*x1p*")

# Functions that each group must hold, with their least counts
CONTENT = [("inverter", 2), ("buffer", 2), ("nand2", 2), ("nor2", 2), ("aoi", 1), ("oai", 1),
           ("xor", 1), ("scan flop", 1), ("tie-high", 1), ("tie-low", 1)]

SPARE_NAME = re.compile(r"spare_(g\d+)_(\w+)$")
CELL_NAME = re.compile(r"(?P<base>[A-Z][A-Za-z0-9]*?)(?P<drive>x(?:p\d+|\d+(?:p\d+)?)f?)_ASAP7_75t_(?P<vt>[A-Z]+)$")
SWAPPED = {"E", "W", "FE", "FW"}

failures = []


def say(text):
    print(f"spares: {text}", flush=True)


def fail(text):
    failures.append(text)
    say(f"FAIL {text}")


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


def count(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


def cell_parts(master):
    match = CELL_NAME.match(master)
    return (match.group("base"), match.group("vt")) if match else (master, None)


def function_of(master, scan_kind):
    base = cell_parts(master)[0]
    if base == "INV":
        return "inverter"
    if base == "BUF":
        return "buffer"
    if base == "NAND2":
        return "nand2"
    if base == "NOR2":
        return "nor2"
    if base.startswith("AOI"):
        return "aoi"
    if base.startswith("OAI"):
        return "oai"
    if base in ("XOR2", "XNOR2"):
        return "xor"
    if base == scan_kind:
        return "scan flop"
    if base == "TIEHI":
        return "tie-high"
    if base == "TIELO":
        return "tie-low"
    return None


# Read the cell sizes, classes and pins of the kit
def read_lef(paths):
    macros = {}
    macro = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    if words[1] in macros:
                        macro = None
                        continue
                    macro = {"class": "", "size": None, "pins": {}}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = {"direction": "", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                    pin = None
    return macros


# Read the components and the connections of a DEF
def read_def(path):
    units = None
    declared = {}
    components = {}
    nets = {}
    section = None
    statement = []
    net = None
    skipping = False

    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            words = line.split()
            if words[:2] == ["END", section]:
                section = None
                continue

            if section == "COMPONENTS":
                statement.extend(words)
                if statement and statement[-1].endswith(";"):
                    read_component(statement, components)
                    statement = []
                continue

            # Nets: keep the pins, skip the wiring behind the first option
            position = 0
            if words and words[0] == "-":
                net = nets.setdefault(words[1], [])
                position = 2
            while position < len(words):
                word = words[position]
                if word == "(" and position + 3 < len(words) and words[position + 3] == ")":
                    net.append((words[position + 1].replace("\\", ""), words[position + 2]))
                    position += 4
                    continue
                if word == "+":
                    skipping = not line.rstrip().endswith(";")
                    break
                position += 1
    return units, declared, components, nets


def read_component(words, components):
    if len(words) < 3 or words[0] != "-":
        return
    name, master = words[1].replace("\\", ""), words[2]
    entry = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": "N"}
    for index, word in enumerate(words):
        if word in ("FIXED", "PLACED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
            entry["status"] = word
            entry["x"] = int(words[index + 2])
            entry["y"] = int(words[index + 3])
            entry["orient"] = words[index + 5]
    components[name] = entry


# Read the stitch report: flops by chain, and every name it holds
def read_chains(path):
    chains = collections.defaultdict(list)
    named = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "chain" or len(words) < 4 or not words[1].isdigit():
                stop(f"scan chain report {path} line {number} cannot be read")
            chain = int(words[1])
            if words[2] == "lockup":
                named[words[3].replace("\\", "")] = chain
                continue
            name = words[2].replace("\\", "")
            chains[chain].append(name)
            named[name] = chain
    return chains, named


def main():
    parser = argparse.ArgumentParser(description="Spare cell check and table")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("chain_file", metavar="CHAIN_REPORT")
    parser.add_argument("table", metavar="TABLE")
    flow_home = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or f"{flow_home}/platforms/asap7")
    parser.add_argument("--against", metavar="TABLE", help="a spare table of an earlier stage that the spares must equal")
    options = parser.parse_args()

    for path in (options.def_file, options.chain_file):
        if not os.path.isfile(path):
            stop(f"no file {path}")

    # Kit cells
    lefs = sorted(glob.glob(f"{options.platform}/lef/*.lef"))
    macros = read_lef(lefs)
    if not macros:
        stop(f"no cell LEF under {options.platform}/lef")
    say(f"{len(macros)} cells from {len(lefs)} LEF files under {options.platform}/lef")

    # Layout
    say(f"reading {options.def_file}")
    units, declared, components, nets = read_def(options.def_file)
    if not units:
        stop(f"{options.def_file} has no UNITS DISTANCE MICRONS")
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        if section not in declared:
            stop(f"{options.def_file} has no {section} section")
        if len(found) != declared[section]:
            stop(f"{options.def_file} {section} section: read {len(found)} of {declared[section]}")
    say(f"{len(components)} components, {len(nets)} nets")

    unknown = sorted({entry["master"] for entry in components.values() if entry["master"] not in macros})
    if unknown:
        stop(f"no LEF for {count(len(unknown), 'cell kind')}, {' '.join(unknown[:5])}")

    def size_of(name):
        entry = components[name]
        width, height = macros[entry["master"]]["size"]
        return (height, width) if entry["orient"] in SWAPPED else (width, height)

    def centre_of(name):
        entry = components[name]
        width, height = size_of(name)
        return entry["x"] / units + width / 2, entry["y"] / units + height / 2

    # Sort the components into spares, logic and the rest
    spares = {}
    logic = []
    for name, entry in components.items():
        kind = macros[entry["master"]]["class"].split() + [""]
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                fail(f"names, {name} belongs to no group")
                continue
            spares[name] = match.group(1)
            continue
        if kind[0] != "CORE" or kind[1] in ("SPACER", "WELLTAP") or kind[1].startswith("ENDCAP"):
            continue
        if not re.match(r"(TAPCELL|FILLER|DECAP)", entry["master"]):
            logic.append(name)
    if not spares:
        stop(f"no spare cells in {options.def_file}")
    if not logic:
        stop(f"no logic cells in {options.def_file}")
    groups = collections.defaultdict(list)
    for name, group in sorted(spares.items()):
        groups[group].append(name)
    say(f"{len(groups)} groups, {len(spares)} cells, {len(logic)} logic cells")
    if len(groups) < MIN_GROUPS:
        fail(f"groups, {len(groups)} of at least {MIN_GROUPS}")

    # Scan flop kind of the design, from the chains
    chains, chained = read_chains(options.chain_file)
    flop_kinds = collections.Counter()
    missing = []
    for chain in chains.values():
        for name in chain:
            if name in components:
                flop_kinds[cell_parts(components[name]["master"])[0]] += 1
            elif name not in spares:
                missing.append(name)
    if missing:
        fail(f"scan chain report, {count(len(missing), 'flop')} not in the DEF, {missing[0]}")
    if not flop_kinds:
        stop(f"no scan flops in {options.chain_file}")
    scan_kind = flop_kinds.most_common(1)[0][0]
    say(f"scan flop kind {scan_kind}, {flop_kinds[scan_kind]} of {sum(flop_kinds.values())} chain flops")

    # Group content by function
    complete = []
    for group, members in groups.items():
        counts = collections.Counter(function_of(components[name]["master"], scan_kind) for name in members)
        short = [f"{function} {counts[function]} of {least}" for function, least in CONTENT if counts[function] < least]
        if short:
            fail(f"group content, {group} holds {', '.join(short)}")
        else:
            complete.append(group)
    say(f"{len(complete)} of {len(groups)} groups complete")

    # Barred kinds and Vt
    barred = [name for name in spares if any(fnmatch.fnmatchcase(components[name]["master"], pattern) for pattern in BARRED)]
    for name in barred[:5]:
        fail(f"barred kind, {name} is {components[name]['master']}")
    vts = collections.Counter(cell_parts(components[name]["master"])[1] for name in logic)
    vts.pop(None, None)
    if not vts:
        stop("no logic cell with a Vt in its name")
    main_vt, main_count = vts.most_common(1)[0]
    others = [name for name in spares if cell_parts(components[name]["master"])[1] != main_vt]
    say(f"Vt {main_vt} on {main_count} of {sum(vts.values())} logic cells, {len(others)} spares in another Vt")
    for name in others[:5]:
        fail(f"Vt, {name} is {components[name]['master']}, not {main_vt}")

    # Placement status
    loose = [name for name in spares if components[name]["status"] != "FIXED"]
    for name in loose[:5]:
        fail(f"status, {name} is {components[name]['status']}")
    say(f"{len(spares) - len(loose)} of {len(spares)} spares FIXED")
    unplaced = [name for name in list(spares) + logic if components[name]["x"] is None]
    if unplaced:
        stop(f"placement, {count(len(unplaced), 'cell')} without a position, {unplaced[0]}")

    # Group rows: two abutting rows from one left edge, cells side by side
    boxes = {}
    for group, members in groups.items():
        rows = collections.defaultdict(list)
        for name in members:
            rows[components[name]["y"]].append(name)
        levels = sorted(rows)
        heights = {size_of(name)[1] for name in members}
        lefts = {min(components[name]["x"] for name in rows[level]) for level in levels}
        shaped = len(levels) <= 2 and len(heights) == 1 and len(lefts) == 1
        if shaped and len(levels) == 2:
            shaped = abs((levels[1] - levels[0]) / units - heights.pop()) < 1e-6
        for level in levels:
            line = sorted(rows[level], key=lambda name: components[name]["x"])
            for left, right in zip(line, line[1:]):
                if abs(components[left]["x"] / units + size_of(left)[0] - components[right]["x"] / units) > 1e-6:
                    shaped = False
        if not shaped:
            fail(f"group rows, {group} is not two abutting rows of cells side by side "
                 f"({len(levels)} rows from y {levels[0] / units:.3f} to {levels[-1] / units:.3f} um)")
        corners = []
        for name in members:
            width, height = size_of(name)
            x, y = components[name]["x"] / units, components[name]["y"] / units
            corners.append((x, y, x + width, y + height))
        boxes[group] = (min(c[0] for c in corners), min(c[1] for c in corners),
                        max(c[2] for c in corners), max(c[3] for c in corners))

    # Coverage: every logic cell to the centre of the nearest complete group
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for group, box in boxes.items() if group in complete]
    worst, worst_cell = -1.0, None
    if centres:
        for name in logic:
            x, y = centre_of(name)
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            if distance > worst:
                worst, worst_cell = distance, name
        where = centre_of(worst_cell)
        say(f"coverage: worst {worst:.2f} um (limit {REACH_UM:g}), {worst_cell} at {where[0]:.2f} {where[1]:.2f} um")
        if worst > REACH_UM:
            fail(f"coverage, {worst_cell} is {worst:.2f} um from the nearest complete group, over {REACH_UM:g} um")
    else:
        fail("coverage, no complete group")

    # Second group in the ECO stage's binding reach, reported and not judged
    if centres:
        lonely = [name for name in logic
                  if sum(abs(centre_of(name)[0] - cx) + abs(centre_of(name)[1] - cy) <= ECO_REACH_UM
                         for cx, cy in centres) < 2]
        say(f"second group: {len(lonely)} of {len(logic)} logic cells have fewer than two complete groups within "
            f"{ECO_REACH_UM:g} um" + (f", such as {lonely[0]}" if lonely else ""))

    # Coverage to every cell of the group: the farthest member of the best group, by the four rotated extremes
    extremes = {}
    for group in complete:
        points = [centre_of(name) for name in groups[group]]
        extremes[group] = [min(sx * x + sy * y for x, y in points) for sx, sy in ((1, 1), (1, -1), (-1, 1), (-1, -1))]
    farthest, farthest_cell = -1.0, None
    for name in logic:
        x, y = centre_of(name)
        best = min(max(sx * x + sy * y - low for (sx, sy), low in zip(((1, 1), (1, -1), (-1, 1), (-1, -1)), lows))
                   for lows in extremes.values()) if extremes else None
        if best is not None and best > farthest:
            farthest, farthest_cell = best, name
    if farthest_cell is not None:
        say(f"coverage to every cell of a group: worst {farthest:.2f} um (limit {REACH_UM:g}), {farthest_cell}")
        if farthest > REACH_UM:
            fail(f"coverage, {farthest_cell} is {farthest:.2f} um from the farthest cell of its best group")

    # Area share
    def area(names):
        return sum(macros[components[name]["master"]]["size"][0] * macros[components[name]["master"]]["size"][1]
                   for name in names)
    spare_area, logic_area = area(spares), area(logic)
    share = 100.0 * spare_area / logic_area
    say(f"area: {spare_area:.2f} um2 of spares, {logic_area:.2f} um2 of logic, {share:.2f}%")
    if not AREA_SHARE_PCT[0] <= share <= AREA_SHARE_PCT[1]:
        fail(f"area share, {share:.2f}% outside {AREA_SHARE_PCT[0]:g}% to {AREA_SHARE_PCT[1]:g}%")

    # Connections by pin
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    def drivers(net):
        found = []
        for instance, pin in nets[net]:
            if instance == "PIN":
                found.append((instance, pin))
            elif instance in components:
                cell_pin = macros[components[instance]["master"]]["pins"].get(pin)
                if cell_pin and cell_pin["direction"] == "OUTPUT":
                    found.append((instance, pin))
        return found

    def signal_pins(name):
        return [(pin, entry) for pin, entry in macros[components[name]["master"]]["pins"].items()
                if entry["use"] not in ("POWER", "GROUND")]

    # Tie-off of every spare input, and the flop clocks on the clk tree
    tie_nets = {}
    for name, group in spares.items():
        if function_of(components[name]["master"], scan_kind) in ("tie-high", "tie-low"):
            for pin, entry in signal_pins(name):
                net = net_of.get((name, pin))
                if net:
                    tie_nets[net] = group
    tied = 0
    clocks = 0
    for name, group in sorted(spares.items()):
        for pin, entry in signal_pins(name):
            if entry["direction"] != "INPUT":
                continue
            net = net_of.get((name, pin))
            if entry["use"] == "CLOCK":
                problem = clock_problem(net, tie_nets, net_of, drivers, components, signal_pins)
                if problem:
                    fail(f"clock, {name} {pin} {problem}")
                else:
                    clocks += 1
                continue
            if net is None:
                fail(f"tie-off, {name} {pin} is not connected")
                continue
            sources = drivers(net)
            if len(sources) != 1 or sources[0][0] == "PIN" or net not in tie_nets or spares.get(sources[0][0]) != group:
                source = " ".join(" ".join(each) for each in sources) or "nothing"
                fail(f"tie-off, {name} {pin} is on {net}, driven by {source}, not by a tie cell of {group}")
                continue
            tied += 1
    say(f"tie-off: {tied} spare inputs on their own group's tie cells, {clocks} flop clocks on the clk tree")

    # Open outputs, and tie nets that stay in their group
    open_outputs = 0
    for name, group in sorted(spares.items()):
        if function_of(components[name]["master"], scan_kind) in ("tie-high", "tie-low"):
            continue
        for pin, entry in signal_pins(name):
            if entry["direction"] != "OUTPUT":
                continue
            net = net_of.get((name, pin))
            if net and len(nets[net]) > 1:
                fail(f"open outputs, {name} {pin} is on {net} with {count(len(nets[net]) - 1, 'other pin')}")
            else:
                open_outputs += 1
    for net, group in sorted(tie_nets.items()):
        strangers = [f"{instance} {pin}" for instance, pin in nets[net] if spares.get(instance) != group]
        if strangers:
            fail(f"tie net load, {net} of {group} reaches {count(len(strangers), 'pin')} outside it, {strangers[0]}")
    say(f"open outputs: {open_outputs} spare outputs open, {len(tie_nets)} tie nets")

    # Scan chains
    on_chains = sorted(name for name in chained if name in spares or SPARE_NAME.match(name))
    for name in on_chains[:5]:
        fail(f"on a scan chain, {name} is on chain {chained[name]}")
    lengths = [len(chains[chain]) for chain in sorted(chains)]
    say(f"chains: {len(chains)} of {min(lengths)} to {max(lengths)} flops, {len(on_chains)} spares on them")
    if len(chains) != CHAINS:
        fail(f"chain count, {len(chains)} chains, not {CHAINS}")
    if max(lengths) - min(lengths) > CHAIN_SPREAD:
        fail(f"chain lengths, {min(lengths)} to {max(lengths)} flops, more than {CHAIN_SPREAD} apart")

    # Spares as an earlier stage placed them
    if options.against:
        if not os.path.isfile(options.against):
            fail(f"unchanged, no table {options.against}")
        else:
            with open(options.against) as handle:
                earlier = {line.split(",")[0]: line.strip() for line in handle if line.startswith("spare_")}
            now = {name: f"{name},{components[name]['master']},{group},{components[name]['x'] / units:.3f},"
                   f"{components[name]['y'] / units:.3f}" for name, group in spares.items()}
            changed = sorted(name for name in set(earlier) | set(now) if earlier.get(name) != now.get(name))
            say(f"unchanged: {len(now) - len(changed)} of {len(earlier)} spares as in {options.against}")
            if changed or not earlier:
                fail(f"unchanged, {count(len(changed), 'spare')} added, removed, moved or resized since "
                     f"{options.against}, such as {', '.join(changed[:3])}")

    # Table of the spares, written only for a passing design
    if failures:
        if os.path.exists(options.table):
            os.remove(options.table)
        names = sorted({text.split(",")[0] for text in failures})
        say(f"FAIL in {count(len(names), 'check')} ({', '.join(names)}), {count(len(failures), 'problem')}, no table written")
        sys.exit(1)
    os.makedirs(os.path.dirname(options.table) or ".", exist_ok=True)
    with open(options.table, "w") as handle:
        handle.write("instance,kind,group,x_um,y_um\n")
        for name, group in sorted(spares.items()):
            entry = components[name]
            handle.write(f"{name},{entry['master']},{group},{entry['x'] / units:.3f},{entry['y'] / units:.3f}\n")
    say(f"wrote {options.table}")
    say(f"PASS {len(groups)} groups, {len(spares)} cells, coverage {worst:.2f} um, area {share:.2f}%, "
        f"Vt {main_vt}, chains {min(lengths)} to {max(lengths)} flops")


# Follow a spare flop's clock back through single-input cells to the clk port
def clock_problem(net, tie_nets, net_of, drivers, components, signal_pins):
    if net is None:
        return "is not connected"
    if net in tie_nets:
        return f"is on the tie net {net}"
    seen = set()
    while net not in seen:
        seen.add(net)
        sources = drivers(net)
        if len(sources) != 1:
            return f"net {net} has {count(len(sources), 'driver')}"
        instance, pin = sources[0]
        if instance == "PIN":
            return None if pin == "clk" else f"reaches the port {pin}, not clk"
        inputs = [name for name, entry in signal_pins(instance) if entry["direction"] == "INPUT"]
        if len(inputs) != 1:
            return f"passes {instance} ({components[instance]['master']}), which is no buffer or inverter"
        net = net_of.get((instance, inputs[0]))
        if net is None:
            return f"reaches {instance} {inputs[0]}, which is not connected"
    return f"runs in a loop through {net}"


if __name__ == "__main__":
    main()
