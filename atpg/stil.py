#!/usr/bin/env python3
"""STIL writer for the stuck-at patterns"""

import argparse
import os
import sys

SPECIAL_INPUTS = ("clk", "reg_clk", "test_mode", "scan_en")
CLOCKS = ("clk", "reg_clk")
CHAIN_TEST_DATA = "0011"
PAD_BIT = "0"
WAVEFORM_TABLE = "_default_WFT_"


def fail(message):
    print(f"stil: FAIL, {message}")
    sys.exit(1)


def quoted(name):
    return f'"{name}"'


def group_expression(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


# Read the engine's pattern file
def read_patterns(path):
    data = {"inputs": None, "outputs": None, "chains": {}, "cells": {}, "patterns": []}
    pattern = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            key = words[0]
            if key in ("inputs", "outputs"):
                names = words[2:]
                if int(words[1]) != len(names):
                    fail(f"{where}: {key} gives {words[1]} names and lists {len(names)}")
                data[key] = names
            elif key == "chain":
                data["chains"][int(words[1])] = {"length": int(words[2]), "scan_in": words[3], "scan_out": words[4]}
            elif key == "cells":
                data["cells"][int(words[1])] = words[2:]
            elif key == "pattern":
                if pattern is not None:
                    fail(f"{where}: pattern {words[1]} starts before pattern {pattern['index']} ends")
                pattern = {"index": int(words[1]), "load": {}, "unload": {}, "pi": None, "po": None}
            elif key in ("load", "unload"):
                pattern[key][int(words[1])] = words[2] if len(words) > 2 else ""
            elif key in ("pi", "po"):
                pattern[key] = words[1] if len(words) > 1 else ""
            elif key == "end":
                data["patterns"].append(pattern)
                pattern = None
            else:
                fail(f"{where}: unknown line '{key}'")
    if pattern is not None:
        fail(f"{path}: pattern {pattern['index']} has no end")
    return data


# Read the chain file: flops and lockup latches in order from scan_in
def read_chain_file(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = {"scan_in": words[2], "scan_out": words[3], "length": int(words[5]), "cells": [], "clocks": set(),
                           "lockups": []}
                chains[int(words[1])] = current
            elif words[0] == "lockup":
                current["lockups"].append(words[1])
                current["clocks"].add(words[2])
            else:
                if int(words[0]) != len(current["cells"]) + 1:
                    fail(f"{path}: flop {words[0]} of chain {len(chains) - 1} is out of order")
                current["cells"].append(words[1])
                current["clocks"].add(words[2])
    return chains


# Check the pattern file against the chain file and itself
def check(data, chain_file):
    if data["inputs"] is None or data["outputs"] is None:
        fail("the pattern file gives no inputs or outputs line")
    for name in SPECIAL_INPUTS:
        if name in data["inputs"]:
            fail(f"{name} is listed among the forced inputs")
    for name in data["inputs"] + data["outputs"]:
        if '"' in name or any(character.isspace() for character in name):
            fail(f"signal name {name} cannot be written")
    if sorted(data["chains"]) != sorted(chain_file) or sorted(data["cells"]) != sorted(chain_file):
        fail(f"the pattern file has chains {sorted(data['chains'])}, the chain file {sorted(chain_file)}")
    for index, chain in chain_file.items():
        given = data["chains"][index]
        if given["length"] != chain["length"] or given["length"] != len(chain["cells"]):
            fail(f"chain {index}: length {given['length']} in the pattern file, {chain['length']} in the chain file")
        if (given["scan_in"], given["scan_out"]) != (chain["scan_in"], chain["scan_out"]):
            fail(f"chain {index}: ports {given['scan_in']} {given['scan_out']} differ from the chain file")
        if data["cells"][index] != chain["cells"]:
            first = next(position for position, pair in enumerate(zip(data["cells"][index], chain["cells"]))
                         if pair[0] != pair[1]) if len(data["cells"][index]) == len(chain["cells"]) else "count"
            fail(f"chain {index}: the cells differ from the chain file (at {first})")
        if chain["scan_in"] not in data["inputs"] or chain["scan_out"] not in data["outputs"]:
            fail(f"chain {index}: {chain['scan_in']} or {chain['scan_out']} is not a forced input or measured output")
    if not data["patterns"]:
        fail("the pattern file holds no pattern")
    for order, pattern in enumerate(data["patterns"]):
        where = f"pattern {pattern['index']}"
        if pattern["index"] != order:
            fail(f"{where} stands at position {order}")
        if len(pattern["pi"] or "") != len(data["inputs"]) or set(pattern["pi"]) - set("01"):
            fail(f"{where}: pi must be {len(data['inputs'])} characters of 0 and 1")
        if len(pattern["po"] or "") != len(data["outputs"]) or set(pattern["po"]) - set("01X"):
            fail(f"{where}: po must be {len(data['outputs'])} characters of 0, 1 and X")
        for index, chain in chain_file.items():
            load = pattern["load"].get(index)
            unload = pattern["unload"].get(index)
            if load is None or len(load) != chain["length"] or set(load) - set("01"):
                fail(f"{where}: load of chain {index} must be {chain['length']} characters of 0 and 1")
            if unload is None or len(unload) != chain["length"] or set(unload) - set("01X"):
                fail(f"{where}: unload of chain {index} must be {chain['length']} characters of 0, 1 and X")


def flip(bit, inverted):
    return bit if not inverted else ("1" if bit == "0" else "0")


# Turn flop values into scan-in data, first character first shifted
# Each flop's QN drives the next flop's SI, so the value entering flop i has passed i inversions. A chain shorter
# than the longest takes pad bits first, which leave through scan_out before its own data arrive.
def scan_in_data(values, cycles):
    length = len(values)
    data = []
    for cycle in range(cycles):
        position = cycles - 1 - cycle
        data.append(PAD_BIT if position >= length else flip(values[position], position % 2 == 1))
    return "".join(data)


# Turn captured flop values into expected scan-out data, first character first strobed
# Flop i reaches scan_out through the length - i inversions of the flops behind it, its own included.
def scan_out_data(values, cycles):
    length = len(values)
    data = []
    for cycle in range(cycles):
        position = length - 1 - cycle
        if position < 0 or values[position] == "X":
            data.append("X")
        else:
            data.append("H" if flip(values[position], (length - position) % 2 == 1) == "1" else "L")
    return "".join(data)


# Values that the chain test leaves in the flops
def chain_test_values(length, cycles):
    shifted = "".join(CHAIN_TEST_DATA[cycle % len(CHAIN_TEST_DATA)] for cycle in range(cycles))
    return shifted, "".join(flip(shifted[cycles - 1 - position], position % 2 == 1) for position in range(length))


def strobe_codes(bits):
    return "".join({"0": "L", "1": "H", "X": "X"}[bit] for bit in bits)


def write_stil(data, chain_file, out, source_name):
    inputs = data["inputs"]
    outputs = data["outputs"]
    chain_ids = sorted(chain_file)
    scan_ins = [chain_file[index]["scan_in"] for index in chain_ids]
    scan_outs = [chain_file[index]["scan_out"] for index in chain_ids]
    cycles = max(chain["length"] for chain in chain_file.values())
    patterns = data["patterns"]
    write = out.write

    write("STIL 1.0;\n\n")
    write("Header {\n")
    write('  Title "xcor stuck-at patterns";\n')
    write(f'  Source "{source_name}";\n')
    write("}\n\n")

    # Signals
    write("Signals {\n")
    for name in CLOCKS + ("test_mode", "scan_en"):
        write(f"  {quoted(name)} In;\n")
    for name in inputs:
        write(f"  {quoted(name)} In" + (" { ScanIn; }\n" if name in scan_ins else ";\n"))
    for name in outputs:
        write(f"  {quoted(name)} Out" + (" { ScanOut; }\n" if name in scan_outs else ";\n"))
    write("}\n\n")

    write("SignalGroups {\n")
    write(f'  "_clocks" = {group_expression(CLOCKS)};\n')
    write(f'  "_pi" = {group_expression(inputs)};\n')
    write(f'  "_po" = {group_expression(outputs)};\n')
    write(f'  "_in" = {group_expression(("test_mode", "scan_en") + tuple(inputs))};\n')
    write(f'  "_si" = {group_expression(scan_ins)};\n')
    write(f'  "_so" = {group_expression(scan_outs)};\n')
    write("}\n\n")

    # Scan chains, with an inversion behind every flop
    write("ScanStructures {\n")
    for index in chain_ids:
        chain = chain_file[index]
        clocks = [clock for clock in CLOCKS if clock in chain["clocks"]]
        write(f'  ScanChain "chain{index}" {{\n')
        write(f"    ScanLength {chain['length']};\n")
        write(f"    ScanIn {quoted(chain['scan_in'])};\n")
        write(f"    ScanOut {quoted(chain['scan_out'])};\n")
        write('    ScanEnable "scan_en";\n')
        write(f"    ScanMasterClock {group_expression(clocks)};\n")
        write(f"    ScanInversion {chain['length'] % 2};\n")
        write("    ScanCells\n")
        for cell in chain["cells"]:
            write(f"      {quoted(cell)} !\n")
        write("    ;\n")
        write("  }\n")
    write("}\n\n")

    # One tester cycle: drive at 0 ns, strobe at 1.5 ns, clock pulse from 2 to 3 ns
    write("Timing {\n")
    write(f"  WaveformTable {quoted(WAVEFORM_TABLE)} {{\n")
    write("    Period '4ns';\n")
    write("    Waveforms {\n")
    write("      \"_in\" { 01 { '0ns' D/U; } }\n")
    write("      \"_clocks\" { 0 { '0ns' D; } P { '0ns' D; '2ns' U; '3ns' D; } }\n")
    write("      \"_po\" { LHX { '0ns' X; '1.5ns' L/H/X; } }\n")
    write("    }\n")
    write("  }\n")
    write("}\n\n")

    write('PatternBurst "_burst_" {\n  PatList { "_pattern_"; }\n}\n\n')
    write('PatternExec {\n  PatternBurst "_burst_";\n}\n\n')

    # Shift and capture
    scan_count = len(chain_ids)
    write("Procedures {\n")
    write('  "load_unload" {\n')
    write(f"    W {quoted(WAVEFORM_TABLE)};\n")
    write(f'    C {{ "scan_en"=1; "_clocks"=00; "_po"=\\r{len(outputs)} X; }}\n')
    write(f'    Shift {{ V {{ "_si"={"#" * scan_count}; "_so"={"#" * scan_count}; "_clocks"=PP; }} }}\n')
    write("  }\n")
    write('  "capture" {\n')
    write(f"    W {quoted(WAVEFORM_TABLE)};\n")
    write(f'    "force_pi": V {{ "_pi"={"#" * len(inputs)}; "scan_en"=0; "_clocks"=00; "_po"=\\r{len(outputs)} X; }}\n')
    write(f'    "measure_po": V {{ "_po"={"#" * len(outputs)}; }}\n')
    write(f'    "pulse": V {{ "_clocks"=PP; "_po"=\\r{len(outputs)} X; }}\n')
    write("  }\n")
    write("}\n\n")

    write("MacroDefs {\n")
    write('  "test_setup" {\n')
    write(f"    W {quoted(WAVEFORM_TABLE)};\n")
    write(f'    V {{ "test_mode"=1; "scan_en"=0; "_clocks"=00; "_pi"=\\r{len(inputs)} 0; "_po"=\\r{len(outputs)} X; }}\n')
    write("  }\n")
    write("}\n\n")

    def call(label, loads, unloads):
        write(f'  "{label}": Call "load_unload" {{\n')
        for index, name in zip(chain_ids, scan_outs):
            write(f"    {quoted(name)}={unloads[index] if unloads else 'X' * cycles};\n")
        for index, name in zip(chain_ids, scan_ins):
            write(f"    {quoted(name)}={loads[index] if loads else PAD_BIT * cycles};\n")
        write("  }\n")

    write('Pattern "_pattern_" {\n')
    write(f"  W {quoted(WAVEFORM_TABLE)};\n")
    write('  "precondition": Macro "test_setup";\n')

    # Chain test: shift 0011 in and out again
    chain_test_in = {}
    chain_test_out = {}
    for index in chain_ids:
        shifted, values = chain_test_values(chain_file[index]["length"], cycles)
        chain_test_in[index] = shifted
        chain_test_out[index] = scan_out_data(values, cycles)
    call("chain_test", chain_test_in, None)

    # Patterns, each unload overlapped with the next load
    previous = chain_test_out
    for pattern in patterns:
        loads = {index: scan_in_data(pattern["load"][index], cycles) for index in chain_ids}
        call(f"pattern {pattern['index']}", loads, previous)
        write('  Call "capture" {\n')
        write(f'    "_pi"={pattern["pi"]};\n')
        write(f'    "_po"={strobe_codes(pattern["po"])};\n')
        write("  }\n")
        previous = {index: scan_out_data(pattern["unload"][index], cycles) for index in chain_ids}
    call(f"end {patterns[-1]['index']} unload", None, previous)
    write("}\n")
    return len(patterns), cycles


def main():
    parser = argparse.ArgumentParser(description="Write the stuck-at patterns as STIL")
    parser.add_argument("--patterns", required=True, help="the engine's patterns.txt")
    parser.add_argument("--chains", required=True, help="the scan chain file")
    parser.add_argument("--out", required=True, help="the STIL file to write")
    arguments = parser.parse_args()

    print(f"stil: reading {arguments.patterns} and {arguments.chains}")
    data = read_patterns(arguments.patterns)
    chain_file = read_chain_file(arguments.chains)
    check(data, chain_file)

    # Write beside the target, then rename, so that a failed run leaves no partial file
    temporary = arguments.out + ".part"
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(temporary, "w", newline="\n") as out:
        count, cycles = write_stil(data, chain_file, out, os.path.basename(arguments.patterns))
    os.replace(temporary, arguments.out)
    size = os.path.getsize(arguments.out)
    print(f"stil: {count} patterns and the chain test, {len(chain_file)} chains of {cycles} shift cycles, "
          f"{size / 1e6:.1f} MB written to {arguments.out}")


if __name__ == "__main__":
    main()
