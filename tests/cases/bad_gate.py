#!/usr/bin/env python3
"""Equivalence check: a placed netlist with one gate changed"""

# Run from the project root after make placed-netlist:
#   python3 tests/cases/bad_gate.py [PLACED_NETLIST [BAD_NETLIST]]
#   make equiv EQUIV_NETLIST=build/equiv/xcor_bad_gate.v    (must fail)

import re
import sys

source = sys.argv[1] if len(sys.argv) > 1 else "build/flow/xcor_placed.v"
target = sys.argv[2] if len(sys.argv) > 2 else "build/equiv/xcor_bad_gate.v"

with open(source) as handle:
    text = handle.read()

# Turn the first XOR gate into an XNOR of the same size and Vt
gate = re.search(r"^(\s*)XOR2(x\d+_ASAP7_75t_\w+)\s+(\S+)", text, re.M)
if not gate:
    sys.exit(f"bad case: no XOR2 gate in {source}")
indent, cell, name = gate.groups()
bad = text[:gate.start()] + f"{indent}XNOR2{cell} {name}" + text[gate.end():]

with open(target, "w") as handle:
    handle.write(bad)
print(f"bad case: {name} changed from XOR2{cell} to XNOR2{cell}")
print(f"bad case: wrote {target}")
