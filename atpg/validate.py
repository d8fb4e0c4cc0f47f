#!/usr/bin/env python3
"""Gate-level validation of the stuck-at patterns"""

import argparse
import collections
import concurrent.futures
import glob
import multiprocessing
import os
import random
import re
import shlex
import subprocess
import sys
import time

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<name>"[^"]*")
  | (?P<expression>'[^']*')
  | (?P<punct>[{};=:])
  | (?P<word>[^\s{};=:"']+)
""", re.S | re.X)

PATTERN_LABEL = re.compile(r"^pattern (\d+)$")
END_LABEL = re.compile(r"^end (\d+) unload$")
CHAIN_TEST_LABEL = "chain_test"
CHAIN_TAG = "chain"
LINE = re.compile(r"^atpg: ")


def fail(message):
    print(f"atpg: FAIL, {message}")
    sys.exit(1)


class StilError(Exception):
    pass


# STIL reading

class Statement:
    __slots__ = ("label", "words", "block")

    def __init__(self, label, words, block):
        self.label = label
        self.words = words
        self.block = block

    def keyword(self):
        return self.words[0][1] if self.words else None


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"cannot read STIL at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "line_comment", "block_comment", "annotation"):
            continue
        value = match.group()
        if kind in ("name", "expression"):
            value = value[1:-1]
        yield kind, value


def parse_block(stream, closing):
    statements = []
    words = []
    label = None
    for kind, value in stream:
        if kind == "punct" and value == ";":
            if words or label:
                statements.append(Statement(label, words, None))
            words, label = [], None
        elif kind == "punct" and value == "{":
            statements.append(Statement(label, words, parse_block(stream, True)))
            words, label = [], None
        elif kind == "punct" and value == "}":
            if not closing:
                raise StilError("unbalanced '}'")
            if words:
                raise StilError(f"statement {' '.join(word for _, word in words)} has no ';'")
            return statements
        elif kind == "punct" and value == ":" and len(words) == 1 and words[0][0] == "name" and label is None:
            label = words[0][1]
            words = []
        else:
            words.append((kind, value))
    if closing:
        raise StilError("the file ends inside a block")
    if words:
        raise StilError("the file ends inside a statement")
    return statements


def vector_data(words):
    """Join the words of a vector value, expanding \\rN repeats."""
    parts = []
    index = 0
    while index < len(words):
        text = words[index][1]
        if text.startswith("\\r"):
            if index + 1 >= len(words):
                raise StilError(f"repeat {text} has no data")
            parts.append(words[index + 1][1] * int(text[2:]))
            index += 2
        else:
            parts.append(text)
            index += 1
    return "".join(parts)


def assignments(block):
    result = []
    for statement in block:
        words = statement.words
        if len(words) < 2 or words[1] != ("punct", "="):
            raise StilError(f"expected an assignment, found {' '.join(word for _, word in words)}")
        result.append((words[0][1], vector_data(words[2:])))
    return result


def time_ns(text):
    match = re.fullmatch(r"\s*([0-9.]+)\s*(ns|ps)?\s*", text)
    if not match:
        raise StilError(f"time expression '{text}' is not a plain time")
    value = float(match.group(1))
    return value / 1000.0 if match.group(2) == "ps" else value


class Stil:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        top = parse_block(tokens(text), False)
        self.signals = collections.OrderedDict()
        self.groups = {}
        self.chains = []
        self.procedures = {}
        self.macros = {}
        self.pattern = None
        self.tables = {}
        for statement in top:
            keyword = statement.keyword()
            if keyword == "Signals":
                for entry in statement.block:
                    self.signals[entry.words[0][1]] = entry.words[1][1]
            elif keyword == "SignalGroups":
                for entry in statement.block:
                    members = [name.strip().strip('"') for name in entry.words[2][1].split("+")]
                    self.groups[entry.words[0][1]] = members
            elif keyword == "ScanStructures":
                for entry in statement.block:
                    self.chains.append(self.read_chain(entry))
            elif keyword == "Timing":
                for entry in statement.block:
                    if entry.keyword() == "WaveformTable":
                        self.tables[entry.words[1][1]] = self.read_table(entry.block)
            elif keyword == "Procedures":
                for entry in statement.block:
                    self.procedures[entry.words[0][1]] = entry.block
            elif keyword == "MacroDefs":
                for entry in statement.block:
                    self.macros[entry.words[0][1]] = entry.block
            elif keyword == "Pattern":
                if self.pattern is not None:
                    raise StilError("more than one Pattern block")
                self.pattern = statement.block
        if self.pattern is None:
            raise StilError("no Pattern block")
        for group, members in self.groups.items():
            for member in members:
                if member not in self.signals:
                    raise StilError(f"group {group} names unknown signal {member}")

    def members(self, name):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"unknown signal or group {name}")

    def read_chain(self, entry):
        chain = {"name": entry.words[1][1], "cells": [], "inversions": []}
        for item in entry.block:
            keyword = item.keyword()
            if keyword == "ScanLength":
                chain["length"] = int(item.words[1][1])
            elif keyword == "ScanIn":
                chain["scan_in"] = item.words[1][1]
            elif keyword == "ScanOut":
                chain["scan_out"] = item.words[1][1]
            elif keyword == "ScanInversion":
                chain["inversion"] = int(item.words[1][1])
            elif keyword == "ScanCells":
                # count the inversions ahead of each cell, and behind the last one
                pending = 0
                for kind, value in item.words[1:]:
                    if value == "!":
                        pending += 1
                    else:
                        chain["cells"].append(value)
                        chain["inversions"].append(pending)
                        pending = 0
                chain["tail"] = pending
        for key in ("length", "scan_in", "scan_out", "tail"):
            if key not in chain:
                raise StilError(f"chain {chain['name']} has no {key}")
        if chain["length"] != len(chain["cells"]):
            raise StilError(f"chain {chain['name']}: ScanLength {chain['length']} with {len(chain['cells'])} cells")
        total = sum(chain["inversions"]) + chain["tail"]
        if "inversion" in chain and chain["inversion"] != total % 2:
            raise StilError(f"chain {chain['name']}: ScanInversion {chain['inversion']} against {total} inversions")
        return chain

    def read_table(self, block):
        table = {"waveforms": {}}
        for item in block:
            keyword = item.keyword()
            if keyword == "Period":
                table["period"] = time_ns(item.words[1][1])
            elif keyword == "Waveforms":
                for entry in item.block:
                    for signal in self.members(entry.words[0][1]):
                        for shape in entry.block:
                            self.read_waveform(table["waveforms"].setdefault(signal, {}), shape)
        if "period" not in table:
            raise StilError("a waveform table has no period")
        return table

    @staticmethod
    def read_waveform(target, shape):
        codes = shape.words[0][1]
        columns = {code: [] for code in codes}
        for event in shape.block:
            when = time_ns(event.words[0][1])
            choices = event.words[1][1].split("/")
            if len(choices) == 1:
                choices = choices * len(codes)
            if len(choices) != len(codes):
                raise StilError(f"waveform {codes} has {len(choices)} events at {when} ns")
            for code, choice in zip(codes, choices):
                columns[code].append((when, choice))
        target.update(columns)


# Waveform shapes that the testbench plays

def classify(table):
    """Turn each signal's waveforms into drive and strobe codes, with the cycle's times."""
    times = {"period": table["period"]}
    shapes = {}

    def same(key, value, signal):
        if times.setdefault(key, value) != value:
            raise StilError(f"signal {signal}: {key} at {value} ns, other signals at {times[key]} ns")

    for signal, codes in table["waveforms"].items():
        shapes[signal] = {}
        for code, events in codes.items():
            kinds = [event for _, event in events]
            if kinds in (["D"], ["U"]) and events[0][0] == 0:
                shapes[signal][code] = ("drive", "0" if kinds == ["D"] else "1")
            elif kinds == ["D", "U", "D"] and events[0][0] == 0:
                same("rise", events[1][0], signal)
                same("fall", events[2][0], signal)
                shapes[signal][code] = ("drive", "P")
            elif len(kinds) == 2 and kinds[0] == "X" and kinds[1] in ("L", "H", "X"):
                if kinds[1] != "X":
                    same("strobe", events[1][0], signal)
                shapes[signal][code] = ("strobe", kinds[1])
            else:
                raise StilError(f"signal {signal}: waveform {code} {events} is not one the testbench plays")
    for key in ("strobe", "rise", "fall"):
        if key not in times:
            raise StilError(f"the waveform table gives no {key} time")
    if not 0 < times["strobe"] < times["rise"] < times["fall"] < times["period"]:
        raise StilError(f"the testbench needs strobe < rise < fall < period, got {times}")
    return shapes, times


# Interpretation into testbench streams

def hex_of(bits):
    """Hex text of a bit list, bit 0 last."""
    value = 0
    for bit in reversed(bits):
        value = (value << 1) | bit
    return format(value, "x")


class Stream:
    """One testbench vector file."""

    def __init__(self, path, layout):
        self.path = path
        self.handle = open(path, "w", newline="\n")
        self.layout = layout
        self.cycles = 0
        write = self.handle.write
        times = layout.times
        write(f"timing {round(times['period'] * 1000)} {round(times['strobe'] * 1000)} {round(times['rise'] * 1000)} "
              f"{round(times['fall'] * 1000)}\n")
        for index, name in enumerate(layout.inputs):
            write(f"input {index} {name}\n")
        for index, name in enumerate(layout.outputs):
            write(f"output {index} {name}\n")
        for index, name in enumerate(layout.cells):
            write(f"cell {index} {name}\n")
        write("begin\n")

    def write(self, text):
        self.handle.write(text)

    def close(self):
        self.handle.write("finish\n")
        self.handle.close()


class Layout:
    """Index order of inputs, outputs and scan cells in the testbench."""

    def __init__(self, stil, shapes, times):
        self.times = times
        self.chains = stil.chains
        scan_ins = [chain["scan_in"] for chain in stil.chains]
        scan_outs = [chain["scan_out"] for chain in stil.chains]
        inputs = [name for name, direction in stil.signals.items() if direction == "In"]
        outputs = [name for name, direction in stil.signals.items() if direction == "Out"]
        for name in scan_ins + scan_outs:
            if name not in stil.signals:
                raise StilError(f"scan port {name} is not a signal")
        self.inputs = scan_ins + [name for name in inputs if name not in scan_ins]
        self.outputs = scan_outs + [name for name in outputs if name not in scan_outs]
        self.input_index = {name: index for index, name in enumerate(self.inputs)}
        self.output_index = {name: index for index, name in enumerate(self.outputs)}
        self.cells = [cell for chain in stil.chains for cell in chain["cells"]]
        self.shapes = shapes
        for name in self.inputs + self.outputs:
            if name not in shapes:
                raise StilError(f"signal {name} has no waveform")
        self.parity_cache = {}
        self.table_cache = {}

    def parities(self, chain):
        """Masks with bit i set where cell i has an odd count of inversions ahead of it, and behind it."""
        name = chain["name"]
        if name not in self.parity_cache:
            ahead = behind = 0
            count = 0
            for position, inversions in enumerate(chain["inversions"]):
                count += inversions
                ahead |= (count % 2) << position
            count = chain["tail"]
            for position in range(chain["length"] - 1, -1, -1):
                behind |= (count % 2) << position
                count += chain["inversions"][position]
            self.parity_cache[name] = (ahead, behind)
        return self.parity_cache[name]

    def code_tables(self, chain):
        """Translations of waveform codes: scan-in code to level, scan-out code to high and to compared."""
        key = (chain["scan_in"], chain["scan_out"])
        if key not in self.table_cache:
            drives = self.shapes[chain["scan_in"]]
            strobes = self.shapes[chain["scan_out"]]
            levels = str.maketrans({code: shape[1] if shape[1] in "01" else "?" for code, shape in drives.items()})
            values = str.maketrans({code: "1" if shape[1] == "H" else "0" for code, shape in strobes.items()})
            masks = str.maketrans({code: "0" if shape[1] == "X" else "1" for code, shape in strobes.items()})
            self.table_cache[key] = (levels, values, masks)
        return self.table_cache[key]


class Interpreter:
    """Plays the Pattern block and writes what a window of it does as testbench lines."""

    def __init__(self, stil, layout, table):
        self.stil = stil
        self.layout = layout
        self.table = table
        self.width = len(layout.chains)
        self.level = [0] * len(layout.inputs)
        self.pulse = [0] * len(layout.inputs)
        self.value = [0] * len(layout.outputs)
        self.mask = [0] * len(layout.outputs)
        # changes not yet written: outside the scan ports, and at the scan ports
        self.drive_changed = True
        self.expect_changed = True
        self.scan_changed = True
        self.stream = None
        self.emit = False
        self.quiet = False
        self.direct = False
        self.loaded = None
        self.serial = set()
        self.window = None
        self.done = False
        self.direct_used = False
        self.plan = {"serial": [], "direct": []}

    # set one signal from a waveform code
    def assign(self, signal, code):
        shape = self.layout.shapes[signal].get(code)
        if shape is None:
            raise StilError(f"signal {signal} has no waveform {code}")
        kind, value = shape
        if kind == "drive":
            index = self.layout.input_index.get(signal)
            if index is None:
                raise StilError(f"{signal} is driven but is not an input")
            level = 1 if value == "1" else 0
            pulse = 1 if value == "P" else 0
            if self.level[index] != level:
                self.level[index] = level
                if index < self.width:
                    self.scan_changed = True
                else:
                    self.drive_changed = True
            if self.pulse[index] != pulse:
                self.pulse[index] = pulse
                self.drive_changed = True
        else:
            index = self.layout.output_index.get(signal)
            if index is None:
                raise StilError(f"{signal} is strobed but is not an output")
            mask = 0 if value == "X" else 1
            bit = 1 if value == "H" else 0
            if (self.value[index], self.mask[index]) != (bit, mask):
                self.value[index], self.mask[index] = bit, mask
                if index < self.width:
                    self.scan_changed = True
                else:
                    self.expect_changed = True

    def shown_mask(self, mask):
        return [0] * len(mask) if self.quiet else mask

    def flush(self):
        if self.drive_changed or self.scan_changed:
            self.stream.write(f"drive {hex_of(self.level)} {hex_of(self.pulse)}\n")
        if self.expect_changed or self.scan_changed:
            self.stream.write(f"expect {hex_of(self.value)} {hex_of(self.shown_mask(self.mask))}\n")
        self.drive_changed = self.expect_changed = self.scan_changed = False

    def cycle(self, label):
        if not self.emit:
            return
        self.flush()
        self.stream.write(f"cycle {label}\n")
        self.stream.cycles += 1

    # one shift cycle writes only the scan ports, which lead the index order
    def shift_cycle(self):
        if self.drive_changed or self.expect_changed:
            self.flush()
        width = self.width
        self.stream.write(f"shift {hex_of(self.level[:width])} {hex_of(self.value[:width])} "
                          f"{hex_of(self.shown_mask(self.mask[:width]))}\n")
        self.scan_changed = False
        self.stream.cycles += 1

    def apply(self, block, parameters):
        for signal_reference, data in assignments(block):
            members = self.stil.members(signal_reference)
            if len(data) != len(members):
                raise StilError(f"{signal_reference} gets {len(data)} values for {len(members)} signals")
            for signal, code in zip(members, data):
                if code == "#":
                    code = self.consume(signal_reference, signal, parameters)
                elif code == "%":
                    raise StilError("'%' data is not supported")
                self.assign(signal, code)

    @staticmethod
    def consume(group, signal, parameters):
        for key in (group, signal):
            if key in parameters:
                data, position = parameters[key]
                if position >= len(data):
                    raise StilError(f"parameter {key} has run out of data")
                parameters[key][1] = position + 1
                return data[position]
        raise StilError(f"no parameter gives data for {signal}")

    # the statement list of a pattern, procedure or macro
    def run(self, block, parameters, context):
        for statement in block:
            keyword = statement.keyword()
            if keyword == "W":
                if statement.words[1][1] != self.table:
                    raise StilError(f"waveform table {statement.words[1][1]} is not the one that the testbench plays")
            elif keyword in ("C", "F"):
                self.apply(statement.block, parameters)
            elif keyword == "V":
                self.apply(statement.block, parameters)
                self.cycle(f"{context}:{statement.label or 'V'}")
            elif keyword == "Shift":
                self.shift(statement.block, parameters)
            elif keyword in ("Call", "Macro"):
                self.call(statement, keyword)
            else:
                raise StilError(f"statement {keyword} is not supported")
            if self.done:
                return

    def shift_length(self, vector, parameters):
        lengths = set()
        for signal_reference, data in assignments(vector):
            for signal, code in zip(self.stil.members(signal_reference), data):
                if code != "#":
                    continue
                key = signal_reference if signal_reference in parameters else signal
                if key not in parameters:
                    raise StilError(f"no parameter gives shift data for {signal}")
                data_text, position = parameters[key]
                lengths.add(len(data_text) - position)
        if len(lengths) != 1:
            raise StilError(f"shift data of unequal lengths {sorted(lengths)}")
        return lengths.pop()

    def shift(self, block, parameters):
        if len(block) != 1 or block[0].keyword() != "V":
            raise StilError("a Shift block must hold one V statement")
        vector = block[0].block
        count = self.shift_length(vector, parameters)
        if not self.emit:
            # keep the state without playing the cycles
            for name, (data, position) in parameters.items():
                members = self.stil.members(name)
                if len(members) == 1 and len(data) > position:
                    self.assign(members[0], data[-1])
                parameters[name][1] = len(data)
        elif self.direct:
            self.direct_shift(vector, parameters, count)
        else:
            for _ in range(count):
                self.apply(vector, parameters)
                self.shift_cycle()

    @staticmethod
    def parameter_data(parameters, signal, count):
        if signal not in parameters:
            raise StilError(f"no shift data for {signal}")
        data = parameters[signal][0]
        if len(data) != count:
            raise StilError(f"shift data for {signal} has {len(data)} values, not {count}")
        return data

    # Direct load: compare the captured cells in place, then load the new state at the SI pins in one clock pulse
    # After count shift cycles, cell i holds the scan-in value of cycle count - 1 - i, inverted once for every '!'
    # ahead of it, and cycle c strobes cell length - 1 - c, inverted once for every '!' behind it.
    def direct_shift(self, vector, parameters, count):
        state = 0
        value = 0
        mask = 0
        offset = 0
        for chain in self.layout.chains:
            length = chain["length"]
            if count < length:
                raise StilError(f"chain {chain['name']}: {count} shift cycles for {length} cells")
            load = self.parameter_data(parameters, chain["scan_in"], count)
            unload = self.parameter_data(parameters, chain["scan_out"], count)
            ahead, behind = self.layout.parities(chain)
            levels, values, masks = self.layout.code_tables(chain)

            # the strings below hold cell 0 first, and their reverse reads as a binary number with cell 0 lowest
            loaded = load[::-1][:length].translate(levels)
            if set(loaded) - set("01"):
                raise StilError(f"chain {chain['name']}: a scan-in waveform is not a level")
            strobed = unload[:length][::-1]
            compared = int(strobed.translate(masks)[::-1], 2)
            state |= (int(loaded[::-1], 2) ^ ahead) << offset
            value |= ((int(strobed.translate(values)[::-1], 2) ^ behind) & compared) << offset
            mask |= compared << offset
            offset += length
            if unload[length:].translate(masks).strip("0"):
                raise StilError(f"chain {chain['name']}: a strobe lies beyond the chain, which a direct load cannot "
                                f"check")
        if not self.quiet:
            self.stream.write(f"check {value:x} {mask:x}\n")

        # play the shift vector once, scan-out strobes masked and scan-in at its last value
        for signal_reference, data in assignments(vector):
            for signal, code in zip(self.stil.members(signal_reference), data):
                if code != "#":
                    self.assign(signal, code)
                elif signal in self.layout.output_index:
                    self.assign(signal, "X")
                else:
                    self.assign(signal, self.parameter_data(parameters, signal, count)[-1])
        for name in parameters:
            parameters[name][1] = len(parameters[name][0])
        self.flush()
        self.stream.write(f"load {state:x}\n")
        self.stream.cycles += 1
        self.direct_used = True

    def call(self, statement, keyword):
        name = statement.words[1][1]
        body = (self.stil.procedures if keyword == "Call" else self.stil.macros).get(name)
        if body is None:
            raise StilError(f"{keyword} {name} is not defined")
        parameters = {}
        for signal_reference, data in assignments(statement.block or []):
            parameters[signal_reference] = [data, 0]

        # a scan call unloads what the one before it loaded
        shifts = any(item.keyword() == "Shift" for item in body)
        previous = self.loaded
        if shifts:
            tag = self.load_tag(statement.label or "")
            self.start_call(tag, previous)
        if self.emit:
            self.stream.write(f"tag {'none' if previous is None else previous}\ncall {name}\n")
        self.run(body, parameters, name)
        if shifts:
            self.loaded = tag
            self.end_call(previous)

    @staticmethod
    def load_tag(label):
        if label == CHAIN_TEST_LABEL:
            return CHAIN_TAG
        match = PATTERN_LABEL.match(label)
        if match:
            return int(match.group(1))
        if END_LABEL.match(label):
            return None
        raise StilError(f"a scan load is labelled '{label}', not chain_test, 'pattern N' or 'end N unload'")

    # Window and load method of a scan call
    # A call is shifted when it unloads the chain test or a serial pattern, or loads one. A window starts at the call
    # that loads its first pattern, whose unload is left to the window before, and ends after the call that unloads
    # its last pattern.
    def start_call(self, tag, previous):
        if not self.emit and tag == self.window[0]:
            self.emit = True
            self.quiet = True
            self.expect_changed = True
        self.direct = not (CHAIN_TAG in (tag, previous) or tag in self.serial or previous in self.serial)
        if self.emit:
            method = self.plan["direct" if self.direct else "serial"]
            if isinstance(tag, int) and tag <= self.window[1]:
                method.append(("load", tag))
            if isinstance(previous, int) and not self.quiet:
                method.append(("unload", previous))

    def end_call(self, previous):
        if self.quiet:
            self.quiet = False
            self.expect_changed = True
        if self.emit and previous == self.window[1]:
            self.done = True

    def play(self, stream, window, serial):
        """Write the cycles of a window: (first, last) with first a pattern index or the chain tag."""
        self.stream = stream
        self.window = window
        self.serial = serial
        self.emit = window[0] == CHAIN_TAG
        self.run(self.stil.pattern, {}, "pattern")
        if not self.done:
            raise StilError(f"the Pattern block ended before the window {window} was complete")


def pattern_count(stil):
    count = 0
    for statement in stil.pattern:
        match = PATTERN_LABEL.match(statement.label or "")
        if match:
            if int(match.group(1)) != count:
                raise StilError(f"'pattern {match.group(1)}' follows pattern {count - 1}")
            count += 1
    if count == 0:
        raise StilError("the Pattern block holds no 'pattern N' call")
    return count


def ranges(indices):
    indices = sorted(indices)
    parts = []
    start = previous = None
    for index in indices:
        if start is None:
            start = previous = index
        elif index == previous + 1:
            previous = index
        else:
            parts.append((start, previous))
            start = previous = index
    if start is not None:
        parts.append((start, previous))
    return ", ".join(f"{first}" if first == last else f"{first} to {last}" for first, last in parts) or "none"


# Netlist ports and the harness that ties the testbench vectors to them

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def netlist_ports(text, top):
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise StilError(f"no module {top} in the netlist")
    end = text.index("endmodule", start.end())
    ports = collections.OrderedDict()
    for direction, high, low, name in PORT.findall(text[start.end():end]):
        bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1) if high else None
        ports[name] = (direction, bits)
    return ports


def write_harness(path, layout, ports, top, instrumented):
    signal_index = {}
    for index, name in enumerate(layout.inputs):
        signal_index[name] = ("drive", index)
    for index, name in enumerate(layout.outputs):
        signal_index[name] = ("observed", index)

    lines = []
    lines.append("// Generated from the STIL signals and scan structures")
    lines.append("")
    lines.append("package xcor_atpg_map;")
    lines.append(f"  localparam int INPUTS = {len(layout.inputs)};")
    lines.append(f"  localparam int OUTPUTS = {len(layout.outputs)};")
    lines.append(f"  localparam int CELLS = {len(layout.cells)};")
    lines.append(f"  localparam int SHIFT_WIDTH = {len(layout.chains)};")
    lines.append("endpackage")
    lines.append("")
    lines.append("module xcor_atpg_harness import xcor_atpg_map::*; (")
    lines.append("  input  logic [INPUTS-1:0]  drive,")
    lines.append("  input  logic               direct_load,")
    lines.append("  input  logic [CELLS-1:0]   cell_state,")
    lines.append("  input  int                 fault_id,")
    lines.append("  output logic [OUTPUTS-1:0] observed")
    lines.append(");")
    lines.append("")

    used = set()
    connections = []
    for name, (direction, bits) in ports.items():
        names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
        expected = "drive" if direction == "input" else "observed"
        for bit_name in names:
            where = signal_index.get(bit_name)
            if where is None:
                raise StilError(f"port {bit_name} of {top} is not a STIL signal")
            if where[0] != expected:
                raise StilError(f"port {bit_name} is an {direction} of {top} but not in the STIL")
            used.add(bit_name)
        if direction == "input":
            parts = [f"drive[{signal_index[bit_name][1]}]" for bit_name in reversed(names)]
            connections.append(f"    .{name}({{{', '.join(parts)}}})" if bits is not None else f"    .{name}({parts[0]})")
        else:
            width = "" if bits is None else f" [{max(bits)}:{min(bits)}]"
            lines.append(f"  wire{width} port_{name};")
            connections.append(f"    .{name}(port_{name})")
    missing = [name for name in layout.inputs + layout.outputs if name not in used]
    if missing:
        raise StilError(f"STIL signals {missing[:5]} are not ports of {top}")
    lines.append("")
    for index, name in enumerate(layout.outputs):
        match = BIT.match(name)
        lines.append(f"  assign observed[{index}] = port_{match.group(1)}[{match.group(2)}];" if match
                     else f"  assign observed[{index}] = port_{name};")
    lines.append("")
    if instrumented:
        lines.append("  wire [CELLS-1:0] cell_qn;")
        lines.append("")
        connections[:0] = ["    .atpg_direct_load(direct_load)", "    .atpg_cell_state(cell_state)",
                           "    .atpg_cell_qn(cell_qn)", "    .atpg_fault_id(fault_id)"]
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # the kit's scan flop shows the complement of its state on QN
    lines.append("  function automatic logic [CELLS-1:0] read_cells();")
    if instrumented:
        lines.append("    return ~cell_qn;")
    else:
        lines.append('    $fatal(1, "atpg: the netlist has no scan cell access, so no cell can be loaded or read directly");')
    lines.append("  endfunction")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")


# Simulation runs

def file_list(path, files):
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return path


# The simulator keeps its compiled design by the command and file list, so every fault run names the same list.
def run_simulation(command_template, files_path, plusargs, log_path, brief=False):
    """Run one simulation. A brief log keeps the testbench's lines and the last lines of the rest."""
    command = command_template.format(files=shlex.quote(files_path),
                                      plusargs=" ".join(shlex.quote(argument) for argument in plusargs))
    start = time.time()
    with open(log_path, "w") as log:
        log.write(f"# {command}\n")
        log.flush()
        if not brief:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
            return result.returncode, log_path, time.time() - start
        tail = collections.deque(maxlen=20)
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
        for line in process.stdout:
            if LINE.match(line):
                log.write(line)
            else:
                tail.append(line)
        code = process.wait()
        log.write("# last other lines\n")
        log.writelines(tail)
    return code, log_path, time.time() - start


def read_log(path):
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def bench_lines(path):
    return [line for line in read_log(path) if LINE.match(line)]


def prepare(arguments, folder):
    """Read the STIL and the netlist, and write both harnesses."""
    start = time.time()
    print(f"atpg: reading {arguments.stil}")
    stil = Stil(arguments.stil)
    tables = list(stil.tables)
    if len(tables) != 1:
        raise StilError(f"the testbench plays one waveform table, the STIL has {len(tables)}")
    shapes, times = classify(stil.tables[tables[0]])
    layout = Layout(stil, shapes, times)
    count = pattern_count(stil)
    print(f"atpg: {count} patterns, {len(stil.chains)} chains, {len(layout.cells)} scan cells, "
          f"{len(layout.inputs)} inputs and {len(layout.outputs)} outputs, read in {time.time() - start:.0f} s")
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    ports = netlist_ports(netlist, arguments.design_top)
    os.makedirs(folder, exist_ok=True)
    write_harness(os.path.join(folder, "harness.sv"), layout, ports, arguments.design_top, False)
    write_harness(os.path.join(folder, "harness_instrumented.sv"), layout, ports, arguments.design_top, True)
    return stil, layout, tables[0], count, netlist


def serial_set(text, count):
    if text == "all":
        return set(range(count))
    edge = int(text)
    return set(range(min(edge, count))) | set(range(max(count - edge, 0), count))


def split_windows(count, serial, jobs, shift_cycles):
    """Split the patterns into windows of about equal simulation time."""
    costs = [shift_cycles if index in serial else 6 for index in range(count)]
    costs[0] += 2 * shift_cycles
    total = sum(costs)
    windows = []
    start = 0
    spent = 0
    for index, cost in enumerate(costs):
        spent += cost
        if spent >= total * (len(windows) + 1) / jobs and index < count - 1:
            windows.append((start, index))
            start = index + 1
    windows.append((start, count - 1))
    return [(CHAIN_TAG if first == 0 else first, last) for first, last in windows]


# Windows are played in forked workers, which share the parsed STIL
PLAYED = {}


def play_window(number, window, path):
    interpreter = Interpreter(PLAYED["stil"], PLAYED["layout"], PLAYED["table"])
    stream = Stream(path, PLAYED["layout"])
    interpreter.play(stream, window, PLAYED["serial"])
    stream.close()
    return path, stream.cycles, interpreter.direct_used, interpreter.plan


def write_streams(stil, layout, table, serial, windows, folder, jobs):
    PLAYED.update(stil=stil, layout=layout, table=table, serial=serial)
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, min(jobs, len(windows))), mp_context=context) as pool:
        futures = [pool.submit(play_window, number, window, os.path.join(folder, f"window{number}.vec"))
                   for number, window in enumerate(windows)]
        results = [future.result() for future in futures]
    plan = {"serial": [], "direct": []}
    for _, _, _, window_plan in results:
        for key in plan:
            plan[key].extend(window_plan[key])
    return [result[:3] for result in results], plan


