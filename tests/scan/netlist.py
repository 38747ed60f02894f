# ============================================================================
# netlist.py : structural Verilog reader and cell library for scan checks
# ============================================================================

import re
from pathlib import Path


class NetlistError(Exception):
    pass


# ============================================================================
# Tokens
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<directive>`\w+[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)


def tokenize(text, source):
    tokens = []
    text = COMMENT.sub(lambda comment: " " + "\n" * comment.group().count("\n"), text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "directive"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{source}: unexpected '{match.group()}' near line {line}")
        tokens.append(match.group())
    return tokens


def plain(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    width = int(width) if width else 32
    if base == "d":
        digits = bin(int(digits))[2:]
        base = "b"
    per_digit = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += ["x" if digit == "x" else "z"] * per_digit
        else:
            bits += list(format(int(digit, 16), f"0{per_digit}b"))
    bits = (["0"] * width + bits)[-width:]
    return bits


# ============================================================================
# Modules
# ============================================================================

class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        return expand(self.ranges, name)


def expand(ranges, name):
    if name not in ranges:
        return [(name, None)]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.source = source
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token}' "
                               f"(token {self.at})")
        self.at += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(plain(self.take()))
        if self.peek() == "(":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            else:
                self.instance(module, plain(token))

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind):
        if self.peek() == "wire":
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = plain(self.take())
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.take() == ";":
                return

    def assignment(self, module):
        while True:
            target = self.expression(module)
            self.take("=")
            value = self.expression(module)
            if len(target) != len(value):
                raise NetlistError(f"{self.source}: assign of {len(value)} bits to {len(target)}")
            module.assigns.append((target, value))
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += token == "("
            depth -= token == ")"

    def expression(self, module):
        token = self.take()
        if token == "{":
            if re.fullmatch(r"\d+", self.peek()) and self.tokens[self.at + 1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token[0].isdigit() or token[0] == "'":
            return [("const", bit) for bit in constant_bits(token)]
        name = plain(token)
        if self.peek() != "[":
            return expand(module.ranges, name)
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take()
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        self.take("]")
        return [(name, high)]


def read_netlist(path):
    text = Path(path).read_text()
    return Parser(tokenize(text, path), path).modules()


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# ============================================================================
# Cell library
# ============================================================================

FLAVOUR = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
KIT_MODULE = re.compile(r"module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)endmodule", re.DOTALL)
PRIMITIVE = re.compile(r"`ifdef\s+_udp_def_\w+\s*`else\s*`define\s+_udp_def_\w+\s*"
                       r"primitive.*?endprimitive\s*`endif", re.DOTALL)
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire)?\s*"
                       r"(?:\[(\d+):(\d+)\])?\s*(\w+)")


class Cell:
    """Pin directions and shift role of one library cell or macro."""

    def __init__(self, name, inputs, outputs, role, text=None):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.role = role
        self.text = text


def cell_role(inputs, outputs, body):
    primitives = re.findall(r"^\s*(\w+)\s*\(", body, re.MULTILINE)
    if "SI" in inputs and "SE" in inputs and len(outputs) == 1:
        return "scan_flop"
    if outputs == ["GCLK"]:
        return "clock_gate"
    if any(primitive.startswith("altos_") for primitive in primitives):
        return "sequential"
    if len(inputs) == 1 and len(outputs) == 1:
        function = re.findall(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", body,
                              re.MULTILINE)
        gates = [primitive for primitive in primitives
                 if primitive not in ("specify", "if", "ifnone")]
        if len(function) == 1 and len(gates) == 1 and function[0][1:] == (outputs[0], inputs[0]):
            return "buffer" if function[0][0] == "buf" else "inverter"
    return "logic"


class Library:
    def __init__(self):
        self.kit = {}
        self.primitives = []
        self.cells = {}

    def read_kit(self, folder, skip=("dff.v",)):
        for path in sorted(Path(folder).glob("*.v")):
            if path.name in skip:
                continue
            text = COMMENT.sub(" ", path.read_text())
            self.primitives += PRIMITIVE.findall(text)
            for name, ports, body in KIT_MODULE.findall(text):
                inputs, outputs = [], []
                for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body,
                                                   re.MULTILINE):
                    target = inputs if direction == "input" else outputs
                    target += [word.strip() for word in names.split(",")]
                role = cell_role(inputs, outputs, body)
                self.kit[name] = Cell(name, inputs, outputs, role,
                                      f"module {name} {ports};{body}endmodule")

    def read_models(self, paths):
        for path in paths:
            text = COMMENT.sub(" ", Path(path).read_text())
            for name, body in re.findall(r"module\s+(\w+)\s*(.*?)endmodule", text, re.DOTALL):
                header = body.split(";", 1)[0]
                inputs = [match[3] for match in ANSI_PORT.findall(header) if match[0] != "output"]
                outputs = [match[3] for match in ANSI_PORT.findall(header) if match[0] == "output"]
                self.cells[name] = Cell(name, inputs, outputs, "macro")

    def add_partition(self, module):
        inputs = [name for name, kind in module.ports.items() if kind == "input"]
        outputs = [name for name, kind in module.ports.items() if kind == "output"]
        cell = Cell(module.name, inputs, outputs, "partition")
        cell.ranges = {name: module.ranges[name] for name in module.ports if name in module.ranges}
        self.cells[module.name] = cell

    def lookup(self, name):
        if name in self.cells:
            return self.cells[name]
        match = FLAVOUR.match(name)
        if match is None:
            raise NetlistError(f"no model for cell {name}")
        reference = self.kit.get(f"{match['base']}_ASAP7_75t_R")
        if reference is None:
            raise NetlistError(f"no model for cell {name}")
        cell = Cell(name, reference.inputs, reference.outputs, reference.role,
                    re.sub(r"^module\s+\w+", f"module {name}", reference.text))
        self.cells[name] = cell
        return cell
