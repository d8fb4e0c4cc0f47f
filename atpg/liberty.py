# Cell functions from Liberty

import gzip
import re
from pathlib import Path

GROUP = re.compile(
    r"^[ \t]*(cell|pin|bus|ff|latch|statetable)[ \t]*\(([^)]*)\)"
    r"|^[ \t]*(direction|function|next_state|clocked_on|data_in|enable|clock_gating_integrated_cell"
    r"|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_clock_pin|clock_gate_out_pin|state_function)"
    r"[ \t]*:[ \t]*\"?([^\";\n]*)\"?",
    re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.ff = None
        self.latch = None
        self.icg = None
        self.icg_pins = {}
        self.statetable = False


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def parse(text, cells):
    cell = None
    pin = None
    group = None
    for match in GROUP.finditer(text):
        if match.group(1):
            kind, argument = match.group(1), match.group(2).strip()
            if kind == "cell":
                cell = Cell(argument.strip('"'))
                cells[cell.name] = cell
                pin = group = None
            elif cell is None:
                continue
            elif kind in ("pin", "bus"):
                pin = argument.strip('"')
                group = None
                cell.__dict__.setdefault("directions", {})
            elif kind in ("ff", "latch"):
                names = [name.strip().strip('"') for name in argument.split(",")]
                group = {"kind": kind, "names": names}
                setattr(cell, kind, group)
                pin = None
            elif kind == "statetable":
                cell.statetable = True
                pin = None
            continue
        if cell is None:
            continue
        key, value = match.group(3), match.group(4).strip()
        if group is not None and key in ("next_state", "clocked_on", "data_in", "enable"):
            group[key] = value
        elif key == "clock_gating_integrated_cell":
            cell.icg = value
        elif pin is None:
            continue
        elif key == "direction":
            cell.directions[pin] = value
            if value == "input":
                cell.inputs.append(pin)
        elif key == "function" and cell.directions.get(pin) == "output":
            cell.outputs[pin] = value
        elif key == "state_function":
            cell.outputs[pin] = value
        elif key.startswith("clock_gate_") and value == "true":
            cell.icg_pins[key[len("clock_gate_"):-len("_pin")]] = pin


def read_cells(directory, corner="SS", extra=()):
    directory = Path(directory)
    paths = sorted(path for path in directory.iterdir()
                   if path.name.startswith("asap7sc7p5t_") and f"_{corner}_" in path.name
                   and "SRAM" not in path.name and "FAKE" not in path.name)
    if not paths:
        raise SystemExit(f"atpg: no Liberty files for corner {corner} in {directory}")
    cells = {}
    for path in list(paths) + [Path(name) for name in extra]:
        parse(read_text(path), cells)
    return cells, [str(path) for path in paths] + list(extra)


# Liberty expression to postfix
# Tokens: input indices, 'not', 'and', 'or', 'xor', '0', '1'.
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[()!'*&+|^]|[01])")


def compile_expression(text, names):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}' at {position}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    output = []
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            primary()
            output.append("not")
        elif token == "(":
            disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            output.append(token)
        elif token in names:
            output.append(names.index(token))
        else:
            raise ValueError(f"unknown name {token} in '{text}'")
        while peek() == "'":
            take()
            output.append("not")

    def xor_term():
        primary()
        while peek() == "^":
            take()
            primary()
            output.append("xor")

    def conjunction():
        xor_term()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            xor_term()
            output.append("and")

    def disjunction():
        conjunction()
        while peek() in ("+", "|"):
            take()
            conjunction()
            output.append("or")

    disjunction()
    if index[0] != len(tokens):
        raise ValueError(f"trailing tokens in '{text}'")
    return output


def evaluate(program, values):
    """Three-valued value of a postfix program: values are 0, 1 or None."""
    stack = []
    for op in program:
        if isinstance(op, int):
            stack.append(values[op])
        elif op == "0":
            stack.append(0)
        elif op == "1":
            stack.append(1)
        elif op == "not":
            value = stack.pop()
            stack.append(None if value is None else 1 - value)
        else:
            right = stack.pop()
            left = stack.pop()
            if op == "and":
                stack.append(0 if left == 0 or right == 0 else (1 if left == 1 and right == 1 else None))
            elif op == "or":
                stack.append(1 if left == 1 or right == 1 else (0 if left == 0 and right == 0 else None))
            else:
                stack.append(None if left is None or right is None else left ^ right)
    return stack[0]
