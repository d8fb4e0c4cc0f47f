#!/usr/bin/env python3
"""Scan chain file: a final netlist with one flop taken off its chain"""

# Run from the project root after make final-netlist:
#   python3 tests/cases/bad_scan_chain.py [FINAL_NETLIST [CHAIN_REPORT [BAD_NETLIST]]]
#   make scan-chain-file CHAIN_NETLIST=build/tests/xcor_bad_chain.v    (must fail)

import os
import re
import sys

source = sys.argv[1] if len(sys.argv) > 1 else "build/flow/xcor_final.v"
report = sys.argv[2] if len(sys.argv) > 2 else "build/flow/scan_chains.txt"
target = sys.argv[3] if len(sys.argv) > 3 else "build/tests/xcor_bad_chain.v"

# Pick flops 200 and 201 of chain 7 from the stitch report
chain = []
with open(report) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "chain" and fields[1] == "7":
            chain.append(fields[2].replace("\\", ""))
dropped, next_flop = chain[199], chain[200]

with open(source) as handle:
    text = handle.read()


# Find the span of a flop's scan input net
def scan_input(name):
    written = name if re.fullmatch(r"\w+", name) else "\\" + name
    match = re.search(r"^ SDFH\w+ " + re.escape(written) + r"\s+\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"bad case: no scan flop {name} in {source}")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)


# Tie the dropped flop's scan input low and give its net to the next flop
first = scan_input(dropped)
second = scan_input(next_flop)
edits = sorted([(first[0], first[1], "1'b0"), (second[0], second[1], first[2])], reverse=True)
for start, end, net in edits:
    text = text[:start] + net + text[end:]

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
with open(target, "w") as handle:
    handle.write(text)
print(f"bad case: {dropped} taken off chain 7, {next_flop} now follows flop 199")
print(f"bad case: wrote {target}")
