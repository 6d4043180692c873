import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<punct>[()\[\]{},;.:=#])
""", re.X | re.S)

CELL_PREFIXES = ("sg13g2_", "RM_IHPSG13_")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "attribute"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "attribute") else 0
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind) or token[0] == "end":
            wanted = value or kind
            raise NetlistError(f"line {token[2]}: expected {wanted}, found {token[1]!r}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                token = self.peek()
                raise NetlistError(f"line {token[2]}: unexpected {token[1]!r} outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take(kind="name")[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            token = self.peek()
            if token[1] in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token[1] == "assign":
                self.take("assign")
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right, token[2]))
            elif token[0] == "name":
                module.instances.append(self.instance())
            else:
                raise NetlistError(f"line {token[2]}: unexpected {token[1]!r} in module {module.name}")
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] == "wire":
            self.take("wire")
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take(kind="number")[1])
            self.take(":")
            lsb = int(self.take(kind="number")[1])
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take(kind="name")[1]
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        _, cell, line = self.take(kind="name")
        if self.peek()[1] == "#":
            raise NetlistError(f"line {line}: parameters on instance of {cell} are not supported")
        instance = Instance(cell, self.take(kind="name")[1], line)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            instance.pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance

    # an expression becomes a list of bits, most significant first: net names or constants "0", "1", "x"
    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1], token[2])
        name = self.take(kind="name")[1]
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take(kind="number")[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take(kind="number")[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [("vector", name)]


def constant_bits(text, line):
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if base == 0:
        if not digits.isdigit():
            raise NetlistError(f"line {line}: constant {text} not supported")
        value = int(digits)
        width = int(width) if width else 32
        return [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += [digit.replace("?", "z")] * base
        else:
            bits += list(format(int(digit, 16), f"0{base}b"))
    width = int(width) if width else len(bits)
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


def expand(module, bits):
    out = []
    for bit in bits:
        if isinstance(bit, tuple):
            name = bit[1]
            if name in module.ranges:
                msb, lsb = module.ranges[name]
                step = -1 if msb >= lsb else 1
                out += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            else:
                out.append(name)
        else:
            out.append(bit)
    return out


def read(path):
    text = strip_comments(Path(path).read_text())
    return Parser(tokenize(text)).modules()


def port_bits(module, name):
    return expand(module, [("vector", name)])


def is_constant(bit):
    return bit in ("0", "1", "x", "z")


def cell_pins(model_files):
    pins = {}
    for path in model_files:
        text = strip_comments(Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[[^\]]*\])?\s*([^;]*);",
                                           match.group(2)):
                for name in declaration.group(3).split(","):
                    directions[name.strip()] = declaration.group(1)
            pins[match.group(1)] = directions
    return pins


# bit-level nets of one flat module, with each assign merging the two nets it joins
class Connectivity:

    def __init__(self, module, pins):
        self.module = module
        self.parent = {}
        for left, right, line in module.assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"line {line}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)
        self.drivers = {}
        self.loads = {}
        self.connections = {}
        for name in module.ports:
            direction = module.directions.get(name)
            if direction is None:
                raise NetlistError(f"port {name} has no direction")
            for bit in port_bits(module, name):
                key = ("port", bit)
                if direction == "input":
                    self.add_driver(self.net(bit), key)
                else:
                    self.loads.setdefault(self.net(bit), []).append(key)
        for instance in module.instances:
            if instance.cell not in pins:
                raise NetlistError(f"line {instance.line}: {instance.cell} ({instance.name}) has no model")
            directions = pins[instance.cell]
            for pin, bits in instance.pins.items():
                if pin not in directions:
                    raise NetlistError(f"line {instance.line}: {instance.cell} has no pin {pin}")
                bits = expand(module, bits)
                for offset, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    net = self.net(bit)
                    self.connections[(instance.name, label)] = net
                    if directions[pin] == "output":
                        self.add_driver(net, (instance.name, label))
                    else:
                        self.loads.setdefault(net, []).append((instance.name, label))
        self.instances = {instance.name: instance for instance in module.instances}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # constants stay the root, so a net tied off reads as the constant
        if is_constant(b):
            a, b = b, a
        self.parent[b] = a

    def net(self, bit):
        return self.find(bit)

    def add_driver(self, net, driver):
        if net in self.drivers and not is_constant(net):
            raise NetlistError(f"net {net} has two drivers: {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def driver(self, net):
        return self.drivers.get(net)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def bit_reference(bit):
    found = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if found:
        return f"{verilog_name(found.group(1))}[{found.group(2)}]"
    return verilog_name(bit)
