# Structural netlist reader
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<mark>[()\[\]{}.,;:=#])
""", re.X | re.S)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    for found in TOKEN.finditer(text):
        if found.start() != position:
            raise NetlistError(f"unreadable text near '{text[position:position + 40]}'")
        position = found.end()
        kind = found.lastgroup
        if kind != "space":
            yield found.group(kind)
    if position != len(text):
        raise NetlistError(f"unreadable text near '{text[position:position + 40]}'")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and item != expected:
            raise NetlistError(f"expected '{expected}', found '{item}'")
        self.index += 1
        return item

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        # Returns the bits of an expression, most significant first.
        item = self.peek()
        if item == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if item == ")":
            return []
        name = self.take()
        if name[0].isdigit() or name[0] == "'":
            return [f"const:{name}"] * max(1, self.constant_width(name))
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    @staticmethod
    def constant_width(text):
        found = re.match(r"(\d+)'", text)
        return int(found.group(1)) if found else 1


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            reader = Reader(source.read())
        while reader.peek() is not None:
            item = reader.take()
            if item != "module":
                continue
            module = Module(reader.take())
            if reader.peek() == "(":
                reader.take()
                while reader.peek() != ")":
                    item = reader.take()
                    if item != ",":
                        module.ports.append(item)
                reader.take(")")
            reader.take(";")
            read_body(reader, module)
            modules[module.name] = module
    return modules


def read_body(reader, module):
    while True:
        item = reader.take()
        if item == "endmodule":
            return
        if item in ("input", "output", "inout", "wire"):
            names = []
            width = None
            while reader.peek() != ";":
                if reader.peek() == "[":
                    width = reader.range()
                elif reader.peek() in ("reg", "logic", "wire"):
                    reader.take()
                elif reader.peek() == ",":
                    reader.take()
                else:
                    names.append(reader.take())
            reader.take(";")
            for name in names:
                if item != "wire":
                    module.directions[name] = item
                if width is not None:
                    module.widths[name] = width
        elif item == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assignment of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns.extend(zip(left, right))
        elif item in ("supply0", "supply1", "tri", "reg", "specify", "parameter", "localparam"):
            reader.skip_to(";")
        else:
            cell = item
            if reader.peek() == "#":
                raise NetlistError(f"parameterized instance of {cell} in {module.name}")
            name = reader.take()
            pins = {}
            reader.take("(")
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take()
                    continue
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = reader.expression(module)
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append((cell, name, pins))


def port_directions(paths):
    # Output pins of library and macro models, by module
    found = {}
    declaration = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
    for path in paths:
        text = open(path).read()
        for piece in re.split(r"(?=^\s*module\s)", text, flags=re.M):
            header = re.match(r"\s*module\s+(\w+)", piece)
            if not header:
                continue
            body = piece.split("endmodule")[0]
            pins = {}
            for direction, names in declaration.findall(body):
                names = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", names)
                for name in re.split(r"[\s,]+", names.strip()):
                    if name:
                        pins[name] = direction
            found[header.group(1)] = pins
    return found
