#!/usr/bin/env python3
import argparse
import fnmatch
import re
from pathlib import Path


def read_ports(netlist, top):
    """Ports of the top module in declaration order, each bus from bit 0 up."""
    text = Path(netlist).read_text()
    body = re.search(rf"module\s+{re.escape(top)}\s*\(.*?\);(.*?)endmodule", text, re.S)
    if not body:
        raise SystemExit(f"{netlist}: module {top} not found")
    ports = []
    for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body.group(1), re.M
    ):
        for name in (n.strip() for n in names.split(",")):
            if msb == "":
                ports.append(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
    return ports


def read_layer(tech_lef, layer):
    text = Path(tech_lef).read_text()
    block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.S | re.M)
    if not block:
        raise SystemExit(f"{tech_lef}: layer {layer} not found")
    direction = re.search(r"DIRECTION\s+(\w+)", block.group(1)).group(1)
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", block.group(1), re.M).group(1))
    return direction, width


def read_tracks(tracks_tcl, layer):
    """Offset and pitch across the die of the layer's tracks, as the floorplan makes them."""
    for line in Path(tracks_tcl).read_text().splitlines():
        words = line.split()
        if words[:2] == ["make_tracks", layer]:
            options = dict(zip(words[2::2], words[3::2]))
            return float(options["-x_offset"]), float(options["-x_pitch"])
    raise SystemExit(f"{tracks_tcl}: no tracks for {layer}")


def free_tracks(width, offset, pitch, margin, straps, keepout):
    strap_width, strap_spacing, strap_pitch, strap_offset = straps
    blocked = []
    centre = strap_offset
    while centre - strap_width / 2 < width:
        # The grid puts each strap's centre line at the offset, then its twin
        # of the other supply one width and spacing further on.
        low = centre - strap_width / 2
        high = centre + strap_width / 2 + strap_width + strap_spacing
        blocked.append((low - keepout, high + keepout))
        centre += strap_pitch
    tracks = []
    x = offset
    while x <= width - margin:
        if x >= margin and not any(low <= x <= high for low, high in blocked):
            tracks.append(round(x, 4))
        x += pitch
    return tracks


def spread(pins, tracks, fixed=None):
    """Pins in order over the tracks, evenly, with the fixed ones taken out first."""
    fixed = fixed or {}
    taken = set(fixed.values())
    free = [t for t in tracks if t not in taken]
    if len(pins) > len(free):
        raise SystemExit(f"{len(pins)} pins for {len(free)} free tracks")
    step = len(free) / len(pins) if pins else 0
    places = {pin: free[int(step * (i + 0.5))] for i, pin in enumerate(pins)}
    places.update(fixed)
    return places


def main():
    parser = argparse.ArgumentParser(description="Pin placement of a partition, written as place_pin commands.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--strap", required=True, help="width spacing pitch offset of the straps on the pin layer")
    parser.add_argument("--north", required=True, help="patterns of the ports on the north edge")
    parser.add_argument("--clock", default="clk", help="port placed at the middle of the south edge")
    parser.add_argument("--beside", default="", help="PORT:NEIGHBOUR pairs, each port placed right after its neighbour")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    direction, pin_width = read_layer(args.tech_lef, args.layer)
    if direction != "VERTICAL":
        raise SystemExit(f"{args.layer} runs {direction.lower()}: pins on the north and south edges need a vertical layer")
    offset, pitch = read_tracks(args.tracks, args.layer)

    # Wide straps need 0.072 um to a pin on ASAP7's M5; one more track is kept for access.
    keepout = 0.072 + pin_width / 2 + pitch
    straps = [float(value) for value in args.strap.split()]
    tracks = free_tracks(args.width, offset, pitch, args.margin, straps, keepout)

    ports = read_ports(args.netlist, args.top)
    patterns = args.north.split()
    north = [p for p in ports if any(fnmatch.fnmatch(p.split("[")[0], pattern) for pattern in patterns)]
    south = [p for p in ports if p not in north and p != args.clock]
    for pair in args.beside.split():
        port, neighbour = pair.split(":")
        for edge in (north, south):
            if port in edge and neighbour in edge:
                edge.remove(port)
                edge.insert(edge.index(neighbour) + 1, port)
    middle = min(tracks, key=lambda t: abs(t - args.width / 2))
    fixed = {args.clock: middle} if args.clock in ports else {}

    lines = []
    for edge, pins, y, extra in (("south", south, 0.0, fixed), ("north", north, args.height, {})):
        places = spread(pins, tracks, extra)
        for pin in list(extra) + pins:
            lines.append(
                f"place_pin -pin_name {{{pin}}} -layer {args.layer} -location {{{places[pin]} {y}}} -force_to_die_boundary"
            )
        print(f"{edge}: {len(pins) + len(extra)} pins on {len(tracks)} free tracks of {args.layer}")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