def describe_plan(plan, count):
    loaded_serial = sorted(index for kind, index in plan["serial"] if kind == "load")
    loaded_direct = sorted(index for kind, index in plan["direct"] if kind == "load")
    unloaded_serial = sorted(index for kind, index in plan["serial"] if kind == "unload")
    unloaded_direct = sorted(index for kind, index in plan["direct"] if kind == "unload")
    print(f"atpg: shifted in: chain test, patterns {ranges(loaded_serial)}")
    print(f"atpg: shifted out and compared at scan_out: chain test, patterns {ranges(unloaded_serial)}")
    print(f"atpg: loaded directly: patterns {ranges(loaded_direct)}")
    print(f"atpg: captured cells compared in place: patterns {ranges(unloaded_direct)}")
    fully = sorted(set(loaded_serial) & set(unloaded_serial))
    print(f"atpg: {len(fully)} of {count} patterns shifted in and out serially, "
          f"{count - len(fully)} loaded or compared directly")


def files_for(arguments, harness, netlist):
    return [arguments.macro, arguments.cells, netlist, harness, arguments.bench]


def print_lines(path, count):
    print(f"atpg: last lines of {path}:")
    for line in read_log(path)[-count:]:
        print(f"  {line}")


# Check 1: every pattern against the final netlist
# Windows that load directly run on a copy of the netlist with selects at the SI pins, the others on the netlist itself.
def check_patterns(arguments):
    folder = arguments.out
    for stale in glob.glob(os.path.join(folder, "window*")):
        os.remove(stale)
    try:
        stil, layout, table, count, netlist = prepare(arguments, folder)
        serial = serial_set(arguments.serial, count)
        shift_cycles = max(chain["length"] for chain in stil.chains)
        windows = split_windows(count, serial, max(1, arguments.jobs), shift_cycles)
        start = time.time()
        streams, plan = write_streams(stil, layout, table, serial, windows, folder, arguments.jobs)
        print(f"atpg: {len(streams)} vector files of {sum(stream[1] for stream in streams)} tester cycles written "
              f"in {time.time() - start:.0f} s")
        describe_plan(plan, count)
        direct_netlist = None
        if any(stream[2] for stream in streams):
            directions = cell_directions([arguments.cells, arguments.macro])
            direct_netlist = os.path.join(folder, "xcor_direct.v")
            with open(direct_netlist, "w") as handle:
                handle.write(instrument(netlist, arguments.design_top, layout.cells, [], directions))
            print(f"atpg: {direct_netlist} written for the direct loads")
    except StilError as error:
        fail(f"STIL: {error}")

    plain_files = file_list(os.path.join(folder, "plain.f"),
                            files_for(arguments, os.path.join(folder, "harness.sv"), arguments.netlist))
    direct_files = direct_netlist and file_list(os.path.join(folder, "direct.f"),
                                                files_for(arguments, os.path.join(folder, "harness_instrumented.sv"),
                                                          direct_netlist))
    start = time.time()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = []
        for number, (path, cycles, direct) in enumerate(streams):
            files = direct_files if direct else plain_files
            plusargs = [f"+vectors={path}", f"+report_limit={arguments.report_limit}"]
            futures.append(pool.submit(run_simulation, arguments.simulate, files, plusargs,
                                       os.path.join(folder, f"window{number}.log")))
        for number, future in enumerate(futures):
            code, log, seconds = future.result()
            first, last = windows[number]
            name = "the chain test and patterns 0" if first == CHAIN_TAG else f"patterns {first}"
            print(f"atpg: window {number}, {name} to {last}, {streams[number][1]} tester cycles"
                  f"{' with direct loads' if streams[number][2] else ''}, simulated in {seconds:.0f} s")
            results.append((number, code, log))

    failures = 0
    mismatches = 0
    for number, code, log in results:
        lines = bench_lines(log)
        verdict = [line for line in lines if line.startswith(("atpg: PASS", "atpg: FAIL"))]
        for line in lines:
            if line.startswith("atpg: MISMATCH"):
                print(line)
            match = re.match(r"atpg: (?:PASS|FAIL), (\d+) mismatches", line)
            if match:
                mismatches += int(match.group(1))
        if code != 0 or not verdict or not verdict[-1].startswith("atpg: PASS"):
            failures += 1
            if verdict:
                print(f"atpg: window {number}: {verdict[-1][6:]}, log {log}")
            else:
                print(f"atpg: window {number} gave no verdict (exit {code})")
                print_lines(log, 15)
    print(f"atpg: simulation {time.time() - start:.0f} s in {len(streams)} runs")
    if failures:
        fail(f"{mismatches} mismatches in {failures} of {len(streams)} windows")
    print(f"atpg: PASS, {count} patterns and the chain test, 0 mismatches")


