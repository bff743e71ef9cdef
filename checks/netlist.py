"""Structural netlist reader"""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"unparsed text: {text[position:position + 60]!r}")
        tokens.append(match.group(0).strip())
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r} near token {self.index}")
        self.index += 1
        return token

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def parse_range(reader):
    reader.take("[")
    high = int(reader.take())
    reader.take(":")
    low = int(reader.take())
    reader.take("]")
    return high, low


def parse_expression(reader, widths):
    """Return the bits of a connection, most significant first"""
    token = reader.peek()
    if token == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(parse_expression(reader, widths))
            if reader.peek() == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    if token == ")":
        return []
    token = reader.take()
    if re.match(r"^\d", token):
        match = re.match(r"^(\d*)'[sS]?([bBhHdDoO])(.*)$", token)
        if match is None:
            return [f"const:{int(token)}"]
        size = int(match.group(1) or 32)
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return ["const:x"] * size
        value = int(digits, base)
        return [f"const:{(value >> bit) & 1}" for bit in range(size - 1, -1, -1)]
    name = unescape(token)
    if reader.peek() == "[":
        reader.take("[")
        high = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        reader.take("]")
        return [f"{name}[{high}]"]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def parse_declaration(reader, widths):
    kind = reader.take()
    span = None
    if reader.peek() == "[":
        span = parse_range(reader)
    names = []
    while True:
        name = unescape(reader.take())
        if span is not None:
            widths[name] = span
        names.append(name)
        if reader.peek() == ",":
            reader.take(",")
            continue
        reader.take(";")
        return kind, names, span


def expand(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def parse_module(reader):
    reader.take("module")
    module = Module(unescape(reader.take()))
    widths = {}
    if reader.peek() == "(":
        reader.skip_to(")")
    reader.take(";")
    while True:
        token = reader.peek()
        if token == "endmodule":
            reader.take()
            return module
        if token in ("input", "output", "inout"):
            kind, names, span = parse_declaration(reader, widths)
            for name in names:
                target = module.inputs if kind == "input" else module.outputs
                target.extend(expand(name, span))
            continue
        if token in ("wire", "tri", "supply0", "supply1"):
            parse_declaration(reader, widths)
            continue
        if token == "assign":
            reader.take()
            while True:
                left = parse_expression(reader, widths)
                reader.take("=")
                right = parse_expression(reader, widths)
                if len(left) != len(right):
                    right = right[-len(left):] if len(right) > len(left) else \
                        ["const:0"] * (len(left) - len(right)) + right
                module.assigns.extend(zip(left, right))
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                reader.take(";")
                break
            continue
        cell = unescape(reader.take())
        if reader.peek() == "#":
            reader.take("#")
            reader.take("(")
            depth = 1
            while depth:
                symbol = reader.take()
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        name = unescape(reader.take())
        reader.take("(")
        pins = {}
        while reader.peek() != ")":
            reader.take(".")
            pin = unescape(reader.take())
            reader.take("(")
            pins[pin] = parse_expression(reader, widths)
            reader.take(")")
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        module.instances.append((cell, name, pins))


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(tokenize(handle.read()))
        while reader.peek() is not None:
            token = reader.peek()
            if token == "module":
                module = parse_module(reader)
                modules[module.name] = module
            else:
                raise NetlistError(f"{path}: unexpected {token!r} outside a module")
    return modules
