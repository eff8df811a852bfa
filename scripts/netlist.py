import gzip
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)")
ASSIGN = "ASSIGN"


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bit_key(name, index=None):
    return name if index is None else f"{name}[{index}]"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []             # port names in header order
        self.direction = {}         # port name -> input, output or inout
        self.range = {}             # port or wire name -> (msb, lsb)
        self.instances = {}         # instance name -> (master, {pin: [bit, ...] msb first})
        self.order = []             # instance names in file order

    def bits(self, name):
        if name not in self.range:
            return [bit_key(name)]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [bit_key(name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self, name):
        return self.bits(name)


class Parser:
    def __init__(self, tokens, module, where):
        self.tokens = tokens
        self.at = 0
        self.module = module
        self.where = where

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SyntaxError(f"{self.where}: expected {expected or 'more text'}, found {token}")
        self.at += 1
        return token

    def expression(self):
        """Bits of one connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        token = self.take()
        constant = CONSTANT.fullmatch(token)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3).replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        name = name_of(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [bit_key(name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [bit_key(name, msb)]
        return self.module.bits(name)


def read_verilog(path):
    """Reads a structural netlist: declarations and instances with named pins."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(name_of(match.group(1)))
        header = match.group(2) or "()"
        module.ports = [name_of(token) for token in TOKEN.findall(header[1:-1]) if token != ","]
        statements = match.group(3).split(";")
        for number, statement in enumerate(statements):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            where = f"{path}: module {module.name}, statement {number + 1}"
            head = tokens[0]
            if head in ("input", "output", "inout", "wire"):
                rest = tokens[1:]
                bounds = None
                if rest and rest[0] == "[":
                    bounds = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for token in rest:
                    if token == ",":
                        continue
                    name = name_of(token)
                    if bounds:
                        module.range[name] = bounds
                    if head != "wire":
                        module.direction[name] = head
                continue
            if head == "assign":
                # Each bit of a continuous assignment becomes a buffer of the
                # master ASSIGN, so that the traces pass through it.
                parser = Parser(tokens[1:], module, where)
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                if parser.peek() is not None or len(left) != len(right):
                    raise SyntaxError(f"{where}: assignment not read")
                for target, source in zip(left, right):
                    name = f"assign {target}"
                    module.instances[name] = (ASSIGN, {"A": [source], "Y": [target]})
                    module.order.append(name)
                continue
            if head in ("supply0", "supply1", "tri", "reg", "parameter", "localparam", "specify"):
                raise SyntaxError(f"{where}: '{head}' is not read by this script")
            parser = Parser(tokens, module, where)
            master = name_of(parser.take())
            instance = name_of(parser.take())
            parser.take("(")
            pins = {}
            while parser.peek() != ")":
                parser.take(".")
                pin = name_of(parser.take())
                parser.take("(")
                pins[pin] = parser.expression()
                parser.take(")")
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            if parser.peek() is not None:
                raise SyntaxError(f"{where}: text after instance {instance}")
            module.instances[instance] = (master, pins)
            module.order.append(instance)
        modules[module.name] = module
    if not modules:
        raise SyntaxError(f"{path}: no module")
    return modules


def read_lef_directions(paths):
    """Pin directions of each macro, with bus pins by bit (rd_out[3])."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Design:
    """Drivers and loads of every net bit in each module, with the direction of
    each instance pin taken from a module of the netlist or a LEF macro."""

    def __init__(self, modules, lef_directions):
        self.modules = modules
        self.lef = lef_directions
        self.drivers = {}
        self.loads = {}
        for module in modules.values():
            drivers, loads = {}, {}
            for port in module.ports:
                if module.direction.get(port) == "input":
                    for bit in module.port_bits(port):
                        drivers[bit] = ("port", port, bit)
            for name in module.order:
                master, pins = module.instances[name]
                for pin, bits in pins.items():
                    for offset, bit in enumerate(bits):
                        pin_bit = self.pin_bit(master, pin, len(bits), offset)
                        direction = self.direction(master, pin_bit, pin)
                        if direction == "output":
                            if bit in drivers:
                                raise ValueError(f"{module.name}: net {bit} has two drivers")
                            drivers[bit] = (name, pin_bit)
                        else:
                            loads.setdefault(bit, []).append((name, pin_bit))
            self.drivers[module.name] = drivers
            self.loads[module.name] = loads

    def pin_bit(self, master, pin, width, offset):
        if master in self.modules:
            bits = self.modules[master].port_bits(pin)
            if len(bits) != width:
                raise ValueError(f"{master}.{pin} is {len(bits)} bits, connected to {width}")
            return bits[offset]
        if width == 1:
            return pin
        return f"{pin}[{width - 1 - offset}]"

    def direction(self, master, pin_bit, pin):
        if master == ASSIGN:
            return "output" if pin == "Y" else "input"
        if master in self.modules:
            return self.modules[master].direction[pin]
        macro = self.lef.get(master)
        if macro is None:
            raise KeyError(f"no LEF macro or module for {master}")
        for name in (pin_bit, pin):
            if name in macro:
                return macro[name]
        raise KeyError(f"{master} has no pin {pin_bit}")


def read_design(netlists, lefs):
    modules = {}
    for path in netlists:
        for name, module in read_verilog(path).items():
            if name in modules:
                raise ValueError(f"module {name} is defined twice")
            modules[name] = module
    return Design(modules, read_lef_directions(lefs))


def write_text(path, text):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)