# Check 2: sampled faults against the engine's classes

CLASSES = ("DS", "DI", "PT", "UU", "UT", "UB", "UR", "AU", "AB", "ND")
MUST_DETECT_AT = ("DS",)
MUST_DETECT = ("DI",)
MUST_NOT_DETECT = ("UU", "UT", "UB", "UR", "AU")


def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 5:
                fail(f"{path}:{number}: a fault line needs instance, pin, stuck value, class and pattern")
            instance, pin, stuck, kind, pattern = words[:5]
            structure = words[5] if len(words) > 5 else "-"
            if stuck not in ("0", "1") or kind not in CLASSES:
                fail(f"{path}:{number}: stuck value {stuck} or class {kind} is unknown")
            faults.append({"instance": instance, "pin": pin, "stuck": int(stuck), "class": kind,
                           "pattern": None if pattern == "-" else int(pattern), "structure": structure,
                           "line": number})
    return faults


def sample_faults(faults, total, minimum, seed):
    generator = random.Random(seed)
    by_class = collections.defaultdict(list)
    for fault in faults:
        by_class[fault["class"]].append(fault)
    chosen = []
    for kind in CLASSES:
        members = by_class.get(kind, [])
        chosen.extend(generator.sample(members, min(minimum, len(members))))
    taken = {id(fault) for fault in chosen}
    rest = [fault for fault in faults if id(fault) not in taken]
    chosen.extend(generator.sample(rest, min(max(total - len(chosen), 0), len(rest))))
    chosen.sort(key=lambda fault: fault["line"])
    return chosen


