#!/usr/bin/env python3
"""Memory test simulation: final netlists with a broken memory test"""

# Run from the project root after make final-netlist, each case must fail:
#   python3 tests/cases/bad_mbist.py enable [FINAL_NETLIST [BAD_NETLIST]]
#   make mbist-sim MBIST_NETLIST=build/sim/xcor_bad_mbist_enable.v
#   python3 tests/cases/bad_mbist.py compare
#   make mbist-fault-exch MBIST_NETLIST=build/sim/xcor_bad_mbist_compare.v
#   python3 tests/cases/bad_mbist.py status
#   make mbist-sim MBIST_NETLIST=build/sim/xcor_bad_mbist_status.v
#
# enable: u_psn_mem2 takes the write enable of u_exch_mem0, so nine macros write at once.
# compare: the compare flop of u_exch_mem5 takes a constant 0, so its faults go unseen.
# status: BIST_FAIL bit 5 takes its own output in place of its reset, so it stays unknown.

import re
import sys

cases = ("enable", "compare", "status")
if len(sys.argv) < 2 or sys.argv[1] not in cases:
    sys.exit(f"usage: bad_mbist.py {'|'.join(cases)} [FINAL_NETLIST [BAD_NETLIST]]")
case = sys.argv[1]
source = sys.argv[2] if len(sys.argv) > 2 else "build/flow/xcor_final.v"
target = sys.argv[3] if len(sys.argv) > 3 else f"build/sim/xcor_bad_mbist_{case}.v"

with open(source) as handle:
    text = handle.read()


def instance(master, name):
    match = re.search(r"^ " + master + r" " + re.escape("\\" + name) + r"\s+\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"bad case: no instance {name} in {source}")
    return match


def pin(match, name):
    found = re.search(r"\." + name + r"\(([^()]*)\)", match.group(1))
    if not found:
        sys.exit(f"bad case: no pin {name} on {match.group(0).split()[1]}")
    return match.start(1) + found.start(1), match.start(1) + found.end(1), found.group(1)


# Pick the net that replaces the pin
if case == "enable":
    donor = pin(instance("fakeregfile_128x64", "u_exch_mem0.u_sram.u_macro"), "wen_in")[2]
    victim = instance("fakeregfile_128x64", "u_psn_mem2.u_sram.u_macro")
    start, end, old = pin(victim, "wen_in")
    what = f"u_psn_mem2 wen_in takes {donor} of u_exch_mem0 in place of {old}"
elif case == "compare":
    tie = re.search(r"^ TIELOx\w+ \S+ \(\.L\(([^()]*)\)\);", text, re.M)
    if not tie:
        sys.exit(f"bad case: no tie-low cell in {source}")
    donor = tie.group(1)
    victim = instance(r"SDFH\w+", "u_exch_mem5.fail$_DFF_P_")
    start, end, old = pin(victim, "D")
    what = f"u_exch_mem5.fail takes D from the tie-low net {donor} in place of {old}"
else:
    victim = instance(r"SDFH\w+", "u_mbist.bist_fail[5]$_DFF_P_")
    donor = pin(victim, "QN")[2]
    start, end, old = pin(victim, "D")
    what = f"u_mbist.bist_fail[5] takes D from its own QN ({donor}) in place of {old}"

with open(target, "w") as handle:
    handle.write(text[:start] + donor + text[end:])
print(f"bad case: {what}")
print(f"bad case: wrote {target}")
