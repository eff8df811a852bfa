import gzip
import re
from pathlib import Path


class CheckError(Exception):
    """Raised for an input that a check cannot read; the check then fails."""


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace").read()
    return path.read_text(errors="replace")


# LIBERTY

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.sequential = False      # ff or latch group
        self.clock_gate = False      # clock_gating_integrated_cell
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.enable_pins = set()     # clock_gate_enable_pin, the functional enable


LIBERTY_ITEM = re.compile(r"""
    \b(?P<group>cell|pin|bus|ff|latch|ff_bank|latch_bank|statetable)\s*\(\s*"?(?P<label>[^")]*?)"?\s*\)\s*{
  | (?P<open>{)
  | (?P<close>})
  | \b(?P<key>direction|clock|function|clock_gating_integrated_cell|clock_gate_enable_pin)\s*:\s*"?(?P<value>[^;"]*)"?
""", re.X)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open_text(path), flags=re.S).replace("\\\n", " ")
        stack = []
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group("group"):
                kind = match.group("group")
                stack.append(kind)
                if kind == "cell":
                    cell = LibertyCell(match.group("label").strip())
                    cells[cell.name] = cell
                elif kind in ("pin", "bus") and cell is not None and pin is None:
                    pin = match.group("label").strip()
                elif kind in ("ff", "latch", "ff_bank", "latch_bank") and cell is not None:
                    cell.sequential = True
            elif match.group("open"):
                stack.append("{")
            elif match.group("close"):
                kind = stack.pop() if stack else None
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and "pin" not in stack and "bus" not in stack:
                    pin = None
            elif cell is not None:
                key, value = match.group("key"), match.group("value").strip()
                if key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif pin is not None and stack and stack[-1] in ("pin", "bus"):
                    if key == "direction":
                        cell.directions.setdefault(pin, value)
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(pin)
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key == "clock_gate_enable_pin" and value == "true":
                        cell.enable_pins.add(pin)
    if not cells:
        raise CheckError("no cell in the Liberty files")
    return cells


# LEF

def read_lef(paths):
    """Returns {macro: {"class": str, "size": (w, h), "signal_pins": set}}."""
    macros = {}
    for path in paths:
        text = open_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            signal_pins = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                if use is None or use.group(1).upper() not in ("POWER", "GROUND"):
                    signal_pins.add(pin.group(1))
            macros[name] = {
                "class": " ".join(kind.group(1).split()) if kind else "",
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "signal_pins": signal_pins,
            }
    if not macros:
        raise CheckError("no macro in the LEF files")
    return macros


# VERILOG

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # name -> direction
        self.ranges = {}        # name -> (msb, lsb)
        self.instances = {}     # name -> (cell, {pin: [bits]})
        self.assigns = []       # (lhs bits, rhs bits)


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise CheckError(f"unexpected character {match.group()!r} in the netlist")
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:]
        else:
            yield kind, value


def _constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    if not match:
        value, width = int(text), 32
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]


class _Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise CheckError("the netlist ends inside a statement")
        if value is not None and token[1] != value:
            raise CheckError(f"expected {value!r} in the netlist, found {token[1]!r}")
        self.index += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return _constant_bits(value)
        if kind != "name":
            raise CheckError(f"unread connection {value!r} in module {module.name}")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in module.ranges:
            msb, lsb = module.ranges[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
        return [value]


def read_verilog(path):
    """Returns {module name: Module} for a structural netlist."""
    parser = _Parser(list(_tokens(open_text(path))))
    modules = {}
    while parser.peek()[0] is not None:
        if parser.take()[1] != "module":
            continue
        module = Module(parser.take()[1])
        modules[module.name] = module
        parser.skip_statement()
        while True:
            kind, value = parser.peek()
            if value == "endmodule":
                parser.take()
                break
            if value in ("input", "output", "inout", "wire", "reg", "tri"):
                parser.take()
                span = parser.range_() if parser.peek()[1] == "[" else None
                while True:
                    name = parser.take()[1]
                    if span:
                        module.ranges[name] = span
                    if value in ("input", "output", "inout"):
                        module.ports[name] = value
                    if parser.take()[1] == ";":
                        break
            elif value == "assign":
                parser.take()
                lhs = parser.expression(module)
                parser.take("=")
                rhs = parser.expression(module)
                parser.take(";")
                if len(lhs) != len(rhs):
                    rhs = rhs[-len(lhs):] if len(rhs) > len(lhs) else ["1'b0"] * (len(lhs) - len(rhs)) + rhs
                module.assigns.append((lhs, rhs))
            elif kind == "name":
                cell = parser.take()[1]
                if parser.peek()[1] == "#":
                    parser.take("#")
                    depth = 0
                    while True:
                        token = parser.take()[1]
                        depth += {"(": 1, ")": -1}.get(token, 0)
                        if depth == 0:
                            break
                name = parser.take()[1]
                parser.take("(")
                pins = {}
                while parser.peek()[1] != ")":
                    parser.take(".")
                    pin = parser.take()[1]
                    parser.take("(")
                    pins[pin] = parser.expression(module) if parser.peek()[1] != ")" else []
                    parser.take(")")
                    if parser.peek()[1] == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module.instances[name] = (cell, pins)
            else:
                raise CheckError(f"unread statement at {value!r} in module {module.name}")
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


class Connectivity:
    """Drivers and loads of the nets of one flat module, with assigns merged."""

    def __init__(self, module, cells):
        self.module = module
        self.alias = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.alias[left] = right
        self.drivers = {}
        self.loads = {}
        for name, direction in module.ports.items():
            for bit in self._bits(name):
                if direction == "input":
                    self.drivers[self.net(bit)] = ("PORT", bit)
        for name, (cell, pins) in module.instances.items():
            directions = cells[cell].directions if cell in cells else None
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    net = self.net(bit)
                    direction = directions.get(pin) if directions else None
                    if direction == "output":
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def _bits(self, name):
        if name in self.module.ranges:
            msb, lsb = self.module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def net(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def pin_net(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.net(bits[0])


# DEF

def read_def_components(path):
    """Returns the die box and {instance: (master, x, y, orient, status)} in microns."""
    text = open_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise CheckError(f"{path} lacks its units, die area or components")
    scale = int(units.group(1))
    components = {}
    for item in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", item)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        name = match.group(1).replace("\\", "")
        if place:
            components[name] = (match.group(2), int(place.group(2)) / scale, int(place.group(3)) / scale,
                                place.group(4), place.group(1))
        else:
            components[name] = (match.group(2), None, None, None, "UNPLACED")
    return [int(v) / scale for v in die.groups()], components
