#!/usr/bin/env python3
"""Stuck-at patterns: a STIL file with one expected scan-out bit flipped"""

# Run from the project root after make atpg-stil:
#   python3 tests/cases/bad_atpg_expect.py [STIL [BAD_STIL]]
#   make atpg-sim CHECK_ONLY=1 ATPG_STIL=build/tests/xcor_bad_expect.stil ATPG_SIM_BUILD=build/tests/atpg_bad    (must fail)

import os
import re
import sys

source = sys.argv[1] if len(sys.argv) > 1 else "build/atpg_sim/xcor.stil"
target = sys.argv[2] if len(sys.argv) > 2 else "build/tests/xcor_bad_expect.stil"

with open(source) as handle:
    lines = handle.readlines()

# Find the middle pattern and the scan call that unloads it
labels = [int(match.group(1)) for match in (re.match(r'\s*"pattern (\d+)": Call', line) for line in lines) if match]
if not labels:
    sys.exit(f"bad case: no 'pattern N' call in {source}")
middle = labels[len(labels) // 2]
unloading = (f'"pattern {middle + 1}": Call', f'"end {middle} unload": Call')
start = next((number for number, line in enumerate(lines) if line.lstrip().startswith(unloading)), None)
if start is None:
    sys.exit(f"bad case: no call unloads pattern {middle} in {source}")

# Flip the first compared bit of the first scan output in that call
# The first strobe of an unload shows the last cell of the chain, which every load method of the check compares.
for number in range(start + 1, len(lines)):
    match = re.match(r'(\s*"(scan_out\[\d+\])"=)([^;]*);', lines[number])
    if lines[number].strip() == "}":
        break
    if not match:
        continue
    data = match.group(3)
    cycle = next((index for index, code in enumerate(data) if code in "HL"), None)
    if cycle is None:
        continue
    flipped = data[:cycle] + ("L" if data[cycle] == "H" else "H") + data[cycle + 1:]
    lines[number] = f"{match.group(1)}{flipped};\n"
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"bad case: pattern {middle}, {match.group(2)} shift cycle {cycle} of its unload, expected "
          f"{data[cycle]} turned to {flipped[cycle]}")
    print(f"bad case: wrote {target}")
    sys.exit(0)
sys.exit(f"bad case: the unload of pattern {middle} compares no scan-out bit")