def cell_directions(paths):
    """Pin directions of every module in the model files."""
    directions = {}
    module = None
    declaration = re.compile(r"^\s*(input|output|inout)\b([^;]*);")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("module "):
                    module = re.match(r"module\s+(\w+)", stripped).group(1)
                    directions.setdefault(module, {})
                elif stripped.startswith("endmodule"):
                    module = None
                elif module:
                    match = declaration.match(line)
                    if match:
                        names = re.sub(r"\[[^\]]*\]", "", match.group(2)).replace("reg", "").replace("wire", "")
                        for name in names.split(","):
                            if name.strip():
                                directions[module][name.strip()] = match.group(1)
    return directions


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def instance_spans(netlist, top):
    """Cell, and the span of the connection list, of every instance of the top module."""
    spans = {}
    module_start = re.search(r"^module\s+" + re.escape(top) + r"\b", netlist, re.M).start()
    body_end = netlist.index("endmodule", module_start)
    for match in INSTANCE.finditer(netlist, module_start, body_end):
        cell, name = match.group(1), match.group(2)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        spans[name.lstrip("\\")] = (cell, match.end(), netlist.index(");", match.end()))
    return spans


def instrument(netlist, top, cells, faults, directions):
    """A copy of the netlist with selects on the testbench at the scan inputs and the fault sites.

    The copy has four more ports. With atpg_direct_load high, scan cell i takes bit i of atpg_cell_state at its SI
    pin, so a clock pulse with scan_en high loads every chain at once, and bit i of atpg_cell_qn shows its QN as the
    cell drives it. A fault on an input pin selects the stuck value at that pin alone (a branch), and one on an output
    pin drives the whole net (a stem), when atpg_fault_id names it. The testbench reaches the netlist through ports
    alone, because hierarchical names slowed the simulation thirtyfold.
    """
    spans = instance_spans(netlist, top)
    sites = collections.OrderedDict()

    def site(instance, pin, line):
        if instance not in spans:
            raise StilError(f"{line}: no instance {instance} in the netlist")
        cell = spans[instance][0]
        direction = directions.get(cell, {}).get(pin)
        if direction not in ("input", "output"):
            raise StilError(f"{line}: cell {cell} of {instance} has no pin {pin}")
        return sites.setdefault((instance, pin), {"direction": direction, "direct": None, "observed": None,
                                                  "faults": []})

    for index, cell in enumerate(cells):
        site(cell, "SI", f"scan cell {index}")["direct"] = index
        site(cell, "QN", f"scan cell {index}")["observed"] = index
    for number, fault in enumerate(faults, 1):
        fault["id"] = number
        entry = site(fault["instance"], fault["pin"], f"fault line {fault['line']}")
        entry["faults"].append(fault)
        fault["site"] = "branch" if entry["direction"] == "input" else "stem"

    def select(fault):
        return f"(atpg_fault_id == {fault['id']}) ? 1'b{fault['stuck']} : "

    edits = []
    width = max(len(cells), 1)
    declarations = [" input atpg_direct_load;", f" input [{width - 1}:0] atpg_cell_state;",
                    f" output [{width - 1}:0] atpg_cell_qn;", " input [31:0] atpg_fault_id;"]
    assigns = []
    for number, ((instance, pin), entry) in enumerate(sites.items()):
        _, start, end = spans[instance]
        wire = f"atpg_site_{number}"
        match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)", netlist[start:end])
        if not match:
            # a pin left out of the list floats, or drives nothing
            declarations.append(f" wire {wire};")
            edits.append((end, end, f", .{pin}({wire})"))
            if entry["direction"] == "input":
                assigns.append(f" assign {wire} = {''.join(select(fault) for fault in entry['faults'])}1'bz;")
            for fault in entry["faults"]:
                fault["site"] = "open"
            continue
        connected = match.group(1).strip()
        if entry["observed"] is not None:
            if not connected:
                raise StilError(f"scan cell {instance} leaves its QN unconnected")
            assigns.append(f" assign atpg_cell_qn[{entry['observed']}] = {wire if entry['faults'] else connected} ;")
            if not entry["faults"]:
                continue
        selects = "".join(select(fault) for fault in entry["faults"])
        if entry["direction"] == "input":
            source = connected or "1'bz"
            if entry["direct"] is not None:
                source = f"atpg_direct_load ? atpg_cell_state[{entry['direct']}] : {source}"
            # an escaped name ends at white space
            assigns.append(f" assign {wire} = {selects}{source} ;")
        elif connected:
            assigns.append(f" assign {connected} = {selects}{wire};")
        else:
            for fault in entry["faults"]:
                fault["site"] = "open"
            continue
        declarations.append(f" wire {wire};")
        edits.append((start + match.start(1), start + match.end(1), wire))

    pieces = []
    position = len(netlist)
    for first, last, wire in sorted(edits, reverse=True):
        pieces.append(netlist[last:position])
        pieces.append(wire)
        position = first
    pieces.append(netlist[:position])
    text = "".join(reversed(pieces))

    # add the ports to the header, the wires after it and the selects at the end
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    header_end = text.index(");", header.end()) + 2
    body_end = text.index("endmodule", header_end)
    return (text[:header.end()] + "atpg_direct_load,\n    atpg_cell_state,\n    atpg_cell_qn,\n    atpg_fault_id,\n    "
            + text[header.end():header_end] + "\n" + "\n".join(declarations) + text[header_end:body_end]
            + "\n".join(assigns) + "\n" + text[body_end:])


