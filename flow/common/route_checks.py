#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "checks"))
import pending  # noqa: E402


def lef_layers(path):
    """Default widths of the routing layers and the layers of each via, from a LEF."""
    widths, vias = {}, {}
    layer = via = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer is not None and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = set()
        elif words[0] == "LAYER" and via is not None:
            vias[via].add(words[1].rstrip(";"))
        elif words[0] == "END" and len(words) == 2:
            if words[1] == via:
                via = None
            elif words[1] == layer:
                layer = None
    return widths, vias


def def_sections(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias_match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    vias = {}
    if vias_match:
        for entry in vias_match.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", entry)
                found = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (\S+)", entry))
                vias[name.group(1)] = found
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise ValueError("no NETS section")
    return units, vias, nets.group(1)


def shapes_on(nets_text, layer, via_layers, half_width):
    """Yield (net, x0, y0, x1, y1) in DEF units for every wire, patch or via on the layer."""
    for statement in nets_text.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        net = head.group(1)
        if "+ ROUTED" not in statement and "+ FIXED" not in statement and "+ COVER" not in statement:
            continue
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        current = None
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                current = tokens[index + 1]
                last = None
                index += 2
                continue
            if token == "VIRTUAL":
                last = None
                index += 1
                continue
            if token == "(" and current is not None:
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                index += 1
                if last is None and len(values) >= 2:
                    point = (int(values[0]), int(values[1]))
                elif len(values) >= 2:
                    point = (last[0] if values[0] == "*" else int(values[0]),
                             last[1] if values[1] == "*" else int(values[1]))
                else:
                    continue
                if last is not None and current == layer:
                    x0, x1 = sorted((last[0], point[0]))
                    y0, y1 = sorted((last[1], point[1]))
                    yield net, x0 - half_width, y0 - half_width, x1 + half_width, y1 + half_width
                last = point
                continue
            if token == "RECT" and last is not None:
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
                if current == layer:
                    yield net, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1
                index += 7
                continue
            if token in via_layers and last is not None:
                if layer in via_layers[token]:
                    yield net, last[0], last[1], last[0], last[1]
                index += 1
                continue
            if token == "+":
                current = None if tokens[index + 1] not in ("ROUTED", "FIXED", "COVER") else current
            index += 1


def drc_markers(path):
    """Markers in the router's report; an empty report has none."""
    text = Path(path).read_text()
    if not text.strip():
        return 0
    count = len(re.findall(r"^\s*violation type", text, re.M | re.I))
    if count == 0:
        raise ValueError(f"{path} is not empty but holds no marker that this script can read")
    return count


def main():
    parser = argparse.ArgumentParser(description="Check a routed DEF: router markers, and no signal wire on a layer within a box.")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path, help="technology LEF, for layer widths and vias")
    parser.add_argument("--drc", required=True, type=Path, help="the router's violation report")
    parser.add_argument("--layer", help="layer of --box")
    parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--area", nargs=5, action="append", default=[], metavar=("LAYER", "X0", "Y0", "X1", "Y1"),
                        help="a further layer and box that no signal shape may enter; may be repeated")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--pending", type=Path, help="open items; router markers are open only within the row under KEY, [markers=N]")
    parser.add_argument("--key", help="the row of --pending that lists this level's router markers")
    args = parser.parse_args()
    areas = [(layer, tuple(float(value) for value in box)) for layer, *box in args.area]
    if (args.layer is None) != (args.box is None):
        parser.error("--layer and --box go together")
    if args.layer:
        areas.insert(0, (args.layer, tuple(args.box)))
    if not areas:
        parser.error("give --layer with --box, or --area")

    widths, via_layers = lef_layers(args.lef)
    units, def_vias, nets_text = def_sections(args.def_file.read_text())
    via_layers.update(def_vias)
    by_layer = {}
    for layer, _ in areas:
        if layer not in by_layer:
            half_width = round(widths[layer] * units / 2)
            by_layer[layer] = list(shapes_on(nets_text, layer, via_layers, half_width))
    markers = drc_markers(args.drc)

    lines = [f"router markers: {markers}"]
    lines += [f"signal shapes on {layer}: {len(shapes)}" for layer, shapes in by_layer.items()]
    failed = 0
    for layer, box in areas:
        x0, y0, x1, y1 = (round(value * units) for value in box)
        inside = [(net, left / units, bottom / units, right / units, top / units)
                  for net, left, bottom, right, top in by_layer[layer]
                  if left < x1 and right > x0 and bottom < y1 and top > y0]
        failed += len(inside)
        lines.append(f"signal shapes on {layer} within {' '.join(f'{value:g}' for value in box)}: {len(inside)}")
        lines += [f"  {net} {left:.3f} {bottom:.3f} {right:.3f} {top:.3f}" for net, left, bottom, right, top in inside[:50]]
    report = "\n".join(lines) + "\n"
    # Markers are open only within the row under the key, [markers=N].
    state = "pass" if not markers else "fail"
    if args.pending and args.key:
        state, judged = pending.judge(args.pending, args.key, {"markers": markers} if markers else {})
        if state != "pass":
            report += "\n".join(judged) + "\n"
    elif markers:
        report += "FAIL  router markers, and no pending list to judge them by\n"
    sys.stdout.write(report)
    empty = [layer for layer, shapes in by_layer.items() if not shapes]
    for layer in empty:
        sys.stdout.write(f"no signal shape on {layer} was found, so the reading is suspect\n")
    if failed:
        sys.stdout.write(f"FAIL  {failed} signal shapes inside the areas kept from the top's wires\n")
    if state == "fail" or failed or empty:
        sys.exit(1)
    args.out.write_text(report)


if __name__ == "__main__":
    main()
