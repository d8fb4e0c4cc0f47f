#!/usr/bin/env python3
"""Reset simulation: a final netlist in which s_axil_bvalid keeps no reset"""

# Run from the project root after make final-netlist:
#   python3 tests/cases/bad_reset_flop.py [FINAL_NETLIST [BAD_NETLIST]]
#   make reset-sim RESET_NETLIST=build/sim/xcor_bad_reset.v    (must fail)

import re
import sys

source = sys.argv[1] if len(sys.argv) > 1 else "build/flow/xcor_final.v"
target = sys.argv[2] if len(sys.argv) > 2 else "build/sim/xcor_bad_reset.v"
name = "u_regs.s_axil_bvalid$_DFFE_PP_"

with open(source) as handle:
    text = handle.read()

match = re.search(r"^ SDFH\w+ " + re.escape("\\" + name) + r"\s+\((.*?)\);", text, re.M | re.S)
if not match:
    sys.exit(f"bad case: no flop {name} in {source}")
pins = match.group(1)
data = re.search(r"\.D\(([^()]*)\)", pins)
output = re.search(r"\.QN\(([^()]*)\)", pins)

# Feed the flop its own output in place of the reset and enable logic
start = match.start(1) + data.start(1)
end = match.start(1) + data.end(1)
bad = text[:start] + output.group(1) + text[end:]

with open(target, "w") as handle:
    handle.write(bad)
print(f"bad case: {name} takes D from its own QN ({output.group(1)}) in place of {data.group(1)}")
print(f"bad case: wrote {target}")