def parse_detection(path):
    """Patterns that mismatched, hard (known and different) or with an unknown value only."""
    hard = set()
    unknown = set()
    finished = False
    for line in bench_lines(path):
        match = re.match(r"atpg: mismatched (\S+) hard (\d+) unknown (\d+)", line)
        if match:
            tag = match.group(1)
            if int(match.group(2)):
                hard.add(tag)
            elif int(match.group(3)):
                unknown.add(tag)
        if line.startswith(("atpg: PASS", "atpg: FAIL", "atpg: fault")):
            finished = True
    return hard, unknown, finished


def judge_fault(fault, hard, unknown):
    kind = fault["class"]
    if kind in MUST_DETECT_AT:
        return str(fault["pattern"]) in hard
    if kind in MUST_DETECT:
        return bool(hard or unknown)
    if kind in MUST_NOT_DETECT:
        return not hard and not unknown
    return None


def tag_key(tag):
    return (0, -1) if tag == CHAIN_TAG else (1, int(tag)) if tag.isdigit() else (2, tag)


def outcome(hard, unknown):
    parts = []
    if hard:
        tags = sorted(hard, key=tag_key)
        parts.append(f"hard mismatch in {len(tags)} ({', '.join(tags[:6])}{', ...' if len(tags) > 6 else ''})")
    if unknown:
        tags = sorted(unknown, key=tag_key)
        parts.append(f"unknown value only in {len(tags)} ({', '.join(tags[:6])}{', ...' if len(tags) > 6 else ''})")
    return "; ".join(parts) or "no mismatch"


