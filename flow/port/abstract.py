#!/usr/bin/env python3
"""Opens the partition abstract's obstruction around its edge pins."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "common"))
from route_checks import def_sections, lef_layers, shapes_on  # noqa: E402


def special_shapes(text, layer):
    """(net, x0, y0, x1, y1) in DEF units of every special wire on the layer."""
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise ValueError("no SPECIALNETS section")
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*?)(?=\bNEW\b|$)", statement, re.S):
            if match.group(1) != layer:
                continue
            half = int(match.group(2)) // 2
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))]
            for first, second in zip(points, points[1:]):
                x0, x1 = sorted((first[0], second[0]))
                y0, y1 = sorted((first[1], second[1]))
                yield head.group(1), x0 - half, y0 - half, x1 + half, y1 + half


def subtract(rect, hole):
    """The parts of rect outside hole, as rectangles."""
    x0, y0, x1, y1 = rect
    h0, k0, h1, k1 = hole
    if h0 >= x1 or h1 <= x0 or k0 >= y1 or k1 <= y0:
        return [rect]
    parts = []
    if k0 > y0:
        parts.append((x0, y0, x1, k0))
    if k1 < y1:
        parts.append((x0, k1, x1, y1))
    middle0, middle1 = max(y0, k0), min(y1, k1)
    if h0 > x0:
        parts.append((x0, middle0, h0, middle1))
    if h1 < x1:
        parts.append((h1, middle0, x1, middle1))
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path, help="abstract as written")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the partition's final DEF")
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--spacing", type=float, required=True, help="side spacing kept beside each pin, um")
    parser.add_argument("--depth", type=float, required=True, help="depth from the edge kept open, um")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lef = args.lef.read_text()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef)
    height = float(size.group(2))

    # EDGE PINS
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", lef, re.S | re.M):
        name, body = match.groups()
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == args.layer:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                if y0 <= 0.0 or y1 >= height:
                    pins[name] = (x0, y0, x1, y1)
    if not pins:
        sys.exit(f"FAIL  no {args.layer} pin on an edge of {args.lef}")
    notches = {}
    for name, (x0, y0, x1, y1) in pins.items():
        bottom, top = (0.0, args.depth) if y0 <= 0.0 else (height - args.depth, height)
        notches[name] = (x0 - args.spacing, bottom, x1 + args.spacing, top)

    # WHAT THE PARTITION KEEPS FREE
    # Within a notch the layout may hold only the pin's own net.
    widths, via_layers = lef_layers(args.tech_lef)
    text = args.def_file.read_text()
    units, def_vias, nets_text = def_sections(text)
    via_layers.update(def_vias)
    half_width = round(widths[args.layer] * units / 2)
    pin_nets = {}
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in pins_section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if found:
            pin_nets[found.group(1).replace("\\", "")] = found.group(2)
    shapes = list(shapes_on(nets_text, args.layer, via_layers, half_width)) + list(special_shapes(text, args.layer))
    if not shapes:
        sys.exit(f"FAIL  no {args.layer} shape read from {args.def_file}")
    foreign = []
    scaled = {name: tuple(round(value * units) for value in box) for name, box in notches.items()}
    for net, left, bottom, right, top in shapes:
        for name, (x0, y0, x1, y1) in scaled.items():
            if left < x1 and right > x0 and bottom < y1 and top > y0 and net != pin_nets.get(name):
                foreign.append((name, net, left / units, bottom / units, right / units, top / units))
    if foreign:
        for name, net, left, bottom, right, top in foreign[:20]:
            print(f"FAIL  {net} at {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} lies in the opening of pin {name}")
        sys.exit(f"FAIL  {len(foreign)} shapes of other nets in the pin openings")

    # OBSTRUCTION
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", lef, re.S | re.M)
    if not obstruction:
        sys.exit(f"FAIL  no OBS in {args.lef}")
    lines = []
    layer = None
    opened = 0
    for line in obstruction.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if words[:1] != ["RECT"] or layer != args.layer:
            lines.append(line)
            continue
        parts = [tuple(float(value) for value in words[1:5])]
        for hole in notches.values():
            parts = [piece for part in parts for piece in subtract(part, hole)]
        if len(parts) != 1 or parts[0] != tuple(float(value) for value in words[1:5]):
            opened += 1
        lines += [f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in parts
                  if x1 > x0 and y1 > y0]
    body = "\n".join(lines)
    args.out.write_text(lef[:obstruction.start(1)] + body + "\n" + lef[obstruction.end(1):])
    print(f"{len(pins)} edge pins on {args.layer}, {opened} obstruction rectangles opened, "
          f"{len(shapes)} layout shapes read, none of another net in an opening")


if __name__ == "__main__":
    main()
