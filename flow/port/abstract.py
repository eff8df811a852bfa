#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_abstract(path):
    """Size, pin rectangles by pin and layer, and obstruction rectangles by layer, of a LEF abstract."""
    text = Path(path).read_text()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", text, re.S | re.M):
        pins[match.group(1)] = rectangles(match.group(2))
    obstruction = re.search(r"^\s*OBS[ \t]*\n(.*?)^\s*END\s*$", text, re.S | re.M)
    if not obstruction:
        sys.exit(f"FAIL  no OBS in {path}")
    return text, (float(size.group(1)), float(size.group(2))), pins, obstruction


def rectangles(body):
    """Rectangles of a PORT or OBS body, by layer, in the order given."""
    found = {}
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            found.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            found[layer].append(tuple(float(value) for value in words[1:5]))
    return found


def spacing_table(tech_lef, layer):
    """(width, spacing) rows of the layer's spacing table, and its minimum width."""
    text = Path(tech_lef).read_text()
    body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.S | re.M).group(1)
    width = float(re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M).group(1))
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+\S+(.*?);", body, re.S).group(1)
    rows = [(float(low), float(space)) for low, space in re.findall(r"WIDTH\s+(\S+)\s+(\S+)", table)]
    return width, rows


def required_spacing(rows, box):
    width = min(box[2] - box[0], box[3] - box[1])
    return max(space for low, space in rows if width >= low)


def clip(box, low, high):
    """The part of box between the heights low and high, or None."""
    y0, y1 = max(box[1], low), min(box[3], high)
    return (box[0], y0, box[2], y1) if y1 > y0 else None


def pin_groups(pins, gap, margin):
    """Runs of pins along an edge, each closer than gap to the next, as x spans widened by margin."""
    spans = []
    for x0, _, x1, _ in sorted(pins):
        if spans and x0 - spans[-1][1] < gap:
            spans[-1][1] = max(spans[-1][1], x1)
        else:
            spans.append([x0, x1])
    return [(x0 - margin, x1 + margin) for x0, x1 in spans]


