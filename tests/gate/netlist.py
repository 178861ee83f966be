"""Reader of the flat structural Verilog that the router writes, one module a level."""

import re

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,:;=])
""", re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        yield kind, match.group(kind)


def bits(module, items):
    """Net names of a port expression, most significant bit first."""
    names = []
    position = 0
    while position < len(items):
        kind, value = items[position]
        if kind == "symbol" and value in "{},":
            position += 1
            continue
        if kind == "constant":
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            digits = digits[1:].replace("_", "")
            count = int(width) if width else 32
            if any(character in "xXzZ" for character in digits):
                names.extend(["x"] * count)
            else:
                number = int(digits, base)
                names.extend(f"{(number >> bit) & 1}" for bit in reversed(range(count)))
            position += 1
            continue
        name = value
        position += 1
        if position < len(items) and items[position] == ("symbol", "["):
            first = int(items[position + 1][1])
            if items[position + 2] == ("symbol", ":"):
                last = int(items[position + 3][1])
                step = -1 if first > last else 1
                names.extend(f"{name}[{bit}]" for bit in range(first, last + step, step))
                position += 5
            else:
                names.append(f"{name}[{first}]")
                position += 3
            continue
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high > low else 1
            names.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            names.append(name)
    return names


def read(path):
    """Modules of a netlist file by name."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    module = None
    statement = []
    for kind, value in stream:
        if kind == "name" and value == "endmodule":
            module = None
            statement = []
            continue
        statement.append((kind, value))
        if (kind, value) != ("symbol", ";"):
            continue
        parse_statement(modules, module, statement[:-1])
        if statement[0] == ("name", "module"):
            module = modules[statement[1][1]]
        statement = []
    return modules


def parse_statement(modules, module, items):
    head = items[0][1]
    if head == "module":
        modules[items[1][1]] = Module(items[1][1])
        return
    if head in ("input", "output", "inout", "wire"):
        width = None
        rest = items[1:]
        if rest and rest[0] == ("symbol", "["):
            width = (int(rest[1][1]), int(rest[3][1]))
            rest = rest[5:]
        for kind, name in rest:
            if kind in ("name", "escaped"):
                if width:
                    module.widths[name] = width
                if head != "wire":
                    module.ports[name] = head
        return
    if head == "assign":
        equal = items.index(("symbol", "="))
        left = bits(module, items[1:equal])
        right = bits(module, items[equal + 1:])
        module.aliases.extend(zip(left, right))
        return
    cell = head
    name = items[1][1]
    pins = {}
    position = 3
    while position < len(items):
        if items[position] == ("symbol", "."):
            pin = items[position + 1][1]
            depth = 0
            start = position + 3
            end = start
            while True:
                if items[end] == ("symbol", "("):
                    depth += 1
                elif items[end] == ("symbol", ")"):
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = items[start:end]
            position = end + 1
        else:
            position += 1
    module.instances[name] = (cell, {pin: bits(module, expression) for pin, expression in pins.items()})


def port_bits(module, port):
    """Bit names of a port, most significant first."""
    if port in module.widths:
        high, low = module.widths[port]
        step = -1 if high > low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]
