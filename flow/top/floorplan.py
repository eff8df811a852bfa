import argparse
import json
import math
import re
from pathlib import Path

ROW_HEIGHT = 0.27
# Partition origins sit on this x grid, so that their M5 pins land on the top's M5 tracks.
X_GRID = 0.432
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
PIN_DEPTH = 0.4
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032}
CORNER_KEEPOUT = 2.0
# The top may route M6 over the third of each partition next to the spine.
BAND_SHARE = 1 / 3


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


# INPUTS

def read_macro(lef_path, macro):
    text = Path(lef_path).read_text()
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.S | re.M).group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", pin_body):
            continue
        layer = re.search(r"LAYER\s+(\S+)", pin_body).group(1)
        x1, y1, x2, y2 = map(float, re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body).groups())
        pins[name] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
    return width, height, pins


def read_netlist(netlist_path, top, macro):
    text = Path(netlist_path).read_text()
    body = re.search(rf"^module {top}\b(.*?)^endmodule", text, re.S | re.M).group(1)
    ports = set()
    for msb, lsb, name in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if msb:
            ports.update(f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1))
        else:
            ports.add(name)
    instances = sorted(re.findall(rf"^\s*{macro}\s+(\w+)\s*\(", body, re.M))
    return ports, instances


# GEOMETRY

def plan_die(args, width, height):
    margin_x = snap_up(args.core_margin, X_GRID)
    margin_y = snap_up(args.core_margin, ROW_HEIGHT)
    step_x = snap_up(width + args.channel, X_GRID)
    west = snap_near(args.west_column, X_GRID)
    south = snap_up(args.edge, ROW_HEIGHT)
    north = snap_up(south + height + args.spine, ROW_HEIGHT)
    die_width = snap_up(west + 3 * step_x + width + args.edge, X_GRID)
    die_height = snap_up(north + height + args.edge, ROW_HEIGHT)
    partitions = {}
    for column in range(4):
        x = west + column * step_x
        partitions[column] = (x, north, "R0")
        partitions[column + 4] = (x, south, "MX")
    return {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [margin_x, margin_y, die_width - margin_x, die_height - margin_y],
        "spine": [west, south + height, die_width, north],
        "west_column": [0.0, 0.0, west, die_height],
        "partitions": partitions,
    }


def placed_pin(partition, size, pin):
    x, y, orientation = partition
    width, height = size
    layer, pin_x, pin_y = pin
    if orientation == "MX":
        pin_y = height - pin_y
    return layer, x + pin_x, y + pin_y


# PINS

class Edge:
    """Track slots along one die edge, on each of its pin layers; a used slot closes its neighbours."""

    def __init__(self, layers, low, high, blocked=()):
        self.slots = []
        for layer in layers:
            offset, pitch = TRACKS[layer]
            first = math.ceil((low + CORNER_KEEPOUT - offset) / pitch)
            last = math.floor((high - CORNER_KEEPOUT - offset) / pitch)
            for track in range(first, last + 1):
                position = offset + track * pitch
                if not any(layer == b_layer and b_low <= position <= b_high for b_layer, b_low, b_high in blocked):
                    self.slots.append((layer, track))
        self.used = set()

    @staticmethod
    def position(slot):
        offset, pitch = TRACKS[slot[0]]
        return offset + slot[1] * pitch

    def free(self, slot):
        return all((slot[0], slot[1] + step) not in self.used for step in (-1, 0, 1))

    def take(self, slot):
        if not self.free(slot):
            raise SystemExit(f"slot {slot} is taken")
        self.used.add(slot)
        return self.position(slot), slot[0]

    def spread(self, names, low, high):
        # every second track of each layer, so pins of one layer never stand on adjacent tracks
        free = sorted((slot for slot in self.slots if slot[1] % 2 == 0 and low <= self.position(slot) <= high and self.free(slot)),
                      key=self.position)
        if len(free) < len(names):
            raise SystemExit(f"{len(names)} pins need slots between {low:.2f} and {high:.2f} um; {len(free)} are free")
        return [(name, self.take(free[int(index * len(free) / len(names))])) for index, name in enumerate(names)]

    def nearest(self, position, layer):
        free = [slot for slot in self.slots if slot[0] == layer and self.free(slot)]
        return self.take(min(free, key=lambda slot: abs(self.position(slot) - position)))


