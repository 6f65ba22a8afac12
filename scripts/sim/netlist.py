import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "tri", "supply0", "supply1", "wand", "wor")
CONSTANT = "$constant"


class NetlistError(Exception):
    pass


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def width(self, name):
        return len(self.bits(name))


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict
    line: int


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.items = []
        line = 1
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind == "other":
                raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
            if kind not in ("space", "comment", "attribute", "directive"):
                if kind == "escaped":
                    value = value[1:]
                self.items.append((kind, value, line))
            line += value.count("\n")
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        if index < len(self.items):
            return self.items[index]
        return ("end", "", self.items[-1][2] if self.items else 0)

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.position += 1
        return kind, value, line

    def name(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: expected a name, found {value!r}")
        return value

    def integer(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"{self.path}:{line}: expected an integer, found {value!r}")
        return int(value)

    def fail(self, text):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {text}")


def constant_bits(text, path, line):
    text = text.replace(" ", "").replace("_", "").lower()
    if text.isdigit():
        width, base, digits = 32, "d", text
    else:
        size, rest = text.split("'")
        rest = rest.lstrip("s")
        width, base, digits = int(size) if size else 32, rest[0], rest[1:]
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (list(f"{int(digit, 16):04b}") if digit not in "xz?" else [digit] * 4)]
    elif base == "o":
        bits = [bit for digit in digits for bit in (list(f"{int(digit, 8):03b}") if digit not in "xz?" else [digit] * 3)]
    elif base == "d" and digits.isdigit():
        bits = list(f"{int(digits):b}")
    else:
        raise NetlistError(f"{path}:{line}: cannot read the constant {text!r}")
    bits = ["0"] * max(0, width - len(bits)) + bits[-width:]
    return [(CONSTANT, bit) for bit in bits]


def parse_expression(tokens):
    kind, value, line = tokens.peek()
    if value == "{":
        tokens.take("{")
        if tokens.peek()[0] == "number" and tokens.peek(1)[1] == "{":
            count = tokens.integer()
            tokens.take("{")
            inner = parse_expression(tokens)
            tokens.take("}")
            tokens.take("}")
            return ("concat", [inner] * count)
        parts = [parse_expression(tokens)]
        while tokens.peek()[1] == ",":
            tokens.take(",")
            parts.append(parse_expression(tokens))
        tokens.take("}")
        return ("concat", parts)
    if kind == "number":
        tokens.take()
        return ("bits", constant_bits(value, tokens.path, line))
    if kind in ("name", "escaped"):
        tokens.take()
        if tokens.peek()[1] == "[":
            tokens.take("[")
            high = tokens.integer()
            if tokens.peek()[1] == ":":
                tokens.take(":")
                low = tokens.integer()
                tokens.take("]")
                step = -1 if high >= low else 1
                return ("bits", [(value, index) for index in range(high, low + step, step)])
            tokens.take("]")
            return ("bits", [(value, high)])
        return ("net", value)
    tokens.fail(f"cannot read the expression at {value!r}")


def expand(expression, module):
    kind, content = expression
    if kind == "bits":
        return list(content)
    if kind == "net":
        return module.bits(content)
    return [bit for part in content for bit in expand(part, module)]


def parse_range(tokens):
    if tokens.peek()[1] != "[":
        return None
    tokens.take("[")
    msb = tokens.integer()
    tokens.take(":")
    lsb = tokens.integer()
    tokens.take("]")
    return msb, lsb


