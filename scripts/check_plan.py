#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan plan."""
import argparse
import glob
import os
import re
import sys
from pathlib import Path

# Plan figures, from the plan's sections on the floorplan and on test.
CHAIN_MAX = {"partition": 600, "top": 752}   # "at most about 600 flops", "752 flops each"
CHAIN_SLACK = 1.10
PARTITION_UTIL_MAX = 70.0     # cells, taps and macros over the core, placed
SPINE_MIN = 60.0
WEST_COLUMN_MIN = 40.0
CHANNEL_MAX = 12.0
PARTITION_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
PIN_LAYERS_PARTITION = {"M5"}
PIN_LAYERS_WEST = {"M4", "M6"}
EDGE_TOLERANCE = 0.5
SCAN_FLOP = re.compile(r"^SDFH")


# READERS

def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_directions(paths):
    directions = {}
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            directions[name] = pins
    return directions, sizes


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if match is None:
        raise SystemExit(f"FAIL: the DEF has no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = {}
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        components[name.replace("\\", "")] = (master, location)
    pins = {}
    for item in sections(text, "PINS"):
        name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    for item in sections(text, "NETS"):
        name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
        nets[name] = [(a.replace("\\", ""), b.replace("\\", ""))
                      for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]
    return {"die": die, "components": components, "pins": pins, "nets": nets}


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, ok, what):
        print(("pass  " if ok else "FAIL  ") + what)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def edge_of(point, die):
    x, y = point
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x),
                 "south": abs(y - die[1]), "north": abs(die[3] - y)}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE else None


def utilization(design, sizes):
    die = design["die"]
    area = 0.0
    for master, location in design["components"].values():
        if location is None or master not in sizes:
            continue
        if re.search(r"FILLER|DECAP", master):
            continue
        width, height = sizes[master]
        area += width * height
    return 100.0 * area / ((die[2] - die[0]) * (die[3] - die[1]))


def trace_chains(design, directions, first_stage, indexes):
    """Walks every chain back from scan_out[i] to scan_in[i] through buffers and scan flops."""
    pin_net = {}
    drivers = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if pin.startswith("scan_in") or design["pins"].get(pin, {}).get("use") == "SIGNAL" \
                        and not pin.startswith("scan_out"):
                    drivers.setdefault(net, ("PIN", pin))
                continue
            master = design["components"].get(inst, (None, None))[0]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
    chains = {}
    problems = []
    for port in sorted(design["pins"]):
        match = re.match(r"scan_out\[(\d+)\]$", port)
        if not match:
            continue
        index = int(match.group(1))
        if index not in indexes:
            continue
        flops = []
        net = pin_net.get(("PIN", port))
        seen = set()
        while True:
            if net is None or net in seen:
                problems.append(f"chain {index}: broken or looped after {len(flops)} flops")
                flops = None
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                problems.append(f"chain {index}: net {net} has no driver")
                flops = None
                break
            inst, pin = driver
            if inst == "PIN":
                if pin != f"scan_in[{index}]":
                    problems.append(f"chain {index}: starts at port {pin}")
                    flops = None
                break
            master = design["components"][inst][0]
            if SCAN_FLOP.match(master):
                flops.append(inst)
                net = pin_net.get((inst, "SI"))
            else:
                inputs = [p for p, d in directions.get(master, {}).items() if d == "INPUT"]
                if len(inputs) != 1:
                    problems.append(f"chain {index}: passes through {inst} ({master})")
                    flops = None
                    break
                net = pin_net.get((inst, inputs[0]))
        if flops is not None:
            chains[index] = list(reversed(flops))
    scan_flops = {name for name, (master, _) in design["components"].items() if SCAN_FLOP.match(master)}
    for chain_index, chain in chains.items():
        if chain and first_stage.search(chain[-1]):
            problems.append(f"chain {chain_index}: ends on {chain[-1]}, a synchronizer's first stage")
    return chains, scan_flops, problems


