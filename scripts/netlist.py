# ============================================================================
# netlist.py  Reader for flat gate-level Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        found = []
        for name in self.order:
            if self.ports[name] == direction:
                found += self.bits(name)
        return found


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def plain(token):
    return token[1:] if token.startswith("\\") else token


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self, ahead=0):
        spot = self.at + ahead
        return self.tokens[spot] if spot < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}' but found '{token}' at token {self.at}")
        self.at += 1
        return token

    def skip_to(self, token):
        while self.peek() != token:
            if self.at >= len(self.tokens):
                raise ValueError(f"no '{token}' before the end of the file")
            self.at += 1
        self.at += 1

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """The bits of one connection or assign operand, most significant first."""
        token = self.take()
        if token == "{":
            found = []
            while True:
                found += self.expression(module)
                if self.take() == "}":
                    return found
        if "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base != "b":
                number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
                digits = format(number, "b")
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)


def read(paths, ports_only=False):
    """Every module of the files, by name. Cell and macro models need only their ports."""
    modules = {}
    for path in paths:
        with open(path) as source:
            reader = Reader(tokens_of(source.read()))
        while reader.at < len(reader.tokens):
            if reader.take() == "module":
                module = _module(reader, ports_only)
                modules[module.name] = module
    return modules


def _module(reader, ports_only):
    module = Module(plain(reader.take()))
    if reader.peek() == "#":
        reader.take("#")
        _skip_group(reader)
    if reader.peek() == "(":
        reader.take("(")
        direction = None
        while reader.peek() != ")":
            token = reader.take()
            if token in DIRECTIONS:
                direction = token
                while reader.peek() in ("wire", "reg", "logic", "signed"):
                    reader.take()
                width = reader.range()
                name = plain(reader.take())
                _declare(module, name, direction, width)
            elif token != ",":
                name = plain(token)
                if direction is not None:
                    _declare(module, name, direction, None)
                elif name not in module.ports:
                    module.order.append(name)
                    module.ports[name] = None
        reader.take(")")
    reader.take(";")
    previous = ";"
    while ports_only:
        token = reader.take()
        if token == "endmodule":
            return module
        if token in DIRECTIONS and previous == ";":
            _declarations(reader, module, token)
            token = ";"
        previous = token
    while True:
        token = reader.take()
        if token == "endmodule":
            return module
        if token in DIRECTIONS or token in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
            _declarations(reader, module, token)
        elif token == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            if len(left) != len(right):
                raise ValueError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns += list(zip(left, right))
        elif token in ("always", "initial", "final", "function", "task", "generate", "specify"):
            raise ValueError(f"{module.name} holds behaviour ({token}), which a gate netlist must not")
        elif token != ";":
            _instance(reader, module, plain(token))


def _declarations(reader, module, token):
    direction = token if token in DIRECTIONS else None
    while reader.peek() in ("wire", "reg", "logic", "signed"):
        reader.take()
    width = reader.range()
    while True:
        name = plain(reader.take())
        while reader.peek() == "[":
            reader.skip_to("]")
        if direction is not None:
            _declare(module, name, direction, width)
        elif width is not None:
            module.ranges[name] = width
        if reader.peek() == "=":
            reader.skip_to(";")
            return
        if reader.take() == ";":
            return


def _declare(module, name, direction, width):
    if name not in module.ports or module.ports[name] is None:
        if name not in module.order:
            module.order.append(name)
    module.ports[name] = direction
    if width is not None:
        module.ranges[name] = width


def _skip_group(reader):
    depth = 0
    while True:
        token = reader.take()
        depth += token == "("
        depth -= token == ")"
        if depth == 0:
            return


def _instance(reader, module, master):
    if reader.peek() == "#":
        reader.take("#")
        _skip_group(reader)
    name = plain(reader.take())
    reader.take("(")
    pins = {}
    while reader.peek() != ")":
        if reader.take() == ",":
            continue
        pin = plain(reader.take())
        reader.take("(")
        pins[pin] = [] if reader.peek() == ")" else reader.expression(module)
        reader.take(")")
    reader.take(")")
    reader.take(";")
    module.instances.append(Instance(master, name, pins))


def copy_connection(text, instance, to_pin, from_pin):
    """The netlist text with pin to_pin of one instance wired like its from_pin."""
    head = re.compile(rf"(?m)^[ \t]*[\w$]+[ \t]+(?:\\{re.escape(instance)}\s|{re.escape(instance)}\s*\()")
    found = head.search(text)
    if found is None:
        raise ValueError(f"no instance {instance} in the netlist text")
    end = text.index(";", found.end())
    statement = text[found.start():end]
    source = re.search(rf"\.{from_pin}\s*\(([^()]*)\)", statement)
    target = re.search(rf"\.{to_pin}\s*\(([^()]*)\)", statement)
    if source is None or target is None:
        raise ValueError(f"{instance} has no connection of pin {from_pin} or {to_pin}")
    changed = statement[:target.start(1)] + source.group(1) + statement[target.end(1):]
    return text[:found.start()] + changed + text[end:]