def bus(ports, name):
    bits = [port for port in ports if port == name or port.startswith(name + "[")]
    return sorted(bits, key=lambda bit: int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0)


def bits_of(ports, name, low, count):
    return [f"{name}[{bit}]" for bit in range(low, low + count) if f"{name}[{bit}]" in ports]


def west_groups(ports):
    request = {}
    for partition in range(8):
        pins = []
        for lane in (2 * partition, 2 * partition + 1):
            pins += bits_of(ports, "host_req_valid", lane, 1)
            pins += bits_of(ports, "host_req_hdr", 112 * lane, 112)
            pins += bits_of(ports, "host_req_ready", lane, 1)
        request[partition] = pins
    returns = {}
    for host in range(16):
        returns[host] = (bits_of(ports, "host_birsp_valid", host, 1) + bits_of(ports, "host_birsp_data", 20 * host, 20)
                         + bits_of(ports, "host_birsp_ready", host, 1) + bits_of(ports, "host_bisnp_valid", host, 1)
                         + bits_of(ports, "host_bisnp_data", 60 * host, 60) + bits_of(ports, "host_bisnp_credit", host, 1)
                         + bits_of(ports, "host_crd_read", 5 * host, 5) + bits_of(ports, "host_crd_other", 5 * host, 5))
    return request, returns


def strap_columns(layer, straps, origin, length):
    """Stretches across the edge that a layer's strap pairs cover, with room for a pin beside them."""
    width, spacing, pitch, offset = straps
    clearance = spacing + PIN_WIDTH[layer]
    return [(layer, origin + offset + index * pitch - clearance, origin + offset + index * pitch + 2 * width + spacing + clearance)
            for index in range(int(length / pitch) + 1)]


