import re


class NetlistError(Exception):
    pass


COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|\S")
SIZED = re.compile(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-F_xXzZ?]+)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "logic"}
CONSTANT_NETS = ("1'b0", "1'b1")


class Instance:
    __slots__ = ("name", "cell", "pins", "order")

    def __init__(self, name, cell, pins, order):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.order = order


class Module:
    def __init__(self, name):
        self.name = name
        self.header = []
        self.directions = {}
        self.ranges = {}
        self.scalars = set()
        self.instances = []
        self.assigns = []
        self.ports = []

    def bits(self, name):
        if name in self.ranges:
            first, last = self.ranges[name]
            step = -1 if first > last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        return [name]


def is_name(token):
    return token[0] == "\\" or token[0].isalpha() or token[0] == "_"


def constant_bits(token):
    match = SIZED.fullmatch(token)
    if not match:
        raise NetlistError(f"unsized or malformed constant {token}")
    width = int(match.group(1))
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise NetlistError(f"constant {token} has X or Z bits")
    value = int(digits, base)
    if value >> width:
        raise NetlistError(f"constant {token} does not fit its width")
    return [CONSTANT_NETS[(value >> bit) & 1] for bit in range(width - 1, -1, -1)]


class Reader:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
        raise NetlistError(f"{self.path}: {message} near: {context}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            self.fail(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if not is_name(token):
            self.fail(f"expected a name, found {token!r}")
        return token[1:] if token[0] == "\\" else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found {token!r}")
        return int(token)

    def range(self):
        self.take("[")
        first = self.number()
        self.take(":")
        last = self.number()
        self.take("]")
        return first, last

    # Expressions are kept as items and expanded to bits once the module is read
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            items = []
            while True:
                items += self.expression()
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return items
        if token is not None and token[0].isdigit():
            return [("constant", constant_bits(self.take()))]
        name = self.name()
        if self.peek() == "[":
            self.take()
            first = self.number()
            if self.peek() == ":":
                self.take()
                last = self.number()
                self.take("]")
                return [("range", name, first, last)]
            self.take("]")
            return [("bit", name, first)]
        return [("name", name)]

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "#":
            self.fail("parameterized modules are not supported")
        if self.peek() == "(":
            self.take()
            direction = None
            bus = None
            while self.peek() != ")":
                token = self.peek()
                if token in ("input", "output", "inout"):
                    direction = self.take()
                    bus = None
                    if self.peek() in ("wire", "logic"):
                        self.take()
                    if self.peek() == "[":
                        bus = self.range()
                    continue
                if token == ",":
                    self.take()
                    continue
                port = self.name()
                module.header.append(port)
                if direction:
                    module.directions[port] = direction
                    if bus:
                        module.ranges[port] = bus
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token is None:
                self.fail(f"module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                break
            if token in DECLARATIONS:
                self.declaration(module)
            elif token == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(";")
                    break
            elif is_name(token):
                self.instance(module)
            else:
                self.fail(f"unexpected {token!r} in module {module.name}")
        return module

    def declaration(self, module):
        kind = self.take()
        if kind in ("input", "output", "inout") and self.peek() in ("wire", "logic"):
            self.take()
        bus = self.range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if bus:
                previous = module.ranges.get(name)
                if previous and previous != bus:
                    self.fail(f"{name} is declared with two ranges")
                module.ranges[name] = bus
            else:
                module.scalars.add(name)
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.fail(f"parameters on instance of {cell} are not supported")
        while True:
            name = self.name()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                if self.peek() != ".":
                    self.fail(f"instance {name} connects by position, which is not supported")
                self.take(".")
                pin = self.name()
                self.take("(")
                items = [] if self.peek() == ")" else self.expression()
                self.take(")")
                if pin in pins:
                    self.fail(f"instance {name} connects pin {pin} twice")
                pins[pin] = items
            self.take(")")
            module.instances.append(Instance(name, cell, pins, len(module.instances)))
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return


def expand(module, items, where):
    bits = []
    for item in items:
        kind = item[0]
        if kind == "constant":
            bits += item[1]
        elif kind == "name":
            bits += module.bits(item[1])
        else:
            name = item[1]
            if name not in module.ranges:
                raise NetlistError(f"{where}: {name} is not a vector")
            low, high = sorted(module.ranges[name])
            first, last = (item[2], item[2]) if kind == "bit" else (item[2], item[3])
            if not (low <= first <= high and low <= last <= high):
                raise NetlistError(f"{where}: {name}[{first}:{last}] is out of range")
            step = -1 if first > last else 1
            bits += [f"{name}[{bit}]" for bit in range(first, last + step, step)]
    return bits


def finish(module):
    # Escaped scalars named like a vector bit would merge two nets silently
    vector_bits = {bit for name in module.ranges for bit in module.bits(name)}
    clash = sorted(vector_bits & module.scalars)
    if clash:
        raise NetlistError(f"module {module.name}: scalar {clash[0]} has the name of a vector bit")
    for port in module.header:
        if port not in module.directions:
            raise NetlistError(f"module {module.name}: port {port} has no direction")
        module.ports.append((port, module.directions[port], module.bits(port)))
    for instance in module.instances:
        instance.pins = {pin: expand(module, items, f"{module.name}/{instance.name}/{pin}") for pin, items in instance.pins.items()}
    assigns = []
    for left, right in module.assigns:
        left_bits = expand(module, left, f"{module.name} assign")
        right_bits = expand(module, right, f"{module.name} assign")
        if len(left_bits) != len(right_bits):
            raise NetlistError(f"module {module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
        if any(bit in CONSTANT_NETS for bit in left_bits):
            raise NetlistError(f"module {module.name}: assign to a constant")
        assigns += list(zip(left_bits, right_bits))
    module.assigns = assigns


def read_netlist(path, top=None):
    """Modules of a structural Verilog file, and the name of its top module."""
    with open(path) as handle:
        text = handle.read()
    reader = Reader(text, path)
    modules = {}
    while reader.peek() is not None:
        if reader.peek() != "module":
            reader.fail(f"expected module, found {reader.peek()!r}")
        module = reader.module()
        if module.name in modules:
            raise NetlistError(f"{path}: module {module.name} is defined twice")
        modules[module.name] = module
    for module in modules.values():
        finish(module)
    if top is None:
        used = {instance.cell for module in modules.values() for instance in module.instances}
        candidates = [name for name, module in modules.items() if name not in used and module.instances]
        if len(candidates) != 1:
            raise NetlistError(f"{path}: cannot tell the top module among {candidates}")
        top = candidates[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    return modules, top