def check_chains(report, design, directions, expected, first_stage, level, indexes=None):
    wanted = set(indexes) if indexes is not None else set(range(expected))
    chains, scan_flops, problems = trace_chains(design, directions, first_stage, wanted)
    for problem in problems:
        report.check(False, problem)
    report.check(wanted <= set(chains), f"{len(wanted)} chains traced from scan_in to scan_out "
                 f"({len(wanted & set(chains))} found)")
    longest = max((len(chains[i]) for i in wanted if i in chains), default=0)
    report.check(longest <= CHAIN_MAX[level] * CHAIN_SLACK,
                 f"longest chain {longest} flops, plan at most about {CHAIN_MAX[level]}")
    owned = [flop for i in wanted if i in chains for flop in chains[i]]
    report.check(len(owned) == len(set(owned)), "no flop on two chains")
    report.check(set(owned) == scan_flops,
                 f"every scan flop on a chain ({len(set(owned) & scan_flops)} of {len(scan_flops)})")


def check_partition(report, design, settings, directions, sizes):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(width - float(settings["DIE_WIDTH"])) < 0.01 and abs(height - float(settings["DIE_HEIGHT"])) < 0.01,
                 f"outline {width:.2f} x {height:.2f} um is the flow's {settings['DIE_WIDTH']} x {settings['DIE_HEIGHT']}")
    util = utilization(design, sizes)
    report.check(util <= PARTITION_UTIL_MAX, f"placed utilization {util:.1f}% (at most {PARTITION_UTIL_MAX}%)")

    srams = [(name, location) for name, (master, location) in design["components"].items()
             if master == settings["SRAM_MASTER"]]
    report.check(len(srams) == 2, f"two {settings['SRAM_MASTER']} macros ({len(srams)})")
    sram_width, sram_height = sizes[settings["SRAM_MASTER"]]
    if srams:
        west_edge = min(location[0] for _, location in srams)
        report.check(west_edge - die[0] <= 1.0, f"the west macro on the partition's west edge ({west_edge:.2f} um)")
    for name, location in srams:
        x, y, orient = location
        report.check(orient == "FN", f"{name} mirrored about its vertical axis, pins east ({orient})")
        report.check(x <= die[0] + width / 2, f"{name} starts in the west half")
        report.check(y >= height / 3 - 0.01 and y + sram_height <= 2 * height / 3 + 0.01,
                     f"{name} inside the middle third of the height")

    band = [float(v) for v in settings["M6_BAND"].replace("$(DIE_WIDTH)", settings["DIE_WIDTH"]).split()]
    report.check(band[1] <= die[1] + 0.01 and abs(band[3] - height / 3) < 0.5 and band[2] >= width - 0.01,
                 f"M6 keep-out over the south third ({band})")
    routing = Path("flow/port/routing.tcl").read_text()
    layers = re.search(r"set_routing_layers\s+-signal\s+M\d+-(M\d+)", routing)
    report.check(layers is not None and layers.group(1) == PARTITION_TOP_LAYER,
                 f"signal routing up to {PARTITION_TOP_LAYER}")
    report.check("set_global_routing_region_adjustment $::env(M6_BAND) -layer M6 -adjustment 1.0" in routing,
                 "the M6 band takes all of M6's capacity in the router")

    north = re.compile("|".join(re.escape(p).replace(r"\*", ".*") for p in settings["NORTH_PINS"].split()))
    wrong = []
    for pin, info in design["pins"].items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        side = edge_of(info["at"], die) if info["at"] else None
        want = "north" if north.match(pin) else "south"
        if side != want or info["layer"] not in PIN_LAYERS_PARTITION:
            wrong.append(f"{pin} ({side}, {info['layer']})")
    report.check(not wrong, f"device and scan pins north, the rest south, on M5 ({len(wrong)} wrong: "
                 f"{', '.join(wrong[:5])})")

    first_stage = re.compile(settings["SYNC_FIRST_STAGES"].replace("*", ".*"))
    check_chains(report, design, directions, int(settings["SCAN_CHAINS"]), first_stage, "partition")


