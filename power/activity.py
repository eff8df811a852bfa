import re
from pathlib import Path

RECORD = re.compile(r"^\((\S+)\s+(\(T0 \d+\)\s*\(T1 \d+\)\s*\(TX \d+\)(?:\s*\((?:TC|IG) \d+\))*)\)$")
FIELD = re.compile(r"\((T0|T1|TX|TC|IG) (\d+)\)")

# A cell instance in a flat netlist: master, name, then its pin connections.
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+|\d+'[bh]\w+)?\s*\)")


class Scope:
    def __init__(self, name):
        self.name = name
        self.nets = {}
        self.children = []


def plain(name):
    return name.replace("\\", "").strip()


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def fields(record):
    return {key: int(value) for key, value in FIELD.findall(record)}


def read(path):
    """Header lines, time unit in ps, duration, and the instance tree of a SAIF file."""
    header = []
    root = Scope("")
    stack = [root]
    in_net = False
    unit_ps = None
    duration = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if in_net:
            if text == ")":
                in_net = False
                continue
            match = RECORD.match(text)
            if not match:
                raise SystemExit(f"{path}:{number}: unparsed activity line: {text}")
            stack[-1].nets[plain(match.group(1))] = match.group(2)
        elif text.startswith("(INSTANCE "):
            scope = Scope(plain(text[len("(INSTANCE "):]))
            stack[-1].children.append(scope)
            stack.append(scope)
        elif text == "(NET":
            in_net = True
        elif text == ")":
            if len(stack) > 1:
                stack.pop()
        elif text.startswith("(TIMESCALE"):
            match = re.match(r"\(TIMESCALE (\d+) (fs|ps|ns)\)", text)
            if not match:
                raise SystemExit(f"{path}:{number}: unparsed time scale: {text}")
            unit_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match.group(2)]
            header.append(text)
        elif text.startswith("(DURATION"):
            duration = int(text.split()[1].rstrip(")"))
            header.append(text)
        elif text.startswith("(") and len(stack) == 1:
            header.append(text)
        else:
            raise SystemExit(f"{path}:{number}: unparsed activity line: {text}")
    if unit_ps is None or duration is None:
        raise SystemExit(f"{path}: no time scale or duration")
    return header, unit_ps, duration, root


def find(scope, path):
    for part in path:
        matches = [child for child in scope.children if child.name == part]
        if not matches:
            raise SystemExit(f"scope {'/'.join(path)} not found in the activity file")
        scope = matches[0]
    return scope


def walk(scope, prefix=""):
    for child in scope.children:
        name = f"{prefix}/{child.name}" if prefix else child.name
        yield name, child
        yield from walk(child, name)


def annotate_cells(scope, netlist, cells):
    """Give every pin of the netlist's kit cells the record of its net, as child scopes."""
    text = Path(netlist).read_text()
    body = text[text.index(");", text.index("module")) + 2:]
    pins = 0
    missing = []
    listed = {child.name: child for child in scope.children}
    for master, name, connections in CELL.findall(body):
        if not cells.match(master):
            continue
        # A cell that the project models itself is listed already
        cell = listed.get(plain(name)) or Scope(plain(name))
        for pin, net in PIN.findall(connections):
            if not net or re.match(r"\d+'", net):
                continue
            record = scope.nets.get(plain(net))
            if record is None:
                missing.append(f"{plain(name)}/{pin}")
                continue
            cell.nets[pin] = record
            pins += 1
        if cell.nets and cell.name not in listed:
            scope.children.append(cell)
    return pins, missing


def write(path, header, root):
    lines = ["(SAIFILE"] + [line for line in header if not line.startswith("(SAIFILE")]

    def emit(scope):
        lines.append(f"(INSTANCE {escaped(scope.name)}")
        if scope.nets:
            lines.append("(NET")
            lines.extend(f"({escaped(net)} {record})" for net, record in scope.nets.items())
            lines.append(")")
        for child in scope.children:
            emit(child)
        lines.append(")")

    for child in root.children:
        emit(child)
    lines.append(")")
    Path(path).write_text("\n".join(lines) + "\n")