def parse_module(tokens):
    tokens.take("module")
    module = Module(tokens.name())
    if tokens.peek()[1] == "(":
        tokens.take("(")
        while tokens.peek()[1] != ")":
            if tokens.peek()[1] in DIRECTIONS:
                tokens.fail("ANSI port lists are not read here; give a netlist")
            module.ports.append(tokens.name())
            if tokens.peek()[1] == ",":
                tokens.take(",")
        tokens.take(")")
    tokens.take(";")
    pending = []
    while True:
        kind, value, line = tokens.peek()
        if value == "endmodule":
            tokens.take()
            break
        if value in DIRECTIONS or value in NET_KINDS:
            tokens.take()
            if tokens.peek()[1] in NET_KINDS:
                tokens.take()
            span = parse_range(tokens)
            while True:
                name = tokens.name()
                if span is not None:
                    module.ranges[name] = span
                if value in DIRECTIONS:
                    module.directions[name] = value
                if value in ("supply0", "supply1"):
                    module.assigns.append((("net", name), ("bits", [(CONSTANT, value[-1])])))
                if tokens.peek()[1] != ",":
                    break
                tokens.take(",")
            tokens.take(";")
        elif value == "assign":
            tokens.take()
            while True:
                left = parse_expression(tokens)
                tokens.take("=")
                right = parse_expression(tokens)
                module.assigns.append((left, right))
                if tokens.peek()[1] != ",":
                    break
                tokens.take(",")
            tokens.take(";")
        elif kind in ("name", "escaped"):
            cell = tokens.name()
            if tokens.peek()[1] == "#":
                tokens.take("#")
                tokens.take("(")
                depth = 1
                while depth:
                    symbol = tokens.take()[1]
                    depth += {"(": 1, ")": -1}.get(symbol, 0)
            name = tokens.name()
            tokens.take("(")
            pins = {}
            while tokens.peek()[1] != ")":
                if tokens.peek()[1] != ".":
                    tokens.fail(f"instance {name} connects its pins by position")
                tokens.take(".")
                pin = tokens.name()
                tokens.take("(")
                pins[pin] = None if tokens.peek()[1] == ")" else parse_expression(tokens)
                tokens.take(")")
                if tokens.peek()[1] == ",":
                    tokens.take(",")
            tokens.take(")")
            tokens.take(";")
            pending.append(Instance(cell, name, pins, line))
        else:
            tokens.fail(f"cannot read the statement at {value!r}")
    for name in module.ports:
        if name not in module.directions:
            raise NetlistError(f"{tokens.path}: port {name} of {module.name} has no direction")
    module.instances = pending
    return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        tokens = Tokens(path, text)
        while tokens.peek()[0] != "end":
            if tokens.peek()[1] != "module":
                tokens.fail(f"expected a module, found {tokens.peek()[1]!r}")
            module = parse_module(tokens)
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
    if not modules:
        raise NetlistError("the netlists hold no module")
    return modules


def find_top(modules, top=None):
    if top:
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        return top
    used = {instance.cell for module in modules.values() for instance in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError(f"cannot tell the top among {', '.join(sorted(roots)) or 'no module'}; give --top")
    return roots[0]


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        parent = self.parent.setdefault(key, key)
        if parent == key:
            return key
        root = self.find(parent)
        self.parent[key] = root
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if first[0] == CONSTANT:
                first, second = second, first
            self.parent[first] = second


@dataclass
class Flat:
    top: Module
    nets: Nets
    cells: list
    ports: dict


def flatten(modules, top):
    nets = Nets()
    cells = []

    def key(prefix, bit):
        name, index = bit
        if name == CONSTANT:
            return (CONSTANT, None, index)
        return (prefix, name, index)

    def walk(module, prefix, depth):
        if depth > 32:
            raise NetlistError(f"the hierarchy under {prefix} is too deep")
        for left, right in module.assigns:
            left_bits = expand(left, module)
            right_bits = expand(right, module)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: an assign joins {len(left_bits)} bits to {len(right_bits)}")
            for first, second in zip(left_bits, right_bits):
                nets.join(key(prefix, first), key(prefix, second))
        for instance in module.instances:
            path = f"{prefix}{instance.name}"
            connections = {pin: [] if expression is None else [key(prefix, bit) for bit in expand(expression, module)]
                           for pin, expression in instance.pins.items()}
            child = modules.get(instance.cell)
            if child is None:
                cells.append((path, instance.cell, connections))
                continue
            inner = f"{path}/"
            for pin, outer_bits in connections.items():
                if pin not in child.directions:
                    raise NetlistError(f"{module.name}: {instance.name} connects {pin}, which {child.name} lacks")
                inner_bits = [key(inner, bit) for bit in child.bits(pin)]
                if outer_bits and len(inner_bits) != len(outer_bits):
                    raise NetlistError(f"{module.name}: {instance.name}.{pin} has {len(outer_bits)} bits for {len(inner_bits)}")
                for first, second in zip(inner_bits, outer_bits):
                    nets.join(first, second)
            walk(child, inner, depth + 1)

    module = modules[top]
    walk(module, "", 0)
    ports = {name: [key("", bit) for bit in module.bits(name)] for name in module.ports}
    return Flat(module, nets, cells, ports)


def bit_name(key):
    prefix, name, index = key
    if prefix == CONSTANT:
        return f"constant {index}"
    text = f"{prefix}{name}"
    return text if index is None else f"{text}[{index}]"