def plan_pins(args, plan, size, pins, ports, instances):
    die_width, die_height = plan["die"][2], plan["die"][3]
    placed = []

    # west edge: request lanes in the middle third, returns and the fabric manager outside it
    west = Edge(("M4", "M6"), 0.0, die_height, strap_columns("M6", args.m6_straps, plan["core"][1], die_height))
    third = die_height / 3
    request, returns = west_groups(ports)
    middle = [bit for partition in (0, 1, 2, 3) for bit in request[partition]]
    middle += bus(ports, "clk") + bus(ports, "rst_n")
    middle += [bit for partition in (7, 6, 5, 4) for bit in request[partition]]
    placed += [("west", name, slot) for name, slot in west.spread(list(reversed(middle)), third, 2 * third)]
    # top's own scan chains next to the middle third, northern chains above it and southern ones below
    own_chains = len(bus(ports, "scan_in")) - 96
    chains = [[bit for name in ("scan_in", "scan_out") for bit in bits_of(ports, name, 96 + chain, 1)] for chain in range(own_chains)]
    north = [bit for host in range(8) for bit in returns[host]]
    north += [bit for name in ("test_mode", "scan_en") for bit in bus(ports, name)]
    north += [bit for chain in chains[:own_chains // 2] for bit in chain]
    placed += [("west", name, slot) for name, slot in west.spread(list(reversed(north)), 2 * third, die_height)]
    south = [bit for chain in chains[own_chains // 2:] for bit in chain]
    south += [bit for name in ("bist_start", "bist_done", "bist_fail") for bit in bus(ports, name)]
    south += [bit for name in ("fm_req_valid", "fm_req_data", "fm_req_ready", "fm_rsp_valid", "fm_rsp_data") for bit in bus(ports, name)]
    south += [bit for host in range(8, 16) for bit in returns[host]]
    placed += [("west", name, slot) for name, slot in west.spread(list(reversed(south)), 0.0, third)]

    # outer edges: each device pin and scan pin on the free M5 track nearest its partition pin
    outer = {"north": Edge(("M5",), 0.0, die_width), "south": Edge(("M5",), 0.0, die_width)}
    for instance in instances:
        number = int(re.search(r"(\d+)$", instance).group(1))
        partition = plan["partitions"][number]
        side = "north" if partition[2] == "R0" else "south"
        for pin, shape in sorted(pins.items(), key=lambda item: item[1][1]):
            layer, x, y = placed_pin(partition, size, shape)
            chain = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", pin)
            if pin.startswith("dev_"):
                placed.append((side, f"dev{number}_{pin[4:]}", outer[side].nearest(x, "M5")))
            elif chain:
                placed.append((side, f"{chain.group(1)}[{12 * number + int(chain.group(2))}]", outer[side].nearest(x, "M5")))

    placed_names = {name for _, name, _ in placed}
    missing = sorted(set(ports) - placed_names)
    if missing:
        raise SystemExit(f"no place for {len(missing)} ports, such as {missing[:5]}")
    commands = []
    for side, name, (position, layer) in placed:
        if side == "west":
            location = (PIN_DEPTH / 2, position)
            shape = (PIN_DEPTH, PIN_WIDTH[layer])
        else:
            location = (position, die_height - PIN_DEPTH / 2 if side == "north" else PIN_DEPTH / 2)
            shape = (PIN_WIDTH[layer], PIN_DEPTH)
        commands.append(f"{{{name}}} {layer} {location[0]:.4f} {location[1]:.4f} {shape[0]:.3f} {shape[1]:.3f}")
    return commands


# OUTPUT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="fch_port")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fch_top")
    parser.add_argument("--west-column", type=float, required=True)
    parser.add_argument("--spine", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--edge", type=float, required=True)
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--region-gap", type=float, required=True, help="room left between a placement region and a partition")
    parser.add_argument("--stage-depth", type=float, required=True, help="height of the spine stage's region next to each partition")
    parser.add_argument("--m6-straps", type=float, nargs=4, required=True, metavar=("WIDTH", "SPACING", "PITCH", "OFFSET"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, pins = read_macro(args.lef, args.macro)
    ports, instances = read_netlist(args.netlist, args.top, args.macro)
    if len(instances) != 8:
        raise SystemExit(f"expected eight {args.macro} instances, found {instances}")
    plan = plan_die(args, width, height)
    pin_commands = plan_pins(args, plan, (width, height), pins, ports, instances)

    partitions = {}
    lines = [f"set die_area {{{' '.join(f'{v:.3f}' for v in plan['die'])}}}",
             f"set core_area {{{' '.join(f'{v:.3f}' for v in plan['core'])}}}"]
    core = plan["core"]
    third = plan["die"][3] / 3
    west_region = [core[0], third, plan["west_column"][2] - args.region_gap, 2 * third]
    lines.append(f"set region_box(west) {{{' '.join(f'{v:.3f}' for v in west_region)}}}")
    for instance in instances:
        number = int(re.search(r"(\d+)$", instance).group(1))
        x, y, orientation = plan["partitions"][number]
        if orientation == "R0":
            closed = [x, y + BAND_SHARE * height, x + width, y + height]
            region = [x, y - args.region_gap - args.stage_depth, x + width, y - args.region_gap]
        else:
            closed = [x, y, x + width, y + (1 - BAND_SHARE) * height]
            region = [x, y + height + args.region_gap, x + width, y + height + args.region_gap + args.stage_depth]
        lines.append(f"set region_box({instance}) {{{' '.join(f'{v:.3f}' for v in region)}}}")
        partitions[instance] = {"origin": [x, y], "orientation": orientation, "size": [width, height], "m6_closed": closed}
        lines.append(f"set partition_place({instance}) {{{x:.3f} {y:.3f} {orientation}}}")
        lines.append(f"set partition_m6_closed({instance}) {{{' '.join(f'{v:.3f}' for v in closed)}}}")
    lines.append("set pin_places {")
    lines += [f"  {{{command}}}" for command in pin_commands]
    lines.append("}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.tcl").write_text("\n".join(lines) + "\n")
    summary = {key: plan[key] for key in ("die", "core", "spine", "west_column")}
    summary["partitions"] = partitions
    (out / "plan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"die {plan['die'][2]:.3f} x {plan['die'][3]:.3f} um, {len(pin_commands)} pins")


if __name__ == "__main__":
    main()
