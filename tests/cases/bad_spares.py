#!/usr/bin/env python3
"""Spare cell check: a DEF with one spare group damaged"""

# Run from the project root on a placed or final DEF:
#   python3 tests/cases/bad_spares.py MODE DEF [--out BAD_DEF] [--chains REPORT --chains-out BAD_REPORT]
#   python3 scripts/check_spares.py BAD_DEF BAD_REPORT TABLE    (must fail with the line of --says MODE)
# Without --out the DEF is damaged in place, as in a fault run.

import argparse
import os
import re
import sys

# Modes and the line that the check must print for each
SAYS = {
    "unfixed": "spares: FAIL status",
    "moved": "spares: FAIL group rows",
    "output": "spares: FAIL open outputs",
    "untied": "spares: FAIL tie-off",
    "crosstied": "spares: FAIL tie-off",
    "missing": "spares: FAIL group content",
    "chain": "spares: FAIL on a scan chain",
    "clock": "spares: FAIL clock",
}

parser = argparse.ArgumentParser(description="Damage one spare group of a DEF")
parser.add_argument("mode", choices=sorted(SAYS))
parser.add_argument("def_file", metavar="DEF", nargs="?")
parser.add_argument("--out", help="damaged DEF (default: DEF itself)")
parser.add_argument("--group", default="g10", help="damaged group (default g10)")
parser.add_argument("--chains", help="scan chain report, needed by the chain mode")
parser.add_argument("--chains-out", help="damaged chain report (default: the report itself)")
parser.add_argument("--says", action="store_true", help="print the line that the check must print, and stop")
options = parser.parse_args()

if options.says:
    print(SAYS[options.mode])
    sys.exit(0)
if not options.def_file:
    parser.error("DEF is needed")
target = options.out or options.def_file
prefix = f"spare_{options.group}_"

with open(options.def_file) as handle:
    text = handle.read()
print(f"bad case: read {options.def_file}")


def pin_pattern(instance, pin):
    return re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s?")


# Take a pin off its net, and return the net's name
def take_pin(instance, pin):
    global text
    match = pin_pattern(instance, pin).search(text)
    if not match:
        sys.exit(f"bad case: no pin {instance} {pin} in {options.def_file}")
    end = match.start()
    while True:
        start = text.rfind("\n", 0, end) + 1
        line = text[start:end].lstrip()
        if line.startswith("- "):
            net = line.split()[1]
            break
        end = start - 1
    text = text[:match.start()] + text[match.end():]
    return net


# Put a pin on a net, next to its name
def put_pin(net, instance, pin):
    global text
    match = re.search(r"^(\s*- " + re.escape(net) + r")(\s)", text, re.M)
    if not match:
        sys.exit(f"bad case: no net {net} in {options.def_file}")
    text = text[:match.end(1)] + f" ( {instance} {pin} )" + text[match.end(1):]


def component(name):
    match = re.search(r"^(\s*- " + re.escape(name) + r" .*;)[ \t]*\n", text, re.M)
    if not match:
        sys.exit(f"bad case: no spare {name} in {options.def_file}")
    return match


def count_section(section, change):
    global text
    text = re.sub(r"^" + section + r" (\d+) ;", lambda found: f"{section} {int(found.group(1)) + change} ;",
                  text, count=1, flags=re.M)


mode = options.mode

# Leave a spare placed but no longer fixed
if mode == "unfixed":
    name = prefix + "xor0"
    match = component(name)
    line = match.group(1).replace("+ FIXED", "+ PLACED")
    text = text[:match.start(1)] + line + text[match.end(1):]
    print(f"bad case: {name} set PLACED")

# Move a spare 30 um towards the middle of the die, still fixed
elif mode == "moved":
    name = prefix + "xor0"
    match = component(name)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die_width = int(re.search(r"^DIEAREA \( \S+ \S+ \) \( (\S+) ", text, re.M).group(1))
    place = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \)", match.group(1))
    x = int(place.group(1))
    moved = x + 30 * units if x < die_width / 2 else x - 30 * units
    line = match.group(1)[:place.start(1)] + str(moved) + match.group(1)[place.end(1):]
    text = text[:match.start(1)] + line + text[match.end(1):]
    print(f"bad case: {name} moved from x {x / units} to {moved / units} um")

# Wire a spare output to a logic net
elif mode == "output":
    name = prefix + "inv0"
    nets_start = re.search(r"^NETS \d+ ;", text, re.M).end()
    for match in re.finditer(r"^\s*- (\S+) ((?:\( \S+ \S+ \) ?){2,})", text[nets_start:], re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        if all(instance not in ("PIN", "*") and not instance.startswith("spare_") and pin != "CLK"
               for instance, pin in pins):
            logic_net = match.group(1)
            break
    else:
        sys.exit("bad case: no logic net found")
    put_pin(logic_net, name, "Y")
    print(f"bad case: {name} Y wired to the logic net {logic_net}")

# Leave a spare input unconnected
elif mode == "untied":
    name = prefix + "nand0"
    net = take_pin(name, "B")
    print(f"bad case: {name} B taken off {net}")

# Tie a spare input to the tie cell of the next group
elif mode == "crosstied":
    name = prefix + "nand0"
    net = take_pin(name, "B")
    number = int(options.group[1:]) + 1
    other = re.sub(r"spare_g\d+_", f"spare_g{number:02d}_", net)
    put_pin(other, name, "B")
    print(f"bad case: {name} B moved from {net} to {other}")

# Remove one NOR of a group
elif mode == "missing":
    name = prefix + "nor1"
    match = component(name)
    text = text[:match.start()] + text[match.end():]
    count_section("COMPONENTS", -1)
    text, pins = re.subn(r"\(\s*" + re.escape(name) + r"\s+\S+\s*\)\s?", "", text)
    print(f"bad case: {name} removed with {pins} pins")

# Clock a spare flop from its group's tie-low net
elif mode == "clock":
    name = prefix + "flop0"
    net = take_pin(name, "CLK")
    put_pin(prefix + "low", name, "CLK")
    print(f"bad case: {name} CLK moved from {net} to {prefix}low")

# Stitch a spare flop into chain 3 ahead of its flop 100
elif mode == "chain":
    if not options.chains:
        sys.exit("bad case: the chain mode needs --chains")
    name = prefix + "flop0"
    with open(options.chains) as handle:
        report = handle.readlines()
    flops = [(index, line.split()[2]) for index, line in enumerate(report)
             if line.startswith("chain 3 ") and len(line.split()) == 4]
    index, flop = flops[99]
    clock = report[index].split()[3]
    scan_net = take_pin(flop, "SI")
    tie_net = take_pin(name, "SI")
    put_pin(scan_net, name, "SI")
    link = prefix + "chain"
    end = re.search(r"^END NETS", text, re.M).start()
    text = text[:end] + f"    - {link} ( {name} QN ) ( {flop} SI ) + USE SIGNAL ;\n" + text[end:]
    count_section("NETS", 1)
    report.insert(index, f"chain 3 {name} {clock}\n")
    chains_target = options.chains_out or options.chains
    os.makedirs(os.path.dirname(chains_target) or ".", exist_ok=True)
    with open(chains_target, "w") as handle:
        handle.writelines(report)
    print(f"bad case: {name} SI moved from {tie_net} to {scan_net}, its QN drives {flop} SI")
    print(f"bad case: wrote {chains_target} with {name} ahead of flop 100 of chain 3")

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
with open(target, "w") as handle:
    handle.write(text)
print(f"bad case: wrote {target}, the check must print '{SAYS[mode]}'")
