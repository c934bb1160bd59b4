import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        bits = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                bits.extend(self.bits(port))
        return bits


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value + " "
        result.append(value)
    return result


class Parser:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of file")
        return self.items[self.position]

    def take(self, expected=None):
        value = self.peek()
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return value

    def done(self):
        return self.position >= len(self.items)

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise NetlistError(f"expected a number, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    # one expression, returned as a list of bits, most significant first
    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in value:
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take()
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


def constant_bits(value):
    width, digits = value.split("'")
    base = digits[0].lower()
    digits = digits[1:].replace("_", "")
    if base != "b":
        if any(character in "xXzZ?" for character in digits):
            raise NetlistError(f"unsupported constant {value}")
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit.lower()}" for digit in digits]


def parse_module(parser):
    parser.take("module")
    module = Module(parser.take())
    if parser.peek() == "(":
        parser.take()
        while parser.peek() != ")":
            value = parser.take()
            if value != ",":
                module.ports.append(value)
        parser.take(")")
    parser.take(";")

    while True:
        keyword = parser.take()
        if keyword == "endmodule":
            return module
        if keyword in ("input", "output", "inout", "wire"):
            width = parser.range() if parser.peek() == "[" else None
            while True:
                name = parser.take()
                if width:
                    module.ranges[name] = width
                if keyword != "wire":
                    module.directions[name] = keyword
                if parser.take() == ";":
                    break
            continue
        if keyword == "assign":
            left = parser.expression(module)
            parser.take("=")
            right = parser.expression(module)
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
            continue

        instance = Instance(keyword, None)
        if parser.peek() == "#":
            raise NetlistError(f"{module.name}: parameters on {keyword} are not supported")
        instance.name = parser.take()
        parser.take("(")
        while parser.peek() != ")":
            parser.take(".")
            pin = parser.take()
            parser.take("(")
            instance.pins[pin] = [] if parser.peek() == ")" else parser.expression(module)
            parser.take(")")
            if parser.peek() == ",":
                parser.take()
        parser.take(")")
        parser.take(";")
        module.instances.append(instance)


def read(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                parser = Parser(tokens(handle.read()))
            while not parser.done():
                module = parse_module(parser)
                modules[module.name] = module
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None
    return modules


def top_module(modules):
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {', '.join(sorted(tops)) or 'none'}")
    return tops[0]