def landing_faults(pins, obstruction, rows):
    """Obstruction rectangles nearer to a pin's landing than the layer's spacing for their width.

    The top's wire lands on the pin along its track from outside the edge, so
    its landing is the pin's own column from the edge outwards. A rectangle
    within the pin's column is the pin's own metal."""
    faults = []
    for name, (x0, y0, x1, y1), south in pins:
        lane = (x0, -1e9, x1, y1) if south else (x0, y0, x1, 1e9)
        for box in obstruction:
            if box[0] >= x0 and box[2] <= x1:
                continue
            space = required_spacing(rows, box)
            dx = max(0.0, box[0] - lane[2], lane[0] - box[2])
            dy = max(0.0, box[1] - lane[3], lane[1] - box[3])
            if (dx * dx + dy * dy) ** 0.5 < space - 1e-6:
                faults.append((name, box, space))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--merged", required=True, type=Path, help="abstract with its shapes grown and merged")
    parser.add_argument("--exact", required=True, type=Path, help="abstract with the shapes as laid out near the edges")
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--layer", default="M5", help="layer of the edge pins")
    parser.add_argument("--depth", type=float, required=True, help="depth from the pin edges drawn as laid out, um")
    parser.add_argument("--close", nargs="*", default=[], help="layers closed over the rows of edge pins")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text, (width, height), pins, obstruction = read_abstract(args.merged)
    merged = rectangles(obstruction.group(1))
    exact = rectangles(read_abstract(args.exact)[3].group(1))
    layer_width, rows = spacing_table(args.tech_lef, args.layer)

    # EDGE PINS
    edge_pins = []
    for name, layers in pins.items():
        for box in layers.get(args.layer, []):
            if box[1] <= 0.0 or box[3] >= height:
                edge_pins.append((name, box, box[1] <= 0.0))
    if not edge_pins:
        sys.exit(f"FAIL  no {args.layer} pin on an edge of {args.merged}")
    if not exact.get(args.layer):
        sys.exit(f"FAIL  no {args.layer} obstruction in {args.exact}")

    # PIN LAYER
    # Merged shapes away from the pin edges, the layout's own shapes within
    # the depth of either edge.
    drawn = [part for box in merged.get(args.layer, [])
             if (part := clip(box, args.depth, height - args.depth))]
    near_edge = [part for box in exact[args.layer]
                 for part in (clip(box, -1e9, args.depth), clip(box, height - args.depth, 1e9)) if part]

    # The layout's metal in a pin's column that touches the pin is the pin's
    # own net. Listed as obstruction, its corners fall inside the end-of-line
    # keep-out of every top wire landing on the pin, so it joins the pin.
    own = {}
    taken = set()
    for name, box, _ in edge_pins:
        grown = box
        for part in near_edge:
            if abs(part[0] - box[0]) < 1e-6 and abs(part[2] - box[2]) < 1e-6 \
                    and part[1] <= box[3] and part[3] >= box[1]:
                grown = (box[0], min(grown[1], part[1]), box[2], max(grown[3], part[3]))
                taken.add(part)
        if grown != box:
            own[(name, box)] = grown
    drawn += [part for part in near_edge if part not in taken]
    layers = dict(merged)
    layers[args.layer] = drawn

    # CLOSED OVER THE PIN ROWS
    # The pins are shallower than a via's landing, so that a via dropped onto
    # one from the layer above or below lands beside the partition's own
    # metal. A strip of each neighbouring layer's minimum width runs along the
    # middle of every row of pins and takes any such landing. At that width
    # it keeps only the layer's minimum spacing, so the top's wires along the
    # edge outside keep their tracks.
    pitch = 2 * layer_width
    for south in (True, False):
        row = [box for _, box, side in edge_pins if side == south]
        if not row:
            continue
        middle = sum(box[1] + box[3] for box in row) / (2 * len(row))
        for layer in args.close:
            half = spacing_table(args.tech_lef, layer)[0] / 2
            for x0, x1 in pin_groups(row, gap=1.0, margin=pitch):
                layers.setdefault(layer, []).append((max(0.0, x0), middle - half, min(width, x1), middle + half))

    # LANDING CHECK
    faults = landing_faults(edge_pins, layers[args.layer], rows)
    if faults:
        for name, box, space in faults[:20]:
            print(f"FAIL  {args.layer} obstruction {' '.join(f'{value:.3f}' for value in box)} "
                  f"lies within {space:.3f} um of the landing of pin {name}")
        sys.exit(f"FAIL  {len(faults)} obstructions too near the landings of {len(edge_pins)} edge pins")

    # JOINED ABSTRACT
    body = []
    for layer, boxes in layers.items():
        body.append(f"    LAYER {layer} ;")
        body += ["     RECT  " + " ".join(f"{value:g}" for value in box) + " ;" for box in boxes]
    joined = text[:obstruction.start(1)] + "\n".join(body) + "\n" + text[obstruction.end(1):]
    for (name, box), grown in own.items():
        block = re.search(rf"^\s*PIN {re.escape(name)}\s*$.*?^\s*END {re.escape(name)}\s*$", joined, re.S | re.M)
        lines = block.group(0).split("\n")
        found = [index for index, line in enumerate(lines) if line.split()[:1] == ["RECT"]
                 and all(abs(float(word) - value) < 1e-6 for word, value in zip(line.replace(";", " ").split()[1:5], box))]
        if not found:
            sys.exit(f"FAIL  pin {name} has no rectangle {box} to grow")
        lines[found[0]] = lines[found[0]][:lines[found[0]].index("RECT")] + "RECT  " + " ".join(f"{value:g}" for value in grown) + " ;"
        pin = "\n".join(lines)
        joined = joined[:block.start()] + pin + joined[block.end():]
    args.out.write_text(joined)
    print(f"{len(edge_pins)} edge pins on {args.layer}, {len(drawn)} {args.layer} obstruction rectangles "
          f"({len(merged.get(args.layer, []))} merged before), {len(taken)} shapes of the pins' own metal moved into {len(own)} pins, every landing clear")


if __name__ == "__main__":
    main()
