#!/usr/bin/env python3
"""Scan shift simulation: a final netlist with two scan inputs swapped"""

# Run from the project root after make final-netlist:
#   python3 tests/cases/bad_scan_swap.py [FINAL_NETLIST [CHAIN_REPORT [BAD_NETLIST]]]
#   make scan-sim SCAN_NETLIST=build/sim/xcor_bad_scan.v    (must fail)

import re
import sys

source = sys.argv[1] if len(sys.argv) > 1 else "build/flow/xcor_final.v"
report = sys.argv[2] if len(sys.argv) > 2 else "build/flow/scan_chains.txt"
target = sys.argv[3] if len(sys.argv) > 3 else "build/sim/xcor_bad_scan.v"

# Pick flop 100 of chain 4 and flop 400 of chain 11 from the stitch report
chains = {}
with open(report) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "chain" and fields[2] != "lockup":
            chains.setdefault(int(fields[1]), []).append(fields[2].replace("\\", ""))
picked = [chains[4][100], chains[11][400]]

with open(source) as handle:
    text = handle.read()

# Find the scan input connection of each flop
connections = []
for name in picked:
    written = name if re.fullmatch(r"\w+", name) else "\\" + name
    match = re.search(r"^ SDFH\w+ " + re.escape(written) + r"\s+\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"bad case: no scan flop {name} in {source}")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    connections.append((match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)))

# Swap the two nets, the later one first so that the earlier offsets hold
(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(connections)
bad = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]

with open(target, "w") as handle:
    handle.write(bad)
print(f"bad case: scan inputs of {picked[0]} (chain 4) and {picked[1]} (chain 11) swapped")
print(f"bad case: wrote {target}")
