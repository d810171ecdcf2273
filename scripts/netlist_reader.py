"""Readers of flat gate-level Verilog netlists and of Liberty cell views."""

import re
from dataclasses import dataclass, field


class ReadError(Exception):
    pass


# Verilog netlists

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.S | re.X)


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict  # pin name -> list of bits, most significant first


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)  # name -> direction
    ranges: dict = field(default_factory=dict)  # vector name -> (msb, lsb)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)  # (target bit, source bit)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:]
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        number = int(digits)
        count = int(width) if width else max(number.bit_length(), 1)
        return [str((number >> shift) & 1) for shift in range(count - 1, -1, -1)]
    bits = []
    for digit in digits:
        if digit.lower() in "xz?":
            bits += ["x"] * bits_per_digit[base]
        else:
            bits += list(format(int(digit, 16), f"0{bits_per_digit[base]}b"))
    count = int(width) if width else len(bits)
    bits = ["0"] * max(0, count - len(bits)) + bits
    return bits[len(bits) - count:]


class VerilogParser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        position = 0
        for match in VERILOG_TOKEN.finditer(text):
            if match.start() != position:
                raise ReadError(f"{path}: cannot read text at offset {position}: "
                                f"{text[position:position + 40]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                value = match.group(kind)
                self.tokens.append((kind if kind != "escaped" else "name", value))
        if position != len(text):
            raise ReadError(f"{path}: cannot read text at offset {position}")
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise ReadError(f"{self.path}: expected {value or 'more text'} at token "
                            f"{self.index}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def number(self):
        kind, value = self.peek()
        if kind != "number":
            raise ReadError(f"{self.path}: expected a number, found {value!r}")
        self.index += 1
        return int(value)

    def parse_range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def skip_to(self, value):
        while self.take() != value:
            pass

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "number":
            raise ReadError(f"{self.path}: unsized constant {value} in a connection")
        if kind != "name":
            raise ReadError(f"{self.path}: unexpected {value!r} in a connection")
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = self.number()
        if self.peek()[1] == ":":
            self.take()
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def declaration(self, module, keyword):
        vector = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            vector = self.parse_range()
        while True:
            name = self.take()
            if vector:
                module.ranges[name] = vector
            if keyword in ("input", "output", "inout"):
                module.ports[name] = keyword
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise ReadError(f"{self.path}: instance {name} connects by order, "
                                "which is not read")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.skip_to(";")
        else:
            self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "logic", "tri"):
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise ReadError(f"{self.path}: assign of {len(source)} bits "
                                    f"to {len(target)}")
                module.assigns += list(zip(target, source))
            elif kind == "name":
                self.take()
                self.instance(module, value)
            else:
                raise ReadError(f"{self.path}: unexpected {value!r} in module {module.name}")

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            found.append(self.module())
        return found


def read_netlist(path):
    """The top module of a flat netlist; a netlist with hierarchy is refused."""
    with open(path) as file:
        modules = VerilogParser(file.read(), path).modules()
    if not modules:
        raise ReadError(f"{path}: no module")
    names = {module.name for module in modules}
    used = {instance.cell for module in modules for instance in module.instances}
    tops = [module for module in modules if module.name not in used]
    if len(modules) > 1 and any(instance.cell in names
                                for module in modules for instance in module.instances):
        raise ReadError(f"{path}: netlist has hierarchy, which is not read")
    if len(tops) != 1:
        raise ReadError(f"{path}: {len(tops)} top modules")
    return tops[0]


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n|/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[^\s(){}:;,"\\]+)
  | (?P<symbol>[(){}:;,])
""", re.S | re.X)


@dataclass
class LibertyCell:
    name: str
    pins: dict = field(default_factory=dict)  # pin -> direction
    functions: dict = field(default_factory=dict)  # output pin -> function
    buses: dict = field(default_factory=dict)  # bus -> (bit_from, bit_to)
    clock_pins: set = field(default_factory=set)
    flop: bool = False
    latch: bool = False
    memory: bool = False
    clock_gate: bool = False
    gate_output: str = ""


def liberty_statements(text, path):
    """Yields ('open', name, args), ('close',) and ('attr', name, value)."""
    words = []
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "space":
            words.append(match.group(kind))
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            yield ("close",)
            index += 1
        elif word == ";":
            index += 1
        elif index + 1 < len(words) and words[index + 1] == ":":
            # The semicolon is optional, so a value also ends where the next
            # statement begins
            end = index + 3
            if not words[index + 2].startswith('"'):
                while end < len(words) and words[end] not in (";", "}") and \
                        not (end + 1 < len(words) and words[end + 1] in (":", "(")):
                    end += 1
            yield ("attr", word, " ".join(words[index + 2:end]).strip('"'))
            index = end
        elif index + 1 < len(words) and words[index + 1] == "(":
            end = index + 2
            depth = 1
            while depth:
                if end >= len(words):
                    raise ReadError(f"{path}: unbalanced parentheses after {word}")
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            args = [w.strip('"') for w in words[index + 2:end - 1] if w != ","]
            if end < len(words) and words[end] == "{":
                yield ("open", word, args)
                end += 1
            index = end
        else:
            raise ReadError(f"{path}: cannot read Liberty near {' '.join(words[index:index + 6])!r}")


def read_liberty(paths):
    """Cells of the given Liberty files by name."""
    cells = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        types = {}
        stack = []
        cell = None
        for statement in liberty_statements(text, path):
            if statement[0] == "open":
                _, group, args = statement
                stack.append((group, args[0] if args else ""))
                if group == "cell" and len(stack) == 2:
                    cell = LibertyCell(args[0])
                    cells[cell.name] = cell
                elif cell and group in ("ff", "ff_bank"):
                    cell.flop = True
                elif cell and group in ("latch", "latch_bank"):
                    cell.latch = True
                elif cell and group == "memory":
                    cell.memory = True
                elif group in ("pin", "bus") and cell and len(stack) == 3:
                    cell.pins[args[0]] = ""
                continue
            if statement[0] == "close":
                if not stack:
                    raise ReadError(f"{path}: unbalanced braces")
                group, _ = stack.pop()
                if group == "cell" and len(stack) == 1:
                    cell = None
                continue
            _, attribute, value = statement
            group, argument = stack[-1] if stack else ("", "")
            if group == "type" and attribute in ("bit_from", "bit_to"):
                types.setdefault(argument, {})[attribute] = int(value)
            if cell is None:
                continue
            in_test_cell = any(name == "test_cell" for name, _ in stack)
            if attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif group in ("pin", "bus") and len(stack) == 3:
                if attribute == "direction":
                    cell.pins[argument] = value
                elif attribute == "function":
                    cell.functions[argument] = value
                elif attribute == "clock_gate_out_pin" and value == "true":
                    cell.gate_output = argument
                elif attribute == "bus_type":
                    if value not in types:
                        raise ReadError(f"{path}: bus type {value} of {cell.name} is not defined")
                    cell.buses[argument] = (types[value]["bit_from"], types[value]["bit_to"])
            elif group in ("ff", "ff_bank") and attribute == "clocked_on" and not in_test_cell:
                cell.clock_pins.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", value))
        if stack:
            raise ReadError(f"{path}: unbalanced braces at the end")
    if not cells:
        raise ReadError(f"no cell in {' '.join(paths)}")
    return cells


def pin_bits(cell, pin, count):
    """Names of a pin's bits in the order a connection lists them."""
    if pin not in cell.buses:
        if count != 1:
            raise ReadError(f"{cell.name}/{pin} is one bit and has {count} connected")
        return [pin]
    first, last = cell.buses[pin]
    step = -1 if first >= last else 1
    names = [f"{pin}[{index}]" for index in range(first, last + step, step)]
    if len(names) != count:
        raise ReadError(f"{cell.name}/{pin} has {len(names)} bits and {count} connected")
    return names