def check_top(report, design, settings, directions, sizes):
    die = design["die"]
    ports = {n: loc for n, (master, loc) in design["components"].items() if master == "fch_port"}
    report.check(sorted(ports) == [f"u_port{i}" for i in range(8)], "eight partitions u_port0 to u_port7")
    width, height = sizes["fch_port"]
    north = [ports[f"u_port{i}"] for i in range(4)]
    south = [ports[f"u_port{i}"] for i in range(4, 8)]
    report.check(all(p[2] == "N" for p in north), "north row placed R0")
    report.check(all(p[2] == "FS" for p in south), "south row placed MX")
    report.check(all(north[i][0] < north[i + 1][0] for i in range(3)) and all(north[i][0] == south[i][0] for i in range(4)),
                 "partitions 0 to 3 and 4 to 7 west to east, in columns")
    channels = [north[i + 1][0] - north[i][0] - width for i in range(3)]
    report.check(all(0 < c < CHANNEL_MAX for c in channels), f"channels {channels} um under {CHANNEL_MAX}")
    report.check(north[0][0] >= WEST_COLUMN_MIN, f"west column {north[0][0]:.1f} um (at least {WEST_COLUMN_MIN})")
    spine = north[0][1] - (south[0][1] + height)
    report.check(spine >= SPINE_MIN, f"spine region {spine:.1f} um (at least {SPINE_MIN})")
    report.check(die[3] - (north[0][1] + height) < CHANNEL_MAX and south[0][1] - die[1] < CHANNEL_MAX,
                 "north and south rows within a channel of the die edge")

    middle = (die[1] + (die[3] - die[1]) / 3, die[1] + 2 * (die[3] - die[1]) / 3)
    wrong = []
    for pin, info in design["pins"].items():
        if info["use"] in ("POWER", "GROUND") or info["at"] is None:
            continue
        side = edge_of(info["at"], die)
        device = re.match(r"dev(\d)_", pin)
        if pin.startswith("host_req_"):
            ok = side == "west" and middle[0] <= info["at"][1] <= middle[1] and info["layer"] in PIN_LAYERS_WEST
        elif pin.startswith("host_") or pin.startswith("fm_"):
            ok = side == "west" and not (middle[0] < info["at"][1] < middle[1]) and info["layer"] in PIN_LAYERS_WEST
        elif device:
            ok = side == ("north" if int(device.group(1)) < 4 else "south")
        else:
            ok = side is not None
        if not ok:
            wrong.append(f"{pin} ({side}, {info['layer']})")
    report.check(not wrong, f"request lanes in the west edge's middle third, returns and FM on its outer thirds, "
                 f"device pins at their partitions ({len(wrong)} wrong: {', '.join(wrong[:5])})")

    routing = Path("flow/top/top.mk").read_text()
    layers = re.search(r"TOP_SIGNAL_LAYERS\s*=\s*M\d+-(M\d+)", routing)
    report.check(layers is not None and layers.group(1) == TOP_TOP_LAYER, f"top signal routing up to {TOP_TOP_LAYER}")

    first = int(settings["TOP_FIRST_CHAIN"])
    count = int(settings["TOP_SCAN_CHAINS"])
    first_stage = re.compile(settings["TOP_SYNC_FIRST_STAGES"].replace("*", ".*"))
    check_chains(report, design, directions, count, first_stage, "top", indexes=range(first, first + count))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["fch_port", "fch_top"])
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="the level's make settings")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the cells and macros")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = []
    for pattern in args.lef:
        lefs += sorted(glob.glob(pattern.replace("$FLOW_HOME", flow_home)))
    if not lefs:
        raise SystemExit("FAIL: no LEF files")
    directions, sizes = read_lef_directions(lefs)
    settings = {}
    for path in args.settings.split(","):
        settings.update(read_make_settings(path))
    design = read_def(args.def_file)

    report = Report()
    if args.level == "fch_port":
        check_partition(report, design, settings, directions, sizes)
    else:
        check_top(report, design, settings, directions, sizes)
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
