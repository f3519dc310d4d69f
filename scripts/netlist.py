"""Structural Verilog netlists from the layout tool, flattened into one graph of cells and nets."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a whole net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    result = []
    for token in TOKEN.findall(strip_comments(text)):
        if token.startswith("\\"):
            token = token[1:]
        result.append(token)
    return result


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if any(char in "xz" for char in digits.lower()):
        return [f"1'b{digits[-1].lower()}"] * int(width)
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]


class Parser:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        token = self.items[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' near token {self.position}")
        return token

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words

    def expression(self, module):
        """Bits of a connection or assignment, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        name = self.take()
        if "'" in name:
            return constant_bits(name)
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse(text, modules):
    parser = Parser(tokens(text))
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(parser.take())
        parser.statement()
        while parser.peek() != "endmodule":
            keyword = parser.peek()
            if keyword in ("input", "output", "inout", "wire"):
                words = parser.statement()
                bus = None
                names = words[1:]
                if len(words) > 1 and words[1] == "[":
                    bus = (int(words[2]), int(words[4]))
                    names = words[6:]
                for name in (word for word in names if word != ","):
                    if bus:
                        module.ranges[name] = bus
                    if keyword != "wire":
                        module.ports[name] = keyword
            elif keyword == "assign":
                parser.take("assign")
                left = parser.expression(module)
                parser.take("=")
                right = parser.expression(module)
                parser.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                cell = parser.take()
                name = parser.take()
                parser.take("(")
                pins = {}
                while parser.peek() == ".":
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    pins[pin] = parser.expression(module) if parser.peek() != ")" else []
                    parser.take(")")
                    if parser.peek() == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module.instances.append((cell, name, pins))
        parser.take("endmodule")
        modules[module.name] = module
    return modules


class Design:
    """A flat view: every leaf cell under its full path, every net under one name."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"module {top} not found")
        self.modules = modules
        self.top = modules[top]
        self.cells = {}
        self.loads = {}
        self.alias = {}
        self.flatten(self.top, "", {})

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.alias[second] = first

    def flatten(self, module, prefix, outside):
        def net_name(bit):
            if bit.startswith("1'b"):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.join(net_name(right), net_name(left))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    port_bits = child.bits(pin)
                    if pin not in child.ports or len(port_bits) != len(bits):
                        raise NetlistError(f"{path}: pin {pin} does not match module {cell}")
                    for port_bit, bit in zip(port_bits, bits):
                        mapping[port_bit] = net_name(bit)
                self.flatten(child, path + "/", mapping)
            else:
                connections = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        connections[pin] = net_name(bits[0])
                    for index, bit in enumerate(bits if len(bits) > 1 else []):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
                self.cells[path] = (cell, connections)

    def build_loads(self, directions):
        """Index each net's inputs, once the pin directions of the cells are known."""
        self.loads = {}
        for path, (cell, connections) in self.cells.items():
            if cell not in directions:
                raise NetlistError(f"no pin directions for cell {cell}")
            for pin, net in connections.items():
                net = self.find(net)
                connections[pin] = net
                if directions[cell].get(pin) == "INPUT":
                    self.loads.setdefault(net, []).append((path, pin))

    def port_nets(self, direction):
        return {self.find(bit): bit for name, kind in self.top.ports.items() if kind == direction
                for bit in self.top.bits(name)}


def read_netlists(paths, top):
    modules = {}
    for path in paths:
        with open(path) as stream:
            parse(stream.read(), modules)
    return Design(modules, top)


def read_lef_pins(paths):
    """Pin directions of every LEF macro."""
    directions = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                match = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = match.group(1) if match else "INOUT"
            directions[name] = pins
    return directions