def check_faults(arguments):
    folder = arguments.out
    try:
        stil, layout, table, count, netlist = prepare(arguments, folder)

        # one window: the chain test shifted, every pattern loaded directly
        start = time.time()
        streams, _ = write_streams(stil, layout, table, set(), [(CHAIN_TAG, count - 1)], folder, 1)
        vectors = streams[0][0]
        print(f"atpg: vector file of {streams[0][1]} tester cycles written in {time.time() - start:.0f} s, with the "
              f"chain test and pattern 0 shifted and patterns 1 to {count - 1} loaded directly")

        faults = read_faults(arguments.faults)
        present = collections.Counter(fault["class"] for fault in faults)
        print(f"atpg: {len(faults)} faults in {arguments.faults}: "
              + ", ".join(f"{kind} {present[kind]}" for kind in CLASSES if present[kind]))
        chosen = sample_faults(faults, arguments.count, arguments.per_class, arguments.seed)
        print(f"atpg: {len(chosen)} faults drawn with seed {arguments.seed}")
        directions = cell_directions([arguments.cells, arguments.macro])
        instrumented = instrument(netlist, arguments.design_top, layout.cells, chosen, directions)
    except StilError as error:
        fail(str(error))
    netlist_copy = os.path.join(folder, "xcor_faults.v")
    with open(netlist_copy, "w") as handle:
        handle.write(instrumented)
    sites = collections.Counter(fault["site"] for fault in chosen)
    print(f"atpg: {netlist_copy} written, faults by site: " + ", ".join(f"{kind} {number}" for kind, number in
                                                                        sorted(sites.items())))
    with open(os.path.join(folder, "faults_drawn.txt"), "w") as handle:
        for fault in chosen:
            handle.write(f"{fault['id']} {fault['instance']} {fault['pin']} {fault['stuck']} {fault['class']} "
                         f"{fault['pattern'] if fault['pattern'] is not None else '-'} {fault['site']}\n")

    runs = os.path.join(folder, "runs")
    os.makedirs(runs, exist_ok=True)
    files = file_list(os.path.join(folder, "faults.f"),
                      files_for(arguments, os.path.join(folder, "harness_instrumented.sv"), netlist_copy))

    # The instrumented netlist must match every expected value with no fault selected
    start = time.time()
    code, log, seconds = run_simulation(arguments.simulate, files, [f"+vectors={vectors}", "+fault_id=0",
                                                                    f"+report_limit={arguments.report_limit}"],
                                        os.path.join(runs, "fault_free.log"))
    lines = bench_lines(log)
    for line in lines:
        if line.startswith("atpg: MISMATCH"):
            print(line)
    if code != 0 or not any(line.startswith("atpg: PASS") for line in lines):
        print_lines(log, 15)
        fail("the fault-free run of the instrumented netlist does not match the STIL, so no fault can be judged")
    print(f"atpg: fault-free run of the instrumented netlist passed in {seconds:.0f} s")

    # One simulation per fault, each from the start state that the simulator command sets
    results = {}
    done = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {pool.submit(run_simulation, arguments.simulate, files,
                               [f"+vectors={vectors}", f"+fault_id={fault['id']}", "+report_limit=0"],
                               os.path.join(runs, f"fault{fault['id']}.log"), True): fault for fault in chosen}
        for future in concurrent.futures.as_completed(futures):
            fault = futures[future]
            code, log, seconds = future.result()
            hard, unknown, finished = parse_detection(log)
            results[fault["id"]] = (code, finished, hard, unknown)
            done += 1
            if done % 50 == 0 or done == len(chosen):
                print(f"atpg: {done} of {len(chosen)} faults simulated, {time.time() - start:.0f} s")

    # Judge each class
    table_rows = collections.OrderedDict((kind, [0, 0, 0]) for kind in CLASSES)
    disagreements = []
    reports = collections.defaultdict(collections.Counter)
    broken = []
    for fault in chosen:
        code, finished, hard, unknown = results[fault["id"]]
        kind = fault["class"]
        row = table_rows[kind]
        row[0] += 1
        if code != 0 or not finished:
            broken.append(fault)
            row[2] += 1
            continue
        verdict = judge_fault(fault, hard, unknown)
        if verdict is None:
            state = "hard" if hard else "unknown only" if unknown else "none"
            if kind == "PT" and fault["pattern"] is not None and str(fault["pattern"]) in hard:
                state = "hard at its pattern"
            reports[kind][state] += 1
            row[1] += 1
        elif verdict:
            row[1] += 1
            if kind in MUST_DETECT:
                reports[kind]["chain test hard" if CHAIN_TAG in hard else "chain test unknown only"
                              if CHAIN_TAG in unknown else "patterns only"] += 1
        else:
            row[2] += 1
            disagreements.append((fault, outcome(hard, unknown)))

    print("atpg: class  sampled  agreeing  disagreeing")
    for kind, (sampled, agreeing, disagreeing) in table_rows.items():
        if sampled:
            note = ""
            if kind in reports:
                note = "   (" + ("" if kind in MUST_DETECT else "no bar; ") + "detection: " + ", ".join(
                    f"{state} {number}" for state, number in sorted(reports[kind].items())) + ")"
            print(f"atpg: {kind:5}  {sampled:7}  {agreeing:8}  {disagreeing:11}{note}")
    for fault in broken:
        print(f"atpg: fault {fault['id']} ({fault['instance']} {fault['pin']} stuck-at-{fault['stuck']}) gave no result, "
              f"log {os.path.join(runs, 'fault' + str(fault['id']) + '.log')}")
    for fault, text in disagreements:
        expected = {"DS": f"a hard mismatch at pattern {fault['pattern']}", "DI": "a mismatch"}.get(fault["class"],
                                                                                                     "no mismatch")
        print(f"atpg: DISAGREE {fault['class']} {fault['instance']} {fault['pin']} stuck-at-{fault['stuck']} "
              f"({fault['site']}, {fault['structure']}): expected {expected}, simulated {text}")
    binding = [fault for fault, _ in disagreements if fault["class"] in MUST_DETECT_AT + MUST_DETECT + MUST_NOT_DETECT]
    binding += [fault for fault in broken if fault["class"] in MUST_DETECT_AT + MUST_DETECT + MUST_NOT_DETECT]
    print(f"atpg: {len(chosen)} faults in {time.time() - start:.0f} s on {arguments.jobs} processes")
    if binding:
        fail(f"{len(binding)} of {len(chosen)} sampled faults disagree with the engine's class")
    print(f"atpg: PASS, {len(chosen)} sampled faults agree with the engine's classes")


def main():
    parser = argparse.ArgumentParser(description="Simulate the STIL patterns on the final netlist")
    parser.add_argument("check", choices=("patterns", "faults"))
    parser.add_argument("--stil", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design-top", default="xcor")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--macro", required=True, help="macro model")
    parser.add_argument("--bench", required=True, help="the testbench")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files} for the file list and {plusargs}")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once")
    parser.add_argument("--serial", default="all", help="'all', or N to shift the first and last N patterns")
    parser.add_argument("--report-limit", type=int, default=20, help="mismatches printed by each run")
    parser.add_argument("--faults", help="the engine's faults.txt")
    parser.add_argument("--count", type=int, default=500, help="faults drawn")
    parser.add_argument("--per-class", type=int, default=20, help="faults drawn first from every class")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.check == "patterns":
        check_patterns(arguments)
    else:
        if not arguments.faults:
            fail("--faults is needed")
        check_faults(arguments)


if __name__ == "__main__":
    main()
